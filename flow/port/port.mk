# turret_port: synthesis by OpenROAD-flow-scripts, then the project's own
# OpenROAD stages. Included from the top Makefile and run from the
# repository root.

PORT_BUILD := build/port
PORT_THREADS := 8
PORT_TIME := /usr/bin/time -f '%e s, %M kB peak'
PORT_OPENROAD := openroad -no_init -no_splash -exit -threads $(PORT_THREADS)
PORT_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/turret_port.json"))["files"]))')

include flow/port/synth.mk

# inputs of each stage
PORT_INPUTS_synth := designs/turret_port.json $(PORT_FILES) flow/port/config.mk flow/port/synth.mk flow/port/func.sdc
PORT_INPUTS_floorplan := $(PORT_BUILD)/synth.odb flow/port/floorplan.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_pins := $(PORT_BUILD)/floorplan.odb flow/port/pins.tcl flow/common/stage.tcl
PORT_INPUTS_pdn := $(PORT_BUILD)/pins.odb flow/port/pdn.tcl flow/port/grid.tcl flow/common/stage.tcl
PORT_INPUTS_scan := $(PORT_BUILD)/pdn.odb flow/port/scan.tcl flow/common/scan.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_place_global := $(PORT_BUILD)/scan.odb flow/port/place_global.tcl flow/common/scan.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_place_detail := $(PORT_BUILD)/place_global.odb flow/port/place_detail.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_timing := $(PORT_BUILD)/placed.odb flow/port/timing.tcl flow/common/stage.tcl flow/port/func.sdc flow/port/shift.sdc
PORT_INPUTS_hold := $(PORT_BUILD)/cts.odb flow/port/hold.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_groute := $(PORT_BUILD)/hold.odb flow/port/groute.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_droute := $(PORT_BUILD)/groute.odb flow/port/droute.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_eco := $(PORT_BUILD)/droute.odb flow/port/eco.tcl flow/common/slew_report.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_eco2 := $(PORT_BUILD)/eco.odb flow/port/eco.tcl flow/common/slew_report.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_clock := $(PORT_BUILD)/eco2.odb flow/port/clock_slew.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_final := $(PORT_BUILD)/clock.odb flow/port/final.tcl flow/port/swaps.tcl flow/common/stage.tcl flow/common/vt_swap.tcl flow/port/func.sdc
PORT_INPUTS_gds := $(PORT_BUILD)/final.def flow/common/stream.sh flow/common/gds_prefix.py
PORT_INPUTS_extract := $(PORT_BUILD)/final.odb flow/port/extract.tcl flow/common/stage.tcl
PORT_INPUTS_views := $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.spef $(PORT_BUILD)/turret_port.gds flow/port/views.tcl flow/port/view_checks.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_early_views := $(PORT_BUILD)/placed.odb flow/port/views.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_cts := $(PORT_BUILD)/placed.odb flow/port/cts.tcl flow/common/clock.tcl flow/common/stage.tcl flow/port/func.sdc
PORT_INPUTS_picture := $(PORT_BUILD)/placed.odb flow/port/picture.tcl

# A stage is redone when the checksums of its inputs differ from those of
# its last good run, and never for a date alone. File dates are not used at
# all, so a copied tree or a skewed clock reruns nothing.
define port_run
	@mkdir -p $(PORT_BUILD)/logs
	@sha256sum $(PORT_INPUTS_$(1)) > $(PORT_BUILD)/$(1).sum
	@if cmp -s $(PORT_BUILD)/$(1).sum $(PORT_BUILD)/$(1).done; then \
	  echo "turret_port $(1): inputs unchanged"; \
	else \
	  echo "turret_port $(1)"; \
	  rm -f $(PORT_BUILD)/$(1).done; \
	  { $(2); } > $(PORT_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(PORT_BUILD)/logs/$(1).log; exit 1; }; \
	  cp $(PORT_BUILD)/$(1).sum $(PORT_BUILD)/$(1).done; \
	  cat $(PORT_BUILD)/logs/$(1).time 2>/dev/null || true; \
	fi
endef

# One OpenROAD stage script, timed
port_openroad = $(PORT_TIME) -o $(PORT_BUILD)/logs/$(1).time $(PORT_OPENROAD) flow/port/$(1).tcl

