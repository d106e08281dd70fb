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

The partition's picture is its build of the repaired allocation RTL after
the repair stage on its routed database. The top's picture is still run 15
with its third repair round, of the RTL before the allocation repair (see
Status).

## Status

The RTL changed at commit 11fe818, which ends the freeze for three faults
that the testbench now shows at the top's pins: a flit could starve in
allocation while its output kept working, a route drop waited for as long
as its port was granted in every cycle, and a port with four busy VCs fell
short of one flit per cycle. Each port now has an urgent VC that the top
serves first, the next packet's head is bid as a follow-on, and drops read
beside sends (specification, "Bids and allocation"). The testbench's
full-load workload now carries 8 flits a cycle on diverting traffic, and the
top's Liberty times the AXI4-Lite pins against `clk`.

The partition of this RTL is laid out and signed off: a clean checkout of
commit d242a1b built by `make signoff` from an empty folder, then the new
repair stage on its routed database (`make port-eco`, commit 909e8b6),
and its whole sign-off run on a checkout with the files of commit 1f02fa7
gives SIGNOFF PASS, 27 checks, written to `runs/signoff.csv` (record "Port partition clock tree and routing", section
"Build of the repaired allocation RTL"). The top is not signed off. Its
build of this RTL ran on the partition's views from before the repair
stage, and was in its detailed route when these figures were written (record
"Top level clock tree and routing", section "Release 1.1, second
attempt"). Early power and IR maps on that top's global-route database
show that both power grids miss their IR shares on VDD at full load, so
both grids have to grow and both levels be built again before release 1.1.

Figures marked "previous RTL" come from the signed-off builds of the RTL
before commit 11fe818 (partition on the wider grid, top run 15 with its
third repair round). Figures marked "early" come from the top's
global-route database of 27 December with the partition before its repair
stage (record "Top level power grid", section "Early maps of the repaired
allocation RTL at full load"). The rest are of the current partition build
or of this commit's RTL.

| target | limit | measured | where |
| --- | --- | --- | --- |
| conflict-free throughput | 100% of every output | 100% (`test=perm`), and one port with four busy VCs 1,000 flits in 1,000 cycles | testbench, RTL |
| head latency without contention | at most 8 cycles | 7 cycles (`test=latency`) | testbench, RTL |
| starvation | every flit with a legal bid granted in a stated bound (specification, "Starvation") | longest wait 293 cycles in the starvation cases, against the testbench's 400 | `test=contention`, RTL |
| testbench runs | all pass | 12 of 12 on the RTL at both levels; on the partition's netlist in its sign-off run (`gatesim`, 24 items) | `signoff`, in CI |
| coverage | 90% of lines and branches | partition 100% (347 lines, 152 branches); top 100% (705 lines, 260 branches) | `signoff`, in CI |
| mutants | 26 of 30, 14 of 20 in control | top's draw 29 of 30 (96.7%), 19 of 20 in control (95%), on commit 54d8ba5; partition's draw 27 of 30 (90%, limit 85%), 18 of 20 in control (90%), on commit 1f02fa7 | `signoff`, in CI (top), partition sign-off run |
| cells per partition | about 23,800 synthesized (specification, sizes) | 23,822 synthesized, 27,076 placed after the tree, repair and the repair stage (sign-off's count) | partition sign-off run |
| cells at the top | about 29,600 synthesized (specification, sizes) | 29,557 synthesized, 37,006 placed (scratch build) | `make rip-synth` |
| die areas | partition at most 6,300 um2, top at most 82,000 um2 | 6,187 um2 (partition sign-off run) and 81,600 um2 (the top's floorplan of 27 December) | partition sign-off run, `make rip-place` |
| partition setup and hold, routed | at least 0 | setup +1.7 ps at SS, hold +11.4 ps at FF, no pin over the slew limit | partition sign-off run |
| partition insertion delay | at most 250 ps at SS | 243.5 ps at SS (mean register arrival), skew 24.7 ps | partition sign-off run |
| top setup and hold | at least 0 | not signed off; global route of 27 December, after repair, on estimates: -23.2 ps at SS, hold +5.1 ps at FF; previous RTL func setup +1.5 ps at SS, hold +11.2 ps at FF | top sign-off run |
| static IR drop at 1.25 times full load | 0.375% partition, 2.625% top, 3% summed | early: partition 0.486% VDD and 0.504% VSS, missed; top 3.007% VDD, missed, and 2.157% VSS; sums 3.493% VDD, missed, and 2.661% VSS (`signoff/pending`) | `make power ir-port ir-rip` |
| power ratios | idle at most 15%, two ports at most 40% of full load | early: full load 86.754 mW at 8.000 flits a cycle, idle 4.27%, two ports 28.91% at 2.000 flits a cycle | `make power` |
| gated flops | at least 95% | 99.35% whole block (early: the top of 27 December, before routing) | `make power` |
| SLVT share | at most 35% | not built; previous RTL 16.00% whole block | `make power` |
| scan shift through every chain | passes | not built; passed on the previous RTL | `make scan-sim` |
| four-state reset | no control output unknown | not built; passed on the previous RTL | `make reset-sim` |
| flat timing | met | not built; previous RTL met in both modes (func SS setup +1.5 ps) | `make flat-timing` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (27 checks) on commit 1f02fa7; top not signed off | sign-off runs (`--record`), `runs/signoff.csv` |

What is closed:
- The specification, interface, integration notes, hand-off list and review
  table (`doc/`), and the Murphi models (`make model`, outside CI).
- The RTL of commit 11fe818 at the function level: every testbench run,
  coverage and mutants in CI.
- The partition of this RTL, laid out and signed off (SIGNOFF PASS, 27
  checks, on commit 1f02fa7), with the repair stage on its routed database.
- The project's own scripts, each seen to fail on a bad input: scan shift
  and four-state reset simulations (`make scan-sim reset-sim`), IR maps
  (`make ir-rip ir-port`), flat timing (`make flat-timing`), power ratios,
  gating and SLVT shares and the flit count of each power window
  (`make power`), the hand-off package (`make handoff`) and its check of
  pins without a timing arc (`flow/handoff/pin_arcs.tcl`); the partition's
  swap list (`flow/port/swaps.tcl`), GDS cell prefix
  (`flow/common/gds_prefix.py`), the clock-gate Liberty copies
  (`flow/common/liberty.tcl`) and the shift repair round's guard on
  functional nets (`flow/rip/eco.tcl`).

What is open (`signoff/pending` lists the IR misses):
- The top of this RTL is not signed off. Its build of 27 December ran on
  the partition's views from before the repair stage, and was in its
  detailed route (20,210 violations after the first pass) when these
  figures were written. Before release 1.1 the grids grow (next item), both
  levels are built again by `make signoff`, the top is signed off in both
  modes, with flat timing, power, the gated-flop and SLVT shares, the IR
  maps, scan shift and the four-state reset simulation on the final
  databases, and `signoff run --release` runs on each level.
- IR at full load misses on VDD at both levels on the early maps: the
  partition reads 0.486% VDD and 0.504% VSS against its 0.375% share,
  worst at its spine edge among the crossbar data output buffers; the top
  reads 3.007% VDD against 2.625%, worst at the south strip's output
  buffers, and 2.157% VSS; summed, 3.493% VDD against the 3% of the
  requirements. Full load draws 86.754 mW at 8.000 flits a cycle, 1.20
  times the old workload's power, and both grids were sized on the old
  workload. Grid trials on the partition (record "Top level power grid",
  section "Partition grid trials against the early power") meet its share
  only with 0.408 um M5 pairs every 1.62 um and 0.416 um M6 straps (0.323%
  and 0.327%), about half of M5; none has been placed or routed, and the
  top's grid has had no trial.
- The partition's setup margin at sign-off is thin: +1.7 ps at SS after
  the repair stage, whose own reading on its extraction was +4.3 ps. The
  stage's stops (router markers left, unrouted nets, a repeater missing from
  the database) have not been run on a bad input.
- The partition's mutant draw on commit 1f02fa7 leaves three survivors
  (27 of 30 caught, which passes the limit of 85%): 18 (an urgent
  request of a just-popped VC), 22 (the credit hint of a front body read
  from a stale route) and 31 (the speculative mark of a bid behind a pop).
  Checks that catch all three were written, but they read the partitions'
  bid pins from inside the design, which sign-off's `design` check refuses
  (`bench/inside`), so they are not in the testbench. Checks at the top's
  own pins are still to be found. In control, 102 (the starvation watch's
  reset) and 110 (a group-table clock gate's write term) survive.
- The top's repair rounds place slew repeaters in the shift round too
  (commit d6b9337), for the net that the release attempt's build missed
  setup on (`u_cong.cg_remote[41]`, -48.7 ps at SS after the second round
  had resized its buffer on estimates). No top build has reached that round
  yet.
- The clock nets have no non-default rule. One was to be added if the
  clock slew or the IR maps called for it; neither did on the previous
  RTL's top (clock slew 37.3 ps at TT against 60 ps; both rails'
  IR within their shares), so none was added.
- The partition's flow repairs hold in func only and times no shift session
  with the clock-gate Liberty copies. Its sign-off on the previous RTL read
  shift hold +23.3 ps at SS, +18.8 ps at TT and +11.3 ps at FF, the same as
  func, so no shift repair was added.
- OpenROAD's `extract_parasitics` keeps its results on the database's wires
  and does not annotate the timer, which then times every wire as having
  no capacitance until a SPEF is read (partition's final database: `clk`'s
  wire 0.00 fF and setup +22.2 ps before reading the SPEF back, 8.46 fF and
  +5.7 ps after). Every stage that extracts reads its SPEF back.
- The top's mutant draw on commit 11fe818 left seven survivors. Checks
  added in commits aea2eaf and 54d8ba5 catch five of them (7, the urgent
  order of ports 0 and 7 at output 7; 9, an output register's VC field not
  reset; 90, an output VC's free bit never written; 105 and 109, a port's
  wake term stuck at 0), in sign-off's own run on commit 54d8ba5. Two stay:
  - 102 (an output VC's free bit written for body and single-flit grants
    as for heads and tails): a body is granted only to the holder, so the
    bit already reads owned, and a single flit only when the output VC is
    free or a tail in the grant register frees it, so writing free changes
    nothing. This is a hand argument, not a proof.
  - 26 (`rtl/turret_vc_arb.sv`, bit 0 of `~masked + 1` stuck at 0 in a
    second choice), equivalent as in earlier draws: with `upper[0]` and
    `request[0]` set the first pick is VC 0, so the stuck bit never reaches
    the second choice; a SAT miter in Yosys found no difference on an
    earlier draw.
- With a port's clock stopped, a returned credit reaches the output 7
  cycles after it is presented, not the 6 of the credit loop, because the
  wake term reads the registered credit hint. The specification's clock
  gating section ("set by `cg_credit`") can be read either way; neither was
  changed.
- On the RTL before the repair, a port whose input VCs share an output VC
  on one output fell to 0.58 to 0.97 flits a cycle there, because the
  blocked VC kept the port's only bid at that output. The repaired RTL was
  not measured on that case.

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
| `make port-views` | partition to GDS, with the repair stage on its routed database (`make port-eco`: extraction, slew repeaters, electrical, setup and hold repair, route of the changed nets), and its Liberty, LEF, netlist, SPEF and SDC in `build/port/views` |
| `make rip-place`, `make rip-timing` | top through placement |
| `make rip-groute`, `make rip-droute`, `make rip-eco`, `make rip-eco2`, `make rip-eco3`, `make rip-fill`, `make rip-final`, `make rip-gds` | top's global route, detailed route, repair on the routed database in three rounds, each on the previous one's extracted wires (the first two in func: extraction, clock reroute, buffer moves and splits, slew repeaters, clock-gate swap and delay, electrical, setup and hold repair, route of the changed nets; the third slew repeaters and hold in shift, with the nets of functional paths within 100 ps of setup left out of the hold repair), fill with the final netlist and parasitics, threshold swaps on the filled database, GDS; runs 9 to 14 routed and repaired at 14 threads, the default of `RIP_THREADS` (results repeat at a fixed thread count) |
| `make flat-timing` | flat timing of both levels' final netlists in OpenSTA, both modes, SS and FF |
| `make scan-sim`, `make reset-sim`, `make sim-bad` | scan shift and four-state reset simulations, and their bad inputs |
| `make ir-rip`, `make ir-port` | IR maps of both rails at 1.25 times full load (the top's sums the partition's report, so `ir-port` runs first; the partition's reads the top's grid for its feed points) |
| `make power`, `make power-bad` | power of the workload, idle and two-port tests from gate-level activity, both ratios, gated-flop and SLVT shares, and their bad inputs |
| `make handoff` | the hand-off package in `build/handoff` (GDS, netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC, power and IR reports, manifest) |
| `make signoff` | every level to GDS, `signoff run` on each, then the scripts above (`scripts/signoff_all.sh`: the partition's sign-off beside the top's build, the top's beside flat timing, the simulations and power with the IR maps; each step's log in `build/signoff_logs`). Release 1.0 took 5 h 45 min with the steps one after another; the side-by-side order ran once, on the first attempt at release 1.1, up to the top's first repair round (record "Top level clock tree and routing", section "Release 1.1, first attempt") |
| `scripts/compare_builds.py A B` | compares the final views of two build folders (netlists, DEF, Liberty and LEF byte for byte, SPEF but for its date, GDS but for its dates) |

`build/` holds every generated file and can be a link to a cache folder.
