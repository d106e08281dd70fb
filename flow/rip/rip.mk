# Top level turret_rip: ORFS synthesis, then the stage scripts in flow/rip

RIP_BUILD := $(BUILD)/rip
# Detailed routing and the repair rounds repeat exactly only at a fixed
# thread count; the top's runs 9 to 14 used 14 (of the machine's 15 cores).
RIP_THREADS := 14
PORT_VIEWS ?= $(BUILD)/port/views

# The platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) must
# be added on make's command line.
RIP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
RIP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/rip/config.mk) WORK_HOME=$(abspath $(RIP_BUILD))/orfs \
  PORT_VIEWS=$(abspath $(PORT_VIEWS)) NUM_CORES=$(RIP_THREADS) DONT_USE_CELLS="$(RIP_DONT_USE)"
RIP_ORFS_RESULTS := $(RIP_BUILD)/orfs/results/asap7/turret_rip/base

# A stage's partition views are those in PORT_VIEWS, or the third argument.
rip_stage = mkdir -p $(RIP_BUILD)/logs $(RIP_BUILD)/reports && \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RIP_BUILD=$(RIP_BUILD) PORT_VIEWS=$(or $(3),$(PORT_VIEWS)) \
  /usr/bin/time -f "$(1): %e s, %M kB" -o $(RIP_BUILD)/logs/$(1).time \
  openroad -no_init -no_splash -exit -threads $(RIP_THREADS) -log $(RIP_BUILD)/logs/$(1).log flow/rip/$(2).tcl

RIP_COMMON := flow/rip/load.tcl flow/rip/func.sdc $(PORT_VIEWS)/turret_port_ss.lib

# From the clock tree on, the stages read run-time copies of the partition's
# views that carry its measured insertion (flow/rip/port_views.tcl).
RIP_VIEWS := $(RIP_BUILD)/views
PORT_TREE_REPORT := $(BUILD)/port/cts.rpt
RIP_TREE_COMMON := flow/rip/load.tcl flow/rip/func.sdc $(RIP_VIEWS)/turret_port_ss.lib

.PHONY: rip-synth rip-floorplan rip-pins rip-pdn rip-scan rip-global-place rip-stitch \
  rip-repair rip-place rip-timing rip-check rip-early rip-picture rip-views rip-tree rip-cts \
  rip-groute rip-droute rip-eco rip-eco2 rip-eco3 rip-fill rip-final rip-gds rip-bumps rip-routed-picture

rip-synth: $(RIP_BUILD)/1_synth.odb
rip-floorplan: $(RIP_BUILD)/2_1_floorplan.odb
rip-pins: $(RIP_BUILD)/2_2_pins.odb
rip-pdn: $(RIP_BUILD)/2_3_pdn.odb
rip-scan: $(RIP_BUILD)/2_4_scan.odb
rip-global-place: $(RIP_BUILD)/3_1_global_place.odb
rip-stitch: $(RIP_BUILD)/3_2_scan_stitch.odb
rip-repair: $(RIP_BUILD)/3_3_repair.odb
rip-place: $(RIP_BUILD)/3_place.odb
rip-views: $(RIP_VIEWS)/turret_port_ss.lib
rip-tree: $(RIP_BUILD)/4_1_cts.odb
rip-cts: $(RIP_BUILD)/4_cts.odb

# synthesis
$(RIP_BUILD)/1_synth.odb: $(RTL) flow/rip/config.mk flow/rip/func.sdc \
    $(PORT_VIEWS)/turret_port.lef $(PORT_VIEWS)/turret_port_ss.lib flow/rip/synth_report.tcl
	mkdir -p $(RIP_BUILD)/logs
	$(RIP_ORFS) clean_synth
	/usr/bin/time -f "1_synth: %e s, %M kB" -o $(RIP_BUILD)/logs/1_synth.time $(RIP_ORFS) synth
	cp $(RIP_ORFS_RESULTS)/1_2_yosys.v $(RIP_BUILD)/1_synth.v
	cp $(RIP_ORFS_RESULTS)/1_synth.odb $@
	$(call rip_stage,1_synth_report,synth_report)

# floorplan, pins, power grid and scan flops
$(RIP_BUILD)/2_1_floorplan.odb: $(RIP_BUILD)/1_synth.odb flow/rip/floorplan.tcl $(RIP_COMMON)
	$(call rip_stage,2_1_floorplan,floorplan)

