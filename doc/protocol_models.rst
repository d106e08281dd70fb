==========================
TURRET-RIP protocol models
==========================

Two small Murphi models check the flow control and the allocation pipeline
of TURRET-RIP against the TURRET-RIP specification (sections Flow control and
Bids and allocation). The first follows the messages of one credit link and
the output side of the top. The second follows the bid, grant and credit
pipeline cycle by cycle for two ports, with the starvation rules. Both are
explicit-state models checked by Rumur, and each is kept at the smallest size
at which requests collide.

``make model`` generates each verifier with ``rumur --threads 4``, compiles it
with ``cc -O2 -mcx16`` and runs it in ``build/model``.
It then builds every broken variant listed below and fails unless each one
reports an error. The target is not part of CI. A model or variant whose
result is not as expected, or that cannot be generated or compiled, fails the
target.

Credit link model
=================

``model/credit_link.m`` is a message-level model of one port. The MAC sends
flits on two input VCs against its credits. The port writes them into per-VC
FIFOs, keeps the pending-credit counts and the set-once enable bit, and
returns one credit at a time. The top sends a FIFO head when its output VC
has a downstream credit and is free (head or single-flit packet) or owned by
the same {port, input VC} (body or tail). The downstream receiver frees its
entries in any order of output VCs and returns one credit at a time.

Input VC 0 stands for link VC 0 and input VC 1 for link VC 4. A head on VC 0
may go minimal to output VC 0 or divert to output VC 4, and every packet on
VC 4 uses output VC 4, so two input VCs of one port meet on one output VC.
The route of a head is chosen freely (minimal, divert or an invalid entry,
which drops the packet), and packets have any length.

A message that the receiving state does not expect stops the run: a flit for
a full FIFO, a credit for a MAC counter already at ``FIFO_DEPTH``, a flit for
a full downstream buffer and a downstream credit for a counter already at
``DOWN_DEPTH``.

.. list-table:: Properties of the credit link model
   :header-rows: 1

   * - property
     - check
   * - ownership
     - at the receiver, a head or single-flit packet arrives only on an idle
       output VC, and a body or tail only from the input VC that owns it; the
       top's owner always equals the receiver's
   * - data and order
     - every flit carries a sequence bit per input VC, and the receiver
       expects them in order with none lost or repeated
   * - credits
     - the link credits of each VC sum to ``FIFO_DEPTH`` once enabled and to
       zero before; the downstream credits of each output VC sum to
       ``DOWN_DEPTH``
   * - deadlock
     - from every reachable state a state is reachable with all FIFOs empty,
       no packet open, no owner and every credit home (Rumur ``liveness``)

Allocation pipeline model
=========================

``model/alloc_pipeline.m`` advances the whole pipeline by one clock cycle per
rule. It holds every register that the specification names between VC
arbitration and the crossbar output: ``bid_q``, ``bid_urgent`` and
``bid_prev`` in each port, the port's urgent VC, the grant register
(``gnt_valid``, ``gnt_sel``), ``out_q``, the delayed grant that selects the
crossbar, the credit counter and owner of each output VC, the availability
register with its correction by the grant register, both
least-recently-granted orders of each output and the VC pointer of each port.
The inputs of a cycle are one flit written into each port, one credit
returned on each output and the VC that each port makes urgent, all chosen
freely.

In the first two configurations below the starvation watch is not
modelled. A port without an urgent VC may instead make any VC urgent whose
front flit is in its FIFO and is not read in that cycle, which covers every
watch order and every value of ``URGENT_WAIT`` at once. The credit hint is
not modelled there either, so an urgent VC always holds one. The stuck VC
configuration models both.

Every output has one output VC. In the first two configurations input VC 0 of
both ports goes to output 0, port 1 uses VC 0 only and sends packets of one or
two flits, and port 0 sends single-flit packets on VC 1. A model with urgent
VCs, port 0 VC 1 at either output and long packets on port 0 VC 0 passed 3
million states in five minutes on 2 threads without finishing, so the model
runs in three configurations, selected by the constant ``CONFIG``:

