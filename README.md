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

![turret_rip routed, run 15 with its third repair round](runs/rip_routed.png)

The top above is run 15 with its third repair round, and the partition its
rebuild on the wider grid (see Status).

## Status

Both levels are signed off on their current builds, and flat timing across
the hierarchy is met in both modes. These are the builds of the session of
26 December; their figures come from the flow files of commit 3e07f0e.

- The partition `turret_port`, rebuilt on the wider grid (flow of commit
  628857c, GDS cell prefix of commit fc27747): its whole `signoff run`
  gives SIGNOFF PASS (28 checks; setup +3.2 ps at SS, hold +11.3 ps at FF),
  and its own IR map meets its share (0.349% VDD, 0.250% VSS). Its views'
  Liberty, LEF and insertion tables are byte for byte those of the build
  before its threshold swaps.
- The top `turret_rip`: run 15, rebuilt from synthesis on that partition
  (3 h 21 min to GDS), then taken from its second repair round through a
  third one that repairs hold in scan shift, fill, threshold swaps and GDS
  again (about 1 h). Its whole `signoff run` (`--record`, figures in
  `runs/signoff.csv`) gives SIGNOFF PASS, 29 checks: func setup +1.5 ps at
  SS and hold +11.2 ps at FF, shift hold +16.1 ps at SS and +11.6 ps at FF,
  port skew 42.1 ps, clock slew 37.3 ps at TT, `drc`, `lvs`, `mutants` (30
  of 30, 17 of 20 in control) and `ir` (1.022%).

Run 15's first sign-off had missed hold in shift at the AXI inputs
(-47.4 ps at SS). The flow's shift sessions had never timed those paths:
with the test enable held at 1, OpenSTA passed no clock edge through the
kit's clock gates, so every gated register went untimed there. The top's
shift sessions now read Liberty copies without that arc condition, as
sign-off and the flat timing script do, and the third repair round repairs
hold in shift on the routed top. It leaves alone the nets of functional
paths within 100 ps of setup: its first version had delayed a functional
output and lost the repair again to the threshold swaps. The records "Top
level clock tree and routing", section "Run 15, third repair round", and
"Flat timing across the hierarchy", section "Run 15 with the third repair
round", have the runs. `signoff/pending` is empty.