$(RIP_BUILD)/2_2_pins.odb: $(RIP_BUILD)/2_1_floorplan.odb flow/rip/pins.tcl $(RIP_COMMON)
	$(call rip_stage,2_2_pins,pins)

$(RIP_BUILD)/2_3_pdn.odb: $(RIP_BUILD)/2_2_pins.odb flow/rip/pdn.tcl $(RIP_COMMON)
	$(call rip_stage,2_3_pdn,pdn)

$(RIP_BUILD)/2_4_scan.odb: $(RIP_BUILD)/2_3_pdn.odb flow/rip/scan_insert.tcl $(RIP_COMMON)
	$(call rip_stage,2_4_scan,scan_insert)

# placement
$(RIP_BUILD)/3_1_global_place.odb: $(RIP_BUILD)/2_4_scan.odb flow/rip/global_place.tcl $(RIP_COMMON)
	$(call rip_stage,3_1_global_place,global_place)

$(RIP_BUILD)/3_2_scan_stitch.odb: $(RIP_BUILD)/3_1_global_place.odb flow/rip/scan_stitch.tcl $(RIP_COMMON)
	$(call rip_stage,3_2_scan_stitch,scan_stitch)

$(RIP_BUILD)/3_3_repair.odb: $(RIP_BUILD)/3_2_scan_stitch.odb flow/rip/repair.tcl $(RIP_COMMON)
	$(call rip_stage,3_3_repair,repair)

$(RIP_BUILD)/3_place.odb: $(RIP_BUILD)/3_3_repair.odb flow/rip/detail_place.tcl $(RIP_COMMON)
	$(call rip_stage,3_place,detail_place)

# placed timing at SS, floorplan and scan targets, early sign-off
rip-timing: $(RIP_BUILD)/3_place.odb
	$(call rip_stage,3_timing,placed_timing)

RIP_CHECK_DB ?= $(RIP_BUILD)/3_place.odb
rip-check: $(RIP_CHECK_DB)
	RIP_CHECK_DB=$(RIP_CHECK_DB) openroad -no_init -no_splash -exit flow/rip/check_placed.tcl

rip-early: $(RIP_BUILD)/3_place.odb
	signoff run signoff/turret_rip.toml --early $(RIP_BUILD)/3_place.odb --out $(RIP_BUILD)/signoff_early

rip-picture: $(RIP_BUILD)/3_place.odb
	RIP_PICTURE_DB=$(RIP_BUILD)/3_place.odb RIP_PICTURE=runs/rip_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/rip/picture.tcl

# partition views with the partition's insertion
$(RIP_VIEWS)/turret_port_ss.lib: $(PORT_VIEWS)/turret_port_ss.lib $(PORT_VIEWS)/turret_port_ff.lib \
    flow/rip/port_views.tcl flow/rip/insertion.tcl $(wildcard $(PORT_VIEWS)/turret_port_*_insertion.txt) \
    $(wildcard $(PORT_TREE_REPORT))
	mkdir -p $(RIP_BUILD)/logs
	PORT_VIEWS=$(PORT_VIEWS) RIP_VIEWS=$(RIP_VIEWS) PORT_TREE_REPORT=$(PORT_TREE_REPORT) \
	  openroad -no_init -no_splash -exit -log $(RIP_BUILD)/logs/4_0_views.log flow/rip/port_views.tcl

# clock tree, then repair against it
$(RIP_BUILD)/4_1_cts.odb: $(RIP_BUILD)/3_place.odb flow/rip/cts.tcl $(RIP_TREE_COMMON)
	$(call rip_stage,4_1_cts,cts,$(RIP_VIEWS))

$(RIP_BUILD)/4_cts.odb: $(RIP_BUILD)/4_1_cts.odb flow/rip/cts_repair.tcl $(RIP_TREE_COMMON)
	$(call rip_stage,4_2_cts_repair,cts_repair,$(RIP_VIEWS))

$(RIP_BUILD)/4_3_shift_hold.odb: $(RIP_BUILD)/4_cts.odb flow/rip/shift_hold.tcl flow/rip/shift.sdc $(RIP_TREE_COMMON)
	$(call rip_stage,4_3_shift_hold,shift_hold,$(RIP_VIEWS))

# global route, detailed route, fill and the final views
$(RIP_BUILD)/5_1_groute.odb: $(RIP_BUILD)/4_3_shift_hold.odb flow/rip/groute.tcl $(RIP_TREE_COMMON)
	$(call rip_stage,5_1_groute,groute,$(RIP_VIEWS))

