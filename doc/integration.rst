=============================
TURRET-RIP integration notes
=============================

TURRET-RIP is delivered as one hard block, ``turret_rip``, which contains
eight copies of the hardened partition ``turret_port``. The chip sees only the
top level's pins. This note lists what the chip must do around the block.

Clock
=====

``clk`` enters at the north edge over the spine and is the only clock pin. It
runs at 1.0 GHz in functional mode and at 100 MHz during scan shift. The block
makes ``axi_clk`` itself by gating ``clk`` on alternate cycles, so there is no
second clock to route.

The AXI4-Lite master runs on ``clk`` and uses ``s_axi_aclken`` as its clock
enable. It must sample the slave's outputs and change its own only at the end
of a ``clk`` cycle in which ``s_axi_aclken`` is high. ``s_axi_aclken`` is
unknown until the first core reset, so the master waits for the end of
``rst_n`` before its first access.

Resets
======

``rst_n`` must be asserted in the same cycle at the block, at the eight MACs
that feed the link inputs and at the eight downstream receivers of the
crossbar outputs, and held for at least 8 ``clk`` cycles. After it the MACs
hold no credits and the block's downstream counters assume empty receivers of
depth ``DOWN_DEPTH``. A peer that kept its credits across the reset would
overfill the buffers.

``s_axi_aresetn`` resets the register file's AXI side alone and must be held
for at least 2 ``axi_clk`` cycles. It does not disturb traffic.

Start-up sequence
=================

1. Assert ``rst_n`` and ``s_axi_aresetn`` together, then release both.
2. Write ``PORT_CFG`` (group, router and bias), the group table and the router
   table. With ``CFG_PORT_MASK`` at its reset value 0xFF every port takes the
   writes. Give each port its own ``LFSR_SEED`` through the mask if the
   nonminimal candidates should differ between ports.
3. Write ``DOWN_DEPTH`` if the downstream receivers are not ``FIFO_DEPTH``
   deep.
4. Write 0xFF to ``PORT_ENABLE``. Each port then issues ``FIFO_DEPTH``
   credits on every VC to its MAC, one per cycle.

Traffic can start as soon as the first credit arrives. Tables should be
changed only while no traffic uses the entries concerned.

Link peers
==========

Each MAC sends at most one flit per cycle and only against a credit. The
downstream receiver of output j returns one credit per flit on
``xo<j>_cr_valid`` and ``xo<j>_cr_vc``. For full rate on a crossbar output,
the credits of its busy output VCs must together cover its credit loop of
about L + 6 cycles, where L is the downstream credit latency (from the cycle
in which a flit is seen at ``xo<j>`` to the cycle in which its credit is
presented). The loop follows from the pipeline (specification, section
"Sizes and margins"). The block's own testbench assumes a latency of 2 cycles.

Timing at the pins
==================

Every pin is timed against ``clk``. The budgets below count from the mean
clock arrival at the top's registers, and those of the AXI4-Lite pins from
the mean arrival at the AXI registers, which ``clk`` reaches through the
divider's gate.

.. list-table::
   :header-rows: 1

   * - pins
     - budget outside the block (func)
   * - ``lk<i>_*`` in and out
     - 450 ps
   * - ``xo<j>_cr_*`` in
     - 450 ps
   * - ``xo<j>_*`` out
     - 500 ps
   * - ``rc_cong``
     - 550 ps
   * - ``s_axi_*`` but ``s_axi_aclken``, in two ``clk`` cycles
     - 800 ps in and out
   * - ``s_axi_aclken``
     - 800 ps
   * - every other pin
     - 500 ps
   * - every pin in scan shift
     - 3.0 ns

Minimum delays are 0. Each pin is assumed driven by a ``BUFx4`` and loaded
with 10 fF.