Release runs (`signoff run --release`) on these builds give SIGNOFF PASS at
both levels (the partition 28 checks, the top 30). Release 1.1 has not been
made. Its first attempt, `make signoff` from a clean checkout of commit
2fe5bb9, rebuilt the partition byte for byte (SIGNOFF PASS, 28 checks, and
its release run SIGNOFF PASS), but the top's build stopped in its first
repair round on the routed database: the setup repair's first move, a
buffer removal, ended the session with GRT-0703 (the global router found no
route segment ending at the removed buffer's pin). The functional repair
rounds now remove no buffer (`flow/rip/eco.tcl`). The same build folder,
continued with that fix (not a release), got through all three rounds but
ended at -48.7 ps of func setup at SS after the threshold swaps, on one net
of the congestion feedback (`u_cong.cg_remote[41]` to `u_port3` and
`u_port2`: 114 ps of wire and 343 ps of slew after its last buffer, which
the second round had resized on placement estimates). Its whole top
sign-off run: SIGNOFF FAIL, 28 checks passed, `slack` and `record` failed
on that net alone; shift hold +11.0 ps at SS. On a clean build the
shift hold stage after the clock tree sees the gated registers (361 hold
buffers; -52.9 ps before and -7.2 ps after at SS, on estimates, where run
15's stage had read +66.6 ps), so a release will not repeat run 15 exactly.
Record "Top level clock tree and routing", section "Release 1.1, first
attempt", has the stages. Release 1.0 (tag v1.0, commit 5ce4f93) stands. It
is run 14 and the partition of commit bfe866f, rebuilt by `make signoff`
from an empty build folder with both whole sign-off runs and both release
runs at SIGNOFF PASS (record "Top level clock tree and routing", section
"Release 1.0").

RTL freeze was declared at commit 1b7ff1b; a later RTL change needs a
reason from a report, a review or a failing test. Commit f34d480 makes two,
each with a report as its reason: the crossbar's select is cleared after an
output's last grant (record "Power", section "Run 12 measurement": the
two-port ratio), and the credit overflow register has no clock gate (record
"Top level clock tree and routing", section "Run 13": its enable missed
setup by 10.7 ps).

| target | limit | measured | where |
| --- | --- | --- | --- |
| conflict-free throughput | 100% of every output | 100% (`test=perm`) | testbench, RTL and netlists |
| head latency without contention | at most 8 cycles | 7 cycles (`test=latency`) | testbench |
| testbench runs | all pass | 12 of 12 at both levels, partition netlists 24 of 24 (gatesim) | `signoff` |
| coverage | 90% of lines and branches | partition 100% (315 lines, 143 branches); top 100% and 100% | `signoff`, in CI |
| mutants, partition's draw | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | partition sign-off run |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | top sign-off run (run 14) |
| cells per partition | about 22,400 synthesized (specification, sizes) | 22,393 synthesized, 25,579 placed and routed | partition sign-off run, wider-grid rebuild |
| cells at the top | about 27,400 synthesized (specification, sizes) | 26,974 synthesized (run 14): allocator 9,752, crossbar muxes 6,148, credits 4,092, register file 2,747, crossbar output registers and buffers 2,160, congestion 1,299, clocks and resets 10, other 766; 38,840 placed and routed (run 15 with its third repair round) | `make rip-synth` (synthesis report) |
| partition setup and hold, routed | at least 0 | +3.2 ps at SS, +11.3 ps hold at FF (50 threshold swaps; -9.2 ps before them) | partition sign-off run, wider-grid rebuild |
| partition insertion delay | at most 250 ps at SS | 236.1 ps at SS (sign-off), 215.7 ps at SS and 131.4 ps at FF from `clk` at 70 ps slew (extracted) | partition sign-off run and views, wider-grid rebuild |
| top setup and hold | at least 0 | run 15 with its third repair round: func setup +1.5 ps at SS, hold +11.2 ps at FF; shift hold +16.1 ps at SS, +18.2 ps at TT, +11.6 ps at FF; port skew 42.1 ps against 50 ps, clock slew 37.3 ps at TT. Run 15 before that round: shift hold -47.4 ps at SS (AXI inputs). Run 14: +5.0 ps at SS, hold +8.7 ps at FF | top sign-off runs |
| static IR drop at 1.25 times full load | 0.375% partition, 2.625% top, 3% summed | run 15 with its third repair round, at its full-load window's power: top 1.761% VDD, 1.548% VSS; partition (busiest copy) 0.349% VDD, 0.250% VSS; summed 2.110% and 1.798%. Run 14: partition 0.651% and 0.520%, over its share | `make power ir-port ir-rip`, runs record "Top level power grid", section "Maps of run 15 with the third repair round" |
| power ratios | idle at most 15%, two ports at most 40% of full load | run 15 with its third repair round: idle 5.29%, two ports 39.77% (full load 72.607 mW, idle 3.840 mW, two ports 28.873 mW at TT, as on run 15 before that round); run 14: 5.46% and 40.01% | `make power`, runs record "Power" |
| gated flops | at least 95% | 99.32% partition, 99.63% top, 99.35% whole block (run 15 with its third repair round) | `make power` |
| SLVT share | at most 35% | 16.59% partition, 12.90% top, 16.00% whole block (run 15 with its third repair round) | `make power` |
| scan shift through every chain | passes | passes on the wider-grid partition (4 chains) and the top of run 15 with its third repair round (36 chains, 37,322 bits) | `make scan-sim` |
| four-state reset | no control output unknown | passes on the wider-grid partition and the top of run 15 with its third repair round (78 control outputs known) | `make reset-sim` |
| flat timing | met | run 15 with its third repair round: func SS setup +1.5 ps, hold +23.3 ps; func FF setup +109.5 ps, hold +8.6 ps; shift hold +16.1 ps at SS and +9.9 ps at FF; partitions 12.4 ps (SS) and 22.1 ps (FF) behind the top. Run 15 before that round: shift hold -47.4 ps at SS. Run 14: func SS -50.5 ps | `make flat-timing`, runs record "Flat timing across the hierarchy", section "Run 15 with the third repair round" |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks, wider-grid rebuild); top SIGNOFF PASS (29 checks, run 15 with its third repair round); run 14 and release 1.0: SIGNOFF PASS at both levels; release 1.1 not made | sign-off runs (`--record`), `runs/signoff.csv` |

What is closed:
- The specification, interface, integration notes, hand-off list and review
  table (`doc/`), and the Murphi models (`make model`, outside CI).
- The RTL, frozen at commit 1b7ff1b, with the two changes of commit f34d480.
- The testbench at both levels, coverage and mutants in CI, which runs in
  three lanes side by side (runs record "CI run time").
- The partition: flow to GDS and views (`make port-views`).
- The top: run 15 with its third repair round, SIGNOFF PASS (29 checks),
  flat timing met in both modes, both power ratios and both IR shares met.
  Run 14 and release 1.0 stay as the last release.
- The partition on the wider grid: SIGNOFF PASS, its IR map within its
  share.