.. list-table:: Configurations of the allocation pipeline model
   :header-rows: 1

   * - ``CONFIG``
     - port 0 VC 1
     - port 0 VC 0
     - urgent VCs
     - what it adds
   * - 0, pipeline
     - output 1
     - packets of any length
     - none
     - port 0 can win both outputs in one cycle and accept only one
   * - 1, starvation
     - output 0
     - packets of one or two flits
     - any ready VC
     - the packet of one of port 0's VCs can hold the output VC that the
       other VC's urgent flit waits for
   * - 2, stuck VC
     - output 0, single-flit packets
     - output 1, single-flit packets
     - port 0's watch
     - port 0 VC 0 may never be served, and port 0 VC 1 must still be read
       within ``STARVE_BOUND`` cycles

The pipeline configuration stands for the RTL as long as no VC has waited
``URGENT_WAIT`` cycles.

In the stuck VC configuration port 0 holds the watch as the RTL builds it: the
watched VC, the count of cycles in which its front flit waits and the count of
cycles in a row without a credit hint. The VC is urgent from a count of
``URGENT_WAIT``. The watch moves to the next VC when the front flit is read,
when the VC holds no flit, at the count of 2 x ``URGENT_WAIT`` - 1 and in the
``HINT_WAIT``-th cycle in a row without a hint. The hint of an output is its
credit counter above zero, registered once more, because ``cg_credit`` is
registered at the top and again in the port. Every VC bids only when the
output of its flit has a hint. Port 1 has no watch and never becomes urgent.
The model uses ``URGENT_WAIT`` 6 and ``HINT_WAIT`` 3.

Port 0 sends single-flit packets on both VCs. VC 0, the stuck VC, goes to
output 1. Its receiver may keep every credit for ever, and port 1 VC 1 sends
packets of a head and a tail there whose tail may never come, so VC 0 can
wait for a credit or for its output VC without end. VC 1, the waiting VC,
goes to output 0. Output 0 has 4 downstream entries (``RATE_DEPTH``), and its
receiver returns a credit in every cycle in which it holds a flit, so each
credit is back four cycles after its grant and the hint of output 0 never
drops. Port 1 VC 0 sends packets of one or two flits to output 0 and writes
each tail as soon as its FIFO has room. At that depth port 1 can keep output
0 VC 0 owned in every cycle in which a bid of VC 1 without urgency reaches the
top, which is how such a flit starves. To keep the state space small, only
port 1 VC 0 holds more than one flit at a time.

The bound follows from the specification's rule. When a flit reaches the
front of VC 1, the watch may have just moved to VC 0, which can hold it for 2
x ``URGENT_WAIT`` cycles. VC 1 is then urgent after ``URGENT_WAIT`` cycles
and bids with urgency for ``URGENT_WAIT`` cycles. Its last urgent bid is
allocated a cycle later and the flit is read in the cycle after that. The
flit therefore waits (is the front flit and is not read) for at most 4 x
``URGENT_WAIT`` + 1 = 25 cycles (``STARVE_BOUND``).

The rule needs packets of other ports that own the output VC to release it
within the urgent cycles. With ``URGENT_WAIT`` 4 or 5 they do not, and the
bound fails (after 732,324 and 875,238 states, on 2 threads). Port 1's head
takes output 0 VC 0 in the first urgent cycle, before the urgent bid reaches
the top. Port 1's tail there then loses the port's accept to a flit of its
own VC 1 for output 1, so the output VC is free again only after the urgency
has ended. With ``URGENT_WAIT`` 6 the release falls within the urgent
cycles, and the RTL's 256 leaves a wide margin.

