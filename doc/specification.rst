========================
TURRET-RIP specification
========================

TURRET-RIP is the input and crossbar block of one port group of a dragonfly
switch. Eight port partitions (``turret_port``, instances ``u_port0`` to
``u_port7``) take 128-bit flits from their MACs over a credit link, hold them in
per-VC flop FIFOs, route each head flit at this hop and bid for the crossbar.
The top level (``turret_rip``) sits in a spine between two columns of four
partitions. It allocates the crossbar, switches flits to eight registered
outputs, keeps the downstream credits and VC ownership, aggregates congestion
and holds the AXI4-Lite register file. The kit is ASAP7 and the core clock is
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). There are no memories: FIFOs
and tables are flip-flops.

Ports and registers are listed in the interface specification. Integration
rules (resets of the link peers, clocking of the AXI master, floorplan
hand-off) are in the integration notes.

Throughput and latency
======================

Every port can move one flit per cycle on conflict-free traffic, which is
8 x 128 bits at 1 GHz, or 1.024 Tb/s for the block. A head flit that meets no
contention is visible at its crossbar output seven cycles after the cycle in
which ``lk<i>_valid`` was high. The limit is eight. A body or tail flit needs
no route stage. If its VC holds no earlier flit, it can be visible at its
output six cycles after ``lk<i>_valid``. Under contention an output VC that
only single-flit packets use, from ports with one input VC each, carries one
flit every cycle when its ports' link credits allow it, because each port
bids its next single flit as a follow-on behind the last one (testbench run
``contention``: four and eight ports, 1,000 flits in 1,000 cycles). Each
port's VC brings at most ``FIFO_DEPTH`` flits per link credit loop of 7
cycles (Sizes and margins), so at ``FIFO_DEPTH`` 2 four such ports are
needed. Two ports carry 4/7 of a flit per cycle. A port whose VCs feed two
outputs, one of which two other ports also stream to, moves a flit in at
least 93% of cycles, because its second candidate is granted when the first
loses (testbench run ``contention``, a 200-cycle window for every port and
pair of outputs).

.. list-table:: Pipeline of one flit
   :header-rows: 1

   * - cycle
     - where
     - work
     - registered into
   * - 0
     - port
     - link gate opens on ``lk_valid``
     - ``in_q``
   * - 1
     - port
     - FIFO write; route stage 1 (table lookups for target and candidate)
     - FIFO entry, route stage register
   * - 2
     - port
     - route stage 2 (adaptive check, divert, output VC)
     - the entry's route fields
   * - 3
     - port
     - VC arbitration, up to two candidates
     - ``bid_q``
   * - 4
     - top
     - allocation: availability mask, least-recently-granted choice at each output, port accept
     - grant register
   * - 5
     - port
     - grant selects the VC, FIFO read, head patch, pending credit raised
     - ``out_q``
   * - 6
     - top
     - crossbar select from the delayed grant
     - ``xo<j>`` output register
   * - 7
     - top
     - flit visible at ``xo<j>_*``
     -

Flit format
===========

Bits [127:126] give the type of every flit: 0 body, 1 head, 2 tail, 3 head
and tail (a single-flit packet). A head flit carries the routing fields below.
All other bits are payload and pass unchanged.

.. list-table:: Head flit fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [125:120]
     - ``dst_group``
     - destination group
   * - [119:116]
     - ``dst_router``
     - destination router within its group
   * - [115:110]
     - ``dst_port``
     - switch port at the destination router
   * - [109]
     - ``divert``
     - the packet has taken a nonminimal route
   * - [108:103]
     - ``int_group``
     - intermediate group while ``divert`` is set

A switch port is six bits. Bits [5:3] select the crossbar output of this block
and bits [2:0] travel beside the flit as ``xo<j>_port``.

Flow control
============

Link credits
------------

Each partition has eight VC FIFOs of ``FIFO_DEPTH`` entries (a package
parameter, 2 in this build). The MAC starts with zero credits. Each VC has a
pending-credit count in the partition. All eight counts are loaded with
``FIFO_DEPTH`` when the port's enable bit goes from 0 to 1, and a count is
raised by one for every flit read from that VC's FIFO (sent or dropped). In
every cycle in which any count is above zero, or a FIFO is read, the port
returns one credit on ``lk_cr_valid`` and ``lk_cr_vc`` and lowers that count.
The VC served is chosen round-robin among the nonzero counts, and a read's
credit can go out in the cycle of the read, so the credit of a flit read in
cycle 5 is seen by the MAC in cycle 6.

