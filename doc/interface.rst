==========================
TURRET-RIP interface
==========================

This document gives every port and register of ``turret_rip`` and of the
partition ``turret_port``, what is seen at them, and the outcome wherever two
requests can meet on one address or resource. Cycle numbers count ``clk``
cycles. A signal "in cycle t" is the value that the receiving register takes at
the rising edge that ends cycle t.

Top-level ports
===============

Link ports (one set for each port i, 0 to 7)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``lk<i>_valid``
     - in
     - 1
     - a flit is on ``lk<i>_flit`` in this cycle
   * - ``lk<i>_vc``
     - in
     - 3
     - its VC
   * - ``lk<i>_flit``
     - in
     - 128
     - the flit
   * - ``lk<i>_cr_valid``
     - out
     - 1
     - one credit is returned for VC ``lk<i>_cr_vc``
   * - ``lk<i>_cr_vc``
     - out
     - 3
     - VC of the returned credit

The MAC may send a flit on a VC only while it holds a credit for it, and
spends one per flit. At most one flit and one credit pass per cycle. Credits
are registered outputs. The MAC starts with no credits after ``rst_n``.

Crossbar outputs (one set for each output j, 0 to 7)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``xo<j>_valid``
     - out
     - 1
     - a flit is on ``xo<j>_flit`` in this cycle
   * - ``xo<j>_vc``
     - out
     - 3
     - its output VC
   * - ``xo<j>_port``
     - out
     - 3
     - switch port bits [2:0] chosen by the route
   * - ``xo<j>_flit``
     - out
     - 128
     - the flit, with a diverted head's fields patched
   * - ``xo<j>_cr_valid``
     - in
     - 1
     - the downstream receiver returns one credit
   * - ``xo<j>_cr_vc``
     - in
     - 3
     - VC of that credit

All ``xo<j>`` outputs are registered. ``xo<j>_vc``, ``xo<j>_port`` and
``xo<j>_flit`` hold their last value while ``xo<j>_valid`` is low. From the
third cycle in which ``rst_n`` is low until the first flit on the output,
``xo<j>_valid``, ``xo<j>_vc`` and ``xo<j>_port`` are 0 and ``xo<j>_flit`` is
undefined. The flits
of one packet leave on one output and one output VC in order, and no flit of
another packet appears on that output VC between its head and its tail.
Packets on different output VCs may interleave.

Congestion, control and scan
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rc_cong``
     - in
     - 64
     - remote congestion, sixteen 4-bit levels, router r in bits [4r+3:4r]
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous
   * - ``test_mode``
     - in
     - 1
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 36
     - chain inputs: 4p+k for partition p chain k, 32-35 the top's
   * - ``scan_out``
     - out
     - 36
     - chain outputs, numbered as ``scan_in``

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``s_axi_aclken``
     - out
     - 1
     - high in the ``clk`` cycle that ends on an ``axi_clk`` edge
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI domain reset, active low, sampled on ``axi_clk``
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - read data channel

All AXI signals but ``s_axi_aclken`` belong to ``axi_clk``. The master is
clocked by ``clk`` and changes its outputs only at the end of a cycle in which
``s_axi_aclken`` is high.

The slave serves one transfer at a time. A write is taken when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and ``s_axi_awready`` and
``s_axi_wready`` are then high together for one ``axi_clk`` cycle. A read is
taken when ``s_axi_arvalid`` is high. If a write and a read are both pending
when the slave is idle, the write is taken first. A write is pending once
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high. A read that arrives while
only one of them is high is taken first. Addresses are byte addresses;
bits [1:0] are ignored. A write with ``s_axi_wstrb`` other than 4'b1111 is not
performed and is answered SLVERR.