.. list-table:: Properties of the allocation pipeline model
   :header-rows: 1

   * - property
     - check
   * - ownership
     - the flit that a port reads for a grant has the type (head, body, tail
       or single) and output that the top acted on; no head is granted on an
       owned output VC; the receiver checks the packet order on each output
       VC as in the credit link model
   * - credits
     - a counter is never lowered below zero or raised above its depth
       (``DOWN_DEPTH``, or ``RATE_DEPTH`` at output 0 of the stuck VC
       configuration); counter, flits in flight and downstream entries sum
       to that depth
   * - fairness
     - in the pipeline configuration, a bid of port 1 at output 0 that
       passes the mask loses at most 4 evaluations in a row (``FAIR_BOUND``)
   * - urgent bid
     - an unmasked urgent bid for the urgent VC's front flit is refused only
       when the output grants another port's urgent bid, and at most
       ``URGENT_LOSSES`` times (``PORTS`` - 1, so 1) while the VC is urgent
   * - urgent flit in step
     - in the starvation configuration, while a VC is urgent, there is at
       most ``URGENT_MISSES`` cycle (1) in which the output VC is available
       to its front flit (a credit left, the output VC free for a head or
       its own for a body or tail) but the flit has no urgent bid at the top
       and is not granted
   * - bound beside a stuck VC
     - in the stuck VC configuration, the front flit of port 0 VC 1 is read
       after at most ``STARVE_BOUND`` cycles (25) in which it waits
   * - urgent VC
     - an urgent VC always holds a flit
   * - deadlock
     - from every reachable state, a run in which the sources only close
       their open packets, no VC becomes urgent other than by the watch of
       the stuck VC configuration and the receivers return every credit at
       once empties the pipeline within 32 cycles (``DRAIN_CYCLES``)

Together the two urgent checks give the specification's bound for two
ports. The one cycle allowed without an urgent bid comes at the start of an
urgency, before the VC's first urgent bid reaches the top. With
``URGENT_MISSES`` 0 the starvation configuration fails there, and with
``URGENT_LOSSES`` 0 it fails on a loss to the other port's urgent bid. The
in-step check assumes that an urgent VC always holds a credit hint, so the
stuck VC configuration, where the hint is registered and can be stale, does
not make it.

The deadlock check is a rule that runs this drain on a copy of the state and
then restores it. Rumur's own ``liveness`` check was tried first and did not
finish within ten minutes on this model.

Results
=======

The allocation runs used 4 threads on the shared build machine
(``run_model.sh`` in check mode, 6 min 59 s in all with the credit link model
and the builds). The variants mode took 8 min 11 s, of which variants 11 to
13 ran for 71 s, 115 s and 168 s.

.. list-table:: Model runs
   :header-rows: 1

   * - model
     - FIFO_DEPTH
     - DOWN_DEPTH
     - states
     - rules fired
     - run time
     - result
   * - credit link
     - 2
     - 2
     - 1,003,717
     - 6,329,754
     - 11 s
     - no error
   * - allocation pipeline, ``CONFIG`` 0
     - 2
     - 2
     - 617,306
     - 6,835,427
     - 73 s
     - no error
   * - allocation pipeline, ``CONFIG`` 1
     - 2
     - 2
     - 619,885
     - 8,227,073
     - 97 s
     - no error
   * - allocation pipeline, ``CONFIG`` 2
     - 2
     - 2, output 0 4
     - 2,516,067
     - 15,564,649
     - 220 s
     - no error

What the models leave out
=========================

The credit link model has one port, so contention between ports is left to
the allocation model. It does not model cycle timing, reset, writes of
``DOWN_DEPTH``, the hop count (every output is a local link, so hops stay 0),
the routing tables or the congestion inputs. The port returns credits for any
VC with a nonzero count, which covers the round-robin order. A flit for a
full FIFO is treated as an error, so the ``DROP_FULL`` path is not exercised.

The allocation model was cut down until each configuration finished in a
few minutes. It leaves out:

* the credit hint ``cg_credit`` and the starvation watch outside the stuck VC
  configuration, so there the port bids as if every output VC had a credit
  and the top masks the bid, and the time until a VC becomes urgent is not
  checked;
* in the stuck VC configuration, the watch of port 1, so the waiting VC's
  urgent bid never meets another urgent bid;
* the hint exit of the waiting VC, whose hint never drops, and a receiver at
  output 0 that holds its credits for a while;
* a stuck VC on port 1, and more than one flit in the FIFOs of port 0 and of
  port 1 VC 1, so these VCs make no follow-on bids;
