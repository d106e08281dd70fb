# TURRET-RIP

TURRET-RIP is the eight-port input and crossbar block of a dragonfly switch,
in ASAP7 at 1.0 GHz. Eight identical port partitions (`turret_port`) take
128-bit flits over a credit link, buffer them in per-VC flop FIFOs, route
each head with a group table, a router table and an adaptive check, and bid
for the crossbar. The top level (`turret_rip`) allocates the crossbar in one
cycle, switches the flits to eight registered outputs, keeps the downstream
credits and VC ownership, feeds congestion back to the ports and holds the
AXI4-Lite register file. The specification is in `doc/`.

![turret_port routed](runs/port_routed.png)

![turret_rip routed, run 13](runs/rip_routed.png)

The top above is run 13, whose sign-off run failed (see Status); the
partition is the signed-off build of commit bfe866f.

## Status

The partition `turret_port` is signed off: its whole `signoff run` gives
SIGNOFF PASS (27 checks) on the build of commit bfe866f, with the shorter
clock tree (record "Port partition clock tree and routing", section
"Rebuild with the shorter clock tree (sign-off pass)", and
`runs/signoff.csv`). The top `turret_rip` is not signed off. Run 13 took
run 9's routed database (0 violations after 53 iterations) through both
rounds of the repair stage, fill and the threshold swap stage (flow of
commit bcf1696) to GDS. Its whole sign-off run (`--record`,
`runs/signoff.csv`) gave SIGNOFF OPEN: 27 checks pass, among them every check
that reads the final netlist, `clocks` (clock slew and port skew), `drc`,
`lvs`, `mutants`, `ir` and hold (+5.3 ps). Two classes stay open under
their pending rows, each after three attempts: setup -10.7 ps at SS on one
endpoint (the credit error gate's enable, -9.5 ps on run 12), and 6 pins
over the slew limit (worst 369.9 ps). The record "Top level clock tree and
routing", sections "Run 12" and "Run 13", has the paths, their causes and
the attempts. The top's rows below are run 13's unless a row says
otherwise. RTL freeze is declared at commit 1b7ff1b; a later RTL change
needs a reason from a report, a review or a failing test.

| target | limit | measured | where |
| --- | --- | --- | --- |
| conflict-free throughput | 100% of every output | 100% (`test=perm`) | testbench, RTL and netlists |
| head latency without contention | at most 8 cycles | 7 cycles (`test=latency`) | testbench |
| testbench runs | all pass | 12 of 12 at both levels, partition netlists 24 of 24 (gatesim) | `signoff` |
| coverage | 90% of lines and branches | partition 100% (315 lines, 143 branches); top 100% and 100% | `signoff`, in CI |
| mutants, partition's draw | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | partition sign-off run |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | top sign-off run (run 13) |
| cells per partition | about 22,400 synthesized (specification, sizes) | 22,393 synthesized, 25,546 placed and routed | partition sign-off run, commit bfe866f build |
| cells at the top | about 27,400 synthesized (specification, sizes) | 27,391 synthesized: allocator 10,043, crossbar muxes 6,147, credits 4,112, register file 2,742, crossbar output registers and buffers 2,160, congestion 1,365, clocks and resets 10, other 812 | `make rip-synth` (synthesis report) |
| partition setup and hold, routed | at least 0 | +9.4 ps at SS, +11.6 ps hold at FF | partition sign-off run, commit bfe866f build |
| partition insertion delay | at most 250 ps at SS | 235.8 ps at SS (sign-off), 215.7 ps at SS and 131.4 ps at FF from `clk` at 70 ps slew (extracted) | partition sign-off run and views |
| top setup and hold | at least 0 | run 13: -10.7 ps at SS (1 endpoint, the credit error gate's enable), hold +5.3 ps (shift, TT) and +7.6 ps (func, FF), port skew 41.5 ps against 50 ps, clock slew 33.7 ps at TT (run 12: -9.5 ps, hold +5.3 ps; run 10: -12.5 ps, 21 endpoints) | top sign-off run (run 13, files of commit bcf1696) |
| static IR drop at 1.25 times full load | 0.375% partition, 2.625% top, 3% summed | own maps at the full-load window's power (run 13, partition at its busiest copy's 7.00 mW): top 1.786% VDD, 1.715% VSS; partition 0.647% VDD, 0.524% VSS, over its share; summed 2.433% and 2.240%. Sign-off's `ir` passes | `make power ir-port ir-rip` on run 13, runs record "Top level power grid" |
| power ratios | idle at most 15%, two ports at most 40% of full load | run 13: idle 5.31%, two ports 44.12% (full load 72.51 mW at TT); first routed databases 6.58% and 41.36% | `make power`, runs record "Power", section "Run 12 measurement" |
| gated flops | at least 95% | 99.32% partition, 99.90% top, 99.37% whole block (run 13) | `make power` |
| SLVT share | at most 35% | 15.59% partition, 13.27% top, 15.23% whole block (run 13) | `make power` |
| scan shift through every chain | passes | passes on the signed-off partition (4 chains) and the run 13 top (36 chains, 37,322 bits compared) | `make scan-sim` |
| four-state reset | no control output unknown | passes on the signed-off partition and the run 13 top, with each power-up value of the divider's phase flop | `make reset-sim` |
| flat timing | met | run 13 with the top's own reference: func SS setup -40.9 ps (congestion into `u_port3`; bids -16.2 ps), hold +20.0 ps; func FF setup +104.6 ps, hold -8.6 ps (`lk6_flit` into `u_port6`); partitions 17.6 ps (SS) and 23.6 ps (FF) behind the top, `u_port6` 44.0 ps | `make flat-timing`, runs record "Flat timing across the hierarchy", sections "Run 12" and after |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, and its release run (`--release`) passes; top SIGNOFF OPEN (run 13: 27 checks pass; setup and electrical slew open under their pending rows) | sign-off runs, `runs/signoff.csv` |

What is closed:
- The specification, interface, integration notes, hand-off list and review
  table (`doc/`), and the Murphi models (`make model`, outside CI).
- The RTL, frozen at commit 1b7ff1b.
- The testbench at both levels, coverage and mutants in CI, which runs in
  three lanes side by side (runs record "CI run time").
- The partition: flow to GDS and views (`make port-views`), SIGNOFF PASS.
- The project's own scripts, each seen to fail on a bad input: scan shift
  and four-state reset simulations (`make scan-sim reset-sim`), IR maps
  (`make ir-rip ir-port`), flat timing (`make flat-timing`), power ratios,
  gating and SLVT shares (`make power`) and the hand-off package
  (`make handoff`).

What is open (each with its figure in `signoff/pending`):
- The top's sign-off (run 13), each after three attempts. Setup: the credit
  error gate's enable, -10.7 ps (-9.5 ps on run 12), nine SLVT gates from
  `xo6_cr_valid` into a gate clocked 100 ps ahead of the port registers'
  mean, where a second delay buffer would break the port skew limit; the
  enable comes straight from the credit-return inputs in the RTL. Slew: six
  D pins of crossbar outputs 7 and 5 on the south strip, whose nets the
  router took round the strip's crowd and which the repair judges on
  placement estimates.
- The east column's partition clock taps: `u_port6` and `u_port7` see 155 and
  137 ps of slew at their `clk` pins and stand 44 and 36 ps behind the top's
  registers at SS in flat timing (target 30 ps). The trunk is built by the
  clock tree stage and the repair stage leaves it alone.
- Flat timing: the remote congestion registers into `u_port3` (-40.9 ps at
  SS), the bids from the late east partitions (-15.9 ps), and the link inputs
  of `u_port6` at FF (-8.7 ps).
- The partition's IR share at the full-load window's power: 0.647% VDD and
  0.526% VSS against 0.375%, with the sum within 3%. The partition's grid was
  sized on sign-off's power of its own testbench run (4.15 mW), and the
  block's full-load window draws up to 7.00 mW in one copy.
- The two-port power ratio: 44.12% against 40%. The crossbar holds an idle
  output's select at its last port, so that output's mux and its repeated
  run to the south strip follow the port's flits (a reading of the RTL; the
  fix is an RTL change under the freeze rule, with a rebuild of the top).
