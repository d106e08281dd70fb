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

![turret_rip routed, run 15](runs/rip_routed.png)

The top above is run 15 and the partition its rebuild on the wider grid
(see Status).

## Status

Both levels are signed off on their final databases. The partition
`turret_port`: its whole `signoff run` gives SIGNOFF PASS (28 checks) on the
build of commit bfe866f, run again on the same build after the top's RTL
changed (record "Port partition clock tree and routing", section "Rebuild
with the shorter clock tree (sign-off pass)", and `runs/signoff.csv`). The
top `turret_rip`: run 14, rebuilt from synthesis from the RTL of commit
f34d480 and taken through the detailed route, both rounds of the repair
stage of commit a02e786, fill, threshold swaps and GDS, gives SIGNOFF PASS
in its whole `signoff run` (30 checks, on the files of the commit that
records it; figures in `runs/signoff.csv`): setup
+5.0 ps at SS, hold +8.7 ps at FF, no pin over the slew limit (worst
303 ps against 320 ps), port skew 41.9 ps, clock slew 45.3 ps at TT, `drc`,
`lvs`, `mutants` (30 of 30, 17 of 20 in control) and `ir` (1.045%). The
record "Top level clock tree and routing", section "Run 14", has the runs.
Release 1.0: `make signoff` on commit 581231e, from a fresh clone with an
empty build folder, rebuilt both levels from the RTL to GDS in 4 h 22 min (5
h 45 min with the checks that follow) and reproduced them: the partition's
netlist, DEF, GDS, SPEF and views and the top's netlist, DEF and GDS are the
same as those of the builds above (the SPEF files differ in their dates, and
the top's in the master names of 589 cells that the threshold swaps changed;
run 14's own top SPEF had been written before the swaps, with the same
wires), checked with `scripts/compare_builds.py`. Both whole sign-off runs
in it gave SIGNOFF PASS with every figure the same as before (the partition
28 checks, the top 30), and the project's scripts gave the same figures:
flat timing, scan and reset, power, gating and SLVT shares, and the IR maps.
The run's order put the IR maps before `make power`, whose instance power
they read, so they failed for a missing file; the order is fixed in the
Makefile, and the two maps were run in the same build folder afterwards.
Release runs (`signoff run --release`, each in a folder of its own) on that
build give SIGNOFF PASS at both levels: the partition 28 checks, the top 30.
The tag v1.0 marks commit 5ce4f93, which records this and whose design and
flow files are those of commit 581231e but for that order. The top's rows
below are run 14's, which the release build repeats.

Session of 26 December: both levels were rebuilt on the current flow. The
partition (flow of commit 628857c, GDS cell prefix of commit fc27747):
0.312 um M5 pairs every 2.16 um with two-column via stacks, detailed route
clean in 56 minutes, 50 threshold swaps off its interface paths; its whole
`signoff run` gives SIGNOFF PASS (28 checks; setup +3.2 ps at SS, hold
+11.3 ps at FF), and its own IR map now meets its share (0.349% VDD,
0.250% VSS). Its views' Liberty, LEF and insertion tables are byte for byte
those of the build before the swaps. Run 15 is the top rebuilt from
synthesis on it (3 h 21 min to GDS): flat timing is met in func at SS and
FF (run 14's -50.5 ps on the congestion inputs is gone), the two-port ratio
is 39.77% and the IR sums are within 3%. Its first whole sign-off run
gave SIGNOFF FAIL: hold in shift misses at the AXI inputs (-47.4 ps at SS),
and the GDS merge of the partition had joined a via cell that both levels'
DEF name alike (an lvs short and M5 drc markers), which the partition's GDS
cell prefix now prevents. With the GDS streamed again and the shift miss
listed in `signoff/pending`, the whole run (`--record`) gives SIGNOFF OPEN:
28 checks pass, `drc` and `lvs` among them, and `slack` is open (records "Top level clock tree and routing",
section "Run 15", and "Flat timing across the hierarchy", section "Run 15").
Run 14 (top flow of commit e3cefb0, partition of commit bfe866f; release
1.0) stays the last top with SIGNOFF PASS, and the table gives both.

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
| cells at the top | about 27,400 synthesized (specification, sizes) | 26,974 synthesized (run 14): allocator 9,752, crossbar muxes 6,148, credits 4,092, register file 2,747, crossbar output registers and buffers 2,160, congestion 1,299, clocks and resets 10, other 766; 37,550 placed and routed | `make rip-synth` (synthesis report) |
| partition setup and hold, routed | at least 0 | +3.2 ps at SS, +11.3 ps hold at FF (50 threshold swaps; -9.2 ps before them) | partition sign-off run, wider-grid rebuild |
| partition insertion delay | at most 250 ps at SS | 236.1 ps at SS (sign-off), 215.7 ps at SS and 131.4 ps at FF from `clk` at 70 ps slew (extracted) | partition sign-off run and views, wider-grid rebuild |
| top setup and hold | at least 0 | run 15: func +3.5 ps at SS, hold +11.3 ps at FF; shift hold -47.4 ps at SS, -24.2 ps at TT, -8.8 ps at FF (AXI inputs), so SIGNOFF OPEN; port skew 41.8 ps against 50 ps, clock slew 37.3 ps at TT. Run 14: +5.0 ps at SS, hold +8.7 ps at FF, all modes met | top sign-off runs (runs 14 and 15) |
| static IR drop at 1.25 times full load | 0.375% partition, 2.625% top, 3% summed | run 15 at its full-load window's power: top 1.761% VDD, 1.547% VSS; partition (busiest copy) 0.349% VDD, 0.250% VSS; summed 2.110% and 1.797%. Run 14: partition 0.651% and 0.520%, over its share | `make power ir-port ir-rip` on run 15, runs record "Top level power grid" |
| power ratios | idle at most 15%, two ports at most 40% of full load | run 15: idle 5.29%, two ports 39.77% (full load 72.61 mW, two ports 28.87 mW at TT); run 14: 5.46% and 40.01% | `make power`, runs record "Power" |
| gated flops | at least 95% | 99.32% partition, 99.63% top, 99.35% whole block (run 15) | `make power` |
| SLVT share | at most 35% | 16.59% partition, 12.93% top, 16.01% whole block (run 15) | `make power` |
| scan shift through every chain | passes | passes on the wider-grid partition (4 chains) and the run 15 top (36 chains) | `make scan-sim` |
| four-state reset | no control output unknown | passes on the wider-grid partition and the run 15 top | `make reset-sim` |
| flat timing | met | run 15: func SS setup +1.4 ps, hold +23.3 ps; func FF setup +109.2 ps, hold +8.7 ps; shift hold -47.4 ps at SS and -8.8 ps at FF (AXI inputs); partitions 12.4 ps (SS) and 22.1 ps (FF) behind the top. Run 14: func SS -50.5 ps | `make flat-timing`, runs record "Flat timing across the hierarchy", section "Run 15" |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks, wider-grid rebuild); top run 15 SIGNOFF OPEN (28 checks pass; `slack` open on shift hold at the AXI inputs, listed in `signoff/pending`); run 14 and release 1.0: SIGNOFF PASS at both levels | sign-off runs (`--record`), `runs/signoff.csv` |

What is closed:
- The specification, interface, integration notes, hand-off list and review
  table (`doc/`), and the Murphi models (`make model`, outside CI).
- The RTL, frozen at commit 1b7ff1b, with the two changes of commit f34d480.
- The testbench at both levels, coverage and mutants in CI, which runs in
  three lanes side by side (runs record "CI run time").
- The partition: flow to GDS and views (`make port-views`).
- The top: run 14 to GDS, SIGNOFF PASS (release 1.0). Run 15 on the
  current flow meets func timing at sign-off and in flat timing, the
  two-port ratio (39.77%) and both IR shares; its `lvs` and `drc`, which
  failed on a via cell name that both levels' DEF share, pass on the GDS
  streamed again with the partition's cell prefix (`signoff run --only lvs`
  and `--only drc`, each in a folder of its own).