The AXI4-Lite registers run on ``axi_clk``, whose rising edges fall exactly
on the ``clk`` edges that end a cycle with ``s_axi_aclken`` high, because
``s_axi_aclken`` is the enable of the divider's gate (specification, section
"Clocks"). The master must change its AXI outputs, ``s_axi_aresetn`` among
them, and sample the block's only at those edges. Every path between the
master and the AXI4-Lite pins therefore has two ``clk`` cycles for setup,
and its hold is checked at the launch edge. ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are
masked with the ``s_axi_aresetn`` pin itself, so a path runs through the
block from that pin to them without a register. It gets the same two cycles,
of which the chip takes 800 ps before the input and 800 ps after the output.

The top's Liberty carries setup and hold arcs against ``clk`` at every AXI
input, delay arcs from ``clk`` at every AXI output and the combinational
arcs from ``s_axi_aresetn``. The two-cycle relation is not in the Liberty
and must be set by the chip, for example for an instance ``u_rip``:

.. code-block:: tcl

   set axi_pins [get_pins -filter "name != s_axi_aclken" u_rip/s_axi_*]
   set_multicycle_path -setup 2 -through $axi_pins
   set_multicycle_path -hold 1 -through $axi_pins

The hand-off package holds the constraints that the Liberty was written from
as ``turret_rip/views.sdc``, with the same relation at the block's ports. Only
``test_mode`` and ``scan_en`` (constant in functional mode), the byte address
bits ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` (not connected),
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` (tied to 0) and the supplies have
no arc.

Scan
====

The block has 36 scan chains of ``SDFH`` flops: chain k of partition p between
``scan_in[4p+k]`` and ``scan_out[4p+k]``, and four chains of the top's own
flops on bits 32 to 35. Shift with ``test_mode`` and ``scan_en`` high and
``clk`` at up to 100 MHz. Every clock gate is open while ``scan_en`` is high.
The flops store inverted data, so a pattern arrives inverted once per stage.
A chain of the top may start at an AXI register, since the top's chains are
stitched by placement. Its scan input then has arcs against ``clk`` in the
top's Liberty like the AXI4-Lite pins, and in shift every chain runs on
``clk``.

Floorplan hand-off
==================

Pins are placed by side: ports 0 to 3 on the west edge and 4 to 7 on the east
edge, each beside its partition's row; crossbar outputs and their credit
returns on the south edge; ``rc_cong``, the AXI4-Lite slave, ``clk``,
``rst_n``, the test controls and scan on the north edge. The block routes
signals on M1 to M7. M8 and M9 carry its power mesh, fed from a square bump
array at 50 um pitch centred on the die, VDD and VSS alternating along rows and
columns, each bump a 16 um pad on the M9 straps.

Outline and pins
================

The outline is the ``SIZE`` of the abstract ``turret_rip.lef`` in the
hand-off package (320.49 x 250.56 um on the earlier top, whose final database
was written on 24 December at 14:07). Every signal pin sits on the outline.
``flow/rip/pins.tcl`` gives each group its side and stretch of edge, and the
pin placer spreads the group within it, so exact positions are read from the
abstract. Pins on the west and east edges are on M4 and those on the north
and south edges on M5.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - stretch of edge
     - count
   * - west
     - ``lk0_*`` to ``lk3_*``
     - each port beside its partition's row, port 0 at the north
     - 544
   * - east
     - ``lk4_*`` to ``lk7_*``
     - as on the west edge, port 4 at the north
     - 544
   * - south
     - ``xo<j>_valid``, ``xo<j>_vc``, ``xo<j>_port``, ``xo<j>_flit``
     - a quarter of a column's width for each output, 0 to 3 under the west
       column and 4 to 7 under the east, west to east
     - 1,080
   * - south
     - ``xo<j>_cr_valid``, ``xo<j>_cr_vc``
     - the foot of the spine, between the columns
     - 32
   * - north
     - ``clk``
     - the middle of the spine
     - 1
   * - north
     - ``rc_cong``, ``s_axi_*``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - over the spine, between the columns
     - 247

The counts are those of the abstract of the earlier top. They follow from the
ports and do not change with a rebuild.

Clock entry and latency
=======================