The enable bit is set by a write of 1 and cleared only by ``rst_n``. A write
of 0, a second write of 1 and ``s_axi_aresetn`` leave it as it is, so the
initial credits are issued exactly once per core reset. No flit can therefore
arrive while the port is in reset or not yet configured.

A flit that arrives for a full FIFO is dropped and counted in ``DROP_FULL``.
This happens only when the MAC breaks the credit protocol.

Downstream credits
------------------

The top keeps a credit counter for every output and output VC (64 in all).
Each starts at the downstream depth (register ``DOWN_DEPTH``, reset value
``FIFO_DEPTH``), is lowered when a flit for it is granted and raised by a
credit on ``xo<j>_cr_valid``/``xo<j>_cr_vc`` at the end of the cycle in which
the credit is presented. The credit inputs are not registered first, because a
further cycle in this loop costs full rate at a depth of 2. A credit that would take a
counter above ``DOWN_DEPTH`` is ignored and sets the output's sticky bit in
``CREDIT_ERR``. A write to ``DOWN_DEPTH`` loads every counter with the new
value; software writes it only while the outputs are idle.

Wormhole ownership
------------------

An output VC belongs to one packet from its head to its tail. The owner is
held as {port, input VC}, because two input VCs of one port can map to the same
output VC. A head is granted only when its output VC is free, and a body or
tail flit only when the output VC is owned by its own port and input VC. A
granted head (type 1) takes ownership and a granted tail (type 2) releases it.
A single-flit packet (type 3) needs a free output VC and leaves it free.

Output VC
---------

The output VC of a packet is ``{divert, hops}``. ``divert`` selects the VC
class, and ``hops`` counts the global links that the packet has crossed. The
source injects on VC 0. At each hop ``hops`` is the input VC's bits [1:0],
plus one when the chosen output is a global link, saturating at 3. A packet
crosses at most two global links (one minimal, two when diverted), so the
count never saturates in a correct network. Each hop moves a packet to the same
or a higher VC, which breaks the cyclic waits between groups that a fixed VC
would allow.

The route decides whether the output is a global link: it is when the target
group is not this group and the group table entry's router is this router
(``MY_ROUTER``). The router table and the destination port never give a global
link.

Routing
=======

Route stage 1
-------------

The route runs only for a live head flit (type 1 or 3) in ``in_q``. The target
group is ``int_group`` while ``divert`` is set, else ``dst_group``. When
``divert`` is set and ``int_group`` equals ``MY_GROUP``, the packet has reached
its intermediate group: ``int_group`` is rewritten to ``dst_group`` and the
target becomes ``dst_group``. The packet therefore cannot be sent back to the
intermediate group.

Stage 1 reads three table entries: the group table at the target group, the
group table at the nonminimal candidate, and the router table at
``dst_router``. The candidate group is the low six bits of a 16-bit LFSR, taken before it advances. The
LFSR advances once for every head routed: it shifts right by one and takes
bit 0 XOR bit 2 XOR bit 3 XOR bit 5 into bit 15 (polynomial
x^16 + x^14 + x^13 + x^11 + 1). The LFSR resets to 0xACE1, and a write to ``LFSR_SEED`` loads it (a
seed of 0 loads 1). Table index registers hold their value while no head is
present.

Route stage 2
-------------

The minimal output is found as follows.

* If the target group is ``MY_GROUP`` and ``dst_router`` is ``MY_ROUTER``, the
  switch port is ``dst_port``.
* If the target group is ``MY_GROUP`` and ``dst_router`` is another router, the
  switch port is the router table entry's port.
* Otherwise the switch port is the group table entry's port.

If the entry used for the minimal output is invalid, the packet is dropped:
the head and every later flit of the packet on that VC are read out without a
bid, and ``DROP_ROUTE`` counts the packet. The drop rule applies only to this
lookup.

Adaptive check
--------------

Only a head that is still minimal (``divert`` clear) and whose ``dst_group``
is not ``MY_GROUP`` may divert. The candidate ``c`` must differ from
``MY_GROUP`` and from ``dst_group``, and its group table entry must be valid.
A head whose candidate fails any of these stays minimal. In particular an
invalid candidate entry never drops a packet.

