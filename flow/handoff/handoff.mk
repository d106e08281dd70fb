# Hand-off package for chip integration, from the final databases of both
# levels and the reports of make power, ir-port and ir-rip. Nothing here
# rebuilds them: the inputs are checked first, and a missing or outdated one
# stops the target before anything is written.

HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF_PORT ?= $(BUILD)/port
HANDOFF_PORT_VIEWS ?= $(HANDOFF_PORT)/views
HANDOFF_RIP ?= $(BUILD)/rip
HANDOFF_POWER ?= $(BUILD)/power
HANDOFF_IR ?= $(BUILD)/ir
HANDOFF_RIP_DB ?= $(HANDOFF_RIP)/6_final.odb
HANDOFF_RIP_SPEF ?= $(HANDOFF_RIP)/6_final.spef
HANDOFF_SDC ?= flow/handoff/views.sdc
HANDOFF_THREADS := 2

handoff_files = HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_PORT=$(HANDOFF_PORT) HANDOFF_PORT_VIEWS=$(HANDOFF_PORT_VIEWS) \
  HANDOFF_RIP=$(HANDOFF_RIP) HANDOFF_POWER=$(HANDOFF_POWER) HANDOFF_IR=$(HANDOFF_IR) HANDOFF_POWER_TESTS="$(POWER_TESTS)"

.PHONY: handoff handoff-inputs handoff-rip-views

handoff-inputs:
	@$(handoff_files) flow/handoff/package.sh check

# The top's Liberty at each corner, one session a corner, and its abstract
# from the slow session. The partition's views come from its own folder,
# the only one with a TT view. The top's run-time copies in build/rip/views
# differ from them only in the clock tree path, which the model does not use.
# The Liberty is written on views.sdc, which times the AXI4-Lite pins on
# clk in two cycles, and that file goes into the package with it.
define handoff_rip_views
@mkdir -p $(HANDOFF_BUILD)/turret_rip $(HANDOFF_BUILD)/logs
@for corner in SS TT FF; do \
  log=$(HANDOFF_BUILD)/logs/rip_views_$$corner; \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RIP_BUILD=$(HANDOFF_RIP) PORT_VIEWS=$(HANDOFF_PORT_VIEWS) \
    HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_BUILD)/turret_rip \
    HANDOFF_RIP_DB=$(HANDOFF_RIP_DB) HANDOFF_RIP_SPEF=$(HANDOFF_RIP_SPEF) HANDOFF_SDC=$(HANDOFF_SDC) \
    /usr/bin/time -f "turret_rip views at $$corner: %e s, %M kB" -o $$log.time \
    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff/rip_views.tcl > $$log.log 2>&1 \
    || { grep -E '^\[ERROR|^Error' $$log.log || tail -n 5 $$log.log; \
         echo "handoff: turret_rip views at $$corner failed (see $$log.log)"; exit 1; }; \
  grep "^turret_rip_" $$log.log; \
  cat $$log.time; \
done
@cp $(HANDOFF_SDC) $(HANDOFF_BUILD)/turret_rip/views.sdc
endef

handoff-rip-views:
	$(handoff_rip_views)

# An earlier package is removed first, so that a failed run leaves none.
handoff:
	@mkdir -p $(HANDOFF_BUILD)
	@cd $(HANDOFF_BUILD) && rm -rf turret_port turret_rip power ir logs WORKLOADS MANIFEST
	@$(handoff_files) flow/handoff/package.sh check
	$(handoff_rip_views)
	@$(handoff_files) flow/handoff/package.sh collect