.PHONY: port-synth port-floorplan port-pins port-pdn port-scan port-place-global port-place
.PHONY: port-cts port-hold port-groute port-droute port-eco port-eco2 port-clock port-final port-gds port-extract port-early-views port-timing port-views port-check port-picture

port-synth:
	$(call port_run,synth,$(PORT_ORFS) clean_synth \
	  && $(PORT_TIME) -o $(PORT_BUILD)/logs/synth.time $(PORT_ORFS) synth \
	  && cp $(PORT_RESULTS)/1_2_yosys.v $(PORT_BUILD)/synth.v \
	  && cp $(PORT_REPORTS)/synth_stat.txt $(PORT_BUILD)/synth_stat.txt \
	  && cp $(PORT_RESULTS)/1_synth.odb $(PORT_BUILD)/synth.odb)

port-floorplan: port-synth
	$(call port_run,floorplan,$(call port_openroad,floorplan))

port-pins: port-floorplan
	$(call port_run,pins,$(call port_openroad,pins))

port-pdn: port-pins
	$(call port_run,pdn,$(call port_openroad,pdn))

port-scan: port-pdn
	$(call port_run,scan,$(call port_openroad,scan))

port-place-global: port-scan
	$(call port_run,place_global,$(call port_openroad,place_global))

port-place: port-place-global
	$(call port_run,place_detail,$(call port_openroad,place_detail))

# clock tree and repair at SS and FF
port-cts: port-place
	$(call port_run,cts,$(call port_openroad,cts))
	@head -n 5 $(PORT_BUILD)/cts.rpt

# placed timing at SS, one mode a session
port-timing: port-place
	$(call port_run,timing,PORT_MODE=func $(PORT_OPENROAD) flow/port/timing.tcl \
	  && PORT_MODE=shift $(PORT_OPENROAD) flow/port/timing.tcl)
	@head -n 3 $(PORT_BUILD)/timing_func.rpt

port-hold: port-cts
	$(call port_run,hold,$(call port_openroad,hold))
	@head -n 3 $(PORT_BUILD)/hold.rpt

# routing
port-groute: port-hold
	$(call port_run,groute,$(call port_openroad,groute))
	@head -n 3 $(PORT_BUILD)/groute.rpt

# Detailed routing takes most of the flow's time, so it gets more threads:
# the partition is built ahead of the top, with the machine to itself.
PORT_ROUTE_THREADS := 14
port-droute: port-groute
	$(call port_run,droute,$(PORT_TIME) -o $(PORT_BUILD)/logs/droute.time \
	  openroad -no_init -no_splash -exit -threads $(PORT_ROUTE_THREADS) flow/port/droute.tcl)

# repair on the routed database (flow/port/eco.tcl), in two rounds: each
# runs extraction, repair and the changed nets' detailed route, each in a
# session of its own. A route session that exits with 3 has unrouted a net
# for DRT-1231 and is run again, five times at most.
port_eco_step = PORT_ECO_ROUND=$(1) PORT_ECO_STEP=$(2) $(PORT_OPENROAD) flow/port/eco.tcl
port_eco_round = $(PORT_TIME) -o $(PORT_BUILD)/logs/$(2).time bash -c '\
	  $(call port_eco_step,$(1),extract) && $(call port_eco_step,$(1),repair) || exit 1; \
	  for attempt in 1 2 3 4 5; do \
	    PORT_ECO_ROUND=$(1) PORT_ECO_STEP=route openroad -no_init -no_splash -exit -threads $(PORT_ROUTE_THREADS) flow/port/eco.tcl; \
	    status=$$?; [ $$status -eq 3 ] || break; \
	  done; exit $$status'
port-eco: port-droute
	$(call port_run,eco,$(call port_eco_round,1,eco))
	@cat $(PORT_BUILD)/eco.rpt | grep -v "^  "

port-eco2: port-eco
	$(call port_run,eco2,$(call port_eco_round,2,eco2))
	@cat $(PORT_BUILD)/eco2.rpt | grep -v "^  "

