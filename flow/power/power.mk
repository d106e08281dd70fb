# Power ratios from gate-level activity of both routed levels, the gated-flop
# share with its clock-gating report, and the SLVT share. The databases,
# netlists and SPEF are only read.

POWER_BUILD := $(BUILD)/power
POWER_PORT_DB ?= $(BUILD)/port/final.odb
POWER_PORT_NETLIST ?= $(BUILD)/port/final.v
POWER_PORT_SPEF ?= $(BUILD)/port/final.spef
POWER_RIP_DB ?= $(BUILD)/rip/6_final.odb
POWER_RIP_NETLIST ?= $(BUILD)/rip/6_final.v
POWER_RIP_SPEF ?= $(BUILD)/rip/6_final.spef
POWER_THREADS := 4
power_openroad := openroad -no_init -no_splash -exit -threads $(POWER_THREADS)

# Power is taken at TT, the corner that sign-off uses for power.
POWER_CORNER := TT
POWER_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

# The window opens 300 cycles after the testbench has enabled every port
# (configuration done, link credits returned, traffic running) and lasts
# 1,500 cycles. The idle test waits 2,000 cycles after enabling, so the
# window ends within every test.
POWER_TESTS := workload idle twoport
POWER_START := 300
POWER_CYCLES := 1500
POWER_LEAST_ANNOTATED_PCT := 90

POWER_SIM := $(POWER_BUILD)/sim
POWER_TB := $(POWER_SIM)/obj/turret_tb
POWER_TB_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: power power-cells power-sim-build power-sim power-ratios clock-gating slvt-share power-bad power-early

power: clock-gating slvt-share power-ratios

# gate-level simulation of the whole block
$(POWER_BUILD)/cells.sv: flow/power/cell_models.py $(POWER_PORT_NETLIST) $(POWER_RIP_NETLIST)
	@mkdir -p $(POWER_BUILD)
	python3 flow/power/cell_models.py --liberty $(POWER_LIBERTY) --output $@ $(POWER_RIP_NETLIST) $(POWER_PORT_NETLIST)

power-cells: $(POWER_BUILD)/cells.sv

# Synthesis names most cells _<number>_, and Verilator traces no name that
# begins with an underscore unless told to.
$(POWER_TB): $(POWER_BUILD)/cells.sv $(POWER_PORT_NETLIST) $(POWER_RIP_NETLIST) rtl/turret_pkg.sv $(POWER_TB_FILES) \
  flow/power/window.sv flow/power/trace.vlt flow/power/power.mk
	@mkdir -p $(POWER_SIM)
	@start=$$(date +%s); \
	verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -j $(POWER_THREADS) --Mdir $(POWER_SIM)/obj --top-module turret_tb -o turret_tb \
	  $(abspath flow/power/trace.vlt rtl/turret_pkg.sv $(POWER_BUILD)/cells.sv $(POWER_PORT_NETLIST) $(POWER_RIP_NETLIST) \
	  $(POWER_TB_FILES) flow/power/window.sv) > $(POWER_SIM)/build.log 2>&1 || { tail -n 30 $(POWER_SIM)/build.log; exit 1; }; \
	echo "gate-level testbench built in $$(($$(date +%s) - start)) s"

power-sim-build: $(POWER_TB)