The top feeds every port an occupancy level for each crossbar output
(``cg_level``, 4 bits each) and the group's remote congestion word
(``cg_remote``, sixteen 4-bit levels, one for each router of the group). Let
``m`` be the minimal crossbar output, ``o`` the crossbar output of the
candidate entry and ``r`` its router field. The head diverts when

  level[m] > 2 x (level[o] + remote[r]) + ``BIAS``

A diverting head sets ``divert``, writes ``c`` into ``int_group`` and takes
the candidate entry's switch port. A diverted packet keeps ``divert`` and is
never checked again. The patched header fields are stored with the entry and
applied when the head is sent.

Congestion
----------

The top registers ``rc_cong`` every cycle and passes it to every port as
``cg_remote``. The level of output ``j`` is the number of its credits in use,
summed over its eight VCs (``DOWN_DEPTH`` minus each counter), saturating at
15. It is registered and fed to every port as ``cg_level``. The adaptive check
of a head whose ``lk<i>_valid`` was high in cycle a uses the levels after the
credits presented up to cycle a and the grants of allocation cycles up to
a-1, and ``rc_cong`` as presented in cycle a+1.

Bids and allocation
===================

VC arbitration
--------------

A VC is eligible to bid when its FIFO holds a flit that is not yet covered by
an outstanding bid and, for a head, whose route is done and not a drop. The
port chooses up to two eligible VCs with different crossbar outputs, starting
from a round-robin pointer over the VCs. The pointer moves past the first
choice when that is a fresh bid, and stays where it is when the first choice is
a follow-on bid. Behind an urgent first choice (see Starvation) it moves past
the second choice if that is fresh, a cycle late, from the bid register. Void follow-on bids that moved it every other cycle could keep
a port first at an output that it never accepts, which starved the other ports
there (protocol models, scenario A3). VCs
whose output VC has no credit left by the top's hint (``cg_credit``) are
skipped. The port registers the hint before use, so it can be up to two cycles
stale. The top's own availability is exact.

A bid made in cycle t is allocated in t+1, and the port sees its grant in t+2.
In t+1 the port may already bid the VC's next flit as a follow-on, marked with
``bid_spec``: a body or tail behind a head or body, or the next packet's head
behind a tail or single flit once that head is routed. The top grants a
follow-on bid only if it granted the same port and input VC in the cycle
before, because otherwise the port's FIFO head would not be the flit that the
top acted on. A port that sees that the earlier bid lost treats its follow-on
as void and bids the VC's front flit afresh. A fresh bid made after a loss
stays live, even though the void follow-on beside it also comes back without a
grant. A bid without ``bid_spec`` is masked when the top granted the same port
and input VC in the cycle before. That rule never masks a fresh bid, and it
lets an urgent head be bid again in t+1, in case the bid of t loses.

Starvation
----------

The least-recently-granted order at an output is fair among the bids that it
sees, but a bid can miss its turns for three reasons. It can be masked in
exactly the cycles in which its output VC is free, because a VC bids at most
every other cycle while its bids are unresolved. Its port's other VCs can be
granted at the same output, which puts the port last there. Or the port can
offer another VC of its own in the cycles in which the output would choose it.
Each port therefore watches one VC at a time, in VC order. The watch counts
the cycles in which its VC's front flit is ready to bid and is not read, and
when the count reaches ``URGENT_WAIT`` (256) the VC becomes urgent and the
watch moves on. It also moves to the next VC, and the count starts again, in
any of these cases:

* the front flit is read
* the VC has no ready front flit
* the VC is already urgent
* the front flit has had no credit hint for ``HINT_WAIT`` (32) cycles in a
  row, and its hint has not come back since the flit began to wait

A hint comes back when it is absent in one cycle and present in the next. The
last case keeps a VC whose downstream keeps its credits from holding the
watch for long, while a VC whose credits come back and go to other ports,
however rarely, stays watched until it is urgent. No VC holds the watch for
more than ``URGENT_WAIT`` cycles. An urgent VC stays urgent until its front
flit is read or it has no ready front flit. The watch runs on the
partition's main clock, and the main gate stays open while any front flit
of the port waits (see Clock gating), so the watch counts every waiting
cycle and every port sees a returned credit in the same cycle.

