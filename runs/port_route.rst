=====================================
Port partition clock tree and routing
=====================================

``turret_port`` was taken from its placed database (run D's flow, with the
counter events registered) through the clock tree, hold repair, global and
detailed routing, fill, extraction, GDS and the views for the top
(``make port-views``). Repair runs at SS and FF together, on estimated
parasitics up to global routing and on global-route parasitics after it.
Figures are from commit 35c5d0d's scripts unless a section says otherwise.

First tree: the gating check of ``DIVERTS``
===========================================

The first tree gave a mean register arrival of 381 ps at SS, and setup repair
stalled on 443 endpoints. The worst was the enable of a counter gate::

  Endpoint: u_port_regs.g_counter[3].u_gate.u_cell
            (rising clock gating-check end-point clocked by clk)
   413.5  clock network delay (propagated)   (launch, at the mean)
   300.0  input external delay               cg_remote[4]
  1300.1  data arrival time                  after 17 gates of the adaptive check
   273.9  clock network delay (propagated)   (capture, gate clock pin)
   -77.6  library setup time
  -133.8  slack (VIOLATED)

The counter's gate opens on the divert decision, which the adaptive check
forms late in the cycle, and the gate's clock pin sits ahead of its registers
by the gated branch's insertion delay. The four counter events are now
registered before they open the gates, so a counter counts its event one
cycle later. The interface's meeting-request table says so; no test had to
change (the twelve bench runs pass).

Padded root branches
====================

The tree builder adds chains of delay buffers (``delaybuf_*``) to balance the
gated branches against each other. Per branch, as mean register arrival at SS
(all registers: median 386 ps):

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - mean arrival (ps)
     - delay buffers ahead of it
   * - ungated registers on the root
     - 27
     - 438.6
     - 21
   * - hint gate
     - 64
     - 442.1
     - 17
   * - link gate
     - 154
     - 430.9
     - 12
   * - main gate (part)
     - 131
     - 403.7
     - 9
   * - fine gates below the main gate
     - 3,500 or so
     - 362 to 404
     - 0 to 3

Those 50 to 60 ps of padding cost setup on every path out of the late
branches (-80 ps from ``credit_hint`` to ``bid_ovc``) and hold on the link
inputs. The option ``-no_insertion_delay`` left the gated branches 340 ps
late instead (setup -264 ps); ``-balance_levels`` built the same tree as the
default. The flow now removes, after the tree is built, as many buffers from
each chain as its registers' mean lies above the median, one buffer's delay a
step, and measures again (``flow/common/clock.tcl``). In the final run:

::

  trim pass 1: median register latency 362.0 ps
    delaybuf_29_clk: 64 registers at 408.3 ps, 3 of 15 delay buffers removed
    delaybuf_11_clk: 135 registers at 380.2 ps, 1 of 8 delay buffers removed
    delaybuf_44_clk: 27 registers at 418.7 ps, 3 of 20 delay buffers removed
    delaybuf_19_clk: 154 registers at 405.6 ps, 3 of 10 delay buffers removed
  trim pass 2: median register latency 361.5 ps
    delaybuf_44_clk: 27 registers at 371.9 ps, 1 of 17 delay buffers removed
  mean clock arrival at SS 362.6 ps
  mean clock arrival at FF 202.3 ps

The insertion delay stays at 362 ps at SS against the plan's 200 ps, because
every register sits behind two levels of clock gates. The specification now
gives the measured figure, and the top's tree allows for it.

Hold and the scan chains
========================

With chains stitched by location alone, hold repair found 3,676 endpoints,
nearly all of them scan inputs, and stopped at its limit of 5,000 buffers
(RSZ-0060). Neighbouring flops on a chain sat on different branches of the
tree, so a shift path lost the 5% derate on the whole uncommon part of a
350 ps tree. The chains now keep each clock net's flops together, ordered by
their mean place along the walk.

.. list-table::
   :header-rows: 1

   * - chains
     - hold endpoints
     - hold buffers
     - hold after repair (ps)
   * - by location
     - 3,676
     - 5,000 (stopped)
     - not reached
   * - by clock net, then location
     - 456
     - 1,075
     - +9.8

Global route
============

No overflow (M2 68%, M3 53%, M4 53%, M5 15%, M6 24% of resources), with the
free third of M6 blocked for the top. Setup read -22.3 ps on global-route
parasitics and -10.9 ps (TNS -13.0 ps) after repair, hold +14.9 ps after 629
more hold buffers. 25,920 cells, 3,741.5 um2, 63.9% utilization.

Detailed route
==============

