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

![turret_rip routed](runs/rip_routed.png)

## Status

Nothing is signed off. RTL freeze is declared at commit 1b7ff1b (the last
RTL change, in the route unit); a later RTL change needs a reason from a
report, a review or a failing test.

The partition was rebuilt from synthesis on commit 90c8fff and its whole
`signoff run` gives SIGNOFF OPEN, with setup the only open check (record
"Port partition clock tree and routing", section on the rebuild, and
`runs/signoff.csv`). The top was rebuilt on those views with the floorplan
of commit 9d9376d, detail-routed with no router violations, filled and
streamed to GDS; its first whole `signoff run` gives SIGNOFF FAIL, with
every failed check listed in `signoff/pending` (record "Top level clock
tree and routing", sections on the rebuild and its sign-off). Testbench,
coverage and mutant figures of the partition are from its sign-off run;
those of the top are from the earlier top runs.

| target | limit | measured | where |
| --- | --- | --- | --- |
| conflict-free throughput | 100% of every output | 100% (`test=perm`) | testbench, RTL and netlists |
| head latency without contention | at most 8 cycles | 7 cycles (`test=latency`) | testbench |
| testbench runs | all pass | 12 of 12 at both levels, partition netlists 24 of 24 (gatesim) | `signoff` |
| coverage | 90% of lines and branches | partition 100% (315 lines, 143 branches); top 100% and 100% | `signoff`, in CI |
| mutants, partition's draw | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | partition sign-off run |
| mutants, top's draw | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (the survivor in `all` is equivalent, see below) | `signoff --only mutants` |
| cells per partition | about 23,000 | 22,393 synthesized, 26,074 placed and routed | partition sign-off run |
| cells at the top | about 17,000 | 38,340 after global route repair | top rebuild, run 7 |
| partition setup and hold, routed | at least 0 | -18.1 ps at SS (8 endpoints), +8.2 ps hold at FF | partition sign-off run |
| partition insertion delay | about 200 ps (plan) | 362.2 ps at SS, 201.3 ps at FF (estimated parasitics) | partition clock tree stage |
| top setup and hold | at least 0 | -83.7 ps at SS, outputs -109.3 ps, hold -30.2 ps in shift | top sign-off run |
| static IR drop at 1.25 times full load | 0.375% partition, 2.625% top | partition 0.296% VDD, 0.305% VSS; top 3.586% VDD, 3.086% VSS against 2.625% (with the partition's, 3.882% and 3.390% against 3.0%) | `make ir-port`, `make ir-rip` |
| scan shift through every chain | passes | passes on the routed partition and the routed top (36 chains) | `make scan-sim` |
| four-state reset | no control output unknown | passes on the routed partition and on the placed top, with each power-up value of the divider's phase flop | `make reset-sim` |
| flat timing | met | func SS setup -144.9 ps, hold +24.5 ps; func FF setup +111.6 ps, hold -9.3 ps; partitions 86.6 ps (SS) and 48.6 ps (FF) behind the top | `make flat-timing` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (slack); top SIGNOFF FAIL (structure, IR, DRC, slack, clocks, electrical) | sign-off runs |

What is closed:
- The specification, interface, integration notes and review table (`doc/`),
  and the Murphi models (`make model`, outside CI).
- The RTL, frozen at commit 1b7ff1b.
- The testbench at both levels, coverage and mutants in CI.
- The partition's flow to GDS and views (`make port-views`), its IR drop and
  the scan enable's slew.
- The project's own scripts: scan shift and four-state reset simulations
  (`make scan-sim reset-sim`) and IR maps (`make ir-port ir-rip`), each seen
  to fail on a bad input. Flat timing (`make flat-timing`) is written but has
  only been seen to fail on a missing top netlist.

What is open (each with its figure in `signoff/pending`):
- The partition's setup at SS (-18.1 ps on 8 endpoints). A repair stage on
  the routed database was tried and is not in the flow (see its record).
- The top's sign-off failures: setup on the crossbar output buses over
  the partitions and the allocator's grant registers, hold in shift at the
  AXI inputs, IR, the V6 spacing of its grid's via arrays, clock and data
  slew, and four AXI bits to allow. The top's IR map misses too (3.586% VDD at 1.25 times
  full load), and flat timing shows an unexplained 86.6 ps between the partitions' and the
  top's registers.
- The top is larger than planned (38,340 cells against about 17,000). The
  locked planned sizes are twice the requirements' estimates; this stands in
  `signoff/pending`.
- Mutant 25 of the top's draw (`rtl/turret_vc_arb.sv` line 81, bit 0 of
  `~masked + 1` stuck at 0 in port 1's second choice) survives. It is
  equivalent: with `upper[0]` and `request[0]` set the first pick is VC 0, so
  the stuck bit never reaches the second choice; a SAT miter in Yosys found no
  difference, and sign-off's own proof timed out. The control survivors of
  both draws change only when a clock gate opens.
- Power ratios (idle, two ports) are not measured.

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
| `make flat-timing` | flat timing of both levels' final netlists in OpenSTA, both modes, SS and FF |
| `make scan-sim`, `make reset-sim`, `make sim-bad` | scan shift and four-state reset simulations, and their bad inputs |
| `make ir-port`, `make ir-rip` | IR maps of both rails at 1.25 times full load |
| `make signoff` | every level to GDS, `signoff run` on each, then the scripts above (hours) |

`build/` holds every generated file and can be a link to a cache folder.