In each cycle one urgent VC with a credit hint is the port's first candidate,
and ``bid_urgent`` marks it. A VC whose hint has just come back takes the
place ahead of the others, round robin among several, so that it is urgent
in the cycle in which every port sees the returned credit. Otherwise the
holder keeps the place in every cycle in which it has a hint. When it has
none, a new holder is chosen for the next cycle round robin among the urgent
VCs with a hint, and the round-robin pointer moves past each new holder as it
does past each fresh pick. Every urgent VC counts the cycles in which it holds
the place with a hint, and the count runs on while another VC holds the place
or its own hint is absent. At ``URGENT_WAIT`` such cycles without its flit
being read the VC loses its urgency, because another port's unfinished
packet may own its output VC, and it is marked urgent again by a later round
of the watch. The head of an urgent VC is bid again in every cycle in which
its last bid is still unresolved, whether or not that bid was the port's
urgent bid (the second bid stands only if the first lost). An urgent head
therefore has a bid at the top in every cycle in which it has a hint, and
when it holds the place that bid is urgent and in step with the free cycles
of its output VC. A body or tail needs no second bid,
because its output VC is its own and a credit, once back, waits for it.
Behind an urgent first candidate the second candidate may be a body or tail
for the same output, so that the packets which hold output VCs there keep
moving while the urgent head waits for one of them. The port registers both
masks that steer the first candidate (urgent VCs without a hint in the last
cycle, and the holder), so the credit hint reaches the bid registers by the
same path as without urgency.

Each output serves unmasked urgent bids ahead of all others. Among them it
keeps a second least-recently-granted order over the ports, which only urgent
grants move, so the port's other grants at that output do not put its urgent
bid back. An urgent bid is always the port's first candidate, so it is
accepted whenever it wins. Once a VC is urgent, its bid loses in a cycle in
which it is unmasked only to another port's urgent bid, and at most seven
times, since each port that wins moves behind it in the urgent order. The bid
is unmasked while a credit is left and the output VC is free (head) or its
own (body, tail). An output VC that is owned by another packet becomes free
after that packet's tail, and the urgent head then takes it ahead of every
head without urgency.

Let C be the longest time between two credits that the downstream returns
for the flit's output VC, and L the length of the longest packet that takes
that output VC. A flit that holds a legal bid sees its hint come back within
C cycles. From then on the watch reaches its VC within one round, in which
every other VC holds the watch for at most ``URGENT_WAIT`` cycles, and keeps
it until it is urgent, so the flit is urgent within C + 8 x ``URGENT_WAIT``
cycles. Another urgent VC of its port keeps the place for at most
``URGENT_WAIT`` cycles with a hint before it loses its urgency, and the place
passes round robin, so the urgent flit holds the place within
7 x (``URGENT_WAIT`` + 1) cycles in which it has a hint, whether the VCs beside it are stuck, wait
for an output VC that another port's unfinished packet owns, or have a hint
that comes and goes. A return of its hint between these holds makes it the
fresh pick, unless another VC of the port sees its hint come back in the
same cycle and is ahead in the round robin. While the flit holds the place,
a return of a credit that finds its output VC free is lost only to another
port's urgent bid, at most seven times, and each packet that wins one owns
the output VC for at most L further returns. The flit is therefore granted
within C + 15 x ``URGENT_WAIT`` + 7 + 8 x (L + 1) x C cycles, at any value of
C. Without another urgent VC of its port the term 7 x (``URGENT_WAIT`` + 1)
drops out. The allocation model checks these bounds at a smaller scale, with
two VCs per port (see Protocol models). A flit whose output VC stays owned
by another port's unfinished packet for ``URGENT_WAIT`` cycles with a credit
left cannot be granted. It loses its urgency and is held to the bound again
once the packet ends.

The testbench's run ``contention`` holds every flit of its starvation cases to
400 cycles from its arrival to its crossbar output. Where another VC of the
same port cannot be served, its limit grows by that VC's longest hold of the
watch: 432 cycles beside a VC whose downstream keeps its credits, and 912
cycles beside a VC whose output VC another port's unfinished packet owns.
These are limits of the testbench's cases, well inside the bound above. A VC
whose hint came back once before its downstream kept its credits holds the
watch for up to ``URGENT_WAIT`` cycles, which no run of the testbench
tries. Where the flit's own output VC gets a credit back only every C cycles, which
the same run tries at 44, 56, 64 and 300 cycles, it holds every flit to
400 + 8 x C cycles. Beside another urgent VC of its port whose output VC
another port's packet owns, and whose hint comes back just before each
release of the flit's own output VC, with two credits back every 12 cycles
(case ``alloc_pick``), it holds the flit to 912 + 8 x 12 = 1,008 cycles.