# clock repeaters for register clock pins over the clock slew limit on the
# routed database (flow/port/clock_slew.tcl): extraction, repair and the
# changed nets' detailed route, each in a session of its own
port_clock_step = PORT_CLOCK_STEP=$(1) $(PORT_OPENROAD) flow/port/clock_slew.tcl
port-clock: port-eco2
	$(call port_run,clock,$(PORT_TIME) -o $(PORT_BUILD)/logs/clock.time bash -c '\
	  $(call port_clock_step,extract) && $(call port_clock_step,repair) \
	  && PORT_CLOCK_STEP=route openroad -no_init -no_splash -exit -threads $(PORT_ROUTE_THREADS) flow/port/clock_slew.tcl')
	@cat $(PORT_BUILD)/clock.rpt | grep -v "^    "

# fill and the choice of threshold swaps, then the swaps with the final
# database, and GDS
port-final: port-clock
	$(call port_run,final,$(call port_openroad,final) && $(PORT_OPENROAD) flow/port/swaps.tcl)

# The block's via cells get its name as a prefix (flow/common/gds_prefix.py),
# so that the top's merge keeps them apart from the top's own vias.
PORT_KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
port-gds: port-final
	$(call port_run,gds,flow/common/stream.sh turret_port $(PORT_BUILD)/final.def $(PORT_BUILD)/turret_port_streamed.gds \
	  && klayout -zz -rd in_gds=$(PORT_BUILD)/turret_port_streamed.gds -rd out_gds=$(PORT_BUILD)/turret_port.gds \
	     -rd top=turret_port -rd kit_gds="$(PORT_KIT_GDS)" -r flow/common/gds_prefix.py)

# parasitics of the routed partition
port-extract: port-final
	$(call port_run,extract,$(call port_openroad,extract))

# hand-off views from the routed partition, one corner a session
PORT_VIEW_SESSION = PORT_VIEW_SOURCE=$(1) PORT_VIEW_DIR=$(2) PORT_CORNER=$(3) $(PORT_OPENROAD) flow/port/views.tcl
# The views are written to a folder of their own and copied into views/
# only where their content changed, since the top's stages go by file dates:
# a partition rebuilt with the same interface timing rebuilds no top stage.
PORT_VIEWS_NEW := $(PORT_BUILD)/views_written
port-views: port-extract port-gds
	@mkdir -p $(PORT_BUILD)/views
	$(call port_run,views,rm -rf $(PORT_VIEWS_NEW) && mkdir -p $(PORT_VIEWS_NEW) \
	  && $(call PORT_VIEW_SESSION,final,$(PORT_VIEWS_NEW),SS) \
	  && $(call PORT_VIEW_SESSION,final,$(PORT_VIEWS_NEW),TT) \
	  && $(call PORT_VIEW_SESSION,final,$(PORT_VIEWS_NEW),FF) \
	  && cp $(PORT_BUILD)/turret_port.gds $(PORT_BUILD)/final.v $(PORT_BUILD)/final.spef $(PORT_VIEWS_NEW)/ \
	  && cp flow/port/func.sdc flow/port/shift.sdc $(PORT_VIEWS_NEW)/ \
	  && for file in $(PORT_VIEWS_NEW)/*; do \
	       cmp -s $$file $(PORT_BUILD)/views/$$(basename $$file) \
	         || { cp $$file $(PORT_BUILD)/views/ && echo "view changed: $$(basename $$file)"; }; \
	     done)

# early views from the placed partition, for the top's synthesis and trials
port-early-views: port-place
	@mkdir -p $(PORT_BUILD)/early_views
	$(call port_run,early_views,$(call PORT_VIEW_SESSION,placed,$(PORT_BUILD)/early_views,SS) \
	  && $(call PORT_VIEW_SESSION,placed,$(PORT_BUILD)/early_views,TT) \
	  && $(call PORT_VIEW_SESSION,placed,$(PORT_BUILD)/early_views,FF))

# layout picture of the placed partition
port-picture: port-place
	$(call port_run,picture,QT_QPA_PLATFORM=offscreen $(PORT_OPENROAD) flow/port/picture.tcl)

# floorplan and scan targets held on the placed database
port-check: port-place
	$(PORT_OPENROAD) flow/port/check_placed.tcl
