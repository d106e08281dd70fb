=================
TURRET-RIP runs
=================

One row for each run that decided something. Timing is at SS with ideal
clocks, 5% derates and 30/8 ps uncertainty. Overflow and DRC are not known
before routing. The records beside this table give the cause and fix of
each run.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``turret_port``
     - A
     - early, depth 3
     - detailed placement
     - -24.8
     - -107.9
     - -9.2
     - not routed
     - not routed
     - 4,237
     - Port partition placed at 1.0 ns
   * - ``turret_port``
     - B
     - depth 3
     - detailed placement
     - -11.3
     - -632.9
     - +11.9
     - not routed
     - not routed
     - 4,172
     - Port partition placed at 1.0 ns
   * - ``turret_port``
     - C
     - depth 3
     - detailed placement
     - +0.3
     - 0.0
     - +11.9
     - not routed
     - not routed
     - 4,176
     - Port partition placed at 1.0 ns
   * - ``turret_port``
     - D
     - depth 2 (commit 9219b78)
     - detailed placement
     - +17.3
     - 0.0
     - +11.9
     - not routed
     - not routed
     - 3,374
     - Port partition placed at 1.0 ns
   * - ``turret_rip``
     - 1
     - depth 3
     - repair
     - -624
     - -356,314
     - not read
     - not routed
     - not routed
     - not read
     - Top level placed at 1.0 ns
   * - ``turret_rip``
     - 2
     - depth 3
     - detailed placement failed
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - Top level placed at 1.0 ns
   * - ``turret_rip``
     - 3
     - depth 3
     - detailed placement
     - -228
     - -30,683
     - +22
     - not routed
     - not routed
     - not read
     - Top level placed at 1.0 ns
   * - ``turret_rip``
     - 4
     - depth 3
     - detailed placement
     - -3.5
     - -5.1
     - +20.6
     - not routed
     - not routed
     - 4,443
     - Top level placed at 1.0 ns
   * - ``turret_rip``
     - 5
     - depth 2
     - detailed placement
     - -59.4
     - -414.2
     - +20.5
     - not routed
     - not routed
     - not read
     - Top level placed at 1.0 ns
   * - ``turret_rip``
     - 6
     - depth 2 (commit 8b8c964)
     - detailed placement
     - -1.7
     - -1.7
     - +20.9
     - not routed
     - not routed
     - 4,293
     - Top level placed at 1.0 ns
   * - ``turret_port``
     - E
     - commit 35c5d0d (counter events registered)
     - clock tree, setup repair
     - -9.8
     - -10.0
     - -60.8 (hold repair stopped at 5,000 buffers in the first try)
     - not routed
     - not routed
     - 3,610
     - Port partition clock tree and routing
   * - ``turret_port``
     - E
     - commit 35c5d0d
     - hold repair (chains by clock net)
     - -3.7
     - -3.7
     - +9.8
     - not routed
     - not routed
     - 3,689
     - Port partition clock tree and routing
   * - ``turret_port``
     - E
     - commit 35c5d0d
     - global route and repair
     - -10.9
     - -13.0
     - +14.9
     - 0
     - not routed
     - 3,742
     - Port partition clock tree and routing
   * - ``turret_port``
     - E
     - commit 35c5d0d
     - detailed route, 4 threads (lost before write_db)
     - not read
     - not read
     - not read
     - 0
     - 0 after 7 iterations (10,547 after the first)
     - 3,742
     - Port partition clock tree and routing
   * - ``turret_rip``
     - grid
     - commit 1b7ff1b (placed copy of run 7)
     - power grid rebuilt on the placed database, IR maps 0.946% VDD and 1.010% VSS
     - not read
     - not read
     - not read
     - not routed
     - 0 judged on 172 windows (grid only)
     - not read
     - Top level power grid
   * - ``turret_rip``
     - 8 (closure rebuild)
     - commit 1b7ff1b, flow of commit 0a1ccda
     - whole sign-off run (SIGNOFF FAIL: slack, clocks, electrical)
     - -85.2 (outputs -325.2)
     - -4,247
     - -82.6 at FF
     - 0
     - sign-off ``drc`` passes (172 windows)
     - 4,806
     - Top level clock tree and routing
   * - ``turret_rip``
     - 9 (partitions' M6 modelled at global route)
     - commit 1b7ff1b, flow of commit 0a1ccda
     - detailed route, 0 violations after 53 iterations (5 h 18 min); extracted timing read by the repair stage
     - -42.3 (global route); -58.1 routed and extracted
     - -74.1 (global route); -2,333.9 routed
     - -0.1 at FF (global route); +5.0 at FF routed
     - 0
     - 0 left by the router
     - 4,626
     - Top level clock tree and routing
   * - ``turret_rip``
     - 10 (run 9 through the repair stage on the routed database)
     - commit 1b7ff1b, flow of commit 55bff83
     - repair, route of the changed nets, final, GDS; whole sign-off run (see record)
     - -12.5 (sign-off, SS); flat -64.9
     - -101.2
     - -1.0 at FF (sign-off)
     - 0
     - 0 left by the router; 1,016 checker markers, none added by fill
     - 4,637
     - Top level clock tree and routing
   * - ``turret_rip``
     - 12 (run 9 through the repair stage's second version and threshold swaps)
     - commit 1b7ff1b, flow of commit 6cb0c5c
     - repair, route of the changed nets, fill, threshold swaps, GDS; whole sign-off run (SIGNOFF FAIL)
     - -9.5 (sign-off, SS); flat -40.9
     - -9.5
     - +5.3 at FF (sign-off)
     - 0
     - 0 left by the router; 1,017 checker markers, none added by fill; sign-off ``drc`` passes
     - 4,703
     - Top level clock tree and routing
   * - ``turret_rip``
     - 13 (run 12's first repair round, then a second round on its extracted wires)
     - commit 1b7ff1b, flow of commit bcf1696
     - second repair round, route of the changed nets, fill, threshold swaps, GDS; whole sign-off run (SIGNOFF OPEN)
     - -10.7 (sign-off, SS); flat -40.9
     - -10.7
     - +7.6 at FF (sign-off)
     - 0
     - 0 left by the router; 1,025 checker markers, none added by fill
     - 4,708
     - Top level clock tree and routing
   * - ``turret_rip``
     - 14 (rebuilt from synthesis with the RTL change, both repair rounds with slew repeaters)
     - commit f34d480, flow of commit a02e786
     - synthesis to GDS; whole sign-off run (SIGNOFF PASS)
     - +5.0 (sign-off, SS); flat -50.5
     - 0
     - +8.7 at FF (sign-off)
     - 0
     - 0 left by the router; 831 checker markers, none added by fill
     - 4,644
     - Top level clock tree and routing
   * - ``turret_port``
     - rebuild on the wider grid (0.312 um M5 pairs every 2.16 um)
     - commit f34d480, flow of commit 628857c
     - grid to GDS and views, threshold swaps; whole sign-off run (SIGNOFF PASS)
     - +3.2 (sign-off, SS; -9.2 before the swaps)
     - 0
     - +11.3 at FF (sign-off)
     - 0
     - 0 left by the router
     - 3,745
     - Port partition clock tree and routing
   * - ``turret_rip``
     - 15 (rebuilt from synthesis on the wider-grid partition and its rewritten views)
     - commit f34d480, flow of commit d2705a9 (last stage cd99046)
     - synthesis to GDS; whole sign-off run (SIGNOFF FAIL: shift hold, and lvs and drc from a shared via cell name, which pass on the GDS streamed again)
     - +3.5 (sign-off, SS, func); flat +1.4
     - 0
     - -47.4 in shift at SS, +11.3 at FF in func (sign-off)
     - 0
     - 0 left by the router; 889 checker markers, none added by fill
     - 4,774
     - Top level clock tree and routing
   * - ``turret_rip``
     - 15 with the third repair round (hold in shift)
     - commit f34d480, flow of commit 3e07f0e
     - third repair round, fill, threshold swaps, GDS; whole sign-off run (SIGNOFF PASS, 29 checks)
     - +1.5 (sign-off, SS, func); flat +1.5
     - 0
     - +16.1 in shift at SS, +11.2 at FF in func (sign-off)
     - 0
     - 0 left by the router; 893 checker markers, none added by fill
     - 4,782
     - Top level clock tree and routing
   * - ``turret_port``
     - trial of the allocation repair (scratch build)
     - RTL of commit 11fe818
     - detailed placement, placement checks
     - +4.9
     - 0
     - not timed
     - not routed
     - not routed
     - 3,528.0
     - Repaired allocation: size and placement
   * - ``turret_rip``
     - trial of the allocation repair (scratch build, partition's early views)
     - RTL of commit 11fe818
     - detailed placement, ``rip-timing``
     - -8.8
     - -40.6
     - +21.0
     - not routed
     - not routed
     - 4,618.7
     - Repaired allocation: size and placement
   * - ``turret_port``
     - build of the repaired allocation RTL, then the repair stage on its routed database
     - commit d242a1b; repair stage 909e8b6; sign-off on 1f02fa7
     - GDS, views; whole sign-off run (SIGNOFF PASS, 27 checks, ``--record``)
     - +1.7 (sign-off, SS)
     - 0
     - +11.4 at FF (sign-off)
     - 0
     - 0
     - 3,917.3
     - Port partition clock tree and routing
   * - ``turret_rip``
     - second attempt at release 1.1, on the partition's views from before its repair stage
     - commit d242a1b
     - global route; detailed route running
     - -23.2 (global route, after repair)
     - -38.3
     - +5.1 at FF (global route)
     - 0
     - not routed
     - 5,190.0
     - Top level clock tree and routing

A trial global route of top run 4 was stopped after about 50 minutes in its
overflow iterations, so the top's routability is not known.