* a bound beside a VC without credits that is tighter than the one beside a
  VC without a free output VC. The hint exit is not needed for
  ``STARVE_BOUND``, because the urgency time-out also ends a hold after 2 x
  ``URGENT_WAIT`` cycles, so no variant removes it;
* route stages, link credits and drops, since a flit may be written into any
  FIFO that is not full in any cycle, so a drop read beside a send is not
  covered;
* a third port, a second input VC on port 1 and a second output VC on each
  output, so ownership by {port, input VC} is not exercised here (the credit
  link model covers it). An urgent order that every accepted grant moves
  was also tried and passes the starvation configuration, because with one
  output VC per output no other grant of the urgent bid's port at its
  output can fall between two losses of that bid;
* urgent VCs in the pipeline configuration, and port 0 at two outputs or
  packets of more than two flits in the starvation configuration;
* packets of more than two flits from port 1 and on port 0 VC 1;
* ``FIFO_DEPTH`` 3, so a follow-on bid is never followed by another follow-on
  bid on the same VC, one VC never streams at one flit per cycle, and the
  next packet's head is bid as a follow-on only behind a fresh bid of the
  tail;
* reset and register writes.

Decisions the specification does not state
==========================================

We had to fix the following points to write the models. Each one should be
added to the TURRET-RIP specification (Bids and allocation).

1. Follow-on bids have no priority in the candidate order. The two
   candidates are taken from the VC pointer like any other bids, after the
   urgent VC.
2. A flit that the top masks or does not choose does not count as a loss for
   ``FAIR_BOUND``. Only a bid that passed the mask and was not accepted
   counts.
3. The bound of an urgent VC is checked as the two counts above. A count of
   all urgent grants to other ports at the output, as the specification
   words the bound, would not hold, because the bodies and tails of another
   port's packet can be urgent too and are granted while the urgent head
   waits for that packet's output VC.
4. A watched VC whose front flit is read in a cycle does not become urgent
   in that cycle, even if its count reaches ``URGENT_WAIT`` then. Otherwise
   it would be urgent for its next flit or with an empty FIFO, and it would
   hold the port's urgent VC until a flit of it is read (variant 10).
5. Behind an urgent first candidate the VC pointer moves past a fresh second
   candidate one cycle late, taken from ``bid_q``, in a cycle in which the
   new first candidate is not a fresh bid without urgency (which moves the
   pointer past itself).

Ownership kept per port alone, in place of {port, input VC}, was also tried
in the credit link model and found no error there, because a head always
needs a free output VC. The specification's owner is kept as it stands.

Broken variants and testbench scenarios
=======================================

Each model has a constant ``VARIANT``. ``make model`` runs each nonzero value
and expects an error. Variants 1 to 4 of the allocation model run in its
pipeline configuration, variants 5 to 10 in its starvation configuration and
variants 11 to 13 in its stuck VC configuration.
The state counts of the variants are those explored
before the first error and change a little from run to run, because the
threads race to it. The counterexamples are written below as testbench
scenarios. Cycle numbers follow the specification's pipeline (bid registered
in cycle 3 of a flit, allocation in cycle 4, FIFO read in cycle 5).