Responses are OKAY (2'b00) or SLVERR (2'b10). SLVERR is given for a write with
a partial strobe and for a core-domain or port address while the core is in
reset (``rst_n`` low or its reset registers still set), or when the core
reset starts while the access is in flight. A read answered SLVERR returns
zero data. Unmapped addresses read as zero, ignore writes and answer OKAY.
While the core is in reset, unmapped addresses from 0x100 to 0x1FF and from
0x800 to 0xFFF answer SLVERR like the registers of those ranges.

Register map
============

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - AXI
     - RO
     - 0x54525031
     - block identifier
   * - 0x004
     - ``SCRATCH``
     - AXI
     - RW
     - 0
     - [31:0] free for software
   * - 0x008
     - ``STATUS``
     - AXI
     - RO
     - 1
     - [0] core in reset
   * - 0x100
     - ``PORT_ENABLE``
     - core
     - W1S
     - 0
     - [7:0] enable bit of each port; reads the ports' bits
   * - 0x104
     - ``CFG_PORT_MASK``
     - core
     - RW
     - 0xFF
     - [7:0] ports that take port-register writes
   * - 0x108
     - ``CFG_READ_PORT``
     - core
     - RW
     - 0
     - [2:0] port that answers port-register reads
   * - 0x10C
     - ``DOWN_DEPTH``
     - core
     - RW
     - ``FIFO_DEPTH``
     - [2:0] downstream depth per output VC; a write loads every counter
   * - 0x110
     - ``CREDIT_ERR``
     - core
     - W1C
     - 0
     - [7:0] sticky: an extra credit arrived on output j
   * - 0x120 + 4j
     - ``XO_FLITS[j]``
     - core
     - RO
     - 0
     - [31:0] flits sent on output j, wrapping
   * - 0x800 + 4g
     - ``GROUP_TABLE[g]``
     - port
     - RW
     - 0
     - [31] valid, [13:8] switch port, [3:0] router; g from 0 to 63
   * - 0xA00 + 4r
     - ``ROUTER_TABLE[r]``
     - port
     - RW
     - 0
     - [31] valid, [13:8] switch port; r from 0 to 15
   * - 0xC00
     - ``PORT_CFG``
     - port
     - RW
     - 0
     - [5:0] ``MY_GROUP``, [11:8] ``MY_ROUTER``, [19:16] ``BIAS``
   * - 0xC04
     - ``LFSR_SEED``
     - port
     - RW
     - 0xACE1
     - [15:0] a write loads the candidate LFSR (0 loads 1), a read returns it
   * - 0xC08
     - ``PORT_CTRL``
     - port
     - W1S
     - 0
     - [0] enable: a write of 1 sets it and issues the initial credits
   * - 0xC10
     - ``RX_FLITS``
     - port
     - RO
     - 0
     - [31:0] flits written into the FIFOs, wrapping
   * - 0xC14
     - ``DROP_FULL``
     - port
     - RO
     - 0
     - [31:0] flits dropped at a full FIFO, wrapping
   * - 0xC18
     - ``DROP_ROUTE``
     - port
     - RO
     - 0
     - [31:0] packets dropped on an invalid route, wrapping
   * - 0xC1C
     - ``DIVERTS``
     - port
     - RO
     - 0
     - [31:0] heads diverted here, wrapping

Port-register writes go to every port whose bit is set in ``CFG_PORT_MASK``;
reads come from the port named by ``CFG_READ_PORT``. A write of 1 to bit p of
``PORT_ENABLE`` sets port p's enable (``PORT_CTRL`` [0]) whatever the mask.
``PORT_ENABLE`` reads a copy kept at the top, which follows the same writes
(to 0x100, and to ``PORT_CTRL`` through the mask) and the same reset. Fields
not listed read as zero. A write to a read-only register or field is ignored
and answered OKAY.