The first detailed route, at 4 threads, reached no violations after seven
iterations (10,547 after the first, 1,863, 1,325, 44, 12, 12, 0) in 95 minutes
and was lost: the script then called a command that does not exist before it
wrote the database. The script now writes the routed database before its
checks, and the stage runs at 8 threads, which repeated the same sequence of
violation counts in 58 minutes. Most violations of the first iterations were
on M2 (end-of-line keep-out, shorts and spacing at the cells' pins).

Sign-off of the routed partition
================================

``signoff run signoff/turret_port.toml -j 10 --record`` on the routed, filled
database (scripts of commit 5a609de except the two fixes below, which came
after the run) gave SIGNOFF FAIL: 19 checks passed, and mutants, structure,
grid, routing, ir, lvs and electrical failed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (SS, func)
     - +5.2 ps
   * - hold slack (FF)
     - +10.5 ps
   * - mean clock arrival at the registers
     - 350.7 ps SS, 251.5 ps TT, 197.4 ps FF
   * - clock skew, port skew
     - 29.7 ps, 16.9 ps
   * - placed cells, cell area, utilization
     - 25,920, 3,741.5 um2, 63.9%
   * - router violations, DRC markers beyond the stock ones
     - 0, 0
   * - workload power at TT
     - 3.99 mW (clock 1.28 mW)
   * - mutants
     - 25 of 30 (83.3%), control 80%
   * - coverage
     - 100% of lines and branches

The failures and what was done:

- grid, routing, lvs and ir: the link clock gate was placed one row low with
  its supply pins on the opposite rails (``u_root_gates.u_link_gate.u_cell``,
  VDD to VSS short on V1 at 3.258, 29.160 um). The placement script set the
  cell's location before its orientation, and odb mirrors a cell about its
  origin. The orientation is now set first (commit 5a609de), not yet rebuilt.
- electrical: the scan enable's buffer tree left 31 clock gate SE pins at
  349 ps against the 320 ps limit at SS. ``repair_design`` leaves nets under
  case analysis alone, and after the tree the scan enable was held. The
  global route stage now frees it while ``repair_design`` runs, as placement
  does, not yet rebuilt.
- structure: eleven configuration data bits (20 to 30) that no partition
  register reads. They are now listed under ``[[allow]]`` with that reason.
- mutants: the partition's own draw caught 25 of 30. The survivors stand in
  the open items and need tests.

A second whole run on the same database, with the open items listed and the
unread bits allowed, gave SIGNOFF OPEN: 20 checks passed, and mutants, grid,
routing, ir, lvs and electrical failed as listed.

The scan shift (4 chains of 988 and 989 flops) and the four-state reset
simulation both pass on the routed netlist (``make scan-sim-port
reset-sim-port SIM_PORT_DB=build/port/final.odb``).

IR drop
=======

The project's IR map (``make ir-port``) could not run on the final database,
since its grid is cut at the misplaced gate. On a copy with the gate moved to
its row, with the sign-off run's workload power scaled by 1.25 (4.99 mW) and
the M6 supply pins fed every 10.8 um:

::

  rail  sources     power_w   drop_mv  drop_pct limit_pct  result
  VDD        55  4.9898e-03     2.990    0.4271     0.375  FAIL
  VSS        50  4.9898e-03     3.621    0.5173     0.375  FAIL

The worst drop lies at the east edge near the clock tree's root buffers. The
partition's grid (0.12 um M5 straps every 5.4 um, 0.16 um M6 straps every
10.75 um) needs more metal; that is open.

.. image:: port_ir_vss.png

Rebuild with the fixes
======================

A clean checkout of commit d133fcf was built from synthesis to GDS
(``make port-gds port-extract``, the detailed route at 8 threads, 0 violations
after seven iterations again) and signed off whole
(``signoff run signoff/turret_port.toml -j 8``). The link clock gate now sits
in its row: grid, routing and LVS pass. The scan enable's slew improved but
still misses, and setup now misses by 20 ps.