The bid carries the input VC (``bid_vc``) and the output VC (``bid_ovc``). The
top uses the input VC for ownership and for the follow-on check, and the
output VC for credits, ownership slots and ``xo<j>_vc``.

Allocator
---------

The allocator is separable, output first, in one cycle:

1. Each bid is masked unless its output VC is available to it: a credit is
   left after every earlier grant, and the output VC is free (head or single)
   or owned by the bidding port and input VC (body or tail). A follow-on bid is
   also masked unless the same port and input VC were granted in the cycle
   before, and any other bid is masked if they were.
   The availability register holds, for each output VC, whether at least one
   and whether at least two credits are left, counting the credit returned
   in the same cycle but not that cycle's grants, and the owner before those
   grants. In the next cycle a grant in the grant register selects the
   two-credit bit and applies the granted head or tail to the owner.
2. Each output chooses among the unmasked urgent bids, if there are any, by
   their own least-recently-granted order, and otherwise among all unmasked
   bids by least-recently-granted order over the eight ports. Only a port
   whose grant is accepted moves to last place, so a port that could not bid
   in some cycle keeps its place. An accepted urgent grant moves the port to
   last place in both orders.
3. Each port accepts at most one of the (at most two) outputs that chose it:
   candidate 0 if it won, else candidate 1. When both candidates aim at one
   output, that output's grant takes candidate 0 if it is unmasked.

The grant is registered and sent to the port as ``gnt_valid`` and ``gnt_sel``
(the accepted candidate). The top keeps the granted output, output VC, switch
port bits and input VC for one more cycle, and in cycle 6 loads output
register ``xo<j>`` from the granted port's ``xd_flit``. The one-hot select
that chooses the port is loaded with zero in the cycle after an output's last
grant (and in reset), so an output without a flit keeps its multiplexer and
its run to the output registers at zero rather than following the bus of the
port it last took a flit from.

Route drops read one flit per cycle, lowest VC first, beside a send from
another VC. The pending-credit counts take both reads.

Read and send
-------------

In the cycle after a grant the port reads the granted VC's FIFO head,
applies the stored header patch to a head, and registers the flit in
``out_q``, which drives ``xd_flit``. The FIFO read raises that VC's pending
credit count.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk``
     - port ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``axi_clk``
     - ``clk`` through a clock gate enabled on alternate cycles
     - 2.0 ns, edges 1, 2 and 5 of ``clk``

The divider is a single flop on the ungated clock, ``axi_phase``, which
toggles every cycle and enables the ``axi_clk`` gate. ``s_axi_aclken`` is
``axi_phase``: it is high in the core cycle that ends on an ``axi_clk`` edge,
so the AXI master, clocked by ``clk``, knows the phase. The divider runs
through a core reset. In the first cycle of a core reset it is forced to its
gate-closed state, so a reset can lengthen one ``axi_clk`` period to 3 ns but
never shorten one. Until the first core reset the phase is unknown. The
first cycle is found from the two reset registers, so a core reset that starts
at power-up, with both registers unknown, may leave the phase at its power-up
value. The divider then still alternates and ``s_axi_aclken`` shows its
phase, but a four-state simulation sees the AXI domain as unknown until a core
reset that starts from a running core. The phase flop has no reset by design,
since it powers up as 0 or 1 and either value gives a working ``axi_clk``.
After a power-up the AXI domain needs an AXI reset that starts no earlier than
the first core reset (both resets may start together).

Resets
------

Both resets are active low and synchronous.

``rst_n`` resets the switch core and must be asserted in the same cycle as the
resets of every link peer (the MACs that feed the partitions and the
downstream receivers of the crossbar outputs), because a peer that kept its
credits would overfill the buffers. It is registered once at the top and again
in each partition. Its minimum length is 8 ``clk`` cycles, which covers the two
reset registers, the four-cycle handshake with the AXI domain and the clock
gates, which are held open during reset. Its effects are:

* the pending-credit counts, enable bits, tables, counters and ownership are
  cleared, and the downstream counters are set to ``FIFO_DEPTH``;
* no flit leaves on ``xo<j>`` from the third cycle in which ``rst_n`` is low,
  and no link credit from the fourth;
* credits on ``xo<j>_cr_*`` are ignored while ``rst_n`` is low and in the
  cycle after it;
* core and port addresses answer SLVERR while ``rst_n`` is low and for two
  cycles after, and an access in flight when it starts ends with SLVERR.
  Registers of the AXI domain still answer normally and keep their values
  (``SCRATCH``).