.. list-table:: Broken variants
   :header-rows: 1

   * - model
     - VARIANT
     - fault
     - error reported
     - states
   * - credit link
     - 1
     - a single-flit packet takes ownership like a head
     - owner does not match the receiver
     - 59
   * - credit link
     - 2
     - the enable bit loads the counts on every write of 1
     - link credits not conserved
     - 4
   * - credit link
     - 3
     - FIFO reads of a dropped packet raise no pending credit
     - link credits not conserved
     - 58
   * - allocation pipeline
     - 1
     - a follow-on bid is granted without the grant of the cycle before
     - flit sent differs from the flit granted
     - 172
   * - allocation pipeline
     - 2
     - availability is not corrected by the grant register
     - head granted on an owned output VC
     - 108
   * - allocation pipeline
     - 3
     - the VC pointer moves past the first choice of every bid
     - available bid lost too often
     - 513,370
   * - allocation pipeline
     - 4
     - the next packet's head is bid behind an unresolved tail without
       ``bid_spec``
     - flit sent differs from the flit granted
     - 935
   * - allocation pipeline
     - 5
     - a bid without ``bid_spec`` is not masked after a grant of the same
       port and input VC
     - grant for an empty FIFO
     - 781
   * - allocation pipeline
     - 6
     - the urgent VC is not put first but taken and passed by the VC
       pointer like any other
     - urgent flit missed its output VC
     - 26,785
   * - allocation pipeline
     - 7
     - an urgent head with an unresolved bid is not bid again
     - urgent flit missed its output VC
     - 5,010
   * - allocation pipeline
     - 8
     - no second candidate for the output of an urgent first candidate
     - traffic does not drain
     - 6,620
   * - allocation pipeline
     - 9
     - the outputs give urgent bids no priority
     - unmasked urgent bid lost to a bid without urgency
     - 14,325
   * - allocation pipeline
     - 10
     - a watched VC whose front flit is read in the cycle can become urgent
     - urgent VC without a flit
     - 1,459
   * - allocation pipeline
     - 11
     - the watch stays on a VC until its front flit is read or none is
       ready, counts only cycles with a credit hint, and an urgent VC stays
       urgent until its flit is read
     - waiting VC not read within ``STARVE_BOUND``
     - 936,867
   * - allocation pipeline
     - 12
     - no urgency time-out
     - waiting VC not read within ``STARVE_BOUND``
     - 1,371,000
   * - allocation pipeline
     - 13
     - the watch count stands still in cycles without a credit hint
     - waiting VC not read within ``STARVE_BOUND``
     - 1,859,657

L1, single-flit packet and ownership
------------------------------------

Enable port 0 and let it return its credits. The MAC sends a single-flit
packet (type 3) on VC 0, routed minimal to output j, then a head, body and
tail on VC 0 to the same output. Expected at the pins: the single flit leaves
on ``xo<j>`` with VC 0, and the three flits of the next packet follow in
order. With variant 1 the output VC stays owned after the single flit and
the head never leaves.

L2, second write of the enable bit
----------------------------------

After reset, write 1 to ``PORT_CTRL`` of port 0. As soon as the first credit
has left on ``lk0_cr_valid``, write 1 again, then write 0, then write 1 to
bit 0 of ``PORT_ENABLE``. Send no flits. Expected: exactly ``FIFO_DEPTH``
credits for each of the eight VCs on ``lk0_cr_*``, and none after that. With
variant 2 the second write gives every VC ``FIFO_DEPTH`` more credits.

L3, credits of a dropped packet
-------------------------------

Leave the group table entry of the packet's target invalid. The MAC sends a
head, a body and a tail on VC 0. Expected: no flit on any ``xo<j>``,
``DROP_ROUTE`` counts one packet, and three credits for VC 0 come back on
``lk0_cr_*``, so the MAC again holds ``FIFO_DEPTH`` credits for VC 0. With
variant 3 the credits never return.

A1, follow-on bid after a lost bid
----------------------------------

Set ``DOWN_DEPTH`` to 2. Port 0 sends a packet H, B, T on VC 0 to output 0
and single-flit packets on VC 1 to output 1. Port 1 sends a packet of a head
and a tail on VC 0 to output 0. In the model's trace:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - n
     - the top grants port 0's H; output 0 VC 0 is owned by port 0
   * - n+1
     - port 0 reads H; port 1's head is masked (owned)
   * - n+3
     - port 0 bids a VC 1 single as candidate 0 and B as candidate 1; both
       outputs choose port 0, port 0 accepts output 1, and B loses
   * - n+4
     - port 0's follow-on bid for T (``bid_spec``) reaches the top
   * - n+5
     - port 0 reads its FIFO head for whatever was granted in n+4