.. list-table::
   :header-rows: 1

   * - check
     - first build
     - rebuild
   * - grid, routing, lvs
     - fail at the link clock gate
     - pass
   * - setup at SS
     - +5.2 ps
     - -20.1 ps (15 endpoints, ``cg_remote`` into the FIFO entries' output VC)
   * - hold at FF
     - +10.5 ps
     - +10.2 ps
   * - SE slew over 320 ps
     - 31 pins at SS, worst 349 ps
     - 9 pins at SS (worst 324 ps), 54 at FF (worst 339 ps)
   * - IR drop at workload power (sign-off)
     - not measured, grid cut
     - VDD passes, VSS 0.340% against 0.3%
   * - mutants, partition draw
     - 25 of 30
     - 30 of 30 (the new tests)
   * - cell area
     - 3,741.5 um2
     - 3,750.5 um2

The setup figure in ``runs/signoff.csv`` is from this rebuild (``--only slack
--record``); the other figures are from the first build and lie within the
record check's 2%. The build in the working tree used for the views and the
top is still the first one.

Rebuild with the route change, paired M5 straps and slew margin
================================================================

The partition was rebuilt from synthesis on commit 90c8fff (``make
port-views``, 4 threads, the detailed route at 8), with three changes since
the rebuild above: the route unit forms both hop counts ahead of the divert
decision (commit 1b7ff1b), the M5 supply straps come in pairs every 2.7 um
instead of 5.4 um, and ``repair_design`` runs with a 15% slew margin at
placement and global route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF)
     - cells
   * - placed
     - not timed
     - not timed
     - 23,125 (57.9%)
   * - clock tree and setup repair
     - -3.4 ps
     - -66.2 ps
     - 24,077
   * - hold repair
     - -1.2 ps
     - +10.0 ps
     - 25,195
   * - global route and repair
     - -0.4 ps
     - +10.7 ps
     - 26,074 (64.7%)
   * - detailed route, extracted
     - -16.9 ps (TNS -44.6 ps)
     - +8.2 ps
     - 26,074

The detailed route reached no violations after eight iterations (9,170 after
the first, then 2,162, 1,937, 60, 10, 10, 0, 0) in 66 minutes at 8 threads,
with a peak of 17 GB. The mean clock arrival at the registers is 362.2 ps at
SS and 201.3 ps at FF on estimated parasitics.

Sign-off of this build (``signoff run signoff/turret_port.toml -j 8
--record``) passed IR and the scan enable's slew for the first time, so the
two open items for them were removed. The IR map at 1.25 times full load
(``make ir-port``) now passes too::

  rail  sources     power_w   drop_mv  drop_pct limit_pct  result
  VDD        55  5.0055e-03     2.073    0.2961     0.375  pass
  VSS        50  5.0055e-03     2.132    0.3046     0.375  pass

Setup misses by 18.1 ps at SS on 8 of 8,072 endpoints (TNS -49.3 ps), the
worst from the ``cfg_addr`` input into ``u_port_regs.cfg_rdata``, and hold
is +8.2 ps at FF.