``s_axi_aresetn`` resets the AXI domain alone. It is sampled on ``axi_clk``
and registered once. Its minimum length is 2 ``axi_clk`` cycles. While it is
asserted, and in the ``axi_clk`` cycle after it, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low and no response is given. A
write in flight when it starts may or may not take effect, and its response is
lost. Core-domain state, including the port enable bits and the tables, is not
touched.

An access in the first ``axi_clk`` cycle after either reset ends is served
normally.

Modes
-----

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, the
clock on ``clk`` runs at 10 ns and every clock gate is open through its test
enable (``scan_en``). ``test_mode`` holds the internal synchronous resets
inactive so that the chains alone decide the captured state.

Scan
----

Every flop is a scan flop of the kit's ``SDFH`` family, stitched by location
within a level: four chains in each partition and four at the top. Chain k of
partition p runs from ``scan_in[4p+k]`` to ``scan_out[4p+k]`` at the top, and
the top's own chains use bits 32 to 35. ``SDFH`` flops have only an inverted
output, so the data on a chain is inverted at every stage. The RTL declares the
scan ports and ties the scan outputs low until the chains are stitched.

Clock gating
------------

Each partition has two clock gates at its clock root. The link gate clocks
``in_q``'s data and is enabled by ``lk_valid`` alone. The main gate clocks
everything else and is enabled by

  reset | ``in_q`` valid | ``wake_q`` | ``busy_q`` | ``cfg_valid``

``busy_q`` is set when, after a clock edge, any route stage, bid, grant in
flight, ``out_q`` or dropped packet is still in progress, or a ready front
flit waits in a FIFO. It resets to 1 and clears once all of them are idle. ``wake_q`` is set when a FIFO holds an
eligible flit whose output VC has a credit by ``cg_credit``. The reset
register, ``in_q``'s valid bit, the pending-credit counts, the link credit
registers, ``busy_q`` and ``wake_q`` run on the ungated clock. Below the root
gates each FIFO entry and each register bank has a gate of its own, enabled
only by a live flit or a write. At least 95% of the flops of each level sit
behind a functional clock gate. Every clock gate is one wrapper,
``turret_icg``, around the kit's ``ICGx*`` cell.

Register file
=============

The AXI4-Lite slave runs on ``axi_clk``. It takes one transfer at a time.
Core-domain registers are reached through a request and acknowledge handshake
with the core domain, and port registers through the configuration bus, so an
access takes a few ``axi_clk`` cycles. Writes to the group and router tables
and to ``PORT_CFG`` go to every port in ``CFG_PORT_MASK``, and reads of port
registers come from the port in ``CFG_READ_PORT``. The register map is in the
interface specification.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - FIFO storage per partition
     - 2,048 flops
     - 8 VCs x 2 entries x 128 bits
   * - link credit loop
     - 7 cycles, 9 after a lost bid
     - flit at cycle 0, bid in cycle 3, read in cycle 5, credit seen at cycle
       6, next flit at cycle 7. A follow-on bid keeps the VC's next flit, of
       the same packet or the next, on that schedule. A bid that loses, or
       wins at an output that the port does not take, is bid again when its
       grant is seen, two cycles later.
   * - entries needed per VC for full rate
     - 2 with four busy VCs
     - 4 x 2 = 8 credits cover a loop of 8 cycles, so the port keeps one
       flit per cycle while its flits lose on average at most one bid in
       two. The testbench's run ``perm`` measures it: one port with four
       busy VCs carries 1,000 flits in 1,000 cycles, and no output of a
       permutation with random packet lengths is idle in 2,000 cycles.
   * - crossbar output credit loop
     - 8 cycles (L + 6) with a downstream latency L of 2
     - credit taken by the allocation in cycle 4, returned in cycle 9,
       available to the allocation in cycle 10 and to the port's registered
       hint in cycle 11, so a bid that needs it is allocated in cycle 12
   * - cells per partition
     - about 23,700 synthesized
     - ``FIFO_DEPTH`` of 2, the nearest depth to the first estimate of
       23,000, and about 1,400 for the starvation watch, the urgent head's
       second bids and the head follow-on
   * - cells at the top
     - about 29,600 synthesized
     - the allocator alone takes about 10,000 and the crossbar about 8,300,
       against a first estimate of 17,000 for the whole top, and the urgent
       requests with their own order at each output about 2,600 more