# Two runs of each test from time 0, one to the start and one to the end of
# the window; the difference of their SAIF files is the window's activity.
# The longer runs go first.
power-sim: $(POWER_TB)
	@rm -f $(POWER_SIM)/*.saif $(addprefix $(POWER_BUILD)/,$(addsuffix .saif,$(POWER_TESTS)))
	@printf '%s\n' $(foreach stop,end start,$(foreach test,$(POWER_TESTS),"$(test) $(stop)")) | \
	  xargs -P $(POWER_THREADS) -L 1 flow/power/run_window.sh $(POWER_TB) $(POWER_SIM) $(POWER_START) $(POWER_CYCLES) \
	  || { echo "power-sim: a gate-level run failed"; exit 1; }
	@for test in $(POWER_TESTS); do \
	  python3 flow/power/saif_window.py --top turret_tb $(POWER_SIM)/$${test}_start.saif $(POWER_SIM)/$${test}_end.saif \
	    $(POWER_BUILD)/$$test.saif || exit 1; \
	done

# power of each test at the corner, both levels with their parasitics, beside
# the flits per cycle that the run ending each window counted at the outputs
power-ratios: power-sim clock-gating
	@rm -f $(POWER_BUILD)/power.rpt $(addprefix $(POWER_BUILD)/power_,$(addsuffix .rpt,$(POWER_TESTS))) \
	  $(POWER_BUILD)/instances_*.tsv
	@for test in $(POWER_TESTS); do \
	  start=$$(date +%s); \
	  POWER_WORKLOAD=$$test POWER_CORNER=$(POWER_CORNER) POWER_SAIF=$(POWER_BUILD)/$$test.saif \
	    POWER_TOP_NETLIST=$(POWER_RIP_NETLIST) POWER_TOP_SPEF=$(POWER_RIP_SPEF) \
	    POWER_PORT_NETLIST=$(POWER_PORT_NETLIST) POWER_PORT_SPEF=$(POWER_PORT_SPEF) \
	    POWER_GATING_PORT=$(POWER_BUILD)/gating_port.tsv POWER_GATING_RIP=$(POWER_BUILD)/gating_rip.tsv \
	    POWER_REPORT=$(POWER_BUILD)/power_$$test.rpt POWER_LEAST_ANNOTATED_PCT=$(POWER_LEAST_ANNOTATED_PCT) \
	    POWER_INSTANCES=$(POWER_BUILD)/instances_$$test \
	    sta -no_init -threads $(POWER_THREADS) -exit flow/power/power.tcl > $(POWER_BUILD)/power_$$test.log 2>&1 \
	    || { grep -E '^Error' $(POWER_BUILD)/power_$$test.log || tail -n 5 $(POWER_BUILD)/power_$$test.log; exit 1; }; \
	  echo "$$(tail -n 1 $(POWER_BUILD)/power_$$test.log), $$(($$(date +%s) - start)) s"; \
	done
	@python3 flow/power/summary.py ratios $(foreach test,$(POWER_TESTS),$(POWER_BUILD)/power_$(test).rpt) \
	  $(POWER_BUILD)/power.rpt --window-logs $(foreach test,$(POWER_TESTS),$(POWER_SIM)/$(test)_end.log)

# gated-flop share and clock-gating report of each level, then the whole block
clock-gating:
	@mkdir -p $(POWER_BUILD)
	@rm -f $(POWER_BUILD)/clock_gating.rpt $(POWER_BUILD)/gating_*
	@for level in port:$(POWER_PORT_DB) rip:$(POWER_RIP_DB); do \
	  name=$${level%%:*}; \
	  GATING_LEVEL=$$name GATING_DB=$${level#*:} GATING_REPORT=$(POWER_BUILD)/gating_$$name.rpt \
	    GATING_CELLS=$(POWER_BUILD)/gating_$$name.tsv $(power_openroad) flow/power/clock_gating.tcl \
	    > $(POWER_BUILD)/gating_$$name.log 2>&1 || { grep -E '^\[ERROR|^Error' $(POWER_BUILD)/gating_$$name.log; exit 1; }; \
	  tail -n 1 $(POWER_BUILD)/gating_$$name.log; \
	done
	@status=0; \
	python3 flow/power/summary.py gating $(POWER_BUILD)/gating_port.rpt $(POWER_BUILD)/gating_rip.rpt \
	  $(POWER_BUILD)/clock_gating.rpt || status=1; \
	for name in port rip; do echo; cat $(POWER_BUILD)/gating_$$name.rpt; done >> $(POWER_BUILD)/clock_gating.rpt; \
	exit $$status

# SLVT share of each level and of the whole block
slvt-share:
	@mkdir -p $(POWER_BUILD)
	@rm -f $(POWER_BUILD)/slvt*.rpt
	@for level in port:$(POWER_PORT_DB) rip:$(POWER_RIP_DB); do \
	  name=$${level%%:*}; \
	  SLVT_DB=$${level#*:} SLVT_REPORT=$(POWER_BUILD)/slvt_$$name.rpt $(power_openroad) flow/power/slvt_share.tcl \
	    > $(POWER_BUILD)/slvt_$$name.log 2>&1 || { grep -E '^\[ERROR|^Error' $(POWER_BUILD)/slvt_$$name.log; exit 1; }; \
	  tail -n 1 $(POWER_BUILD)/slvt_$$name.log; \
	done
	@python3 flow/power/summary.py slvt $(POWER_BUILD)/slvt_port.rpt $(POWER_BUILD)/slvt_rip.rpt \
	  $(POWER_BUILD)/slvt_share.rpt

# A first reading on a top that is not yet detail-routed: the global-route
# stage's database with the placement's parasitic estimate, in a folder of
# its own, beside the signed-off partition. The targets are judged on the
# routed databases only.
POWER_EARLY_DB ?= $(BUILD)/rip/5_1_groute.odb
POWER_EARLY_BUILD := $(BUILD)/power_early

power-early:
	@mkdir -p $(POWER_EARLY_BUILD)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RIP_BUILD=$(BUILD)/rip PORT_VIEWS=$(RIP_VIEWS) \
	  ESTIMATE_DB=$(POWER_EARLY_DB) ESTIMATE_OUTPUT=$(POWER_EARLY_BUILD)/estimate \
	  $(power_openroad) flow/power/estimate_views.tcl > $(POWER_EARLY_BUILD)/estimate.log 2>&1 \
	  || { grep -E '^\[ERROR|^Error' $(POWER_EARLY_BUILD)/estimate.log; exit 1; }
	$(MAKE) --no-print-directory power-ratios POWER_BUILD=$(POWER_EARLY_BUILD) POWER_RIP_DB=$(POWER_EARLY_DB) \
	  POWER_RIP_NETLIST=$(POWER_EARLY_BUILD)/estimate.v POWER_RIP_SPEF=$(POWER_EARLY_BUILD)/estimate.spef

# Bad inputs, each of which must be rejected; the target fails if one is
# accepted. The gating tables and window SAIF files of the runs above are
# needed, so it runs after them.
POWER_BAD := $(POWER_BUILD)/bad

power-bad:
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)
	@for file in $(POWER_BUILD)/gating_port.tsv $(POWER_BUILD)/gating_rip.tsv $(POWER_BUILD)/workload.saif \
	  $(POWER_BUILD)/power_workload.rpt $(POWER_BUILD)/power_idle.rpt $(POWER_BUILD)/power_twoport.rpt \
	  $(POWER_SIM)/idle_start.saif $(POWER_SIM)/workload_end.saif $(POWER_BUILD)/gating_rip.rpt $(POWER_BUILD)/slvt_rip.rpt \
	  $(addprefix $(POWER_SIM)/,$(addsuffix _end.log,$(POWER_TESTS))); do \
	  test -f $$file || { echo "$$file is missing: run make power first"; exit 1; }; \
	done

	@echo "cell without Liberty in the netlist: no cell models may be written"
	sed 's/^ BUFx2_ASAP7_75t_R / BUFx2_ASAP7_75t_Q /' $(POWER_PORT_NETLIST) > $(POWER_BAD)/unknown_cell.v
	@if python3 flow/power/cell_models.py --liberty $(POWER_LIBERTY) --output $(POWER_BAD)/cells.sv \
	  $(POWER_BAD)/unknown_cell.v > $(POWER_BAD)/unknown_cell.log 2>&1; then \
	  echo "FAIL: cell models written for a cell without Liberty"; exit 1; fi
	@grep "BUFx2_ASAP7_75t_Q: connected in the netlist but not in the Liberty" $(POWER_BAD)/unknown_cell.log

	@echo "window from two different tests: the difference must be refused"
	@if python3 flow/power/saif_window.py --top turret_tb $(POWER_SIM)/idle_start.saif $(POWER_SIM)/workload_end.saif \
	  $(POWER_BAD)/mixed.saif > $(POWER_BAD)/mixed.log 2>&1; then \
	  echo "FAIL: a window was made from two different tests"; exit 1; fi
	@grep -m 1 "^ERROR" $(POWER_BAD)/mixed.log

	@echo "activity under another scope: the power run must fail on annotation"
	sed 's/^  (INSTANCE dut$$/  (INSTANCE elsewhere/' $(POWER_BUILD)/workload.saif > $(POWER_BAD)/elsewhere.saif
	@if POWER_WORKLOAD=workload POWER_CORNER=$(POWER_CORNER) POWER_SAIF=$(POWER_BAD)/elsewhere.saif \
	  POWER_TOP_NETLIST=$(POWER_RIP_NETLIST) POWER_TOP_SPEF=$(POWER_RIP_SPEF) \
	  POWER_PORT_NETLIST=$(POWER_PORT_NETLIST) POWER_PORT_SPEF=$(POWER_PORT_SPEF) \
	  POWER_GATING_PORT=$(POWER_BUILD)/gating_port.tsv POWER_GATING_RIP=$(POWER_BUILD)/gating_rip.tsv \
	  POWER_REPORT=$(POWER_BAD)/elsewhere.rpt POWER_LEAST_ANNOTATED_PCT=$(POWER_LEAST_ANNOTATED_PCT) \
	  sta -no_init -threads $(POWER_THREADS) -exit flow/power/power.tcl > $(POWER_BAD)/elsewhere.log 2>&1; then \
	  echo "FAIL: power computed from activity that annotates nothing"; exit 1; fi
	@grep "clock and register pins at the .* level are annotated" $(POWER_BAD)/elsewhere.log

	@echo "idle costing as much as full load: the ratio check must fail"
	total=$$(sed -n 's/^summary: .* total_w \([^ ]*\) .*/\1/p' $(POWER_BUILD)/power_workload.rpt); \
	  sed "s/ total_w [^ ]* / total_w $$total /" $(POWER_BUILD)/power_idle.rpt > $(POWER_BAD)/power_idle.rpt
	@if python3 flow/power/summary.py ratios $(POWER_BUILD)/power_workload.rpt $(POWER_BAD)/power_idle.rpt \
	  $(POWER_BUILD)/power_twoport.rpt $(POWER_BAD)/ratios.rpt \
	  --window-logs $(foreach test,$(POWER_TESTS),$(POWER_SIM)/$(test)_end.log) > $(POWER_BAD)/ratios.log 2>&1; then \
	  echo "FAIL: an idle run at full-load power passed"; exit 1; fi
	@grep "^MISS idle/full" $(POWER_BAD)/ratios.log

	@echo "window log without its flit count: the ratios must not be given"
	grep -v "^POWER WINDOW flits" $(POWER_SIM)/workload_end.log > $(POWER_BAD)/workload_end.log
	@if python3 flow/power/summary.py ratios $(foreach test,$(POWER_TESTS),$(POWER_BUILD)/power_$(test).rpt) \
	  $(POWER_BAD)/uncounted.rpt --window-logs $(POWER_BAD)/workload_end.log \
	  $(POWER_SIM)/idle_end.log $(POWER_SIM)/twoport_end.log > $(POWER_BAD)/uncounted.log 2>&1; then \
	  echo "FAIL: ratios given without the full-load window's flit count"; exit 1; fi
	@grep "workload_end.log: no window test name and flit count" $(POWER_BAD)/uncounted.log

	@echo "partition flops moved onto the ungated clock: the gated-flop share must fail"
	$(power_openroad) <(printf '%s\n' 'read_db $(POWER_PORT_DB)' \
	  'set block [ord::get_db_block]' \
	  'set clock [[$$block findBTerm clk] getNet]' \
	  'foreach inst [$$block getInsts] {' \
	  '  if {[string match SDFH* [[$$inst getMaster] getName]]} {' \
	  '    set pin [$$inst findITerm CLK]; $$pin disconnect; $$pin connect $$clock' \
	  '  }' \
	  '}' \
	  'write_db $(POWER_BAD)/ungated.odb') > $(POWER_BAD)/ungated_make.log 2>&1
	GATING_LEVEL=port GATING_DB=$(POWER_BAD)/ungated.odb GATING_REPORT=$(POWER_BAD)/gating_port.rpt \
	  GATING_CELLS=$(POWER_BAD)/gating_port.tsv $(power_openroad) flow/power/clock_gating.tcl > $(POWER_BAD)/ungated.log 2>&1
	@if python3 flow/power/summary.py gating $(POWER_BAD)/gating_port.rpt $(POWER_BUILD)/gating_rip.rpt \
	  $(POWER_BAD)/clock_gating.rpt > $(POWER_BAD)/gating.log 2>&1; then \
	  echo "FAIL: an ungated partition passed the gated-flop share"; exit 1; fi
	@grep "^MISS turret_port" $(POWER_BAD)/gating.log

	@echo "missing database: the clock-gating walk must fail"
	@if GATING_LEVEL=port GATING_DB=$(POWER_BAD)/none.odb GATING_REPORT=$(POWER_BAD)/none.rpt \
	  GATING_CELLS=$(POWER_BAD)/none.tsv $(power_openroad) flow/power/clock_gating.tcl > $(POWER_BAD)/none.log 2>&1; then \
	  echo "FAIL: the walk ran without its database"; exit 1; fi
	@grep "none.odb is missing" $(POWER_BAD)/none.log

	@echo "every partition cell swapped to SLVT: the SLVT share must fail"
	$(power_openroad) <(printf '%s\n' 'read_db $(POWER_PORT_DB)' \
	  'set db [ord::get_db]' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set name [[$$inst getMaster] getName]' \
	  '  if {[regsub {_ASAP7_75t_[LR]$$} $$name _ASAP7_75t_SL twin]} {' \
	  '    set master [$$db findMaster $$twin]' \
	  '    if {$$master ne "NULL"} { $$inst swapMaster $$master }' \
	  '  }' \
	  '}' \
	  'write_db $(POWER_BAD)/slvt.odb') > $(POWER_BAD)/slvt_make.log 2>&1
	SLVT_DB=$(POWER_BAD)/slvt.odb SLVT_REPORT=$(POWER_BAD)/slvt_port.rpt $(power_openroad) flow/power/slvt_share.tcl \
	  > $(POWER_BAD)/slvt.log 2>&1
	@if python3 flow/power/summary.py slvt $(POWER_BAD)/slvt_port.rpt $(POWER_BUILD)/slvt_rip.rpt \
	  $(POWER_BAD)/slvt_share.rpt > $(POWER_BAD)/slvt_summary.log 2>&1; then \
	  echo "FAIL: an all-SLVT partition passed the SLVT share"; exit 1; fi
	@grep "^MISS whole block" $(POWER_BAD)/slvt_summary.log
	@echo "power-bad: every bad input was rejected"
