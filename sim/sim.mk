# Scan shift and four-state reset simulations of the placed or routed netlists.
# The databases are only read, so no flow stage runs from here.

SIM_BUILD := $(BUILD)/sim
SIM_PORT_DB ?= $(BUILD)/port/placed.odb
SIM_RIP_DB ?= $(BUILD)/rip/3_place.odb
SIM_CELLS := $(SIM_BUILD)/cells.v
SIM_OPENROAD := openroad -no_init -no_splash -exit -threads 1
SIM_IVERILOG := iverilog -g2012
SIM_SEED ?= 1

# Each random scan bit is held for up to 16 cycles. That toggles less logic
# behind the flops and took the top's shift from 6.8 to about 4 minutes (against
# runs of up to 4), while each chain still sees some 60 changes of value.
SIM_LONGEST_RUN ?= 16

SIM_PORT := $(SIM_BUILD)/port
SIM_RIP := $(SIM_BUILD)/rip
SIM_BAD := $(SIM_BUILD)/bad
SIM_PORT_NETLISTS := $(SIM_PORT)/netlist.v
SIM_RIP_NETLISTS := $(SIM_RIP)/netlist.v $(SIM_PORT)/netlist.v

# inputs driven by the testbenches; every other input is held low
SIM_PORT_DRIVE := clk rst_n test_mode scan_en scan_in
SIM_RIP_DRIVE := $(SIM_PORT_DRIVE) s_axi_aresetn

# control outputs that must be known after reset
SIM_PORT_WATCH := --watch lk_cr_valid lk_cr_vc bid_valid cfg_rvalid
SIM_RIP_WATCH := --watch 'lk*_cr_valid' 'lk*_cr_vc' 'xo*_valid' 'xo*_vc' 'xo*_port' \
  s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid s_axi_aclken \
  --watch-pins 'u_port*.bid_valid' 'u_port*.gnt_valid' 'u_port*.cfg_valid' 'u_port*.cfg_rvalid'

# the divider's phase flop, which has no reset; the top's reset check runs with each power-up value
SIM_RIP_POWER_UP := --power-up 'u_clkdiv.axi_phase*'

SIM_SCAN_ARGUMENTS = +seed=$(SIM_SEED) +longest_run=$(SIM_LONGEST_RUN)

.PHONY: sim-port-netlist sim-rip-netlist scan-sim scan-sim-port scan-sim-rip
.PHONY: reset-sim reset-sim-port reset-sim-rip sim-bad scan-sim-bad reset-sim-bad

$(SIM_CELLS): sim/kit_cells.py
	@mkdir -p $(SIM_BUILD)
	python3 sim/kit_cells.py $@

# sim_netlist LEVEL DATABASE TOP DRIVE WATCH
# The netlist is written on every run, since its database may have changed
# without make knowing.
define sim_netlist
	@test -f $(2) || { echo "$(2) is missing"; exit 1; }
	@mkdir -p $(SIM_BUILD)/$(1)
	SIM_DB=$(2) SIM_NETLIST=$(SIM_BUILD)/$(1)/netlist.v $(SIM_OPENROAD) sim/write_netlist.tcl \
	  > $(SIM_BUILD)/$(1)/netlist.log 2>&1 || { tail -n 20 $(SIM_BUILD)/$(1)/netlist.log; exit 1; }
	python3 sim/bench_ports.py --top $(3) --netlist $(SIM_BUILD)/$(1)/netlist.v \
	  --output $(SIM_BUILD)/$(1)/dut.svh --checks $(SIM_BUILD)/$(1)/controls.svh --drive $(4) $(5)
endef

# walk of the chains: sim_chains TOP NETLISTS TABLE
sim_chains = python3 sim/scan_chains.py --top $(1) --cells $(SIM_CELLS) --table $(3) --report $(basename $(3)).rpt

sim-port-netlist: $(SIM_CELLS)
	$(call sim_netlist,port,$(SIM_PORT_DB),turret_port,$(SIM_PORT_DRIVE),$(SIM_PORT_WATCH))

sim-rip-netlist: sim-port-netlist
	$(call sim_netlist,rip,$(SIM_RIP_DB),turret_rip,$(SIM_RIP_DRIVE),$(SIM_RIP_WATCH) $(SIM_RIP_POWER_UP))

# scan shift through every chain
scan-sim: scan-sim-port scan-sim-rip

