=====================
TURRET-RIP hand-off
=====================

The chip places ``turret_rip`` as one hard block. Its layout, netlist and
parasitics refer to the eight copies of ``turret_port`` inside it, so the
partition's views travel with it, and a flat timing run needs both levels.

``make handoff`` gathers the package in ``build/handoff`` from the final
databases of both levels and the reports of ``make power``, ``make ir-port``
and ``make ir-rip``. It rebuilds none of them. It first checks that every
input is there and was made from the databases in the package, because a
report of an earlier top, or a top built on an earlier partition, would not
describe it. The top's files are checked by date: none may be older than
the database it was made from. The partition's stages go by content (a
stage whose inputs are unchanged does not run again and leaves its outputs'
dates, and a view is copied into ``views/`` only where its content
changed), so each of its stages behind the package (final, GDS, extraction,
views) must have last run on the files that are there now, by the hashes in
the stage's record, and each view must be the one that the last views run
wrote. A view in ``views/`` with one byte added was seen to stop the
target. A missing or outdated input stops the target
before anything is written, and each one is named. The target then writes the
top's Liberty and abstract, copies the rest, and writes ``MANIFEST`` with the
size and SHA-256 of every file. A folder without ``MANIFEST`` is not a
package.

Views
=====

The package in ``build/handoff`` was last made on the current builds:
the partition rebuilt on the wider grid and top run 15 with its third repair
round, both at SIGNOFF PASS in their whole sign-off runs (runs records "Port
partition clock tree and routing", section "Rebuild on the wider grid, with
threshold swaps", and "Top level clock tree and routing", section "Run 15,
third repair round"). ``make handoff`` wrote 31 files. These builds are not
a release: release 1.0 (tag v1.0) is run 14 with the partition of commit
bfe866f, whose package ``make handoff`` wrote from the release build, and
release 1.1 has not been made.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - made by
     - from
     - state
   * - top layout
     - ``turret_rip/turret_rip.gds``
     - ``make rip-gds``
     - ``build/rip/6_final.gds``, with the partition's GDS merged in
     - run 15 with its third repair round, signed off (``drc``, ``lvs``)
   * - top abstract
     - ``turret_rip/turret_rip.lef``
     - ``make handoff``
     - ``build/rip/6_final.odb`` (``flow/handoff/rip_views.tcl``)
     - run 15 with its third repair round
   * - top timing, SS, TT and FF
     - ``turret_rip/turret_rip_{ss,tt,ff}.lib``
     - ``make handoff``
     - ``6_final.odb``, ``6_final.spef``, ``flow/rip/func.sdc`` and the
       partition's Liberty of the same corner
     - run 15 with its third repair round (func setup +3.2 ps at SS and
       hold +8.9 ps at FF in the model's own sessions)
   * - top netlist
     - ``turret_rip/turret_rip.v``
     - ``make rip-final``
     - ``build/rip/6_final.v``
     - run 15 with its third repair round, signed off (``equiv``,
       ``gatesim``)
   * - top parasitics
     - ``turret_rip/turret_rip.spef``
     - ``make rip-final``, again by ``make rip-extract``
     - ``build/rip/6_final.spef``
     - run 15 with its third repair round
   * - top constraints
     - ``turret_rip/func.sdc``, ``shift.sdc``
     - committed
     - ``flow/rip/func.sdc``, ``shift.sdc``
     - copied as committed
   * - partition layout
     - ``turret_port/turret_port.gds``
     - ``make port-views``
     - ``build/port/views/turret_port.gds``
     - built and checked (sign-off)
   * - partition abstract
     - ``turret_port/turret_port.lef``
     - ``make port-views``
     - ``build/port/views/turret_port.lef``
     - built, read by the top's flow
   * - partition timing, SS, TT and FF
     - ``turret_port/turret_port_{ss,tt,ff}.lib``
     - ``make port-views``
     - ``build/port/views``
     - built, read by the top's flow (sign-off does not compare a Liberty
       view with its layout)
   * - partition netlist
     - ``turret_port/turret_port.v``
     - ``make port-final``
     - ``build/port/final.v``
     - built and checked (sign-off)
   * - partition parasitics
     - ``turret_port/turret_port.spef``
     - ``make port-extract``
     - ``build/port/final.spef``
     - built and checked (sign-off)
   * - partition constraints
     - ``turret_port/func.sdc``, ``shift.sdc``
     - committed
     - ``flow/port/func.sdc``, ``shift.sdc``
     - copied as committed
   * - power
     - ``power/power.rpt``, ``power_<test>.rpt``
     - ``make power``
     - both levels' routed netlists and SPEF, one window of each test
     - run 15 with its third repair round
   * - clock gating and SLVT share
     - ``power/clock_gating.rpt``, ``slvt_share.rpt``
     - ``make power``
     - both levels' final databases
     - run 15 with its third repair round
   * - IR maps
     - ``ir/ir_{port,rip}.rpt``, ``ir_{port,rip}_{VDD,VSS}.png``
     - ``make ir-port``, ``make ir-rip``
     - both final databases and the instance power of the full-load
       test's window
     - run 15 with its third repair round (both shares met)
   * - workloads
     - ``WORKLOADS``
     - ``make handoff``
     - the logs of the gate-level power runs and the IR reports
     - written with the package
   * - manifest
     - ``MANIFEST``
     - ``make handoff``
     - every file above
     - written with the package

``WORKLOADS`` names, for each power figure, the testbench test, its seed and
its window in cycles, as the gate-level run printed them, and for each IR map
the instance power file of the full-load window that it scaled by 1.25.

The top's timing views
======================

Each corner is written in its own OpenROAD session, because with several
corners loaded ``write_timing_model`` gives the fast view the slow corner's
delays. The session loads the kit's Liberty and the partition's view of that
corner as the top's stages do (``flow/rip/load.tcl``), then the top's
extracted SPEF and its functional constraints with the clock tree built and
clocks propagated. The arcs therefore carry the 5% derates of
``flow/rip/func.sdc``.

The clock port is taken out of the SDC's ``set_driving_cell``, because the
model would otherwise fold that buffer's delay into every arc from ``clk``.
On the top of 14:07 the driver added 40 to 48 ps to the clock arcs at SS.

The partition's views are read from ``build/port/views``, which alone has a
TT view. The top's run-time copies in ``build/rip/views`` differ only in the
clock tree path, and on the top of 14:07 they gave a byte-identical SS model.

The views are written from ``flow/handoff/views.sdc`` rather than the
functional constraints, because ``write_timing_model`` makes arcs only for
clocks defined on ports and ``axi_clk`` is generated inside the block at the
divider's clock gate. That file names the AXI registers through ``axi_clk``,
then removes it, so ``clk`` reaches them through the gate, and it times every
AXI4-Lite pin against ``clk`` with the two-cycle relation of the integration
notes (section "Timing at the pins"). A scan input whose chain starts at an
AXI register gets its arcs the same way. The script then reads the written
Liberty and stops on any pin without an arc that ``flow/handoff/pin_arcs.tcl``
does not list by name with its reason: ``test_mode`` and ``scan_en``
(constants in ``func``), ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` (not
connected), ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` (tied to 0) and the
supplies. It also stops on a listed pin that has an arc or does not exist.
The package carries ``views.sdc`` beside the Liberty. Scan shift is not modelled.

On the earlier top each session took about 50 s and at most 1.3 GB with two
threads, and the whole target, had its inputs been current, would take about
three minutes.

The abstract is written from the SS session with every used layer blocked
whole (M1 to M9), since the top routes its signals up to M7 and its grid on
M8 and M9.

What the target does not check
==============================

For the top, the check compares file times, not contents. A report written after a
database but from an earlier copy of it passes (the ``make power`` run that
overlapped the partition's rebuild on 24 December wrote such a
``power_idle.rpt``). The package is not read back into a tool, and neither
view of the top has been compared with its layout.