Expected: the follow-on for T is refused in n+4, because port 0 VC 0 was not
granted in n+3. Port 0 bids B afresh, and output 0 carries H, B and T of
port 0 in order on VC 0 before any flit of port 1. With variant 1 the top
grants T and frees the output VC, port 0 sends B in its place, and port 1's
head may follow straight away. Whether B is candidate 0 or 1 depends on port
0's VC pointer, so the test repeats with the VC 1 flits shifted by one and
two cycles.

A2, grant register and availability
-----------------------------------

Port 0 sends a packet H, B on VC 0 to output 0, and port 1 sends a head on VC
0 to output 0 one cycle later, so that port 0's H is granted in cycle n and
port 1's head is first evaluated in cycle n+1. Expected: port 1's head is not
granted while port 0 owns output 0 VC 0, and no flit of port 1 appears on
``xo0`` VC 0 before port 0's tail. With variant 2 the availability register
of cycle n+1 still shows the output VC free and the top grants port 1's head
into port 0's packet.

A3, starvation through the VC pointer
-------------------------------------

Output 0 and output 1 have credits throughout. Port 0 holds a packet H, B on
VC 0 for output 0 and streams single-flit packets on VC 1 to output 1. Port
1 holds a packet of a head and a tail on VC 0 for output 0. Output 0's
least-recently-granted order has port 0 first.

With the pointer moving past the first choice (variant 3), the pattern
repeats every two cycles: port 0 bids the VC 1 single as candidate 0 and its
VC 0 head as candidate 1, output 0 chooses port 0, port 0 accepts output 1
and keeps its place at output 0, and port 1 loses. In the cycle between,
port 0 bids only the follow-on for B, which moves its pointer past VC 0
again. Output 0 stays idle and port 1 does not send until its head becomes
urgent. In the model port 1's available bid lost 4 times in a row, with the
same two-cycle pattern each time.

Expected: port 1's bid at output 0 loses at most 4 evaluations in a row.
Port 1 bids every other cycle here,
so its head appears on ``xo0`` no later than 11 cycles after its first bid
reaches the top, and output 0 does not stay idle while either port holds a
flit for it.

A4, next packet's head behind a tail
------------------------------------

Port 1 holds output 0 VC 0 with a packet of a head and a tail. Port 0 writes
a single-flit packet S and then a head H on VC 0 for output 0, so that S is
first bid in the cycle in which port 1's tail is granted. Expected: S is
masked in that cycle, the bid for H that follows it carries ``bid_spec`` and
is refused, port 0 bids S afresh, and output 0 carries port 1's tail, S and H
in that order. With variant 4 H is bid without ``bid_spec`` and granted
against S, and port 0 reads S for a grant that the top took as a head.

A5, second bid of an urgent head
--------------------------------

Port 1 VC 0 holds one single-flit packet S for output 0 and is urgent (S has
waited ``URGENT_WAIT`` cycles, for instance behind another port's packet on
output 0 VC 0), and output 0 VC 0 becomes free with credits left. Expected:
S is granted on its first bid there, the bid for S that port 1 has made
again in the same cycle is masked in the next, because the grant register
holds port 1 VC 0, and S appears once on ``xo0``. With variant 5 the second
bid is granted too, and port 1 reads its empty FIFO.

A6, urgent VC behind the VC pointer
-----------------------------------

Port 0 holds a single-flit packet on VC 0 for output 0 that becomes urgent
while its VC pointer is at VC 1, and VC 1 holds a single-flit packet for
output 0 as well. Expected: in the cycle after VC 0 becomes urgent, port 0
bids it as candidate 0 with ``bid_urgent``, and the flit is granted in the
first cycle in which output 0 has a credit for it. With variant 6 port 0
bids VC 1 first, and VC 0's flit misses a cycle in which output 0 had a
credit for it.

A7, urgent head out of step with its output VC
----------------------------------------------

Port 1 holds a head H1 on VC 0 for output 0, which becomes urgent. Port 0
sends single-flit packets and packets of a head and a tail on VC 0 to output
0. The downstream returns a credit in every cycle in which it holds a flit
of output 0. Expected: H1 is bid in every cycle and is granted in the first
cycle in which output 0 VC 0 is free with a credit left. With variant 7 H1
is bid only every other cycle. Its bids reach the top while port 0's packet
owns output 0 VC 0 or while no credit is left, and port 0's flits take the
free cycles between them. In the model, with ``URGENT_MISSES`` raised to 4
to show the pattern, H1 missed 5 of the 12 cycles after it became urgent.

