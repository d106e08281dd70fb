#!/usr/bin/env bash
# The flow's own checks, each run once on a bad input that it must reject.
# Needs the placed partition (make port-place). Exits 1 if a bad input passes.
set -u
cd "$(dirname "$0")/.."

work=build/bad_inputs
rm -rf "$work"
mkdir -p "$work"
[ -f build/port/placed.odb ] || { echo "build/port/placed.odb is missing: run make port-place"; exit 1; }

failed=0

# expect_failure NAME MESSAGE TCL: the openroad run must fail and print MESSAGE
expect_failure() {
  local name=$1 message=$2 script=$3
  printf '%s\n' "$script" > "$work/$name.tcl"
  if openroad -no_init -no_splash -exit -threads 1 "$work/$name.tcl" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the bad input was accepted"
    failed=1
  elif ! grep -q -- "$message" "$work/$name.log"; then
    echo "FAIL $name: failed without '$message' (see $work/$name.log)"
    failed=1
  else
    echo "ok   $name: rejected with '$message'"
  fi
}

# constraint that matches nothing
expect_failure missing_port "warnings, first" '
source flow/common/stage.tcl
load_stage build/port/placed.odb
read_constraints tests/cases/missing_port.sdc'

# unconstrained endpoints: the SDC without its output delays
sed '/set_output_delay/d' flow/port/func.sdc > "$work/no_output_delay.sdc"
expect_failure unconstrained "check_setup found unconstrained" "
source flow/common/stage.tcl
load_stage build/port/placed.odb
read_constraints $work/no_output_delay.sdc
check_constrained"

# unconnected supply: one cell's VDD pin taken off its net
expect_failure open_supply "supply pins unconnected" '
source flow/common/stage.tcl
load_stage build/port/placed.odb
set inst [lindex [[ord::get_db_block] getInsts] 100]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect }
}
check_supplies'

# placement targets: a scan chain cut at one SI pin
openroad -no_init -no_splash -exit -threads 1 <(printf '%s\n' '
read_db build/port/placed.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_db build/bad_inputs/cut_chain.odb') > "$work/cut_chain_make.log" 2>&1 \
  || { echo "FAIL cut_chain: could not write the bad database"; failed=1; }
if PORT_PLACED=$work/cut_chain.odb openroad -no_init -no_splash -exit -threads 1 flow/port/check_placed.tcl > "$work/cut_chain.log" 2>&1; then
  echo "FAIL cut_chain: check_placed accepted a cut chain"
  failed=1
elif ! grep -q "chain" "$work/cut_chain.log"; then
  echo "FAIL cut_chain: check_placed failed without naming the chain (see $work/cut_chain.log)"
  failed=1
else
  echo "ok   cut_chain: check_placed rejected the cut chain"
fi

# gated-flop share: every flop moved onto the free clock
openroad -no_init -no_splash -exit -threads 1 <(printf '%s\n' '
read_db build/port/placed.odb
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clock
  }
}
write_db build/bad_inputs/ungated.odb') > "$work/ungated_make.log" 2>&1 \
  || { echo "FAIL ungated: could not write the bad database"; failed=1; }
if GATED_DB=$work/ungated.odb openroad -no_init -no_splash -exit -threads 1 scripts/gated_flops.tcl > "$work/ungated.log" 2>&1; then
  echo "FAIL ungated: gated_flops accepted a block without clock gating"
  failed=1
elif ! grep -q "of flops gated, below" "$work/ungated.log"; then
  echo "FAIL ungated: gated_flops failed for another reason (see $work/ungated.log)"
  failed=1
else
  echo "ok   ungated: gated_flops rejected the ungated block"
fi

# IR map: a power table that names an instance the layout lacks
expect_failure ir_unknown_instance "instances are not in" "
set ::env(IR_LEVEL) port
set ::env(IR_DB) build/port/placed.odb
set ::env(IR_POWER) tests/cases/ir_unknown_instance.tsv
set ::env(IR_OUT) $work/ir
set ::env(IR_LIBERTY) $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
source flow/ir/ir_map.tcl"