$(RIP_BUILD)/5_2_route.odb: $(RIP_BUILD)/5_1_groute.odb flow/rip/droute.tcl $(RIP_TREE_COMMON)
	$(call rip_stage,5_2_route,droute,$(RIP_VIEWS))

# repair on the routed database: extraction, repair and the changed nets'
# detailed route, each in a session of its own. A route session that exits
# with 3 has unrouted a net for DRT-1231 and is run again, five times at most.
# The second round repairs what the first round's routes left; the third
# repairs hold in scan shift on the shift SDC.
rip_eco_step = export RIP_ECO_ROUND=$(2) RIP_ECO_STEP=$(3); $(call rip_stage,$(1),eco,$(RIP_VIEWS))
define rip_eco_round
	$(call rip_eco_step,$(1)_extract,$(2),extract)
	$(call rip_eco_step,$(1)_repair,$(2),repair)
	for attempt in 1 2 3 4 5; do \
	  $(call rip_eco_step,$(3),$(2),route); status=$$?; \
	  [ $$status -eq 3 ] || break; \
	done; [ $$status -eq 0 ]
endef

$(RIP_BUILD)/5_4_eco_route.odb: $(RIP_BUILD)/5_2_route.odb flow/rip/eco.tcl flow/common/slew_report.tcl flow/rip/gate_delay.tcl $(RIP_TREE_COMMON)
	$(call rip_eco_round,5_3_eco,1,5_4_eco_route)

$(RIP_BUILD)/5_6_eco2_route.odb: $(RIP_BUILD)/5_4_eco_route.odb flow/rip/eco.tcl flow/common/slew_report.tcl flow/rip/gate_delay.tcl $(RIP_TREE_COMMON)
	$(call rip_eco_round,5_5_eco2,2,5_6_eco2_route)

$(RIP_BUILD)/5_8_eco3_route.odb: $(RIP_BUILD)/5_6_eco2_route.odb flow/rip/eco.tcl flow/common/slew_report.tcl flow/rip/shift.sdc $(RIP_TREE_COMMON)
	$(call rip_eco_round,5_7_eco3,3,5_8_eco3_route)

# fill, the router's check and extraction; then threshold swaps on the
# filled database, which keep every wire
$(RIP_BUILD)/6_1_fill.odb: $(RIP_BUILD)/5_8_eco3_route.odb flow/rip/final.tcl $(RIP_TREE_COMMON)
	$(call rip_stage,6_1_fill,final,$(RIP_VIEWS))

$(RIP_BUILD)/6_final.odb: $(RIP_BUILD)/6_1_fill.odb flow/rip/vt_eco.tcl flow/common/slew_report.tcl flow/common/vt_swap.tcl $(RIP_TREE_COMMON)
	$(call rip_stage,6_2_vt_eco,vt_eco,$(RIP_VIEWS))

# The partitions' layout comes from their own GDS, written with their final views.
$(RIP_BUILD)/6_final.gds: $(RIP_BUILD)/6_final.odb flow/common/stream.sh \
    $(PORT_VIEWS)/turret_port.lef $(PORT_VIEWS)/turret_port.gds
	flow/common/stream.sh turret_rip $(RIP_BUILD)/6_final.def $@ \
	  $(PORT_VIEWS)/turret_port.lef $(PORT_VIEWS)/turret_port.gds

rip-groute: $(RIP_BUILD)/5_1_groute.odb
rip-droute: $(RIP_BUILD)/5_2_route.odb
rip-eco: $(RIP_BUILD)/5_4_eco_route.odb
rip-eco2: $(RIP_BUILD)/5_6_eco2_route.odb
rip-eco3: $(RIP_BUILD)/5_8_eco3_route.odb
rip-fill: $(RIP_BUILD)/6_1_fill.odb
rip-final: $(RIP_BUILD)/6_final.odb
rip-gds: $(RIP_BUILD)/6_final.gds

# sign-off's bump list, printed for signoff/turret_rip.toml
rip-bumps: $(RIP_BUILD)/2_3_pdn.odb
	RIP_BUMPS_DB=$< openroad -no_init -no_splash -exit flow/rip/bumps.tcl | grep -v '^\[INFO'

rip-routed-picture: $(RIP_BUILD)/6_final.odb
	RIP_PICTURE_DB=$< RIP_PICTURE=$(RIP_BUILD)/6_final.png RIP_PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/rip/picture.tcl
