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

![turret_rip routed, run 8](runs/rip_routed.png)

The top above is run 8, the rebuild whose sign-off run failed on timing (see
Status); the partition is the signed-off build of commit bfe866f.

## Status

The partition `turret_port` is signed off: its whole `signoff run` gives
SIGNOFF PASS (27 checks) on the build of commit bfe866f, with the shorter
clock tree (record "Port partition clock tree and routing", section
"Rebuild with the shorter clock tree (sign-off pass)", and
`runs/signoff.csv`). The top `turret_rip` is not signed off. It was rebuilt
on the signed-off partition with the closure changes of commits 2404271 to
582bb4d (south register strip, one clock trunk, tree kept out of repair,
shift hold repair, new power grid and bumps), routed with 0 violations, and
its whole sign-off run (run 8, commit 0a1ccda files) gave SIGNOFF FAIL on
slack, clocks and electrical, with `drc` and `ir` passing (record "Top level
clock tree and routing", section "Sign-off of the rebuild, and the global
route's view of the partitions"). Its misses sit on nets that the global
router took around the partitions, because it read the partitions' M6 as
free and derated M7. Run 9, on the same placement with that corrected,
reached -42.3 ps setup and -0.1 ps hold at global route (two clock-gate
enables); its detailed route stalled at 1 violation and was stopped after
5 h 18 min, so its routed database and sign-off are open. The top's rows below
are run 8's unless a row says otherwise. RTL freeze is declared at commit
1b7ff1b; a later RTL change needs a reason from a report, a review or a
failing test.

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
| top setup and hold | at least 0 | run 8: -85.2 ps at SS, outputs -325.2 ps, hold -82.6 ps at FF; run 9 at global route: -42.3 ps at SS, hold -0.1 ps at FF | top sign-off run (run 8, commit 0a1ccda files); run 9 global-route report |
| static IR drop at 1.25 times full load | 0.375% partition, 2.625% top, 3% summed | sign-off `ir` passes on the routed top (run 8); own map on the placed top 0.946% VDD, 1.010% VSS; partition 0.305% VDD, 0.264% VSS | top sign-off run (run 8), runs record "Top level power grid" |
| power ratios | idle at most 15%, two ports at most 40% of full load | first routed databases: idle 6.58%, two ports 41.36% (full load 69.3 mW at TT) | `make power`, runs record "Power" |
| gated flops | at least 95% | 99.32% partition, 99.90% top, 99.37% whole block (first routed databases) | `make power` |
| SLVT share | at most 35% | 15.26% partition, 12.86% top, 14.89% whole block (first routed databases) | `make power` |
| scan shift through every chain | passes | passes on the first routed partition and top (36 chains) | `make scan-sim` |
| four-state reset | no control output unknown | passes on the first routed partition and top, with each power-up value of the divider's phase flop | `make reset-sim` |
| flat timing | met | first routed top with the top's own reference: func SS setup -109.3 ps, hold +21.8 ps; func FF setup +70.8 ps, hold -13.6 ps | `make flat-timing`, runs record "Flat timing across the hierarchy" |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF FAIL (run 8: slack, clocks, electrical; `drc` and `ir` pass) | sign-off runs |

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
- The top: run 9's detailed route (stopped at 1 violation; a lower iteration
  limit with the repair stage taking the last marker is next), its repair stage on the routed database
  (`make rip-eco`, with the clock-gate delay), final stage and sign-off;
  then flat timing, IR maps, scan, reset and power on it, the release run
  and the v1.0 tag. Run 8's figures stand in `signoff/pending`.
- The clock-gate enables of `u_credit.u_error_gate` and `u_cong.u_remote_gate`
  (-42.3 and -31.8 ps at run 9's global route): inputs into gates whose clock
  comes about 80 ps ahead of their registers. The repair stage delays a gate
  while its registers stay within 40 ps of the mean; not yet run on a routed
  top.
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
| `make rip-groute`, `make rip-droute`, `make rip-eco`, `make rip-final`, `make rip-gds` | top's global route, detailed route, repair on the routed database (extraction, clock-gate delay, electrical, setup and hold repair, route of the changed nets), fill and final views, GDS |
| `make flat-timing` | flat timing of both levels' final netlists in OpenSTA, both modes, SS and FF |
| `make scan-sim`, `make reset-sim`, `make sim-bad` | scan shift and four-state reset simulations, and their bad inputs |
| `make ir-rip`, `make ir-port` | IR maps of both rails at 1.25 times full load (the partition's reads the top's grid, so it runs second) |
| `make power`, `make power-bad` | power of the workload, idle and two-port tests from gate-level activity, both ratios, gated-flop and SLVT shares, and their bad inputs |
| `make handoff` | the hand-off package in `build/handoff` (GDS, netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC, power and IR reports, manifest) |
| `make signoff` | every level to GDS, `signoff run` on each, then the scripts above (hours) |

`build/` holds every generated file and can be a link to a cache folder.
