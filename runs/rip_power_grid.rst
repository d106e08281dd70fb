=====================
Top level power grid
=====================

The first routed top (commit 9d9376d) missed its IR share and its via
spacing. Sign-off read 2.951% on VDD and 2.624% on VSS at workload power
against the specification's 2.1%, and the project's own map
(``make ir-rip``) read 3.586% and 3.086% at 1.25 times full load against
2.625%. The DRC deck found 32,067 ``V6.S.1-2-3`` markers in the grid's via
arrays and 94 ``V1.S.3`` markers. This record covers the reworked grid
(``flow/rip/pdn.tcl``), the bump array (``flow/rip/bumps.tcl``) and the
partition's feed points in the IR map (``flow/ir``).

Every grid below was judged on a copy of the placed top
(``build/rip/3_place.odb``) with the grid's special wires and pins removed
and rebuilt by the stage script. Its power is sign-off's workload table of
the routed top, with the power of each cell that only the routed database
holds (clock tree, hold and repair buffers, 3.07 mW of 15.18 mW) spread
over the four placed cells nearest its place. On the old grid this copy
reads 3.657% VDD and 3.131% VSS, close to the routed 3.586% and 3.086%.

Where the drop built
====================

The split below takes the layers of the grid one by one as ideal, from the
bumps down, and gives the drop that each step removes at the rail's worst
pin (own map, 1.25 times full load, mV). ``V2-V6 stack`` is the M1 or M2 to
M7 stack under each M7 strap. ``M6`` is the partition's pin in the top's
network, where PDNSim joins a hardened block at the ends and middle of each
pin shape only. Pictures of the maps: ``rip_ir_routed_vdd.png`` and
``rip_ir_routed_vss.png`` (the routed top, ``make ir-rip`` at commit
a1ee11f), ``rip_ir_grid_vdd.png`` and ``rip_ir_grid_vss.png`` (the new grid
on the placed copy), all drawn by ``flow/ir/ir_picture.py``.

.. list-table::
   :header-rows: 1

   * - segment
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - worst pin
     - ``place11415``, spine edge
     - ``output16083``, south strip
     - ``output16124``, south strip
     - ``place11794``, spine
   * - bumps and M9
     - 4.72
     - 0.47
     - 13.34
     - 1.91
   * - V8 and M8
     - 2.43
     - 0.04
     - 0.70
     - 0.15
   * - V7
     - 0.20
     - 0.06
     - 0.04
     - 0.02
   * - M7 straps
     - 0.29
     - 1.30
     - 0.31
     - 0.30
   * - V2-V6 stack (M3 to M6)
     - 0.51
     - 1.79
     - 0.83
     - 1.01
   * - rails (M1, M2, V1)
     - 17.46
     - 2.95
     - 6.69
     - 3.67
   * - total
     - 25.60
     - 6.62
     - 21.91
     - 7.07

Two things built the old drop. A row that ends at a partition was fed from
one side only: the worst VDD pin sat 9.7 um of bare M1 rail (70 ohm/um) away
from the nearest VDD stack, beside buffers in front of the partition pins.
And each rail's bumps stood in rows 100 um apart, with one rail per row and
five rows on the die, so VSS had no bump row within 75 um of the south and
north edges, on M9 straps of 1.6 um at 50 um pitch (3% of M9 for each rail,
0.22 ohm/um a strap). At the partitions, the worst nodes read 13.1 mV (VDD)
and 19.2 mV (VSS), of which 4.7 to 4.9 mV lay along the M6 pins, between the three points
where PDNSim joins a hardened block to each pin and the crossings with M7,
the last of which stood up to 9 um from a pin's end.

The new grid
============

* M1 and M2 followpins in the spine, channels and strips, joined along the
  whole rail by V1, and one M2 to M7 stack at every M7 crossing. The rail is
  2.5 times less resistive, as in the partition.
* M7 straps of 0.16 um at 10.8 um for each rail (offset 2.0 um, as before),
  and one strap of each rail within 1.5 um of every partition column edge
  on both sides, where the regular pitch leaves none (13 straps). This ends
  the one-sided rows at the spine edges and feeds each partition at both
  ends of its pins. M5 straps were not needed: each rail has a stack every
  10.8 um, and the rails now carry their current to them with under 4 mV.