- The project's own scripts, each seen to fail on a bad input: scan shift
  and four-state reset simulations (`make scan-sim reset-sim`), IR maps
  (`make ir-rip ir-port`), flat timing (`make flat-timing`), power ratios,
  gating and SLVT shares (`make power`) and the hand-off package
  (`make handoff`); the partition's swap list (`flow/port/swaps.tcl`), GDS
  cell prefix (`flow/common/gds_prefix.py`), the clock-gate Liberty copies
  (`flow/common/liberty.tcl`) and the shift repair round's guard on
  functional nets (`flow/rip/eco.tcl`).

What is open (`signoff/pending` is empty):
- Release 1.1: `make signoff` from a clean checkout, and `signoff run
  --release` on that build. The first attempt (commit 2fe5bb9) stopped in
  the top's first repair round (GRT-0703, see Status); the fix is in, and
  a full run from an empty build folder has not been made with it. The
  first attempt's build folder, continued with the fix, misses func setup
  at SS by 48.7 ps on `u_cong.cg_remote[41]`; that net needs a fix first. The
  target's side-by-side order ran on real builds for the first time there:
  the partition's sign-off ran beside the top's build (9 min), and when the
  top's build failed every later step failed and said so.
- The clock nets have no non-default rule. The closure issue asked for one
  if the clock slew and the IR maps called for it; neither does on run 15
  with its third repair round (clock slew 37.3 ps at TT against 60 ps; both
  rails' IR within their shares), so none was added.
- The partition's flow repairs hold in func only and times no shift session
  with the clock-gate Liberty copies. Its sign-off, which times shift,
  reads shift hold +23.3 ps at SS, +18.8 ps at TT and +11.3 ps at FF, the
  same as func, so no shift repair was added.
- In the shift repair round's extraction session, func timed on the
  extraction held in the session found 2 endpoints within 100 ps of setup,
  and 904 once the written SPEF was read back. The cause: OpenROAD's
  `extract_parasitics` keeps its results on the database's wires and does
  not annotate the timer, which then times every wire as having no
  capacitance until a SPEF is read. A session on the partition's final
  database read `clk`'s wire capacitance as 0.00 fF and setup at SS as
  +22.2 ps both before and after `extract_parasitics`, and 8.46 fF and
  +5.7 ps after reading back the SPEF that it wrote. Every stage that
  extracts reads its SPEF back.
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

It runs the lock check, lint, the order of `make signoff`'s steps with
stand-ins for the tools (`tests/signoff_steps.sh`), the testbench at both
levels, the mutants and coverage through `signoff`, the partition's flow through placement with its own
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
| `make rip-groute`, `make rip-droute`, `make rip-eco`, `make rip-eco2`, `make rip-eco3`, `make rip-fill`, `make rip-final`, `make rip-gds` | top's global route, detailed route, repair on the routed database in three rounds, each on the previous one's extracted wires (the first two in func: extraction, clock reroute, buffer moves and splits, clock-gate swap and delay, electrical, setup and hold repair, route of the changed nets; the third hold in shift, with the nets of functional paths within 100 ps of setup left alone), fill with the final netlist and parasitics, threshold swaps on the filled database, GDS; runs 9 to 14 routed and repaired at 14 threads, the default of `RIP_THREADS` (results repeat at a fixed thread count) |
| `make flat-timing` | flat timing of both levels' final netlists in OpenSTA, both modes, SS and FF |
| `make scan-sim`, `make reset-sim`, `make sim-bad` | scan shift and four-state reset simulations, and their bad inputs |
| `make ir-rip`, `make ir-port` | IR maps of both rails at 1.25 times full load (the top's sums the partition's report, so `ir-port` runs first; the partition's reads the top's grid for its feed points) |
| `make power`, `make power-bad` | power of the workload, idle and two-port tests from gate-level activity, both ratios, gated-flop and SLVT shares, and their bad inputs |
| `make handoff` | the hand-off package in `build/handoff` (GDS, netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC, power and IR reports, manifest) |
| `make signoff` | every level to GDS, `signoff run` on each, then the scripts above (`scripts/signoff_all.sh`: the partition's sign-off beside the top's build, the top's beside flat timing, the simulations and power with the IR maps; each step's log in `build/signoff_logs`). Release 1.0 took 5 h 45 min with the steps one after another; the side-by-side order ran once, on the first attempt at release 1.1, up to the top's first repair round (record "Top level clock tree and routing", section "Release 1.1, first attempt") |
| `scripts/compare_builds.py A B` | compares the final views of two build folders (netlists, DEF, Liberty and LEF byte for byte, SPEF but for its date, GDS but for its dates) |

`build/` holds every generated file and can be a link to a cache folder.