``clk`` enters on M5 at the middle of the north edge, over the spine, and
runs down the spine as one trunk, with a tap between each pair of partition
rows. The partitions' flops are balanced to the mean clock arrival at the
top's own registers within 30 ps, and any remaining skew is taken out of the
block's side of each boundary path (specification, section "Boundary
budget"). The chip therefore sees every port, the link ports of the
partitions included, against one reference: the mean arrival at the top's
registers.

The chip's clock tree must treat that mean as the block's insertion delay.
It changes with every build of the top, so it is read from the build rather
than copied here:

.. list-table::
   :header-rows: 1

   * - where
     - what
   * - ``build/rip/reports/cts.rpt``, lines ``SS: top registers mean`` and
       ``FF: top registers mean``
     - the clock tree stage's figure, on estimated parasitics
   * - ``build/signoff/turret_rip/report.json``, figures
       ``clock_arrival_clk_func_SS_ns``, ``_TT_ns`` and ``_FF_ns``
     - sign-off's figure on the final database with extracted parasitics,
       the one to use
   * - ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` in
       ``turret_rip_{ss,tt,ff}.lib``
     - the earliest and latest register arrival, not the mean

For example, if the chip's register that drives ``lk0_flit`` is clocked at the
same time as the top's mean register, the chip has 450 ps from that clock edge
to the pin. If it is clocked 20 ps earlier, it has 470 ps.

Timing budgets at the ports
===========================

The budgets of the table in "Timing at the pins" are the input and output
delays of ``flow/rip/func.sdc``. Each counts from the register whose clock
arrival is nearest the mean (``at_mean_arrival``), so the chip's paths are
timed against the same reference as the block's. In the block's own sign-off
``s_axi_*`` are constrained against ``axi_clk`` and ``s_axi_aclken`` against
``clk``. The top's Liberty is written from ``flow/handoff/views.sdc``, which
times the AXI4-Lite pins against ``clk`` in two cycles instead.

The link ports go straight to the partitions, with only the top's buffer and
wire between. Each partition is constrained with 500 ps outside its link pins,
in and out, and the top's buffer and wire take 50 ps of that, which leaves
the chip its 450 ps (specification, section "Boundary budget"). The budgets of
the table are therefore the chip's whole share.

Power pads
==========

Power reaches the block only through its bump array, on the M9 straps that
the abstract gives as the ``VDD`` and ``VSS`` pins. The bumps stand on a
square array of 50 um, centred on the die, VDD and VSS alternating along rows
and columns. Each bump is a 16 um pad over two or three M9 straps of its own
net. ``flow/rip/bumps.tcl`` places the array from the die size and the M9
straps of the power grid (``make rip-bumps``, from ``build/rip/2_3_pdn.odb``)
and prints it as the ``[power]`` list of ``signoff/turret_rip.toml``, which is
the reference for the pads. The list written from the rebuilt top's grid of
24 December gives 18 VDD and 17 VSS pads, whose centres are:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 10.9
     - 60.9
     - 110.9
     - 160.9
     - 210.9
     - 260.9
     - 310.9
   * - 227.3
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 177.3
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 127.3
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 77.3
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 27.3
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

A centre is the mean of its pad's feed points in the list. If the grid is
built again, ``make rip-bumps`` writes a new list and this table must be
read from it again. The block's IR limit counts from the bumps (specification,
section "Power"), so the drop in the bumps and the package is the chip's.

Layers and keep-outs
====================

The block routes signals on M1 to M7 and its power mesh on M8 and M9. Its
abstract blocks all nine layers over the whole outline, so the chip routes
nothing over the block and places nothing inside it.

Over the partitions the top uses only M7 and the third of the M6 tracks that
each partition leaves free. That free third carries the crossbar's output
buses and the congestion feed, and it belongs to the block, not to the chip.

Inside the block the rows stop 1 um short of every partition, the core stands
two rows in from the die edge so that the outer rails and their vias lie
inside the die, the west, east and north edges keep 5 um strips for the port
buffers, and a 9 um register strip runs along the south edge. The block's flow
sets no halo outside its outline. Every signal pin lies on the outline, so the
chip must leave room on M4 (west and east) and M5 (north and south) to reach
them.