* M8 of 2.0 um at 12.5 um for each rail (32% of M8) and M9 of 2.0 um at
  6.25 um for each rail (64% of M9). 2.0 um is the deck's widest M8 and M9,
  and 1 um their spacing at that width. M9 is that dense so that a bump pad
  covers two or three straps of its own net.
* Bumps on a square 50 um array centred on the die, VDD and VSS alternating
  along rows and columns (checkerboard), 18 VDD and 17 VSS. Each rail has a
  bump in every row and column: no point of the die lies more than 56 um
  from a VDD bump or 66 um from a VSS bump (63 and 80 um before). Each 16 um
  pad gives sign-off five points on each M9 strap of its net under it.

Other versions, each with the edge straps on the row side only: M8 at
6.25 um (64%) read 0.97% VDD and 1.00% VSS, against 1.17% and 1.25% at
12.5 um, which has half the V8 arrays; M7 of 0.288 um read 0.85% and 0.88%
but took 4 points more of M3 and of M5 under its stacks. Adding the straps over the
partition edges took the top to 0.946% and 1.010%, and they feed the ends of
the east copies' pins, which the regular pitch leaves 9 um short.

Cut pitches
-----------

Every connection through V6 or V8 has a cut pitch, and every via array of
the new grid keeps the deck's spacing:

.. list-table::
   :header-rows: 1

   * - connection
     - cut pitch (um)
     - arrays made
     - cut spacing
     - deck
   * - M2 to M7 stack
     - 0.078
     - V2, V3, V4: 1 x 2; V5: 1; V6: 1 x 2
     - 60, 54, 54 nm; V6 46 nm
     - V6 45 nm
   * - partition M6 to M7
     - 0.078
     - V6 2 x 2
     - 46 nm
     - V6 45 nm
   * - M7 to M8
     - 0.08
     - V7 25 x 2
     - 48 nm
     - V7 45 nm
   * - M8 to M9
     - 0.114
     - V8 17 x 18
     - 74 nm
     - V8 57 nm

The old {M1 M7} connection had none, so its V6 cuts kept pdngen's 34 nm.

V1.S.3
------

All 94 ``V1.S.3`` markers lay on M1 rails under M7 straps (91 of them in
the spine, x = 121.6 to 202.6 um in steps of 5.4 um), at the ends of the old
stacks' V1 arrays. At
(154.00, 246.80) um the stack's last V1 ends at x = 154.001 and a cell pin's
V1 starts 7 nm to the right and 27 nm above it, and the stack's short M2 pad
gave its V1 no 5 nm end-cap, so the deck asked 30 nm corner to corner. The
cause was the grid's. With M2 followpins every grid V1 lies under a
continuous M2 rail, as in the partition, whose sign-off found no ``V1.*``
marker.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - old grid
     - new grid
   * - own map, top, VDD / VSS (1.25 times full load, limit 2.625%)
     - 3.657% / 3.131%
     - 0.946% / 1.010%
   * - own map, partition, VDD / VSS (limit 0.375%)
     - 0.379% (east column) / 0.277%
     - 0.305% / 0.264%
   * - top and partition together (limit 3.0%)
     - 4.036% / 3.408%
     - 1.250% / 1.274%
   * - pdngen errors, ``check_supplies``, ``check_power_grid``
     - none
     - none; every cell of the placed copy connected on both nets
   * - DRC on 172 windows of the placed copy (judged rules)
     - 32,067 ``V6.S.1-2-3`` and 94 ``V1.S.3`` (routed top)
     - none

The last row comes from ``signoff run --only drc`` on a GDS streamed from
the placed copy with the new grid, through a scratch configuration that
named that GDS and database. ``gds/wires`` passed. Without signal routing
that run cannot show ``V1.S.3``.

Layer shares
------------

The share of each layer that the grid takes is one minus the global
router's resources with the grid over its resources with no grid at all,
on the same placed copy (``GRT-0053``, partitions read as cells, the flow's
layer adjustments). The derated resources are what the router leaves to
signals.

