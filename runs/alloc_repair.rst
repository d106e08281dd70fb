==========================================
Repaired allocation: size and placement
==========================================

The allocation repair (specification, "Bids and allocation") adds to each
partition a starvation watch, second bids of an urgent head, a second
candidate that may share the urgent candidate's output, and follow-on bids
of the next packet's head; and to the top an urgent request class with its
own order at each output. Before the full layout we synthesized and placed
both levels from the working tree, in a scratch clone with its own build
folder, to see what the repair costs in area and timing. The partition ran
``make port-early-views port-check``, the top ``make rip-place rip-timing``
against the partition's early views, eight threads.

Partition area
==============

Synthesis (``make port-floorplan``) of each variant, with the project's
settings. The first row is the RTL before the repair.

.. list-table::
   :header-rows: 1

   * - variant of ``turret_vc_arb``
     - cells
     - cell area (um2)
   * - before the repair
     - 22,393
     - 2,950.0
   * - drop beside a send only
     - not recorded
     - 2,949.0
   * - new follow-on rule and packet route register, no head follow-on, no urgency
     - not recorded
     - 3,008.5
   * - the above with the head follow-on
     - not recorded
     - 3,031.4
   * - urgency without the head follow-on
     - not recorded
     - 3,056.7
   * - first version: a starvation counter for every VC
     - 24,167
     - 3,156.2
   * - one watch per port
     - 23,611
     - 3,080.7
   * - one watch per port, drop without the send term (committed)
     - 23,822
     - 3,112.4

Small changes move the area by 15 to 30 um2 either way, because synthesis
maps the arbiter's long paths for speed: removing the send term from the
drop read added 31.7 um2.

The outline is the issue. The partition's die limit is 6,300 um2, and the
build before the repair was sized at 198 rows (111.24 x 55.62 um, 6,187 um2)
with 0.5 um2 of core to spare. The floorplan then took placement's growth as
8% and kept a margin of 4 rows round the core.

- With those settings the one watch version needed 203 rows: a die of
  113.94 x 56.97 um, 6,491 um2, over the limit.
- Placement's growth was measured instead: 3.6% on the build before the
  repair (3,239.4 um2 with scan flops, 3,356.1 um2 placed), 3.8% on the one
  watch version (3,371.1 and 3,500.2 um2) and 3.7% on the committed RTL
  (3,402.8 and 3,528.0 um2). At 4% the committed RTL needs 199
  rows with a 4-row margin: a die of 111.78 x 55.89 um (6,247 um2, within the
  limit), but the top's die becomes 321.570 x 255.690 um, 82,222 um2, over
  the top's limit of 82,000.
- With a margin of 3 rows (0.81 um) the same die as before holds 200 rows:
  core 109.62 x 54.00 um in the die of 111.24 x 55.62 um. This is what the
  floorplan now does, at a growth of 4%.

Placement
=========

.. list-table::
   :header-rows: 1

   * - level
     - before the repair
     - committed RTL
   * - partition: cells and area placed (utilization with taps)
     - 23,125, 3,356.1 um2 (57.9%)
     - 24,677, 3,528.0 um2 (60.0%)
   * - partition: worst setup slack after placement repair (SS, estimates)
     - +18.6 ps (``bid_port[8]``)
     - +4.9 ps (``xd_flit[57]``)
   * - partition: placement checks
     - passed
     - passed (utilization 60.0%, aspect 2.000, chains 995 to 996 flops)
   * - top: die
     - 321.516 x 254.610 um (81,861 um2)
     - 320.490 x 254.610 um (81,600 um2), spine 88 um for 1,604 signals
   * - top: cells placed, area
     - 33,214, 4,144.9 um2
     - 37,006, 4,618.7 um2
   * - top: setup before and after placement repair (SS, estimates)
     - -72.4 ps, then +0.7 ps
     - -116.3 ps at ``u_alloc.granted_vc[17]``, then +0.04 ps
   * - top: ``make rip-timing`` (SS, estimates)
     - worst -11.4 ps, TNS -38.8 ps, hold +20.6 ps
     - worst -8.8 ps, TNS -40.6 ps, hold +21.0 ps