With those two items removed from the open list, a second whole run on the
same database (``-j 6 --record``, the figures in ``runs/signoff.csv``) gave
SIGNOFF OPEN: 25 checks passed, and slack is open. Mutants caught all of
the draw, with four control survivors (two clock gate enables fed by
``cfg_write``, the arbiter's wake term and ``in_valid_q`` in the busy term),
which change only when a clock gate opens. Coverage is 100% of lines and
branches.

.. image:: port_ir_vss.png

Repair on the routed database
=============================

A repair stage on the routed database was tried, sizing only, against the
extracted parasitics, with the changed cells legalized and their nets
rerouted. It is not in the flow, because no variant gave a clean route:

- Without a global route in the session, ``repair_timing`` stopped at its
  first resize with signal 11 in ``GlobalRouter::addDirtyNet``: the global
  router's database callbacks are live on a routed database while it holds
  no routes.
- With a global route first, repair met setup (+5.2 ps after 19 resized
  cells, one removed buffer and 5 pin swaps, and one hold buffer), but the
  detailed router stopped with DRT-1231, no access point on a resized
  flop's SE pin.
- With pin access left to the detailed router, its first iteration showed
  430,945 violations. With pin access run again after legalization, it left
  9,544 after the first iteration and was stopped.

Clock tree insertion delay
==========================

The tree of the rebuild above took 362 ps at SS to reach the mean register.
A FIFO data register sat behind the port's driver, two root buffers, the main
gate (an RVT ``ICGx1`` at 68.6 ps with a 104 ps output slew), three buffer
levels of the main gate's tree, the per-entry gate (another ``ICGx1``, 38 ps)
and three buffer levels of the entry's tree. Every gated tree began with a
buffer right next to its gate, so each gate spent one full level driving a
single buffer. Every branch other than the FIFO data was then padded with
delay buffers to match it. The 16 data gates of the FIFO each clock 128
flops spread over the whole FIFO array, since the entries are placed bit by
bit, so their own trees cannot be shallower than three levels.

The clock tree stage (``flow/port/cts.tcl``, procedures in
``flow/common/clock.tcl``) now sizes the gates instead:

- Before the tree, the three root gates become ``ICGx8DC_ASAP7_75t_L`` and
  the other 129 gates ``ICGx4_ASAP7_75t_L``, whose clock pin loads the main
  gate's tree about as much as the RVT ``ICGx1``.
- After the tree, each gate becomes ``ICGx8DC_ASAP7_75t_L`` and drives the
  loads of the buffer below it, which is removed (132 buffers). The main
  gate moves one level up the root tree, onto the first buffer after the
  port, and the 32 buffers that drive gates become ``BUFx12f``.
- Gated branches whose registers' mean latency lies more than 4 ps below the
  median get a smaller gate, chosen from the kit's LVT and RVT gates by
  timing each one (13 gates, down to ``ICGx1_ASAP7_75t_L`` for a route gate
  33 ps early).
- The trim of the delay chains then runs as before, and removed 18 buffers
  from five chains (root registers, link, hint, the main gate's own
  registers and one small gate).

Figures from ``flow/port/cts.tcl`` run on a copy of the placed database of
the rebuild above (``PORT_CTS_INPUT``, ``PORT_CTS_OUTPUT`` and
``PORT_CTS_REPORT`` point it at ``build/exp_portcts``), then
``flow/port/hold.tcl`` with its paths pointed at the same folder, against that
rebuild's own stage reports. All are on estimated parasitics. The latency
range is that of the register clock pins, and the skew is what
``report_clock_skew`` gives, which includes the clock gating checks at the
main gate's clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild above
     - gates sized
   * - mean clock arrival at SS
     - 362.2 ps
     - 240.4 ps
   * - mean clock arrival at FF
     - 201.3 ps
     - 138.6 ps
   * - register latency range at SS
     - 340.0 to 372.7 ps (32.7 ps)
     - 227.0 to 251.0 ps (24.0 ps)
   * - register latency range at FF
     - 187.7 to 215.7 ps (28.0 ps)
     - 130.1 to 148.7 ps (18.6 ps)
   * - ``report_clock_skew`` (setup)
     - 333.9 ps
     - 222.9 ps
   * - setup WNS before repair
     - -57.6 ps
     - -24.9 ps
   * - setup and hold WNS after setup repair
     - -3.4 ps, -66.2 ps
     - +12.2 ps, -40.1 ps
   * - hold endpoints, hold buffers
     - 414, 1,118
     - 397, 844
   * - setup and hold WNS after hold repair
     - -1.2 ps, +10.0 ps
     - +9.6 ps, +9.9 ps
   * - clock buffers (clkbuf, delaybuf)
     - 904
     - 749
   * - cells after the tree, after hold repair
     - 24,077, 25,195
     - 23,885, 24,729
   * - utilization after hold repair
     - 63.5%
     - 63.4%
   * - clock tree stage time (4 threads)
     - 851 s
     - 457 s

No clock pin breaks its slew or load limit (``report_check_types -max_slew
-max_capacitance -violators`` is empty), and the worst clock slew is now
98 ps, at the send unit's gate output, against 111 ps at the main gate's
output before. The builder's own options were tried first on the same copy
and changed little: larger register clusters (40 at 60 um, 64 at 80 um) and
``-balance_levels`` built the same tree, larger gate clusters (12 at 60 um)
added 26 ps, and ``-skip_nets`` on the small gated nets took only two of them.
Gate locations were left as placed. Moving the main gate onto the port's net
as well gave 222.8 ps, but it would then hang on the top's clock driver and
slew, so that step is not in the flow.

The partition's budgets count from the mean arrival, so the top's tree must
be balanced again to the new figure (240 ps at SS, 139 ps at FF) once the
partition is rebuilt from this stage. Routing, extraction and sign-off of a
partition with this tree have not been run.

Rebuild with the shorter clock tree (sign-off pass)
===================================================

The partition was rebuilt from the clock tree stage on commit bfe866f, with
the tree of the section "Clock tree insertion delay" and a setup margin of
25 ps at global route in place of 10, because the routed configuration read
(``cfg_addr`` into ``u_port_regs.cfg_rdata``) had come out 18 ps worse than
the global route's estimate. Placement was unchanged. The views stage now
also writes the mean register arrival against the slew at ``clk``
(``turret_port_*_insertion.txt``), which the top balances to.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed partition (commit 90c8fff)
     - rebuild (commit bfe866f)
   * - insertion at SS / FF, tree stage (estimates)
     - 362.2 / 201.3 ps
     - 240.4 / 138.6 ps
   * - insertion at SS / FF, routed and extracted, 70 ps at ``clk``
     - 334.6 / 192.6 ps
     - 215.7 / 131.4 ps
   * - global route after repair, setup / hold
     - -0.4 / +10.7 ps
     - +0.3 / +12.7 ps
   * - cells after global-route repair
     - 26,074
     - 25,546
   * - detailed route
     - 0 violations, 66 min at 8 threads
     - 0 violations, 87 min at 8 threads on a loaded machine, 14.6 GB
   * - sign-off setup at SS / hold at FF
     - -18.1 / +8.2 ps
     - +9.4 / +11.6 ps
   * - sign-off clock arrival at SS, clock skew, port skew
     - 362 ps (estimate), not read, not read
     - 235.8 ps, 23.5 ps, 12.6 ps
   * - sign-off verdict
     - SIGNOFF OPEN (setup)
     - SIGNOFF PASS, 27 checks
   * - IR drop (sign-off, workload power)
     - pass
     - 0.184%

The first whole run of the rebuild failed only on the pending row for setup,
which no longer failed, so the row was removed and the whole run repeated
(``signoff run signoff/turret_port.toml -j 6 --record``): SIGNOFF PASS.
The repair stage on the routed database was not needed.

Rebuild on the wider grid, with threshold swaps
===============================================

The partition was rebuilt from its grid stage with the grid of the record
"Top level power grid", section "Via stacks held to the old footprint":
0.312 um M5 pairs every 2.16 um, two-column M2-M5 stacks, 0.288 um M6
straps (``flow/port/grid.tcl``). Synthesis, floorplan and pins were those of
the signed-off build (inputs unchanged); placement and the tree came out as
before (the stages' reports read the same figures).

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off build (commit bfe866f)
     - rebuild on the wider grid
   * - M6 tracks free for the top
     - 279
     - 269 (31.0%)
   * - global route, M3 / M5 use
     - 54.7% / 15.9%
     - 56.1% / 22.6%, no overflow
   * - global route after repair, setup / hold
     - +0.3 / +12.7 ps
     - -2.3 ps at ``xd_flit[57]`` / +14.6 ps
   * - detailed route
     - 0 violations, 87 min, 14.6 GB
     - 14,412 after the first pass, 3,845, 3,251, then 0; 56 min at 8
       threads, 12.2 GB
   * - sign-off setup at SS before swaps
     - +9.4 ps
     - -9.2 ps, 5 endpoints
   * - threshold swaps
     - none
     - 50 cells to SLVT (SLVT 4,194 to 4,244 of 25,579 cells)
   * - sign-off setup at SS / hold at FF
     - +9.4 / +11.6 ps
     - +3.2 / +11.3 ps
   * - sign-off clock arrival at SS, clock skew, port skew
     - 235.8 ps, 23.5 ps, 12.6 ps
     - 236.1 ps, 37.4 ps, 22.6 ps
   * - sign-off IR drop (workload power, ideal supplies on the pins)
     - 0.184%
     - 0.111%
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks

The first whole sign-off run of the rebuild failed on setup alone: -9.2 ps
at SS on five endpoints of ``u_vc_arb`` (``bid_tail[1]``, ``bid_port[10]``,
``upper[3]``, ``bid_vc[5]``, ``bid_head[1]``), each from
``g_fifo[6].u_fifo.read_pointer`` through 17 levels with a fanout of 41 at
``place3172``. Global route's repair had left these paths above its 25 ps
margin; the detailed route on the denser M3 and M5 cost them the rest.

The final stage now chooses threshold swaps on the filled database
(``flow/port/final.tcl``): the session extracts the wires with the
extraction stage's rules, and every endpoint under 5 ps at SS takes the RVT
and LVT cells of its worst path to SLVT, a swap being undone where hold at
FF loses (the procedure ``vt_setup_swaps`` of ``flow/common/vt_swap.tcl``, which
the top's swap stage now calls too: run on run 14's filled top with the
script before and after that change, it chose the same 152 swaps and wrote
the same DEF and netlist). Cells on the interface's paths (the
fan-out of the data inputs up to and with the first registers, and the
fan-in of the outputs) are kept out: 6,626 cells. The views that the top is
built on then do not change: written again after the swaps, the three
Liberty files, the LEF and the insertion tables were byte for byte the
same, and ``make port-views`` now copies a view into the views folder only
where its content changed, so that the top's date-driven stages see no
change. Without the interface rule the same search swapped 60 cells,
among them the ``bid_*`` registers that drive outputs, and their clock to
output in the SS view fell by up to 12.7 ps.

The first version made the swaps in the session that extracted the wires
and wrote the database there. Its whole sign-off run failed ``lvs``
(gds/wires: four M2 shapes of the database missing from the GDS, at
flops that were not swapped), ``routing`` and ``drc``: a DEF written after
``extract_parasitics`` differs from one written before it on the same
database (a test on the routed partition: 31.4 MB before, 14.7 MB after).
The stage now writes the filled database before the extraction and the
chosen swaps to ``build/port/swaps.tsv``; ``flow/port/swaps.tcl`` makes them
on the filled database in a session of its own, checking each line (a line
that is not three fields, an instance that is missing or has another
master, or two masters whose outline or pins differ each stop it; each of
the first, third and fourth was seen to stop it on a bad file). The whole
sign-off run on the result gives SIGNOFF PASS.

Build of the repaired allocation RTL, and repair on the routed database
=======================================================================

Commit d242a1b (the RTL of commit 11fe818) was cloned afresh, with
``build/`` a link to an empty folder, and ``make signoff`` started at 12:13
on 27 December. The partition, synthesis to views, took 2 h 50 min, the
machine otherwise idle but for the top's first stages at its end. Every
stage up to the global route read the same figures as the scratch build of
the record "Repaired allocation: size and placement".

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis, floorplan
     - 23,822 cells, 3,112.4 um2; die 111.240 x 55.620 um, 200 rows
     - 2 min
   * - placement
     - 24,677 cells, 3,528.0 um2, 60.0% of the core
     - 4 min
   * - clock tree, hold repair
     - setup +7.9 ps, hold +9.9 ps on estimates
     - 12 min
   * - global route and repair
     - -107.8 ps before repair; after it -5.1 ps setup (TNS -8.9 ps), hold +15.0 ps
     - 49 min
   * - detailed route, 8 threads
     - 14,241 violations after the first pass, 0 after the 7th iteration; 14.1 GB
     - 96 min
   * - fill and threshold swaps
     - setup -5.2 ps at SS before and after 7 swaps, hold +8.5 ps at FF
     - 1 min

The partition's sign-off step (beside the top's build) gave SIGNOFF FAIL:

- ``slack``: setup -5.0 ps at SS from ``cfg_addr[0]`` into
  ``u_port_regs.cfg_rdata[3]``, through a buffer driving 47 loads, where the
  stage to the farthest load took 183 ps, and -0.1 ps at the output
  ``xd_flit[94]``, whose register's clock gate drives 16 registers with a
  130 ps slew. The swaps keep the interface's cells, so they touched
  neither path.
- ``electrical``: 31 pins over the 320 ps slew limit at SS (worst 348 ps,
  on four data nets of 15 to 40 loads) and 44 at FF, among them the scan
  enable at the group table's clock gates (345 ps). The global route's
  repair had seen none of them on its estimate.
- ``mutants``: 25 of 30 caught in the partition's draw (83.3%, against
  85%). Survivors 12 and 30 (the second pick's output rule), 18 (the
  urgent request of a popped VC), 22 (the credit hint of the front flit)
  and 31 (the speculative mark of a candidate behind a pop).
- ``record``: the figures of the new RTL are not yet in ``runs/signoff.csv``.

Every other check passed. The repair on the routed database that this
record's section "Repair on the routed database" could not route is now a
stage of the flow (``make port-eco``, ``flow/port/eco.tcl``), between the
detailed route and the fill. It follows the top's repair rounds: one
session extracts the routed database; the next loads the detailed route's
guides, without their M1 boxes, as the global router's routes, places a
repeater halfway to the loads of every data net that reads over 280 ps at
SS or FF on the extracted wires, runs ``repair_design`` (slew margin 20%)
with the test controls free, then setup and hold repair with a 10 ps
margin and no buffer removal, legalizes the changed cells with every other
cell locked, and gives the changed nets global routes; a third session
routes them, and a route session that stops on a pin without access point
(DRT-1231) unroutes that net and runs again.