.. list-table::
   :header-rows: 1

   * - layer
     - share, old grid
     - share, new grid
     - derated resources, old
     - derated resources, new
   * - M2
     - 0.8%
     - 13.9%
     - 643,865
     - 556,055
   * - M3
     - 10.5%
     - 2.5%
     - 988,537
     - 1,077,376
   * - M4
     - 1.0%
     - 1.2%
     - 823,213
     - 821,417
   * - M5
     - 10.1%
     - 3.2%
     - 742,951
     - 798,447
   * - M6
     - 1.2%
     - 1.1%
     - 837,850
     - 838,103
   * - M7
     - 11.6%
     - 4.5%
     - 1,309,838
     - 1,414,810

Over M2 to M7 the router has 3.0% more resources than before. M2 loses
13.6%, the price of the followpins, and M4 0.2% to the stacks of the edge
straps. M3, M5 and M7 gain 8 to 9% from the narrower M7 straps and their
narrower stacks.

Partition feed points
=====================

The partition's map fed each M6 pin every 10.8 um from 2.272 um (VDD) and
7.672 um (VSS), counted from the partition's own edge. In the routed top the
M7 straps cross the west copies' pins first at 3.092 and 8.492 um, and the
mirrored east copies' (MY, counted from their right edge) at 5.188 um for
VDD, with 50 crossings for 55, and at 0.03 um for VSS. Fed where the routed
top feeds them, the east copies read 2.650 mV (0.379%) on VDD, over the
partition's 0.375%, while the old map had read 0.296%.
``flow/ir/partition_feeds.tcl`` now lists the top's M6-M7 vias over every
copy in the copy's own frame, and ``make ir-port`` maps each group of copies
with the same feed points and keeps the worst. ``make ir-rip`` refuses a
partition report made from another top database. Given a feed table with a
VDD point on a VSS pin (``tests/cases/ir_feed_on_other_rail.tsv``), the map
stops with "feed point M6 14.0920 3.2160 0.1600 of VDD lies on no M6 wire
of VDD".

Maps of run 12 at the full-load window's power
==============================================

Until run 12 the own maps took their power from sign-off's power check,
which runs the testbench's full-load test from power-up to its end (49.4 mW
for the block, 4.15 mW for each partition from the partition's own run).
The maps now take the instance power of the full-load test's window from
``make power`` (72.49 mW for the block at TT): the top's cells, and for
every partition copy the cells of the copy that draws most (``u_port6``,
7.00 mW). Both levels were mapped on run 12's top and the signed-off
partition.

.. list-table::
   :header-rows: 1

   * - map, 1.25 times the power
     - VDD
     - VSS
     - share
   * - top (97.8 mW)
     - 1.786%
     - 1.718%
     - 2.625%, passes
   * - partition (8.75 mW)
     - 0.647%
     - 0.526%
     - 0.375%, missed
   * - sum
     - 2.433%
     - 2.243%
     - 3%, passes

On sign-off's power the same databases read 1.269% and 1.167% at the top
and 0.327% and 0.266% in the partition. The partition's worst pins
(``hold4539`` on VDD, ``output466`` on VSS) lie 2 um from its spine edge,
in its own frame, beside the crossbar data outputs (``xd_flit``) and their
output buffers. Its grid
(M1 rails, M2 followpins, M5 straps, fed by the top through its M6 pins) was
sized on the lower power and has not been changed; sign-off's own ``ir``
check of the top passes at 1.035%. Top run 13 reads the same: 1.786% VDD
and 1.715% VSS at the top, 0.647% and 0.524% in the partition, 2.433% and
2.240% summed.

Top run 14 (the RTL of commit f34d480, same grid) with the same partition
and its full-load window's power from run 14's ``make power`` (busiest copy
7.01 mW, 8.757 mW after scaling): 1.743% VDD and 1.771% VSS at the top
(worst pins ``output20036`` and ``place13141``), 0.651% and 0.520% in the
partition (worst pins ``hold4539`` and ``clkbuf_3_5_0_u_send.out_clk``),
2.394% and 2.291% summed; the partition still misses its share. Pictures:
``rip_ir_run14_vdd.png``, ``rip_ir_run14_vss.png`` and
``port_ir_run14_vdd.png``. Sign-off's own ``ir`` check of run 14 passes at
1.045% VDD and 0.983% VSS.

Partition grid against its share
================================