Floorplan
=========

Partition
---------

A partition is twice as wide (x) as it is high (y). The flow computes the
outline from the synthesized area with scan flops and the 4% that placement
adds to it, and sizes the core so that they fill 61.5% of it. From the
planned 23,000 cells, about 3,300 um2 with scan flops, it comes to about
110 x 55 um. At the planned 60% the partition would need 202 rows, and with
more than 200 rows the top's die grows past its 82,000 um2 limit, so the
partition is built at 61.5%, a miss against the 60% that is listed with the
open sign-off items. The pins sit by the data flow:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - outer (west in the R0 view)
     - ``lk_*``, ``lk_cr_*``
   * - spine (east in the R0 view)
     - ``bid_*`` nearest the middle of the edge, then ``gnt_*``, ``cg_*``,
       ``xd_flit`` and ``clk``
   * - north
     - ``cfg_*``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``

The link gate is placed near the outer edge so that ``lk_valid`` reaches its
enable early in the cycle. The partition routes on M1 to M6 and leaves every
third M6 track free, as a routing blockage inside and as open tracks in its
abstract, for the top's buses over it, except the free tracks that its M6
supply straps cover (269 of its 869 M6 tracks stay free). Its power grid
has M1 rails and M5 and M6 straps, with the supply pins on M6.

Top
---

The eight partitions stand in two columns of four around the spine. The west
column (ports 0 to 3, north to south) is placed R0, 5 um in from the die's
west edge, and the east column (ports 4 to 7) uses the same abstract mirrored
(MY), 5 um in from the east edge. The 5 um strips at the west, east and north
edges hold rows for the top's port buffers, and a 9 um register strip runs
along the south edge. Rows of partitions are 6 um apart (at most 12 um), for
the configuration and scan wiring.

The spine must carry every signal that crosses a horizontal cut: the eight
flit buses, the congestion feed, bids and grants, configuration and scan, about
1,400 to 1,550 wires. That is about half of the M5 and M7 tracks of an 80 um
spine, which leaves room for the straps. The floorplan stage recounts the cut
from the netlist. The die is then about 310 x 250 um.

The register file, congestion registers, clock divider and reset registers sit
at the north end of the spine under their pins. The allocator and the credit
logic sit at the spine's centre, facing the bid pins. The crossbar multiplexer
of output j sits in the spine at the row of port j mod 4. Its output registers
(flit, valid, VC and port) stand in the lower 5 um of the south register strip,
under the quarter of the column that holds output j's pins, outputs 0 to 3
under the west column and 4 to 7 under the east. The long run from the
multiplexer to the registers is a register-to-register path with most of the
cycle. It goes down the spine or over the partitions on M7, which the
partitions leave free, and along the strip, with its repeaters in the spine,
the channels and the strip's upper rows. The registers then drive the pins
within a few micrometres, well inside the 500 ps output budget. The first
layout, with the output registers in the spine, missed that budget by 109 ps
on buses that ran 150 to 200 um over the partitions, where no repeater can
stand. The credit returns have no input registers: they feed the credit
counters at the spine's centre in the cycle they arrive, so their pins stay at
the foot of the spine.

The floorplan stage counts the multiplexer-to-register runs with their pins at
the south edge, apart from the rest. On the first full pass they crossed the
cuts between the rows 270, 540 and 818 times, on top of 1,441 to 1,611 other
signals. They are left out of the spine's width, because over the partitions
M7 is free: a column is 111 um wide, some 1,700 M7 tracks, against at most 818
such runs.

Clock tree
----------

The partition's insertion delay (mean register arrival from its ``clk`` pin)
is held to at most 250 ps at SS. Every register sits behind two levels of
clock gates, the root gate and a fine gate, so the levels are kept few: the
root gates are ``ICGx8DC`` and the fine gates ``ICGx4``, each gate drives its
own registers with no buffer of its own below it, and the main gate hangs on
the first buffer after the port. A gated branch that would come early gets a
smaller gate rather than a chain of delay buffers. The clock tree stage gives
240 ps at SS and 139 ps at FF on estimated parasitics, with the registers
within 24 ps of each other at SS. The first tree, with ``ICGx1`` gates and a
buffer level below each, gave 362 ps.

The routed partition's views carry its mean register arrival, measured on
its extracted parasitics for a range of slews at ``clk``. The top balances its
registers to that mean at the slew that its tap delivers, at SS and FF, so
that the partitions' flops and the top's flops are balanced within 30 ps. Any
remaining skew is a named term of the boundary budget below.