The stage ran on a copy of the partition's build in a clone of its own,
so that the top's build went on with the views it had started from. The
first try counted no slew miss at all: ``with_output_to_variable`` runs its
body in a scope of its own, where ``$corner`` was not set, so the report
came back empty; the corner is now put into the command. The run:

- before repair, on the extracted wires: setup -5.0 ps at SS, hold +8.5 ps
  at FF, 31 pins over the limit at SS and 44 at FF;
- four slew repeaters (nets of 15 to 40 loads, worst 292 to 348 ps);
  after repair on estimates setup +10.0 ps, hold +11.3 ps, no pin over;
  25 cells changed (10 added, 15 resized), 64 nets routed again;
- the first route session stopped with DRT-1231 at
  ``u_port_regs.g_counter[1].count_q[9]`` SE; the second routed with 0
  violations after five iterations (1,364 after the first). The stage took
  45 minutes, 11.9 GB;
- fill and swaps: setup +4.3 ps at SS, hold +10.5 ps at FF, no swap.

The views written from it differ from the first build's in their arcs;
the LEF is the same, and the insertion tables differ by 0.1 to 0.2 ps. The
stage's stops (router markers left, unrouted nets, a repeater that is not in
the database) have not been run on a bad input.

The partition's whole sign-off run on the repaired build, on a checkout
with the files of commit 1f02fa7 (the testbench with the second-pick checks
in ``test=perm``), gives SIGNOFF PASS, 27 checks, and wrote its figures to
``runs/signoff.csv`` (``signoff run signoff/turret_port.toml -j 8
--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - first build (sign-off step of ``make signoff``)
     - after the repair stage
   * - setup at SS / hold at FF
     - -5.0 ps / +8.5 ps
     - +1.7 ps / +11.4 ps
   * - pins over the slew limit, SS / FF
     - 31 / 44
     - 0 / 0
   * - clock arrival at SS, clock skew, port skew
     - not read
     - 243.5 ps, 24.7 ps, 14.6 ps
   * - clock slew at TT
     - not read
     - 21.2 ps
   * - mutants, partition draw
     - 25 of 30
     - 27 of 30 (90%), 18 of 20 in control
   * - sign-off IR drop (workload power, ideal supplies on the pins)
     - pass
     - 0.085% VDD, 0.080% VSS
   * - power (sign-off's workload)
     - 3.384 mW
     - 3.387 mW
   * - cells, cell area, utilization
     - not read
     - 27,076, 3,917.3 um2, 66.6%
   * - router violations, DRC
     - 0, pass
     - 0, pass

A second whole run before this one failed ``design`` alone: the testbench
then also held checks for the survivors 18, 22 and 31, which read the
partitions' bid pins through the top's hierarchy, and sign-off refuses a
testbench that reaches inside the design (``bench/inside``). Those checks
were taken out again; the three mutants survive (README, Status).

Build of the starvation watch's repair on the grown grid
========================================================

The partition of commit 3391371 (the starvation watch's repair and the
grid of 0.408 um M5 pairs every 1.62 um with 0.416 um M6 straps) was built
from an empty folder by ``make port-views`` on 27 December, beside the
testbench and model work at 4 to 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis, floorplan, grid
     - 23,694 cells, 3,100.0 um2; 259 of 869 M6 tracks free for the top
     - 1 min
   * - placement
     - 24,459 cells, 3,503.6 um2, 59.6% of the core
     - 2 min
   * - clock tree, hold repair
     - setup +8.6 ps, hold +10.0 ps on estimates
     - 5 min
   * - global route and repair
     - overflow 0 after more extra iterations than on the old grid;
       M3 63.2%, M4 61.7%, M5 34.4% of the derated tracks (58.1%, 56.5%,
       23.6% before), M5's resources 34% fewer; -121.6 ps before repair,
       +12.0 ps setup and +15.0 ps hold after it
     - 26 min
   * - detailed route, 8 threads
     - 20,776 violations after the first pass (14,241 on the old grid),
       9 after the 6th iteration, 0 after the 8th; 15.3 GB
     - 85 min
   * - repair on the routed database
     - before: setup -9.8 ps at SS, hold +9.8 ps at FF, no pin over the
       slew limit; four slew repeaters; after, on estimates, +10.1 ps and
       +10.0 ps; 22 cells, 66 nets routed again, one DRT-1231 rerun,
       0 violations; 16.5 GB
     - 58 min
   * - fill and threshold swaps
     - setup -22.9 ps at SS before the swaps, -10.5 ps after 17, hold
       +10.4 ps at FF
     - 1 min

The final database misses setup at SS on two outputs of the send stage:

- ``u_send.xd_flit[82]`` -10.5 ps and ``u_send.xd_flit[74]`` -6.5 ps, both
  from ``gnt_sel``. The path runs through the grant's buffer tree
  (``place3685``, 18 loads, then ``place3684``, 35 loads, then
  ``place3683``, 26 loads) into an OA211 and NOR2 and a BUFx6f before the
  register. The wire from ``place3684`` to ``place3683`` takes 55.8 ps
  (185 ps slew at the pin), and the last wire into the register 48.5 ps.
- The repair had resized ``place3683`` (BUFx3 to BUFx4). A resized cell's
  nets lose their wires and are routed again whole, so the 35-load net was
  routed once more among finished wires, where its estimate had been the
  detailed route's own guides. The threshold swaps keep the interface's
  cells, so they could not reach the path.

The repair stage now runs a second round on the first round's routed
database (``make port-eco2``, commit 4ca1e65), as the top's repair rounds
do, and the final stage reads its result.

The build was stopped in its repair stage, because the 0.416 um M6 straps
of its grid leave the top 259 of 869 M6 tracks (29.8%), under the 30% of
the partition's placement check, which CI's partition flow step reported.
The grid keeps the 0.408 um M5 pairs every 1.62 um and goes back to
0.288 um M6 straps, and the partition is built again from its grid stage.

Build on 0.288 um M6 with two repair rounds and clock repeaters
================================================================

The partition of commit c215720's grid (0.408 um M5 pairs every 1.62 um,
0.288 um M6 straps) was built by ``make port-views`` from its grid stage on
27 and 28 December, with the repair stage's two rounds (commit 4ca1e65).
The routing stages ran at 8 threads, beside top trials at 6.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis, floorplan, grid
     - 23,694 cells, 3,100.0 um2; 269 of 869 M6 tracks free for the top
       (31.0%)
     - 1 min
   * - placement
     - 24,459 cells, 3,503.6 um2 (59.6%)
     - 2 min
   * - clock tree and hold repair
     - median register latency 258.7 ps; after hold repair setup +8.6 ps,
       hold +10.0 ps
     - 7 min
   * - global route and repair
     - before repair setup -110.3 ps, hold -44.3 ps; after it +9.6 ps and
       -3.9 ps; 27,328 cells, 3,898.1 um2
     - 31 min
   * - detailed route, 8 threads
     - 21,266 violations after the first pass, 11 after the 4th
       iteration, 0 after the 9th; 22.7 GB
     - 88 min
   * - repair, round 1
     - before: setup -26.6 ps at SS, hold +5.8 ps at FF on extracted
       wires; five slew repeaters; after, on estimates, +1.5 ps and
       +10.2 ps; 59 cells, 170 nets routed again, 0 violations; 16.3 GB
     - 55 min
   * - repair, round 2
     - before: -36.4 ps and +9.1 ps; two slew repeaters; after, on
       estimates, -0.0 ps and +10.4 ps; 38 cells, 135 nets, 0 violations;
       12.5 GB
     - 52 min
   * - fill and threshold swaps (first final stage)
     - +0.4 ps at SS and +10.4 ps at FF as this stage then read them; 12
       swaps
     - 1 min

The first sign-off run on that final database (``signoff run
signoff/turret_port.toml --record``, 28 December) ended SIGNOFF FAIL with
25 checks passed and two failed:

- ``slack``: -12.7 ps at SS from ``gnt_sel`` into ``u_send.xd_flit[101]``,
  through the grant's buffer tree (``place3685``, 18 loads, ``place3684``,
  35 loads, ``place3683``, 26 loads). The final stage had read the SDC
  before the extracted wires, so its port delays counted from a reference
  register taken on estimates, and it read +0.4 ps; with the SDC read after
  the extracted wires OpenSTA read -12.66 ps, as sign-off did. Its swaps
  also kept every interface cell, and this path is one.