The partition's map on run 14 peaks at its spine edge (``port_ir_run14_vdd.png``:
x 105 to 110 um in its own frame, lower half), among the crossbar data
output buffers, and is below the 2.62 mV limit almost everywhere else. To
find which layer carries the drop, ``make ir-grid-trial``
(``flow/ir/grid_trial.tcl``) takes the partition's routed database, removes
its signal routes, M6 blockages and supply shapes and pins, draws the grid
again with the grid commands of ``flow/port/pdn.tcl`` and the widths and M5
pitch given, and maps it as ``make ir-port`` does, with run 14's feed points
and the full-load window's power (8.757 mW after scaling). With the flow's
widths it reads what the flow's own map reads, so the trial adds nothing of
its own. The first trial left the supply pins in place, pdngen drew no M6
strap, and the map stopped on its feed check. The rows below were made by
that session before it was committed as the target; the flow's row and the
chosen row were made again with ``make ir-grid-trial`` on run 14's
databases and read the same to the microvolt (4.554 and 3.640 mV; 2.291
and 1.661 mV).

.. list-table:: Partition drop at 1.25 times its busiest copy's full-load power (share 0.375%)
   :header-rows: 1

   * - M5 pairs
     - M6 straps
     - VDD
     - VSS
   * - 0.12 um every 2.7 um (flow)
     - 0.16 um (flow)
     - 0.651%
     - 0.520%
   * - 0.12 um every 1.35 um
     - 0.16 um
     - 0.546%
     - 0.380%
   * - 0.216 um every 2.7 um
     - 0.16 um
     - 0.506%
     - 0.377%
   * - 0.312 um every 2.7 um
     - 0.16 um
     - 0.449%
     - 0.309%
   * - 0.408 um every 2.7 um
     - 0.16 um
     - 0.404%
     - 0.267%
   * - 0.12 um every 2.7 um
     - 0.288 um
     - 0.494%
     - 0.411%
   * - 0.12 um every 1.35 um
     - 0.288 um
     - 0.414%
     - 0.301%
   * - 0.12 um every 1.35 um
     - 0.416 um
     - 0.379%
     - 0.292%
   * - 0.216 um every 2.7 um
     - 0.288 um
     - 0.360%
     - 0.281%
   * - 0.216 um every 2.7 um
     - 0.416 um
     - 0.330%
     - 0.274%
   * - 0.312 um every 2.7 um
     - 0.288 um
     - 0.327%
     - 0.237%

Both layers carry the drop: widening M5 alone stops near 0.40% on VDD,
and widening M6 alone near 0.49%. Wider M5 straps do more than twice as
many (0.449% at 0.312 um against 0.546% at half the pitch, for about the
same M5 tracks). The grid script now draws 0.312 um M5 pairs every 2.7 um
and 0.288 um M6 straps, each M6 strap centred where the 0.16 um one was, with
a cut pitch of 0.078 um on the M2-M5 and M5-M6 via arrays as at the top
(``flow/port/pdn.tcl``). The M5 pairs take about 30% of the M5 tracks, where
the routed partition used 16% of them; on M6 the free third for the top
falls from 279 to 269 tracks (31.0%), since each wider strap also covers
the free tracks three above and below its centre. The partition and then
the top have to be built again on this grid.

First partition build on the wider grid
---------------------------------------

``make port-views`` with the new grid, on the synthesis, floorplan and pins
of the signed-off build (their inputs unchanged), was stopped after the
global route to leave the machine to the release run. Placement came out the
same (legalized HPWL 127,070 um in both builds). The global route has no
overflow; M5 offers 121,841 resources where the old grid left 145,847, and
the route uses 23.6% of them (15.9% before). After repair the setup slack is
-3.8 ps at ``xd_flit[22]`` (TNS -6.2 ps), where the signed-off build had
+0.3 ps, and hold +15.0 ps.

