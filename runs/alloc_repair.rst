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