- The release: the partition's `signoff run --release` passes (SIGNOFF
  PASS, 28 checks, on the build of commit bfe866f); the top's, on run 13,
  gives SIGNOFF FAIL (28 checks pass, slack and electrical fail, since a
  release allows nothing open), and the v1.0 tag waits for it.
- Mutant 25 of an earlier top draw (`rtl/turret_vc_arb.sv` line 81, bit 0 of
  `~masked + 1` stuck at 0 in port 1's second choice) survived. It is
  equivalent: with `upper[0]` and `request[0]` set the first pick is VC 0, so
  the stuck bit never reaches the second choice; a SAT miter in Yosys found no
  difference, and sign-off's own proof timed out. The control survivors of
  both draws change only when a clock gate opens.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | reference model and self-checking top-level testbench |
| `model/` | Murphi models of the credit link and the allocation pipeline |
| `flow/port/`, `flow/rip/`, `flow/common/` | synthesis settings, SDC by mode, own OpenROAD stages of each level |
| `signoff/` | sign-off configuration of each level, locked limits, open items (`pending`) |
| `designs/` | the partition's design description |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | run records, report excerpts and layout pictures |
| `tests/` | the project's own test inputs (`tests/cases/`) and checks of the flow's checks |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
rumur (for `make model` only) and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

The test command, which `.ci/run` calls:

    bash .ci/run

It runs the lock check, lint, the testbench at both levels, the mutants and
coverage through `signoff`, the partition's flow through placement with its own
checks and their bad inputs (`tests/flow_bad_inputs.sh`), and `signoff run
--early` on each level, and ends with a line `N passed, N failed`.

Other targets, from the repository root:

| command | what it does |
| --- | --- |
| `make lint` | Verilator lint of the whole RTL |
| `make tb-run` | every testbench run, built with Verilator |
| `make model` | both Murphi models and their broken variants (outside CI) |
| `make port-place`, `make port-early-views` | partition through placement, and views of the placed partition |
| `make port-views` | partition to GDS, with its Liberty, LEF, netlist, SPEF and SDC in `build/port/views` |
| `make rip-place`, `make rip-timing` | top through placement |
| `make rip-groute`, `make rip-droute`, `make rip-eco`, `make rip-eco2`, `make rip-fill`, `make rip-final`, `make rip-gds` | top's global route, detailed route, repair on the routed database in two rounds, the second on the first's extracted wires (extraction, clock reroute, buffer moves and splits, clock-gate swap and delay, electrical, setup and hold repair, route of the changed nets), fill with the final netlist and parasitics, threshold swaps on the filled database, GDS; runs 9 to 13 routed and repaired with `RIP_THREADS=14` (results repeat at a fixed thread count) |
| `make flat-timing` | flat timing of both levels' final netlists in OpenSTA, both modes, SS and FF |
| `make scan-sim`, `make reset-sim`, `make sim-bad` | scan shift and four-state reset simulations, and their bad inputs |
| `make ir-rip`, `make ir-port` | IR maps of both rails at 1.25 times full load (the partition's reads the top's grid, so it runs second) |
| `make power`, `make power-bad` | power of the workload, idle and two-port tests from gate-level activity, both ratios, gated-flop and SLVT shares, and their bad inputs |
| `make handoff` | the hand-off package in `build/handoff` (GDS, netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC, power and IR reports, manifest) |
| `make signoff` | every level to GDS, `signoff run` on each, then the scripts above (hours) |

`build/` holds every generated file and can be a link to a cache folder.
