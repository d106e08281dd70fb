# Static IR maps of both levels at 1.25 times full-load power, from the
# instance power of the full-load test's window (make power): the top's
# cells, and for every partition copy the cells of the copy that draws most

IR_BUILD := $(BUILD)/ir
IR_THREADS := 2
IR_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

IR_PORT_DB ?= $(BUILD)/port/final.odb
IR_PORT_POWER ?= $(BUILD)/power/instances_workload_port.tsv
IR_RIP_DB ?= $(BUILD)/rip/6_final.odb
IR_RIP_POWER ?= $(BUILD)/power/instances_workload_top.tsv
IR_RIP_SOURCES ?= signoff/turret_rip.toml
IR_FEEDS := $(IR_BUILD)/partition_feeds.tsv

ir_openroad = openroad -no_init -no_splash -exit -threads $(IR_THREADS)

# The report and the maps are removed first, so that a failed run leaves
# none from an earlier one.
define ir_run
	@mkdir -p $(IR_BUILD)
	@rm -f $(IR_BUILD)/ir_$(1).rpt $(IR_BUILD)/ir_$(1)_*
	@status=0; \
	IR_LEVEL=$(1) IR_OUT=$(IR_BUILD) IR_LIBERTY=$(IR_LIBERTY) $(2) \
	  $(ir_openroad) flow/ir/ir_map.tcl > $(IR_BUILD)/ir_$(1).log 2>&1 || status=1; \
	if [ -f $(IR_BUILD)/ir_$(1).rpt ]; then cat $(IR_BUILD)/ir_$(1).rpt; fi; \
	if [ $$status -ne 0 ]; then grep -E '^\[ERROR|^Error' $(IR_BUILD)/ir_$(1).log || tail -n 5 $(IR_BUILD)/ir_$(1).log; fi; \
	exit $$status
endef

.PHONY: ir-port ir-rip ir-standin-port ir-standin-rip ir-grid-trial ir-rip-grid-trial

# The partition is fed where the top's grid joins its pins, so its map
# reads the top's database too.
ir-port:
	@mkdir -p $(IR_BUILD)
	@rm -f $(IR_FEEDS)
	@IR_TOP_DB=$(IR_RIP_DB) IR_FEEDS=$(IR_FEEDS) $(ir_openroad) flow/ir/partition_feeds.tcl \
	  > $(IR_BUILD)/partition_feeds.log 2>&1 || { grep -E '^\[ERROR|^Error' $(IR_BUILD)/partition_feeds.log; exit 1; }
	$(call ir_run,port,IR_DB=$(IR_PORT_DB) IR_POWER=$(IR_PORT_POWER) IR_FEEDS=$(IR_FEEDS) IR_TOP_DB=$(IR_RIP_DB))

ir-rip:
	$(call ir_run,rip,IR_DB=$(IR_RIP_DB) IR_POWER=$(IR_RIP_POWER) IR_PORT_POWER=$(IR_PORT_POWER) \
	  IR_SOURCES=$(IR_RIP_SOURCES) IR_PORT_REPORT=$(IR_BUILD)/ir_port.rpt)

# Stand-in power at TT with default activity, for trying the maps before
# sign-off has run; nothing made from it is a result.
ir-standin-port:
	IR_LEVEL=port IR_DB=$(IR_PORT_DB) IR_STANDIN=$(IR_BUILD)/standin/port_instances.tsv \
	  $(ir_openroad) flow/ir/standin_power.tcl > /dev/null

ir-standin-rip:
	IR_LEVEL=rip IR_DB=$(IR_RIP_DB) IR_STANDIN=$(IR_BUILD)/standin/rip_instances.tsv PORT_VIEWS=$(PORT_VIEWS) \
	  $(ir_openroad) flow/ir/standin_power.tcl > /dev/null

# A trial of the partition's grid (flow/ir/grid_trial.tcl) mapped like
# ir-port, in a build folder of its own; it reads the power and the top's
# database of the main build. Not part of the flow.
IR_TRIAL ?= trial
IR_TRIAL_M5_WIDTH ?= 0.12
IR_TRIAL_M5_PITCH ?= 2.7
IR_TRIAL_M6_WIDTH ?= 0.16
IR_TRIAL_COLUMNS ?= 0
IR_TRIAL_BUILD := $(BUILD)/ir_trials/$(IR_TRIAL)
ir-grid-trial:
	@mkdir -p $(IR_TRIAL_BUILD)
	IR_TRIAL_DB=$(IR_PORT_DB) IR_TRIAL_OUT=$(IR_TRIAL_BUILD)/port.odb IR_TRIAL_M5_WIDTH=$(IR_TRIAL_M5_WIDTH) \
	  IR_TRIAL_M5_PITCH=$(IR_TRIAL_M5_PITCH) IR_TRIAL_M6_WIDTH=$(IR_TRIAL_M6_WIDTH) IR_TRIAL_COLUMNS=$(IR_TRIAL_COLUMNS) \
	  $(ir_openroad) flow/ir/grid_trial.tcl > $(IR_TRIAL_BUILD)/grid.log 2>&1 \
	  || { grep -E '^\[ERROR|^Error' $(IR_TRIAL_BUILD)/grid.log; exit 1; }
	$(MAKE) --no-print-directory ir-port IR_PORT_DB=$(IR_TRIAL_BUILD)/port.odb IR_BUILD=$(IR_TRIAL_BUILD)

# A trial of the top's grid: flow/ir/rip_grid_trial.tcl strips the supply
# shapes from a copy of a placed or routed top, the grid stage draws
# flow/rip/pdn.tcl again on it, and both maps read the result (make -k, so
# that the top's map runs when the partition's misses). The power tables
# must name the database's cells, so a global-route top is the usual input.
# Not part of the flow.
IR_RIP_TRIAL_DB ?= $(BUILD)/rip/5_1_groute.odb
IR_RIP_TRIAL_BUILD := $(BUILD)/ir_trials/rip_$(IR_TRIAL)
ir-rip-grid-trial:
	@mkdir -p $(IR_RIP_TRIAL_BUILD)
	IR_TRIAL_DB=$(IR_RIP_TRIAL_DB) IR_TRIAL_OUT=$(IR_RIP_TRIAL_BUILD)/2_2_pins.odb \
	  $(ir_openroad) flow/ir/rip_grid_trial.tcl > $(IR_RIP_TRIAL_BUILD)/strip.log 2>&1 \
	  || { grep -E '^\[ERROR|^Error' $(IR_RIP_TRIAL_BUILD)/strip.log; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RIP_BUILD=$(IR_RIP_TRIAL_BUILD) PORT_VIEWS=$(PORT_VIEWS) \
	  $(ir_openroad) flow/rip/pdn.tcl > $(IR_RIP_TRIAL_BUILD)/grid.log 2>&1 \
	  || { grep -E '^\[ERROR|^Error' $(IR_RIP_TRIAL_BUILD)/grid.log; exit 1; }
	$(MAKE) --no-print-directory -k ir-port ir-rip IR_BUILD=$(IR_RIP_TRIAL_BUILD) IR_RIP_DB=$(IR_RIP_TRIAL_BUILD)/2_3_pdn.odb