scan-sim-port: sim-port-netlist
	$(call sim_chains,turret_port,,$(SIM_PORT)/chains.txt) $(SIM_PORT_NETLISTS)
	$(SIM_IVERILOG) -I $(SIM_PORT) -o $(SIM_PORT)/scan.vvp sim/scan_tb.sv $(SIM_PORT_NETLISTS) $(SIM_CELLS)
	@sim/run_vvp.sh $(SIM_PORT)/scan.vvp $(SIM_PORT)/scan.log SCAN +chains=$(SIM_PORT)/chains.txt $(SIM_SCAN_ARGUMENTS)

scan-sim-rip: sim-rip-netlist
	$(call sim_chains,turret_rip,,$(SIM_RIP)/chains.txt) --partition-chains 4 $(SIM_RIP_NETLISTS)
	$(SIM_IVERILOG) -I $(SIM_RIP) -o $(SIM_RIP)/scan.vvp sim/scan_tb.sv $(SIM_RIP_NETLISTS) $(SIM_CELLS)
	@sim/run_vvp.sh $(SIM_RIP)/scan.vvp $(SIM_RIP)/scan.log SCAN +chains=$(SIM_RIP)/chains.txt $(SIM_SCAN_ARGUMENTS)

# control outputs known after each reset
reset-sim: reset-sim-port reset-sim-rip

reset-sim-port: sim-port-netlist
	$(SIM_IVERILOG) -I $(SIM_PORT) -o $(SIM_PORT)/reset.vvp sim/reset_tb.sv $(SIM_PORT_NETLISTS) $(SIM_CELLS)
	@sim/run_vvp.sh $(SIM_PORT)/reset.vvp $(SIM_PORT)/reset.log RESET

reset-sim-rip: sim-rip-netlist
	$(SIM_IVERILOG) -I $(SIM_RIP) -o $(SIM_RIP)/reset.vvp sim/reset_tb.sv $(SIM_RIP_NETLISTS) $(SIM_CELLS)
	@status=0; \
	for value in 0 1; do \
	  sim/run_vvp.sh $(SIM_RIP)/reset.vvp $(SIM_RIP)/reset_$$value.log RESET +power_up=$$value || status=1; \
	done; \
	exit $$status

# Bad inputs, made from the partition's netlist. Each must be rejected, and
# the target fails if one is accepted.
sim-bad: scan-sim-bad reset-sim-bad

