# CI steps, sourced by .ci/run: step NAME COMMAND...
# Three lanes run side by side: the function checks of both levels, the
# mutants, and the partition's flow with the early checks that follow from it.

function_lane() {
  step lock signoff lock
  step lint make_test lint
  step signoff_steps tests/signoff_steps.sh
  step slew_report openroad -no_init -no_splash -exit -threads 1 tests/slew_report.tcl

  # testbench at both levels, then coverage
  step port_function signoff run signoff/turret_port.toml --only lock,design,bench --out build/ci/port_function
  step rip_function signoff run signoff/turret_rip.toml --only lock,design,bench --out build/ci/rip_function
  step port_coverage signoff run signoff/turret_port.toml --only lock,design,coverage --out build/ci/port_coverage
  step rip_coverage signoff run signoff/turret_rip.toml --only lock,design,coverage --out build/ci/rip_coverage
}

mutant_lane() {
  step mutants signoff run signoff/turret_rip.toml --only mutants --out build/ci/mutants
}

flow_lane() {
  # partition flow through placement, with its own checks on the way
  step port_flow make_test port-place port-check port-early-views
  step port_gated env GATED_DB=build/port/placed.odb openroad -no_init -no_splash -exit -threads 1 scripts/gated_flops.tcl
  step flow_bad_inputs tests/flow_bad_inputs.sh

  # constraints of each level before routing
  step port_early signoff run signoff/turret_port.toml --early build/port/placed.odb --out build/ci/port_early
  step rip_synth make_test rip-synth PORT_VIEWS=build/port/early_views
  step rip_early signoff run signoff/turret_rip.toml --early build/rip/1_synth.v -D views=build/port/early_views --out build/ci/rip_early
}

lane function_lane
lane mutant_lane
lane flow_lane
wait_lanes