# IR map: a partition feed point that sits on the other rail's M6 wire
zero_power=$work/zero_power.tsv
cat > "$work/zero_power.tcl" <<TCL
read_db build/port/placed.odb
set file [open $zero_power w]
puts \$file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set insts [[ord::get_db_block] getInsts]
set each [expr {1e-9 / [llength \$insts]}]
foreach inst \$insts {
  set name [string map {\\\\ {}} [\$inst getName]]
  puts \$file "\$name\t[[\$inst getMaster] getName]\t0\t0\t\$each\t\$each"
}
close \$file
TCL
openroad -no_init -no_splash -exit -threads 1 "$work/zero_power.tcl" > "$work/zero_power.log" 2>&1
expect_failure ir_feed_on_other_rail "lies on no M6 wire" "
set ::env(IR_LEVEL) port
set ::env(IR_DB) build/port/placed.odb
set ::env(IR_POWER) $zero_power
set ::env(IR_FEEDS) tests/cases/ir_feed_on_other_rail.tsv
set ::env(IR_TOP_DB) none
set ::env(IR_OUT) $work/ir_feed
set ::env(IR_LIBERTY) $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
source flow/ir/ir_map.tcl"

# flat timing: a partition SPEF that is not there
if make --no-print-directory flat-session-func_SS FLAT_BUILD=$work/flat FLAT_PORT_SPEF=$work/none.spef \
    > "$work/flat_no_spef.log" 2>&1; then
  echo "FAIL flat_no_spef: flat timing ran without the partition's SPEF"
  failed=1
elif ! grep -q "missing: .*$work/none.spef" "$work/flat_no_spef.log"; then
  echo "FAIL flat_no_spef: failed without naming the SPEF (see $work/flat_no_spef.log)"
  failed=1
else
  echo "ok   flat_no_spef: flat timing stopped on the missing SPEF"
fi

# flat timing: reports cut off before their class table
mkdir -p "$work/flat_cut"
for session in func_SS func_FF shift_SS shift_FF; do
  printf 'turret_rip flat, mode %s, corner %s\nsetup WNS 1.0 ps  TNS 0.0 ps\n' ${session/_/ } > "$work/flat_cut/flat_$session.rpt"
done
if make --no-print-directory flat-summary FLAT_BUILD=$work/flat_cut > "$work/flat_cut.log" 2>&1; then
  echo "FAIL flat_cut: the summary accepted reports without their class table"
  failed=1
elif ! grep -q "no readable report" "$work/flat_cut.log"; then
  echo "FAIL flat_cut: the summary failed for another reason (see $work/flat_cut.log)"
  failed=1
else
  echo "ok   flat_cut: the summary rejected the cut reports"
fi

# top final stage: fill that adds a router DRC marker
expect_failure fill_adds_marker "fill added 1 router DRC markers" '
source flow/common/drc_markers.tcl
check_no_new_markers tests/cases/drc_before_fill.rpt tests/cases/drc_after_fill.rpt fill'

# top final stage: a checker report with a line that is not a marker
printf 'violation type: Short\n\tsrcs: net:n2\n\tlayer M1 only\n' > "$work/drc_unparsed.rpt"
expect_failure drc_unparsed "unparsed line" "
source flow/common/drc_markers.tcl
check_no_new_markers tests/cases/drc_before_fill.rpt $work/drc_unparsed.rpt fill"

# repair stages' slew report: a violation line whose figures do not parse,
# and a name that is neither a pin nor a port
expect_failure slew_unparsed "unparsed line" '
source flow/common/stage.tcl
source flow/common/slew_report.tcl
source tests/cases/slew_ports.tcl
slew_parse "u_regs/x    320.00  n/a  -12.00 (VIOLATED)" "in the test"'
expect_failure slew_unknown_name "is neither a pin nor a port" '
source flow/common/stage.tcl
source flow/common/slew_report.tcl
source tests/cases/slew_ports.tcl
slew_parse "no_such_port\[3\]    320.00  332.00  -12.00 (VIOLATED)" "in the test"'