The top's synthesis grew from 26,982 to 29,557 cells (3,295.2 to 3,607.7
um2), most of it in the allocator's urgent order and choice. Its placement
ends level with the build before the repair. The partition keeps 14 ps less
setup slack at placement, on its output registers' runs to the spine edge.

Partition through routing
=========================

The same scratch build then ran ``make port-views`` on the partition, with
eight threads, beside the session's other work:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold
   * - clock tree and hold repair (estimates)
     - +9.5 ps before, +7.9 ps after (TNS 0)
     - -41.6 ps before, +9.9 ps after
   * - global route, before and after its repair (global-route parasitics)
     - -107.8 ps, then -5.1 ps (TNS -8.9 ps)
     - +2.9 ps, then +15.0 ps

Detailed routing was still in its optimization iterations (2,288 violations
left at the third) when the session had to stop, about 75 minutes in on a
shared machine; the partition's routed timing and sign-off with the repaired
RTL are not known.

Not run: the top's clock tree and routing, and sign-off of either level with
the repaired RTL. The rows "before the repair" are from a scratch build of the RTL of
commit f96c2d2 on the same machine (partition early views and top
placement), not from the signed-off builds.

Slow output VC: urgency per VC
==============================

With an output VC whose downstream returned a credit only every 44 to 64
cycles, each taken by another port, a flit of that output VC was never
granted in cases A and B of the testbench's run ``contention``
(``alloc_slow``, commit 2c93cf2). Two causes showed in the traces. The watch
gave the VC up after ``HINT_WAIT`` cycles without a hint, so its count
started again every few dozen cycles and never reached ``URGENT_WAIT``. And
a port whose only waiting VC had no hint closed its main gate, so its watch
stood still and it saw a returned credit a cycle after the ports whose gate
was open. The mend (commit a3a115c) keeps a VC watched once its hint has
come back, marks it urgent until its flit is read, bids one urgent VC with
a hint first each cycle (a VC whose hint has just come back ahead of the
holder), and keeps the main gate open while a front flit waits.

Each variant was synthesized and placed by the partition's flow
(``make port-place``) in a scratch checkout. The placement column is the
worst setup slack after placement's repair, at SS on estimates.

.. list-table::
   :header-rows: 1

   * - variant of ``turret_vc_arb``
     - synthesized area (um2)
     - placement
   * - before the mend (commit e21b576)
     - 3,100.0
     - +7.0 ps (``xd_flit[107]``)
   * - urgent pick from the hint in the same cycle
     - 3,144.0
     - -7.2 ps (``bid_port[7]``)
   * - registered steering masks, a round robin in each grant outcome
     - 3,199.0
     - -3.5 ps (``bid_spec[1]``)
   * - one round robin for all outcomes
     - 3,169.3
     - +1.8 ps (``bid_tail[0]``)
   * - the same with the gate held open (committed)
     - 3,138.9
     - +0.05 ps (``bid_port[7]``)

The first variant put the hint's 64-way mux and a round robin ahead of the
bid registers. Registering the masks that steer the first candidate (urgent
VCs without a hint in the last cycle, and the holder) took them off that
path. A variant without the ``HINT_WAIT`` case (3,139.5 um2) held the watch
256 cycles beside a VC whose downstream keeps its credits, and the stuck VC
cases then waited 531 cycles against the specification's 432, so the case
stayed with a flag per VC for a returned hint.

At the floorplan's 60% the committed variant needed 201 rows, and a
partition over 200 rows makes the top's die exceed its 82,000 um2 limit, so
the floorplan now targets 61% (199 rows, 110.70 x 55.35 um, 6,127 um2,
62.9% after placement).

Testbench, run ``contention``, default picks (two per case and period), on
the RTL before and after the mend:

.. list-table::
   :header-rows: 1

   * - credit every
     - limit (400 + 8 x period)
     - case B before, after
     - case A before, after
   * - 44 cycles
     - 752
     - 1,054 (2 of 2 over), 415
     - 1,056 (2 of 2 over), 616
   * - 56 cycles
     - 848
     - 1,144 (2 of 2), 394
     - 1,152 (2 of 2), 784
   * - 64 cycles
     - 912
     - 1,214 (2 of 2), 448
     - 1,211 (2 of 2), 769
   * - 300 cycles
     - 2,800
     - 3,106 (2 of 2), 2,076
     - 3,099 (2 of 2), 2,673

Under ``+sweep`` all 336 combinations pass after the mend, longest waits
423, 618, 394, 784, 450, 773, 2,081 and 2,682 cycles in the order of the
table. Before it, 39, 32, 27, 42, 39, 14, 30 and 13 of each 42 failed. The
other cases of the run after the mend: ``alloc_wait`` 293 cycles,
``alloc_stuck`` 333 cycles with held credits and 287 with a held output VC.
The sweep after the mend ran in a scratch copy of the bench that skips the
run's other cases, built with its C++ at -O0, which changes run time only.

The partition of commit a3a115c was then built by ``make port-views`` on a
new machine (28 December), four threads for every stage before routing,
beside CI and the allocation model's runs:

.. list-table::
   :header-rows: 1

   * - stage
     - figures (SS, estimates)
     - time
   * - synthesis, floorplan
     - 24,310 cells, 3,138.9 um2; 199 rows, 110.70 x 55.35 um
     - 2 min
   * - placement
     - 26,279 cells, 3,663.6 um2 (62.9%); +0.05 ps after repair
     - 5 min
   * - clock tree
     - median register latency 260.4 ps; -41.6 ps before repair, +2.6 ps after
     - 79 min
   * - hold repair
     - setup -9.5 ps (TNS -59.3 ps), hold +9.9 ps; 3,991.3 um2 (68.5%)
     - 1 min
   * - global route
     - overflow 0, 28,396 nets; -83.6 ps before repair (``bid_vc[5]``)
     - repair not finished

The clock tree's repair ran 1,800 iterations where the build of commit
e21b576's RTL ran 920 in 8 minutes, and the global route's repair printed
no iteration in its first 25 minutes. The worst endpoints are the bid
registers and outputs (``bid_port``, ``bid_vc``, ``bid_tail``), on the
first candidate's longer choice. Not run: detailed routing and everything
after it, and the partition's sign-off.

Partition routed, 29 December
=============================

The partition of commit a3a115c's RTL was built again by ``make
port-views`` on a new machine with commit d884f2c's flow, the partition's
OpenROAD stages at eight threads and its routes at 14, with CI beside it
for its first 20 minutes. The figures up to the global route's repair are
those of the build of 28 December above.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (SS, estimates)
     - time
   * - synthesis, floorplan
     - 24,310 cells, 3,138.9 um2; 199 rows, 110.70 x 55.35 um
     - 2 min
   * - placement
     - 26,279 cells, 3,663.6 um2 (62.9%); +0.05 ps after repair
     - 6 min
   * - clock tree
     - register latency 247.8 to 279.7 ps; -41.6 ps before repair (458
       endpoints), +2.6 ps after
     - 79 min
   * - hold repair
     - setup -9.5 ps (TNS -59.3 ps), hold +9.9 ps; 28,061 cells,
       3,991.3 um2 (68.5%)
     - 2.5 min
   * - global route
     - overflow 0, 28,396 nets, 256,511 um; -164.7 ps before repair;
       setup repair of 400 endpoints from -83.6 ps to -9.5 ps (1,171 cells
       resized, 721 of them to a lower threshold, 114 buffers); after hold
       repair and the incremental route -21.6 ps (TNS -791.0 ps), hold
       -12.2 ps; 28,989 cells, 4,081.6 um2 (70.0%)
     - 128 min

The worst endpoints after the global route's repair are the bid registers
(``bid_head``, ``bid_spec``, ``bid_port``, ``bid_tail``, ``bid_vc``) and the
urgent order (``upper``) of ``u_vc_arb``, -14 to -22 ps, and one crossbar
output (``xd_flit[31]``, -14.9 ps); the hold misses are scan inputs of one
FIFO entry (-12.2 ps), left to the repair rounds on the routed database.