The detailed route (8 threads, as the flow runs it) was started again once
the release run's top was past its fill stage. It did not converge: 16,081
violations after the first pass, then 470, 98, 35 and down to 29 after the
eleventh, all on M2 and M3 (13 M3 spacing, 11 M3 shorts, 3 M3 end-of-line
keep-outs, 2 rechecks), and during the stubborn-tile passes its memory rose
to 29 GB, where the signed-off build's route reached 0 violations in 58 to
87 minutes at 14.6 GB. At 20 violations, 87 minutes in, the kernel killed it
for memory when the release run's checks started beside it. The M3 work
lies under the new M2-M5 via stacks: a 0.312 um M5 strap gets a wider array
at every M2 rail it crosses, and each array's V3 and V4 cuts need M3 and M4
landings, so the stacks close more M3 tracks (the global route used 60.9%
of M3 against 54.7% with the old grid). The next step is to keep the M2-M5
arrays to the old strap's footprint while M5 stays wide, or to take the
0.216 um M5 of the table (0.360% VDD), and to route the partition again;
the partition's map on its own routes and the top on it are not run.

Via stacks held to the old footprint
------------------------------------

The trial script and the grid stage now draw the grid with the same
commands (``flow/port/grid.tcl``), so a trial maps the flow's own via
arrays. The rows of the table above were drawn with pdngen's default arrays,
without the 0.078 um cut pitch that the flow gives its M2-M5 and M5-M6
arrays; with that pitch the arrays have fewer cuts and read higher. The
rows below were made with ``make ir-grid-trial`` on run 14's databases (its
feed points and full-load window, 8.757 mW after scaling), each with the
cut pitch, and the M3 shapes of the M2-M5 stacks counted from the trial's
database (``port_grid::m3_stack_widths``). A limit of two cut columns
(``add_pdn_connect -max_columns 2``) gives the stacks the M3 and M4 shapes
of the 0.12 um straps' stacks, 0.106 um wide, where the full-width arrays of
the build that did not converge had 0.262 um.

.. list-table:: Partition drop with the flow's cut pitch (share 0.375%), M6 straps 0.288 um except the first row
   :header-rows: 1

   * - M5 pairs
     - M2-M5 stack (M3 shape)
     - VDD
     - VSS
   * - 0.12 um every 2.7 um, M6 0.16 um
     - 0.106 um
     - 0.753%
     - 0.624%
   * - 0.312 um every 2.7 um
     - full width (0.262 um)
     - 0.346%
     - 0.254%
   * - 0.312 um every 2.7 um
     - two columns (0.106 um)
     - 0.387%
     - 0.295%
   * - 0.216 um every 2.7 um
     - two columns (0.106 um)
     - 0.401%
     - 0.317%
   * - 0.312 um every 2.7 um
     - three columns (0.184 um)
     - 0.360%
     - 0.267%
   * - 0.312 um every 2.16 um
     - two columns (0.106 um)
     - 0.350%
     - 0.269%
   * - 0.312 um every 2.16 um
     - three columns (0.184 um)
     - 0.326%
     - 0.240%

In every trial the worst VDD pin is ``output449`` at (108.6, 11.1) um of
the first group of copies, among the crossbar data output buffers at the
spine edge, as on run 14. The grid script now draws 0.312 um pairs every
2.16 um with two-column stacks: the stacks close about as many M3 tracks
per micron as the old grid's (two 0.106 um shapes every 2.16 um against two
every 2.7 um), and the map reads 0.350% VDD, 0.025 points (0.18 mV) under
the share, a margin that the rebuilt partition's own placement and power
may use up. The pairs cover about a third of M5.

Maps of run 15
--------------

``make ir-port ir-rip`` on run 15 and the partition rebuilt on the grid
above, at 1.25 times run 15's full-load window's power: the partition
(feed points from run 15's top, its busiest copy's power, 8.721 mW after
scaling) reads 0.349% VDD and 0.250% VSS against its 0.375% share, worst at
``output499`` (109.1, 13.2) um among the spine-edge output buffers as in
the trials; the top reads 1.761% VDD and 1.547% VSS against 2.625%, and the
sums are 2.110% and 1.797% against 3%. The trial on run 14's databases had
read 0.350% and 0.269%. Pictures: ``port_ir_run15_vdd.png``,
``rip_ir_run15_vdd.png`` and ``rip_ir_run15_vss.png``.

Maps of run 15 with the third repair round
------------------------------------------

