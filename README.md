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

![turret_rip routed, run 10](runs/rip_routed.png)

The top above is run 10, whose sign-off run failed (see Status); the
partition is the signed-off build of commit bfe866f.

## Status

The partition `turret_port` is signed off: its whole `signoff run` gives
SIGNOFF PASS (27 checks) on the build of commit bfe866f, with the shorter
clock tree (record "Port partition clock tree and routing", section
"Rebuild with the shorter clock tree (sign-off pass)", and
`runs/signoff.csv`). The top `turret_rip` is not signed off. Run 9 (the
rebuild's placement, global route with the partitions' M6 modelled) routed
with 0 violations in 5 h 18 min; run 10 took it through the repair stage on
the routed database (flow of commit 55bff83) to GDS. Its whole sign-off run
(files of commit b6ad4e6 beside the run 10 build, `runs/signoff.csv`) gave
SIGNOFF FAIL: 19 checks pass (among them `drc`, `lvs`, `routing`, `bench`, `mutants`), slack, clocks and electrical stay open under their pending rows, and seven checks that read the final netlist (`gatesim`, `equiv`, `rtl`, `structure`, `crossings`, `power`, `ir`) fail because Yosys refuses it: the repair stage gave the gate delay buffer and its net one name, now fixed. Setup is -12.5 ps at SS (21 endpoints) against run 8's
-85.2 ps, hold -1.0 ps at FF against -82.6 ps, and output setup and
capacitance now pass; the rest is in `signoff/pending` and the record "Top
level clock tree and routing", section "Run 10". The repair stage's current
version fixes the causes that the run showed; it has run through its repair
session, and its route, final stage and sign-off have not run. The top's rows below are run 10's unless a row says
otherwise. RTL freeze is declared at commit 1b7ff1b; a later RTL change
needs a reason from a report, a review or a failing test.

| target | limit | measured | where |
| --- | --- | --- | --- |
| conflict-free throughput | 100% of every output | 100% (`test=perm`) | testbench, RTL and netlists |
| head latency without contention | at most 8 cycles | 7 cycles (`test=latency`) | testbench |
| testbench runs | all pass | 12 of 12 at both levels, partition netlists 24 of 24 (gatesim) | `signoff` |
| coverage | 90% of lines and branches | partition 100% (315 lines, 143 branches); top 100% and 100% | `signoff`, in CI |
| mutants, partition's draw | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | partition sign-off run |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (the survivor in `all` is equivalent, see below) | `signoff --only mutants` |
| cells per partition | about 22,400 synthesized (specification, sizes) | 22,393 synthesized, 25,546 placed and routed | partition sign-off run, commit bfe866f build |
| cells at the top | about 27,400 synthesized (specification, sizes) | 27,391 synthesized: allocator 10,043, crossbar muxes 6,147, credits 4,112, register file 2,742, crossbar output registers and buffers 2,160, congestion 1,365, clocks and resets 10, other 812 | `make rip-synth` (synthesis report) |
| partition setup and hold, routed | at least 0 | +9.4 ps at SS, +11.6 ps hold at FF | partition sign-off run, commit bfe866f build |
| partition insertion delay | at most 250 ps at SS | 235.8 ps at SS (sign-off), 215.7 ps at SS and 131.4 ps at FF from `clk` at 70 ps slew (extracted) | partition sign-off run and views |
| top setup and hold | at least 0 | run 10: -12.5 ps at SS (21 endpoints), hold -1.0 ps at FF, outputs pass (run 8: -85.2 ps, outputs -325.2 ps, hold -82.6 ps) | top sign-off run (run 10, files of commit b6ad4e6) |
| static IR drop at 1.25 times full load | 0.375% partition, 2.625% top, 3% summed | sign-off `ir` passed on run 8 and could not run on run 10 (netlist refused); own map on the placed top 0.946% VDD, 1.010% VSS, not run on run 10 (it reads sign-off's power file, which that fault left unwritten); partition 0.327% VDD, 0.266% VSS fed from run 10's grid | top sign-off runs (runs 8 and 10), `make ir-port` on run 10, runs record "Top level power grid" |
| power ratios | idle at most 15%, two ports at most 40% of full load | first routed databases: idle 6.58%, two ports 41.36% (full load 69.3 mW at TT); not run on run 10, whose netlist Verilator refuses (the gate delay buffer and its net share a name) | `make power`, runs record "Power" |
| gated flops | at least 95% | 99.32% partition, 99.90% top, 99.37% whole block (first routed databases) | `make power` |
| SLVT share | at most 35% | 15.26% partition, 12.86% top, 14.89% whole block (first routed databases) | `make power` |
| scan shift through every chain | passes | passes on the first routed partition and top (36 chains); not run on run 10, whose netlist gives the gate delay buffer and its net one name, which Icarus refuses | `make scan-sim` |
| four-state reset | no control output unknown | passes on the first routed partition and top, with each power-up value of the divider's phase flop; not run on run 10 (same netlist fault) | `make reset-sim` |
| flat timing | met | run 10 with the top's own reference: func SS setup -64.9 ps (congestion into `u_port3`), hold +18.4 ps; func FF setup +106.0 ps, hold -11.5 ps (`lk6_flit` into `u_port6`); partitions 15.9 ps (SS) and 22.5 ps (FF) behind the top, `u_port6` 43.0 ps | `make flat-timing`, runs record "Flat timing across the hierarchy", section "Run 10" |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF FAIL (run 10: slack, clocks, electrical open; seven netlist checks fail on a name declared twice; `drc`, `lvs` pass) | sign-off runs, `runs/signoff.csv` |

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
- The top: the repair stage's current version (moved clock buffers, gate
  delay within 20 ps, placement estimates for the nets that it changes, the
  netlist name fixed) has run through its repair session only (+0.4 ps setup
  at SS, +10.0 ps hold at FF on its estimates); its route, final stage, GDS
  and a whole sign-off run are next, then flat timing, IR maps, scan, reset
  and power on it, the release run and the v1.0 tag. Run 10's figures stand
  in `signoff/pending`; its 73 slew pins came from repair on wire-load
  models (record "Top level clock tree and routing", section "Run 10").