# top threshold swap stage: a swap between masters of different outline
expect_failure vt_other_footprint "differ in outline or pin shapes" '
source flow/common/stage.tcl
load_stage build/port/placed.odb
source flow/common/vt_swap.tcl
check_same_footprint NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_SL
puts "same footprint: NAND2xp5_ASAP7_75t_R and its SLVT twin"
check_same_footprint NAND2xp5_ASAP7_75t_R NAND2x1_ASAP7_75t_SL'

# hand-off package: a partition view that is not there
mkdir -p "$work/handoff_views"
for file in build/port/views/*; do
  [ "$(basename "$file")" = turret_port_tt.lib ] || ln -s "$PWD/$file" "$work/handoff_views/"
done
if make --no-print-directory handoff HANDOFF_BUILD=$work/handoff HANDOFF_PORT_VIEWS=$work/handoff_views \
    > "$work/handoff_no_view.log" 2>&1 || [ -e "$work/handoff/MANIFEST" ]; then
  echo "FAIL handoff_no_view: the package was written without the partition's TT view"
  failed=1
elif ! grep -q "missing: $work/handoff_views/turret_port_tt.lib" "$work/handoff_no_view.log"; then
  echo "FAIL handoff_no_view: failed without naming the view (see $work/handoff_no_view.log)"
  failed=1
else
  echo "ok   handoff_no_view: the hand-off stopped on the missing view"
fi

# hand-off package: a partition view in views/ that the last views run did
# not write (stand-in views, one of them with a byte added)
mkdir -p "$work/handoff_port/views_written" "$work/handoff_changed_views"
for view in turret_port_ss.lib turret_port_tt.lib turret_port_ff.lib turret_port.lef turret_port.gds; do
  echo "$view" > "$work/handoff_port/views_written/$view"
  echo "$view" > "$work/handoff_changed_views/$view"
done
printf '\n' >> "$work/handoff_changed_views/turret_port_tt.lib"
if make --no-print-directory handoff-inputs HANDOFF_PORT=$work/handoff_port \
    HANDOFF_PORT_VIEWS=$work/handoff_changed_views > "$work/handoff_changed_view.log" 2>&1; then
  echo "FAIL handoff_changed_view: the inputs passed with a changed partition view"
  failed=1
elif ! grep -q "turret_port_tt.lib is not the view that the last views run wrote" "$work/handoff_changed_view.log"; then
  echo "FAIL handoff_changed_view: failed without naming the view (see $work/handoff_changed_view.log)"
  failed=1
elif grep -q "turret_port_ss.lib is not the view" "$work/handoff_changed_view.log"; then
  echo "FAIL handoff_changed_view: an unchanged view was named too (see $work/handoff_changed_view.log)"
  failed=1
else
  echo "ok   handoff_changed_view: the hand-off stopped on the changed view"
fi

# hand-off views: a pin of the top's Liberty without an arc and not listed
cat > "$work/bare_pin.lib" <<'LIB'
library (bare_pin) {
  cell (turret_rip) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("s_axi_wvalid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
    pin("s_axi_wdata[0]") {
      direction : input;
    }
  }
}
LIB
expect_failure views_bare_pin "1 pins without a timing arc and not listed: s_axi_wdata" "
source flow/handoff/pin_arcs.tcl
check_pin_arcs $work/bare_pin.lib \$pins_without_arcs"

# hand-off views: a pin listed as without an arc that has one
sed 's/s_axi_wvalid/scan_en/; /s_axi_wdata/,+2d' "$work/bare_pin.lib" > "$work/listed_pin.lib"
expect_failure views_listed_pin "scan_en has an arc" "
source flow/handoff/pin_arcs.tcl
check_pin_arcs $work/listed_pin.lib \$pins_without_arcs"

# shift sessions' Liberty copies: a library without the clock gates' arc
expect_failure liberty_no_clock_gate "no clock gate arc with the condition on ENA and SE" "
source flow/common/liberty.tcl
clock_gate_liberty [lindex [glob \$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_2*.lib*] 0] $work/liberty"

exit $failed