``make ir-port ir-rip`` again on the top after its third repair round (113
hold buffers at the AXI inputs, record "Top level clock tree and routing"),
with the same partition and ``make power``'s new window files: the
partition reads 0.349% VDD and 0.250% VSS as before; the top reads 1.761%
VDD (worst at ``output20778``, (294.5, 1.4) um) and 1.548% VSS, and the
sums are 2.110% and 1.798% against 3%.

Run times
=========

On the placed copy with 2 threads, the grid stage took 11 s and 0.6 GB;
from the floorplan (``build/rip/2_2_pins.odb``) it took 93 s and 1.6 GB on a
loaded machine. ``make ir-port`` took 40 s (two groups of copies) and
``make ir-rip`` 115 s and 1.4 GB. The DRC run took 29 minutes.

Not checked
===========

The new grid has not been through the flow's later stages: placement,
clock tree and routing will change the cells, and the routed top's
sign-off IR and DRC are still to be read. The bump list in sign-off's
configuration still holds the old array and must be written again from the
rebuilt grid (``make rip-bumps``). The hardened block is one node in the
top's map, joined at three points of each M6 pin, so the partition node
still carries 0.8 mV or so of drop along its own pins that its own map
counts again.

Early maps of the repaired allocation RTL at full load
=======================================================

With the full-load workload at 8.000 flits a cycle, ``make power-early``
ran on the top's global-route database of the build of 27 December
(``build/rip/5_1_groute.odb``, commit d242a1b, placement's parasitic
estimate) and the partition's routed build before its repair stage (record
"Port partition clock tree and routing", section "Build of the repaired
allocation RTL"). The maps then ran on the same databases with that power,
``make ir-port ir-rip IR_BUILD=build/ir_early IR_RIP_DB=build/rip/5_1_groute.odb``
with the early instance power. None of this is a final figure: the top
was not routed, and the partition's repair stage changed 25 cells.

.. list-table:: Power at TT over the window (early)
   :header-rows: 1

   * - test
     - power (mW)
     - of full load
     - flits a cycle
   * - ``workload`` (full load)
     - 86.754 (top 28.338, partitions 58.417)
     - 100%
     - 8.000
   * - ``idle``
     - 3.707
     - 4.27%
     - 0.000
   * - ``twoport``
     - 25.080
     - 28.91%
     - 2.000

Full load costs 1.20 times the old workload's 72.49 mW for 1.83 times its
flits. The top's share grew most: its crossbar output registers and the
south strip's output buffers now switch in every cycle.

.. list-table:: IR drop at 1.25 times the early full-load power
   :header-rows: 1

   * - map
     - VDD
     - VSS
     - share
   * - partition (busiest copy 7.455 mW, 9.319 mW after scaling)
     - 0.486%
     - 0.504%
     - 0.375%, missed
   * - top (109.97 mW after scaling)
     - 3.007%
     - 2.157%
     - 2.625%, missed on VDD
   * - sum
     - 3.493%
     - 2.661%
     - 3%, missed on VDD

The partition's worst pins stand at its spine edge (``output484`` at
110.2, 14.6 um in its own frame, and a filler beside it on VSS), among the
crossbar data output buffers, as on run 14. The top's worst VDD pin is an
output buffer of the south strip (``output21692`` at 78.5, 0.8 um); VSS
peaks at a clock buffer of ``u_xbar.g_output[6]`` on the same strip. Both
grids were sized on the old workload, so both have to grow where these
maps peak, and the layout has to be built again on them.

Partition grid trials against the early power
---------------------------------------------

``make ir-grid-trial`` (two-column M2-M5 stacks) on the partition's routed
build before its repair stage, fed from the top's global-route grid, with
the early full-load power (busiest copy, 9.319 mW after scaling). With the
flow's widths it reads the flow's map to the microvolt.

.. list-table:: Partition drop at 1.25 times the early full-load power (share 0.375%)
   :header-rows: 1

   * - M5 pairs
     - M6 straps
     - VDD
     - VSS
   * - 0.312 um every 2.16 um (flow)
     - 0.288 um (flow)
     - 0.486%
     - 0.504%
   * - 0.408 um every 2.16 um
     - 0.288 um
     - 0.451%
     - 0.469%
   * - 0.312 um every 2.16 um
     - 0.416 um
     - 0.447%
     - 0.492%
   * - 0.408 um every 2.16 um
     - 0.416 um
     - 0.413%
     - 0.454%
   * - 0.312 um every 1.62 um
     - 0.288 um
     - 0.399%
     - 0.367%
   * - 0.408 um every 1.62 um
     - 0.416 um
     - 0.323%
     - 0.327%