The top's clock enters at the north edge and runs down the middle of the
spine as one trunk: a root buffer by the port, a centre buffer, one buffer for
each column and a tap in the channel between each pair of rows, each tap
driving the two partitions beside it. The tree of the top's own registers
hangs on the centre buffer, so the port, the root and the trunk to the centre
are common to every register, and the derates apply only below the centre.
The clock divider's gate stays at the port, because a generated clock takes
the slow corner's latency up to its source gate at the fast corner too when
both are loaded in one session, and the repair stages load both.

A clock gate's clock pin is reached ahead of its registers (about 80 ps at SS
on the top), so an enable that comes late from an input has that much less of
the cycle than a register would. Where such an enable still misses setup on
the routed top, the gate is first swapped to the SLVT twin of the RTL's RVT
cell, on the same footprint, whose enable needs about 30 ps of setup at SS
against about 50 ps. If it still misses, a delay buffer at the gate's clock
pin moves the gate and its registers later together, one buffer at a time,
only while the gate's latest register stays within 20 ps of the top
registers' mean arrival. A port register's clock may stand 50 ps from the
port registers' mean, and that mean, the partitions' port registers among
them, lies about 30 ps below the top registers' mean on the routed top. The remote congestion gate, fed by
the congestion inputs through a 64-bit compare, is the case it serves. The
credit overflow register, whose gate took its enable from the credit-return
inputs through the overflow compare, has no gate: its eight flops run on the
ungated clock and take the overflow events as data, since even the SLVT gate
with one delay buffer missed setup on the routed top.

Scan chains keep the flops of one clock gate together. A shift path between
two branches of the tree loses the 5% derate on the whole uncommon part of the
tree (some 30 ps), and stitched by location alone nearly every shift path
missed hold.

Boundary budget
---------------

.. list-table::
   :header-rows: 1

   * - path
     - partition side
     - top side
   * - registered on both sides (bids, grants, flit data, congestion,
       configuration)
     - leaves within 150 ps, arrives by 300 ps
     - the rest of the cycle
   * - link inputs
     - arrive by 500 ps
     - 450 ps outside plus the input buffer and wire
   * - link credit returns
     - leave within 500 ps
     - 450 ps outside
   * - clock skew between the two levels' register means
     - none
     - up to 30 ps, out of the top's share

Each level counts its budgets from the mean clock arrival at its own
registers. The top balances its registers to the partitions' mean within
30 ps, and whatever skew remains comes out of the top's side of every
boundary path, because the top's sign-off times those paths with the real
arrival at each partition's ``clk`` pin and the arcs of its timing view. The
partition's constraints therefore carry no skew term. For that to hold, the
view's setup and hold checks carry the partition's own 5% derates on its
data path and capture clock, and depend on the slew at the input pin and at
``clk``: the top derates only delay arcs, and a check written from nominal
delays at one input slew read 63 ps better at a congestion input than the
flat path (runs record "Flat timing across the hierarchy").

Power
-----

M8 and M9 form a mesh of 2 um straps, only power, M8 at 12.5 um and M9 at
6.25 um a rail, so that every 16 um bump pad covers two or three straps of its
own net. The M8 straps stand in pairs, VDD 1 um above VSS, so that the lower
5 um of the south strip, where the output registers and their clock buffers
draw the most current per area of the die, lies under a strap of each rail.
The bumps form a square 50 um array centred on the die, VDD and VSS
alternating along rows and columns (18 VDD, 17 VSS), so that no point of the
die lies more than 56 um from a VDD bump or 66 um from a VSS bump. The top's
cells have M1 and M2 rails, tied by stacks to 0.16 um M7 straps at 5.4 um a
rail over the partition columns and the strips beside and below them, and
at 10.8 um a rail in the spine, with one more strap of each rail within
1.5 um of every column edge,
where the rows in front of the partition pins draw the most current. The M7
straps also join the partitions' M6 supply pins. Every via array keeps the
deck's cut spacing (V6 at 0.078 um pitch, V7 at 0.08, V8 at 0.114). The IR
limit of 3% at 1.25 times full-load power equals 2.4% at full-load power and
is shared: 2.1% for the top (bumps to partition pins) and 0.3% inside a
partition. Each bump is modelled as its 16 um pad footprint on the M9 straps.
Power and IR figures are taken at TT, the corner of the sign-off's power
check.