scan-sim-bad: sim-port-netlist
	@mkdir -p $(SIM_BAD)
	$(call sim_chains,turret_port,,$(SIM_PORT)/chains.txt) $(SIM_PORT_NETLISTS)

	@echo "cut chain: the walk must reject it"
	python3 tests/cases/scan_broken_chain.py --top turret_port --cells $(SIM_CELLS) --chain 1 --fault cut \
	  $(SIM_PORT)/netlist.v $(SIM_BAD)/scan_cut.v
	@if $(call sim_chains,turret_port,,$(SIM_BAD)/scan_cut_chains.txt) $(SIM_BAD)/scan_cut.v \
	  > $(SIM_BAD)/scan_cut_walk.log 2>&1; then echo "FAIL: the walk accepted a cut chain"; exit 1; fi
	@grep -m 1 "^ERROR chain 1: tied" $(SIM_BAD)/scan_cut_walk.log
	@grep "errors, see" $(SIM_BAD)/scan_cut_walk.log

	@echo "cut chain: the shift must fail on chain 1 alone, against the good netlist's chains"
	$(SIM_IVERILOG) -I $(SIM_PORT) -o $(SIM_BAD)/scan_cut.vvp sim/scan_tb.sv $(SIM_BAD)/scan_cut.v $(SIM_CELLS)
	@if sim/run_vvp.sh $(SIM_BAD)/scan_cut.vvp $(SIM_BAD)/scan_cut.log SCAN \
	  +chains=$(SIM_PORT)/chains.txt $(SIM_SCAN_ARGUMENTS); then echo "FAIL: the shift passed a cut chain"; exit 1; fi
	@grep -q "^chain  1 .* [1-9][0-9]* mismatches" $(SIM_BAD)/scan_cut.log
	@[ $$(grep -c " 0 mismatches" $(SIM_BAD)/scan_cut.log) -eq 3 ]

	@echo "crossed chains 1 and 2: the walk must reject them, and the shift must fail on both"
	python3 tests/cases/scan_broken_chain.py --top turret_port --cells $(SIM_CELLS) --chain 1 --fault cross \
	  $(SIM_PORT)/netlist.v $(SIM_BAD)/scan_cross.v
	@if $(call sim_chains,turret_port,,$(SIM_BAD)/scan_cross_chains.txt) $(SIM_BAD)/scan_cross.v \
	  > $(SIM_BAD)/scan_cross_walk.log 2>&1; then echo "FAIL: the walk accepted crossed chains"; exit 1; fi
	@grep "^ERROR chain" $(SIM_BAD)/scan_cross_walk.log
	$(SIM_IVERILOG) -I $(SIM_PORT) -o $(SIM_BAD)/scan_cross.vvp sim/scan_tb.sv $(SIM_BAD)/scan_cross.v $(SIM_CELLS)
	@if sim/run_vvp.sh $(SIM_BAD)/scan_cross.vvp $(SIM_BAD)/scan_cross.log SCAN \
	  +chains=$(SIM_PORT)/chains.txt $(SIM_SCAN_ARGUMENTS); then echo "FAIL: the shift passed crossed chains"; exit 1; fi
	@grep -q "^chain  1 .* [1-9][0-9]* mismatches" $(SIM_BAD)/scan_cross.log
	@grep -q "^chain  2 .* [1-9][0-9]* mismatches" $(SIM_BAD)/scan_cross.log

	@echo "scan enable of one flop tied low: the walk passes, the shift must fail"
	python3 tests/cases/scan_broken_chain.py --top turret_port --cells $(SIM_CELLS) --chain 1 --fault enable \
	  $(SIM_PORT)/netlist.v $(SIM_BAD)/scan_enable.v
	$(call sim_chains,turret_port,,$(SIM_BAD)/scan_enable_chains.txt) $(SIM_BAD)/scan_enable.v
	cmp $(SIM_PORT)/chains.txt $(SIM_BAD)/scan_enable_chains.txt
	$(SIM_IVERILOG) -I $(SIM_PORT) -o $(SIM_BAD)/scan_enable.vvp sim/scan_tb.sv $(SIM_BAD)/scan_enable.v $(SIM_CELLS)
	@if sim/run_vvp.sh $(SIM_BAD)/scan_enable.vvp $(SIM_BAD)/scan_enable.log SCAN \
	  +chains=$(SIM_BAD)/scan_enable_chains.txt $(SIM_SCAN_ARGUMENTS); then \
	  echo "FAIL: the shift passed a flop without scan enable"; exit 1; fi
	@grep -q "^chain  1 .* [1-9][0-9]* mismatches" $(SIM_BAD)/scan_enable.log
	@echo "scan-sim-bad: every bad input was rejected"

reset-sim-bad: sim-port-netlist
	@mkdir -p $(SIM_BAD)
	@echo "pending-credit flop without its reset: the four-state check must fail on lk_cr_valid"
	python3 tests/cases/reset_removed.py --top turret_port --cells $(SIM_CELLS) \
	  --flop 'u_link_credit.pending[0]$$' --reset rst_n_q $(SIM_PORT)/netlist.v $(SIM_BAD)/reset_removed.v
	$(SIM_IVERILOG) -I $(SIM_PORT) -o $(SIM_BAD)/reset_removed.vvp sim/reset_tb.sv $(SIM_BAD)/reset_removed.v $(SIM_CELLS)
	@if sim/run_vvp.sh $(SIM_BAD)/reset_removed.vvp $(SIM_BAD)/reset_removed.log RESET; then \
	  echo "FAIL: the four-state check passed a flop without reset"; exit 1; fi
	@grep -q "^lk_cr_valid: unknown" $(SIM_BAD)/reset_removed.log

	@echo "power-up flop not in the netlist: the testbench include must not be written"
	@if python3 sim/bench_ports.py --top turret_port --netlist $(SIM_PORT)/netlist.v --output $(SIM_BAD)/dut.svh \
	  --checks $(SIM_BAD)/controls.svh --power-up 'u_clkdiv.axi_phase*' > $(SIM_BAD)/power_up.log 2>&1; then \
	  echo "FAIL: a missing power-up flop was accepted"; exit 1; fi
	@grep "one expected" $(SIM_BAD)/power_up.log
	@echo "power-up value for a netlist without the flop: the four-state check must fail"
	$(SIM_IVERILOG) -I $(SIM_PORT) -o $(SIM_BAD)/power_up.vvp sim/reset_tb.sv $(SIM_PORT_NETLISTS) $(SIM_CELLS)
	@if sim/run_vvp.sh $(SIM_BAD)/power_up.vvp $(SIM_BAD)/power_up_run.log RESET +power_up=0; then \
	  echo "FAIL: the four-state check took a power-up value without its flop"; exit 1; fi
	@echo "reset-sim-bad: every bad input was rejected"