- ``clocks``: 14 register clock pins over the 60 ps slew limit at TT, up to
  126.56 ps, on two leaf nets: ``clknet_1_0__leaf_clk_regs`` (ten pins,
  from 60.3 to 126.6 ps; 44 um of M3 and 26 um of M2 in a net whose pins
  lie 54 um apart, already so in the detailed route's database) and
  ``clknet_3_5__leaf_u_route.stage_clk`` (four pins at 81 ps; 37 um of M3
  and 14 um of M2).

Both were mended in the flow (commit 6ec8439), and the stages from the
second round on ran again:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - clock repeaters (``make port-clock``)
     - 15 register clock pins over 57 ps at TT on extracted wires; three
       BUFx12f leaf buffers, at the centres of groups of 2, 9 and 4 pins;
       0 pins over 57 ps on estimates after them; 0 violations after the
       route of the changed nets; 21.9 GB
     - 47 min
   * - fill and threshold swaps
     - before the swaps -12.7 ps at SS, +10.4 ps at FF; 52 swaps to SLVT
       (among them ``place3685``, ``place3684`` and ``_27574_`` on the
       grant's tree); after them +1.5 ps and +10.4 ps; 27,367 cells
     - 1 min

On the final database and its SPEF, OpenSTA at TT read no register clock
pin over 50 ps.

The sign-off run on the final database (``signoff run
signoff/turret_port.toml --record``, 28 December, 20 minutes at 4 cores
beside the top's build) ended **SIGNOFF PASS** with 27 checks passed:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup at SS (func)
     - +4.1 ps, ``cg_remote[20]`` into ``g_fifo[0].u_fifo.g_entry[0].ovc_q[0]``
   * - hold at FF (func and shift)
     - +10.45 ps, a scan path within ``g_fifo[7]``
   * - clock slew at TT
     - 46.9 ps at most, 0 of 3,988 pins over 60 ps
   * - port skew at SS
     - 22.2 ps (mean port-register arrival 268 ps from the clock source,
       driving cell included)
   * - mutants, partition draw
     - 30 of 30, 19 of 20 in control (survivor 101, the starvation watch's
       reset)
   * - gate-level simulation, coverage, equivalence, DRC, LVS, IR (ideal
       supplies)
     - pass
   * - power on ``test=workload`` at TT
     - 3.458 mW
   * - cells, area
     - 21,593 cells without buffers and ties; cell area 3,906.7 um2, die
       6,187.2 um2

The views' mean register arrival from ``clk`` at SS is 238.8 ps at a
10 ps clock slew and 250.8 ps at 110 ps
(``build/port/views/turret_port_ss_insertion.txt``); the top's tree
delivered about 67 ps in its last build, where it is about 246 ps.