- The east column's partition clock taps: `u_port6` and `u_port7` see 154 and
  135 ps of slew at their `clk` pins and stand 43 and 34 ps behind the top's
  registers at SS (target 30 ps); the trunk is outside the repair stage.
- The remote congestion gate's enable (-38.6 ps at SS before setup repair in
  the current stage, whose repair ends at -0.1 ps on its estimates): a
  64-bit compare from the congestion inputs into a gate whose clock comes
  117 ps ahead of the top registers' mean.
- The two-port power ratio (41.36% against 40% on the first routed
  databases; the full-load test moves 4.36 flits a cycle, the two-port test
  1.72, and power above the idle floor follows the flits).
- Mutant 25 of the top's draw (`rtl/turret_vc_arb.sv` line 81, bit 0 of
  `~masked + 1` stuck at 0 in port 1's second choice) survives. It is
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
| `make rip-groute`, `make rip-droute`, `make rip-eco`, `make rip-final`, `make rip-gds` | top's global route, detailed route, repair on the routed database (extraction, clock reroute and buffer moves, clock-gate swap and delay, electrical, setup and hold repair, route of the changed nets), fill and final views, GDS; runs 9 and 10 routed and repaired with `RIP_THREADS=14` (results repeat at a fixed thread count) |
| `make flat-timing` | flat timing of both levels' final netlists in OpenSTA, both modes, SS and FF |
| `make scan-sim`, `make reset-sim`, `make sim-bad` | scan shift and four-state reset simulations, and their bad inputs |
| `make ir-rip`, `make ir-port` | IR maps of both rails at 1.25 times full load (the partition's reads the top's grid, so it runs second) |
| `make power`, `make power-bad` | power of the workload, idle and two-port tests from gate-level activity, both ratios, gated-flop and SLVT shares, and their bad inputs |
| `make handoff` | the hand-off package in `build/handoff` (GDS, netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC, power and IR reports, manifest) |
| `make signoff` | every level to GDS, `signoff run` on each, then the scripts above (hours) |

`build/` holds every generated file and can be a link to a cache folder.