Every row peaks at the spine edge (``output474`` or ``output484`` on VDD,
a filler at 110.2, 19.2 um on VSS). Only the last row meets the share, and
its M5 pairs cover about half of M5, against a third now; none of these
grids has been through placement and routing. The top's map, which misses
on VDD at the south strip, has had no trial.

Top grid trials against the early power
---------------------------------------

The top's trials ran on a copy of the global-route top of the repaired
allocation RTL with its supply shapes and pins removed
(``make ir-rip-grid-trial``, ``flow/ir/rip_grid_trial.tcl``), its grid drawn
again by the grid stage, and both maps made on the result with the early
full-load power. The placed top cannot be used, because the early power
names the clock tree's and the repair's cells. With the flow's grid the copy
reads the early maps exactly (3.007% VDD, 2.157% VSS).

The VDD peak runs along the bottom rows of the south strip under both
columns, 15 to 21 mV at y = 0.8 um. The strip draws 6.76 mW of the top's
28.34 mW, almost all in its lower 5 um under the columns, about seven times
the spine's power per area. Its largest loads are the output registers'
clock buffers and the output buffers. The VSS M8 strap at 0.54 to 2.54 um
lies over those rows, but the first VDD M8 strap lies at 6.79 to 8.79 um,
and the M7 straps between them stand 10.8 um apart a rail. Made ideal layer
by layer from the bumps down, the worst VDD pin (``output21692``) loses
2.67 mV in the bumps and M9, 0.67 mV in M8, V8 and V7, 6.39 mV in M7,
4.64 mV in the M2 to M7 stacks and 6.67 mV in the rails. The 6 mV between
VDD and VSS is the M7 run down from the VDD M8 strap, and about 11 mV on both
rails lies in the rails and stacks between straps.

.. list-table:: Top drop at 1.25 times the early full-load power (share 2.625%), partition on the flow's grid
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - M7 tracks closed over a column
   * - flow (M7 10.8 um a rail, M8 alternating)
     - 3.007%
     - 2.157%
     - 96 of 1,738
   * - M8 in pairs, VSS below
     - 2.491%
     - 2.157%
     - 96
   * - M8 in pairs, VDD below
     - 2.114%
     - 2.459%
     - 96
   * - M8 pairs, 0.288 um M7 everywhere
     - 1.920%
     - 1.914%
     - 143
   * - M8 pairs, M7 5.4 um a rail everywhere
     - 1.514%
     - 1.464%
     - 179
   * - M7 5.4 um a rail over the columns, M8 alternating
     - 1.757%
     - 1.771%
     - 179
   * - M8 pairs, M7 5.4 um a rail over the columns
     - 1.514%
     - 1.771%
     - 179

The last row is the new grid (``flow/rip/pdn.tcl``). Each M8 pair has VDD
1 um above VSS, the deck's spacing at 2 um width, so that the strip's lower
5 um lies under a strap of each rail. pdngen dropped a single extra strap
drawn beside the regular pattern, so the pairs are one pattern. Over the
columns and the strips beside and below them each rail has an M7 strap every
5.4 um, and the spine keeps 10.8 um. A column keeps 1,559 of its 1,738 M7
tracks against at most 818 crossbar runs. Its worst VDD pin is a clock
buffer of ``u_xbar.g_output[6]`` at (266.9, 1.4) um, and its worst VSS pin
``place18577`` at (191.4, 128.5) um in the spine, which reads 1.78% on the
flow's grid too, mostly in its rail. The bump list is unchanged, since M9
is. On a one-iteration global route the router loses 1.08% of its M2 to M7
resources to the new grid, most of it on M7 (4.5% to 7.1%).

Both grids together
-------------------

The partition trial with 0.408 um M5 pairs every 1.62 um and 0.416 um M6
straps (``make ir-grid-trial``), fed from the new top grid's trial database,
and the top's map on that database, both with the early full-load power:

.. list-table:: Both levels on the new grids at 1.25 times the early full-load power
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
   * - partition (busiest copy, 110 feed points a rail)
     - 0.237%
     - 0.340%
     - 0.375%
   * - top
     - 1.514%
     - 1.771%
     - 2.625%
   * - sum
     - 1.752%
     - 2.111%
     - 3%

The 0.416 um M6 straps cover three of the top's free M6 tracks each, in
place of two, and left 259 of the partition's 869 M6 tracks free, under
the 30% that the partition's placement check asks for the top's third
(CI's partition flow step failed on it). With 0.288 um M6 straps and the
same M5 pairs the trial reads 0.239% VDD and 0.354% VSS, so the partition
keeps its 0.288 um straps and only its M5 pairs grow.

The top grid's M7 straps at 5.4 um feed the partition's M6 pins at 110
points a rail in place of 60. The partition's worst pins stay at its spine
edge (``output474`` at 109.7, 14.6 um on VDD, a filler at 110.2, 19.2 um on
VSS). These are trials on earlier databases. The figures of record come
from the maps of the builds on these grids.

The new top grid in placement and global route
----------------------------------------------

A trial build of the top (``make rip-groute`` in a build folder of its
own, on the views of the first partition build of commit 3391371) drew the
new grid without a pdngen error, and ``make rip-bumps`` on it writes the
same 440 bump points that the sign-off configuration holds. Its global
placement then stopped in RePlAce with GPL-0305 (divergence: the density
penalty grew to 1e31 and more while the overflow stayed near 0.27 to 0.29),
both at 6 threads and at the flow's 14. The routability-driven passes read
a weighted congestion of 1.25 to 2.30 and inflated the cells by 41.6%
(1,783 um2), where the build of 27 December on the old grid read 1.45 to
1.53 and inflated them by 24.4% and converged.

The new grid itself routes: on the placed and routed top of 27 December,
with its wires removed and either grid drawn again, the flow's global
route settings give overflow 0 on both.

.. list-table:: Global route of the top of 27 December with its grid drawn again
   :header-rows: 1

   * - grid
     - M3 / M5 / M7 resources
     - M3 / M5 / M7 usage
     - extra iterations
     - overflow
   * - old
     - 1,127,312 / 835,628 / 2,128,544
     - 37.7% / 35.9% / 18.8%
     - 11
     - 0
   * - new
     - 1,121,160 / 829,692 / 2,070,761
     - 38.0% / 36.3% / 19.7%
     - 18
     - 0

So the divergence is in the placer's routability loop, which derates M2
to M7 by 0.25 where the global route stage derates M6 and M7 by 0, and not
in the grid's room for wires. Two scratch placements of the same trial
build converged. Without ``-routability_driven`` the placement ends in
about five minutes. With the global route stage's own adjustments (M2 0.5,
M3 to M5 0.25, M6 and M7 0, and 0.67 on M6 over each partition) in place
of the 0.25 on M2 to M7, it converges with 60.1% inflation. That second
placement went on through the flow's stages at 6 threads to the global
route:

.. list-table:: Top trial on the new grid, placement with the global route's adjustments
   :header-rows: 1

   * - figure
     - trial
     - build of 27 December, old grid
   * - after the clock tree's repair, SS setup / TNS
     - -48.1 ps / -2.79 ns
     - -42.2 ps / -1.69 ns
   * - global route overflow, wirelength
     - 0, 1,206,955 um
     - 0, 1,195,547 um
   * - before the global route's repair, SS setup / TNS
     - -154.9 ps / -11.91 ns
     - -92.4 ps / -4.74 ns
   * - after it, SS setup / TNS, FF hold
     - -48.9 ps / -0.33 ns, -0.1 ps
     - -23.2 ps / -0.04 ns, +5.1 ps

The worst paths after the repair run into the partitions' congestion
inputs (``u_port7/cg_level[12]`` -48.9 ps, ``u_port3/cg_remote[49]``
-37.8 ps), the class of path that the top's repair rounds have mended on
earlier builds, and the AXI read-data gate's enable on ``axi_clk``
(-18.4 ps). The trial read the first partition build's views (0.416 um M6
pins, -10.5 ps inside), so its timing is no figure of record. Neither
placement setting is in the flow yet.