Meeting requests
================

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - AXI write and read pending together
     - the write is taken first
   * - table write while the port routes a head
     - the lookup in route stage 1 sees the table as it was before the write's
       cycle; which packets see the new entry is free, so software writes a
       table while no traffic uses the entry
   * - counter read while its event happens, or in the cycle after
     - the read returns the count before or after that event; the order is
       free, because a counter counts its event one cycle after it happens
   * - ``CREDIT_ERR`` write-1-to-clear in the cycle of a new error
     - the new error wins and the bit stays set
   * - ``DOWN_DEPTH`` write while flits are in flight
     - counters are loaded with the new depth and later credits count from
       it; software writes it only while the outputs are idle
   * - flit for a full FIFO
     - the flit is dropped and ``DROP_FULL`` counts it
   * - credit for a counter already at ``DOWN_DEPTH``
     - the credit is ignored and ``CREDIT_ERR`` [j] is set
   * - two ports bid one output in one cycle
     - an urgent bid wins over the others; among urgent bids the port least
       recently granted an urgent bid wins, among the others the least
       recently granted port
   * - two outputs choose one port in one cycle
     - the port takes candidate 0, and the other output sends nothing in
       that cycle
   * - FIFO reads for a send and for a packet drop in one cycle
     - both read, always on different VCs, since no flit of a dropped
       packet is bid; the pending-credit counts take both, and the credits
       leave one per cycle
   * - ``rst_n`` during an AXI access to a core or port address
     - the access ends with SLVERR
   * - ``s_axi_aresetn`` during an AXI access
     - its response is lost; a write may or may not take effect

Partition ports
===============

.. list-table:: ``turret_port`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``lk_valid``, ``lk_vc``, ``lk_flit``
     - in
     - 1, 3, 128
     - outer
     - link input, as ``lk<i>_*``
   * - ``lk_cr_valid``, ``lk_cr_vc``
     - out
     - 1, 3
     - outer
     - link credit return, as ``lk<i>_cr_*``
   * - ``bid_valid``
     - out
     - 2
     - spine
     - candidate b bids in this cycle
   * - ``bid_spec``
     - out
     - 2
     - spine
     - candidate b is a follow-on bid
   * - ``bid_urgent``
     - out
     - 1
     - spine
     - candidate 0 is the port's urgent VC
   * - ``bid_port``
     - out
     - 12
     - spine
     - switch port of candidate b in bits [6b+5:6b]
   * - ``bid_vc``
     - out
     - 6
     - spine
     - input VC of candidate b in bits [3b+2:3b]
   * - ``bid_ovc``
     - out
     - 6
     - spine
     - output VC of candidate b in bits [3b+2:3b]
   * - ``bid_head``, ``bid_tail``
     - out
     - 2, 2
     - spine
     - the bid flit's type bits [126] and [127]
   * - ``gnt_valid``
     - in
     - 1
     - spine
     - the bids of the cycle before won an output
   * - ``gnt_sel``
     - in
     - 1
     - spine
     - the candidate that won
   * - ``xd_flit``
     - out
     - 128
     - spine
     - ``out_q``, the granted flit, one cycle after the grant
   * - ``cg_level``
     - in
     - 32
     - spine
     - occupancy level of output j in bits [4j+3:4j]
   * - ``cg_remote``
     - in
     - 64
     - spine
     - registered ``rc_cong``
   * - ``cg_credit``
     - in
     - 64
     - spine
     - bit 8j+v: output j VC v has a credit left
   * - ``clk``
     - in
     - 1
     - spine
     - core clock
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - north
     - one-cycle configuration request; ``cfg_addr`` is the AXI word
       address bits [11:2]
   * - ``cfg_rdata``, ``cfg_rvalid``
     - out
     - 32, 1
     - north
     - read data, one cycle after a read request
   * - ``rst_n``
     - in
     - 1
     - north
     - the top's registered core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - north
     - the partition's four chains

All partition outputs come straight from registers. ``bid_head`` is bit 126 of
the flit and ``bid_tail`` bit 127, so a single-flit packet sets both, a head 01
and a tail 10 in {tail, head} order.