A8, packet that holds the urgent head's output VC
-------------------------------------------------

Port 0 sends a head H on VC 0 to output 0. Once H is granted, a single-flit
packet S on port 0 VC 1 to output 0 becomes urgent, and the tail of H's
packet arrives on VC 0 after that. Expected: S is bid as candidate 0 with
``bid_urgent`` and masked while H's packet owns output 0 VC 0, the tail is
bid beside it as candidate 1 for the same output and granted, and S follows
the tail on ``xo0``. With variant 8 the tail is never bid and port 0 stops
(the drain fails in the model).

A9, urgent bid against the least-recently-granted order
-------------------------------------------------------

Port 0's single-flit packet on VC 1 to output 0 is urgent. Port 1 bids a
single-flit packet to output 0 in the same cycle, without urgency, and is
ahead of port 0 in output 0's least-recently-granted order. Expected: output
0 grants port 0's urgent bid. With variant 9 it grants port 1's.

A10, watched flit read as its count runs out
--------------------------------------------

Port 1's watched VC 0 holds one single-flit packet S, whose count would
reach ``URGENT_WAIT`` in the cycle in which S is read after a grant by the
normal order. Expected: VC 0 does not become urgent and the watch moves on.
With variant 10 VC 0 becomes urgent with an empty FIFO and holds port 1's
urgent VC until another flit of VC 0 is read.

A11, waiting VC beside a VC without a free output VC
----------------------------------------------------

Set ``DOWN_DEPTH`` to 8 and let output 0 return every credit at once. Port 1
sends a head on VC 1 to output 1 and holds back its tail. Port 0 then sends
a single-flit packet S0 on VC 0 to output 1 and a single-flit packet S1 on
VC 1 to output 0, so that port 0's watch is on VC 0 when S1 reaches the
front of its FIFO. Other ports keep output 0 VC 0 owned with packets of a
head and a tail, each head bid as a follow-on behind the last tail. In the
model port 1 does this alone on its VC 0, because its source is not held
back by link credits. At the pins it takes several ports, since one VC
brings at most ``FIFO_DEPTH`` flits per link credit loop. Expected: VC 0 is urgent after
``URGENT_WAIT`` cycles and gives up the watch ``URGENT_WAIT`` cycles later,
VC 1 becomes urgent after another ``URGENT_WAIT`` cycles, and S1 is taken in
the next cycle in which output 0 VC 0 is free, within the specification's
bound beside a VC whose output VC another port's unfinished packet owns.
With variant 11 VC 0 keeps the watch and its urgency until port 1's tail for
output 1 arrives. In the meantime S1 has no urgency and its bids reach the
top only in cycles in which the other ports' packets own output 0 VC 0. In
the model S1 then waited more than 25 cycles (``STARVE_BOUND``).

A12, urgency without a time-out
-------------------------------

The stimulus of A11. Expected as in A11. With variant 12 VC 0 becomes urgent
as it should but stays urgent until port 1's tail for output 1 arrives, and
S1 starves as with variant 11.

A13, stuck VC whose credit hint comes and goes
----------------------------------------------

Port 0 VC 0 sends single-flit packets to output 1, whose receiver holds its
credits so that the hint of output 1 drops for ``HINT_WAIT`` - 1 cycles at a
time, and S1 on port 0 VC 1 meets the traffic at output 0 of A11. Expected: VC 0 holds the watch for at most 2
x ``URGENT_WAIT`` cycles, counted with or without a hint. With variant 13
VC 0's count stands still in the cycles without a hint, the hint comes back
before ``HINT_WAIT`` cycles in a row have passed, and VC 0 holds the watch
for longer than 2 x ``URGENT_WAIT`` cycles, so S1 on VC 1 misses its bound.
