# Murphi protocol models, run outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model

# the models must pass and every broken variant must fail
model:
	model/run_model.sh $(MODEL_BUILD) $(MODEL_THREADS) "$(MODEL_CFLAGS)" check variants