- The partition on the wider grid: SIGNOFF PASS, its IR map within its
  share.
- The project's own scripts, each seen to fail on a bad input: scan shift
  and four-state reset simulations (`make scan-sim reset-sim`), IR maps
  (`make ir-rip ir-port`), flat timing (`make flat-timing`), power ratios,
  gating and SLVT shares (`make power`) and the hand-off package
  (`make handoff`); the partition's swap list (`flow/port/swaps.tcl`) and
  GDS cell prefix (`flow/common/gds_prefix.py`).

What is open (each with its figure in `signoff/pending`):
- Hold in shift at the top's AXI inputs (run 15): -47.4 ps at SS, -24.2 ps
  at TT, -8.8 ps at FF, 46 endpoints at SS, in the top's own sign-off and in
  flat timing alike; func is met at every corner. In shift the AXI
  registers are clocked through the divider's gate and its delay buffers,
  121 ps after the core registers that the input budgets count from. The
  shift hold stage read +66.6 ps on the placement's estimate, but the repair
  rounds on the routed database read the functional SDC only; run 14, with
  BUFx4 delay buffers on that branch, passed by 24.3 ps. The fix (hold
  repair in shift in the repair rounds) is not built.
- Flat timing: met in func at both corners on run 15; the same shift hold
  miss at the AXI inputs.
- The clock trunk still has no non-default rule.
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
| `make rip-groute`, `make rip-droute`, `make rip-eco`, `make rip-eco2`, `make rip-fill`, `make rip-final`, `make rip-gds` | top's global route, detailed route, repair on the routed database in two rounds, the second on the first's extracted wires (extraction, clock reroute, buffer moves and splits, clock-gate swap and delay, electrical, setup and hold repair, route of the changed nets), fill with the final netlist and parasitics, threshold swaps on the filled database, GDS; runs 9 to 14 routed and repaired at 14 threads, the default of `RIP_THREADS` (results repeat at a fixed thread count) |
| `make flat-timing` | flat timing of both levels' final netlists in OpenSTA, both modes, SS and FF |
| `make scan-sim`, `make reset-sim`, `make sim-bad` | scan shift and four-state reset simulations, and their bad inputs |
| `make ir-rip`, `make ir-port` | IR maps of both rails at 1.25 times full load (the top's sums the partition's report, so `ir-port` runs first; the partition's reads the top's grid for its feed points) |
| `make power`, `make power-bad` | power of the workload, idle and two-port tests from gate-level activity, both ratios, gated-flop and SLVT shares, and their bad inputs |
| `make handoff` | the hand-off package in `build/handoff` (GDS, netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC, power and IR reports, manifest) |
| `make signoff` | every level to GDS, `signoff run` on each, then the scripts above (5 h 45 min for release 1.0) |
| `scripts/compare_builds.py A B` | compares the final views of two build folders (netlists, DEF, Liberty and LEF byte for byte, SPEF but for its date, GDS but for its dates) |

`build/` holds every generated file and can be a link to a cache folder.
