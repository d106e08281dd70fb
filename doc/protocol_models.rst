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
It then builds every broken variant listed below and expects each one to
report an error. Every run prints one line, and the target fails at the end
if any model or variant gave another result than expected. A model that
cannot be generated or compiled stops the target at once. The target is not
part of CI.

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
``bid_prev`` in each port, the port's urgent VC flags (``urgent_vc``), the
grant register (``gnt_valid``, ``gnt_sel``), ``out_q``, the delayed grant that
selects the crossbar, the credit counter and owner of each output VC, the
availability register with its correction by the grant register, both
least-recently-granted orders of each output and the VC pointer of each port.
The inputs of a cycle are one flit written into each port, one credit
returned on each output and, in the starvation configuration, the urgency of
each port's VCs, all chosen freely.

In the first two configurations below the starvation watch is not
modelled. A port without an urgent VC may instead make any VC urgent whose
front flit is in its FIFO and is not read in that cycle, and the same input
may end the urgency of its urgent VC. This covers every watch order, every
value of ``URGENT_WAIT`` and every moment of the holder time-out at once. The
credit hint is not modelled there either, so an urgent VC always holds one
and is always the port's urgent pick. The later configurations model the
watch, the credit hint and the urgent pick of port 0.

Every output has one output VC. In the first two configurations input VC 0 of
both ports goes to output 0, port 1 uses VC 0 only and sends packets of one or
two flits, and port 0 sends single-flit packets on VC 1. A model with urgent
VCs, port 0 VC 1 at either output and long packets on port 0 VC 0 passed 3
million states in five minutes on 2 threads without finishing, so the model
runs in seven configurations, selected by the constant ``CONFIG``:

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
   * - 3, one stuck packet
     - as 2
     - as 2
     - port 0's watch
     - as 2, but port 1 VC 1 sends one packet only
   * - 4, slow credits
     - output 0, single-flit packets
     - output 1, single-flit packets
     - port 0's watch
     - output 0 returns a credit within ``SLOW_SHORT`` cycles, and port 0 VC
       1 must be read within ``SLOW_BOUND_SHORT`` cycles
   * - 5, slow credits
     - as 4
     - as 4
     - port 0's watch
     - as 4 with ``SLOW_LONG`` and ``SLOW_BOUND_LONG``
   * - 6, slow credits beside a stuck packet
     - as 4
     - as 4
     - port 0's watch
     - 4 with the stuck packet of 3, bound ``STUCK_SLOW_BOUND``

The pipeline configuration stands for the RTL as long as no VC has waited
``URGENT_WAIT`` cycles.

Watch and urgent pick
---------------------

From configuration 2 on, port 0 holds the watch as the RTL builds it: the
watched VC, the count of cycles in which its front flit waits and the count
of cycles in a row without a credit hint. Each VC also has its urgent flag,
its ``returned`` flag, its hint of the cycle before (``last_credit``) and its
hold count. Every port has the registered masks that steer the urgent pick
(``hungry`` and the holder), the VCs with a bid in ``bid_prev``
(``prev_select``, granted or not) and the round-robin pointer over urgent
VCs (``urgent_pointer``). The model uses ``URGENT_WAIT``
6 and ``HINT_WAIT`` 3. The hint of an output is its credit counter above
zero, registered once more, because ``cg_credit`` is registered beside the
counter and again in the port. Every VC bids only when the output of its
flit has a hint. Port 1 has no watch and never becomes urgent.

The watch moves to the next VC when the front flit is read, when the VC
holds no flit, when the VC is already urgent, at the count of
``URGENT_WAIT`` - 1, which makes the VC urgent, and in the ``HINT_WAIT``-th
cycle in a row without a hint, unless the VC's ``returned`` flag is set.
That flag is set when the hint is absent in one cycle and present in the
next while the front flit waits, and it is cleared with the urgent flag when
the flit is read or the VC has no flit. The count of cycles without a hint
is held at zero once the flag is set, because it is not read again before
the watch moves on. This keeps the state space smaller and changes no
result.

The urgent pick follows the RTL. It is a VC that was urgent without a hint
in the cycle before (``hungry``), may bid now and has no bid in
``bid_prev`` (round robin among several), else the holder if it may bid. The
holder is a register. While it has a hint it stays, and otherwise the next
urgent VC with a hint that is not read, round robin, becomes the holder for
the next cycle. The pointer moves past every fresh pick and every new
holder. A VC's hold count goes up in each cycle in which it is the holder
with a hint and is cleared when the VC is no longer urgent, so it runs on
while the VC's hint is absent or another VC holds the place. A holder with a
hint at the count of ``URGENT_WAIT`` - 1 loses its urgency. The pick is bid
first and marked ``bid_urgent``, and the head of every urgent VC whose bid
in ``bid_q`` stands is bid again. Behind a first candidate that is hungry or
the holder, the second candidate may be a body or tail for the same
output.

Stuck VC and one stuck packet
-----------------------------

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
port 1 VC 0 holds more than one flit at a time. In configuration 3 port 1 VC
1 starts with the head of its only packet in its FIFO, and its tail may come
at any time or never.

``STARVE_BOUND`` follows from the watch. When a flit reaches the front of VC
1, the watch may have just moved to VC 0, which keeps it for at most
``URGENT_WAIT`` cycles. VC 1 is then urgent after its own ``URGENT_WAIT``
cycles. It holds the place for at most ``URGENT_WAIT`` cycles with a hint
after the cycle in which it becomes the holder, its last urgent bid is
allocated a cycle later and the flit is read in the cycle after that. The
flit therefore waits for at most 3 x ``URGENT_WAIT`` + 3 = 21 cycles. This
rests on port 1 releasing output 0 VC 0 in a cycle in which the urgent bid is
at the top, within those cycles. In the runs of 30 December configuration 3
passes with 18 and fails with 17, and configuration 2, where VC 0 is urgent
beside VC 1, passes with 19 and fails with 18, so the bound is 3 and 2
cycles above the longest wait the model finds.

Slow credits
------------

In configurations 4 to 6 the receivers trade places. Output 0 has
``DOWN_DEPTH`` entries and returns a credit in any cycle in which it holds a
flit, but at most ``SLOW_SHORT`` (5) or ``SLOW_LONG`` (8) cycles after its
last one. A counter of the cycles since that return is part of the state.
Output 1 has ``RATE_DEPTH`` entries and returns every credit in the cycle
after its flit arrives. Port 1 VC 0 sends packets of one or two flits to
output 0 as before, so port 1 takes credits and owns the output VC there
while the hint of VC 1 is absent for longer than ``HINT_WAIT``. Port 1 VC 1
is idle in configurations 4 and 5. In configuration 6 it holds the stuck
packet of configuration 3, so VC 0 can be urgent for ever with a hint that
never drops, beside the slow VC 1.

``SLOW_BOUND`` is 2 x ``URGENT_WAIT`` + 4 x ``SLOW``. A flit that reaches
the front of VC 1 while its hint is absent has no ``returned`` flag, so the
watch may give it up after ``HINT_WAIT`` cycles. Its hint has come back at
most two gaps of ``SLOW`` after it reached the front, and from then on the
watch keeps it. It waits for at most one watch of VC 0 and its own watch, 2
x ``URGENT_WAIT``, and becomes urgent. Port 1's tail may then own the output
VC and take the next credit, and port 1's next head may take the one after
that, before the urgent head takes a third, which adds two more gaps. The
model passes with 31 and 43 cycles for ``SLOW`` 5 and 8 and fails with 30
and 42, so the bound is one cycle above the longest wait at both gaps.
Beside the stuck packet the bound adds one hold of the place by VC 0,
``URGENT_WAIT`` + 1 (``STUCK_SLOW_BOUND``, 39). Configuration 6 passes with
37 as well; lower bounds were not run.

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
       (``DOWN_DEPTH``, or ``RATE_DEPTH`` at the output that returns every
       credit at once); counter, flits in flight and downstream entries sum
       to that depth
   * - fairness
     - in the pipeline configuration, a bid of port 1 at output 0 that
       passes the mask loses at most 4 evaluations in a row (``FAIR_BOUND``)
   * - urgent bid
     - an unmasked urgent bid for an urgent VC's front flit is refused only
       when the output grants another port's urgent bid, and at most
       ``URGENT_LOSSES`` times (``PORTS`` - 1, so 1) while the port has an
       urgent VC
   * - urgent flit in step
     - in the starvation configuration, while a VC is urgent, there are at
       most ``URGENT_MISSES`` cycles (2) in which the output VC is available
       to its front flit (a credit left, the output VC free for a head or
       its own for a body or tail) but the flit has no urgent bid at the top
       and is not granted
   * - bound of the waiting VC
     - from configuration 2 on, the front flit of port 0 VC 1 is read after
       at most ``STARVE_BOUND`` (21), ``SLOW_BOUND_SHORT`` (32),
       ``SLOW_BOUND_LONG`` (44) or ``STUCK_SLOW_BOUND`` (39) cycles in which
       it waits, by configuration
   * - urgent VC
     - an urgent VC always holds a flit
   * - deadlock
     - from every reachable state, a run in which the sources only close
       their open packets, no VC becomes urgent other than by the watch and
       the receivers return every credit at once empties the pipeline within
       32 cycles (``DRAIN_CYCLES``)

Together the two urgent checks give the specification's bound for two
ports. The two cycles allowed without an urgent bid come at the start of an
urgency. The holder is a register, so a VC that becomes urgent with a hint
holds the place only from the next cycle, and its first urgent bid reaches
the top two cycles after it became urgent. With ``URGENT_MISSES`` 1 the
starvation configuration fails (after 475,248 states, run of 30 December),
and with ``URGENT_LOSSES`` 0 it fails on a
loss to the other port's urgent bid (after 13,932 states). The in-step check
assumes that an urgent VC always holds a credit hint and is the port's only
urgent VC, so the later configurations, where neither holds, do not make it.

The deadlock check is a rule that runs this drain on a copy of the state and
then restores it. Rumur's own ``liveness`` check was tried first and did not
finish within ten minutes on this model.

Results
=======

``make model`` ran on 30 December with 4 threads for each verifier, while
a partition build and other jobs kept the machine busy. Every configuration
passes and every broken variant fails. The check runs took 3,517 s, 2,387 s
of it in configuration 1, whose state space grew more than sevenfold when
the model took over the RTL's registered urgent pick. The state counts of
failing runs are those explored before the first error. With the
variants and the builds the target took 80 minutes.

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
     - 17 s
     - no error
   * - allocation pipeline, ``CONFIG`` 0
     - 2
     - 2
     - 611,306
     - 6,772,439
     - 164 s
     - no error
   * - allocation pipeline, ``CONFIG`` 1
     - 2
     - 2
     - 4,770,503
     - 124,970,134
     - 2,387 s
     - no error
   * - allocation pipeline, ``CONFIG`` 2
     - 2
     - 2, output 0 4
     - 1,951,709
     - 11,993,999
     - 350 s
     - no error
   * - allocation pipeline, ``CONFIG`` 3
     - 2
     - 2, output 0 4
     - 473,635
     - 2,534,013
     - 70 s
     - no error
   * - allocation pipeline, ``CONFIG`` 4
     - 2
     - 2, output 1 4
     - 313,126
     - 1,525,903
     - 49 s
     - no error
   * - allocation pipeline, ``CONFIG`` 5
     - 2
     - 2, output 1 4
     - 570,397
     - 2,894,241
     - 95 s
     - no error
   * - allocation pipeline, ``CONFIG`` 6
     - 2
     - 2, output 1 4
     - 2,267,538
     - 10,865,005
     - 385 s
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

* the credit hint ``cg_credit`` and the starvation watch in the first two
  configurations, so there the port bids as if every output VC had a credit
  and the top masks the bid, the time until a VC becomes urgent is not
  checked, and a port never has two urgent VCs;
* from configuration 2 on, the watch of port 1, so the urgent bids of port 0
  never meet another port's urgent bid;
* more than two VCs in a port, so at most two VCs compete for the urgent
  pick and every round-robin among urgent VCs is between two;
* a receiver that holds its credits at output 0 beside the stuck VC in
  configurations 2 and 3, and slow credits at output 1;
* a stuck VC on port 1, and more than one flit in the FIFOs of port 0 and of
  port 1 VC 1, so these VCs make no follow-on bids;
* further packets of port 1 VC 1 in configurations 3 and 6, and any packet
  of it in configurations 4 and 5;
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

Only the granted bid of ``bid_prev`` is kept, with ``prev_select`` for the
VCs of both bids, and the urgent order of each output stands still from
configuration 2 on, where only port 0 has urgent bids. Neither changes a
result.

Decisions the specification does not state
==========================================

We had to fix the following points to write the models. Each one should be
added to the TURRET-RIP specification (Bids and allocation).

1. Follow-on bids have no priority in the candidate order. The two
   candidates are taken from the VC pointer like any other bids, after the
   urgent pick.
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
   stay urgent until a flit of it is read (variant 10).
5. Behind an urgent first candidate the VC pointer moves past a fresh second
   candidate one cycle late, taken from ``bid_q``, in a cycle in which the
   new first candidate is not a fresh bid without urgency (which moves the
   pointer past itself).
6. Each VC has its own hold count. It goes up in every cycle in which the
   VC is the holder with a hint, also when a fresh pick of another VC takes
   the place in that cycle, and is cleared only
   when the VC is no longer urgent. A VC therefore loses its urgency after
   ``URGENT_WAIT`` cycles as holder with a hint in all, however its hint
   comes and goes and however often the place passes to another VC.
7. One round-robin pointer serves both the choice among fresh VCs and the
   choice of a new holder, which is made in a cycle in which the holder has
   no hint and takes effect in the next cycle. It moves past every fresh
   pick and every new holder.
8. A flit that becomes ready while its hint is present has not seen a
   return, and neither has one whose hint comes back in the cycle in which
   it becomes ready.
9. The head of every urgent VC is bid again while its bid in ``bid_q``
   stands, whether or not that bid was the port's urgent first bid.

Ownership kept per port alone, in place of {port, input VC}, was also tried
in the credit link model and found no error there, because a head always
needs a free output VC. The specification's owner is kept as it stands.

Broken variants and testbench scenarios
=======================================

Each model has a constant ``VARIANT``. ``make model`` runs each nonzero value
and expects an error. Variants 1 to 4 of the allocation model run in its
pipeline configuration, variants 5 to 10 in its starvation configuration,
variant 11 in both slow credit configurations without the stuck packet,
variant 13 in the slow credit configuration with ``SLOW_SHORT`` and
variant 14 in the stuck VC configuration and the slow credit configuration
beside the stuck packet. Variant 12 is no longer a fault (see A12). A hold
count that starts again whenever the holder has no hint, as in the RTL up
to commit 2977768, also passes configurations 2, 3 and 6, so the model at
two VCs per port does not show the per-VC count to be needed, and it has no
variant either. The specification's bound beside another urgent VC rests on
it.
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
     - 59
   * - allocation pipeline
     - 1
     - a follow-on bid is granted without the grant of the cycle before
     - flit sent differs from the flit granted
     - 590
   * - allocation pipeline
     - 2
     - availability is not corrected by the grant register
     - head granted on an owned output VC
     - 108
   * - allocation pipeline
     - 3
     - the VC pointer moves past the first choice of every bid
     - available bid lost too often
     - 546,602
   * - allocation pipeline
     - 4
     - the next packet's head is bid behind an unresolved tail without
       ``bid_spec``
     - flit sent differs from the flit granted
     - 166
   * - allocation pipeline
     - 5
     - a bid without ``bid_spec`` is not masked after a grant of the same
       port and input VC
     - grant for an empty FIFO
     - 842
   * - allocation pipeline
     - 6
     - the urgent VC is not put first but taken and passed by the VC
       pointer like any other
     - urgent flit missed its output VC
     - 489,593
   * - allocation pipeline
     - 7
     - an urgent head with an unresolved bid is not bid again
     - urgent flit missed its output VC
     - 8,402
   * - allocation pipeline
     - 8
     - no second candidate for the output of an urgent first candidate
     - traffic does not drain
     - 14,695
   * - allocation pipeline
     - 9
     - the outputs give urgent bids no priority
     - unmasked urgent bid lost to a bid without urgency
     - 9,115
   * - allocation pipeline
     - 10
     - a watched VC whose front flit is read in the cycle can become urgent
     - urgent VC without a flit
     - 982
   * - allocation pipeline, ``CONFIG`` 4
     - 11
     - the watch gives a VC up after ``HINT_WAIT`` cycles without a hint
       even when its hint has come back while the flit waited
     - waiting VC not read within its bound
     - 339,864
   * - allocation pipeline, ``CONFIG`` 5
     - 11
     - as above
     - waiting VC not read within its bound
     - 745,319
   * - allocation pipeline
     - 13
     - the watch count stands still in cycles without a credit hint
     - waiting VC not read within its bound
     - 305,393
   * - allocation pipeline, ``CONFIG`` 2
     - 14
     - a head is bid again only when its bid in ``bid_q`` was the port's
       urgent first bid
     - waiting VC not read within its bound
     - 1,206,498
   * - allocation pipeline, ``CONFIG`` 6
     - 14
     - as above
     - waiting VC not read within its bound
     - 2,306,845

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

A11, waiting flit at an output with slow credits
------------------------------------------------

Set ``DOWN_DEPTH`` to 2 and let output 0's downstream return its credits
slowly, up to ``SLOW`` cycles apart and often two close together. Port 1
sends packets of a head and a tail on VC 0 to output 0, each head bid as a
follow-on behind the tail before it. Port 0 sends a single-flit packet S1 on
VC 1 to output 0, and single-flit packets on VC 0 to an output that takes
them at once. Expected: the hint of S1's output VC drops for longer than
``HINT_WAIT`` cycles between credits, but once it has come back while S1
waits, the watch keeps VC 1, VC 1 becomes urgent ``URGENT_WAIT`` cycles
later, and S1 waits for at most 2 x ``URGENT_WAIT`` + 4 x ``SLOW`` cycles.
With variant 11 the watch gives VC 1 up at every visit, S1 never becomes
urgent, and port 1's tail and the head behind it take each pair of credits,
while S1's bids without urgency reach the top when no credit is left. In the
model the state repeats, so S1 waits for ever.

A12, urgent VC that keeps the pick
----------------------------------

Port 1 sends a head on VC 1 to output 1 and holds back its tail, and output
1 keeps a credit, so port 0 VC 0's single-flit packet S0 for output 1 waits
with a hint and cannot be served. Port 0 VC 1's single-flit packet S1 for
output 0 meets port 1's packets of a head and a tail on VC 0 there, as in
A11 but with credits returned at once. Expected: VC 0 becomes urgent, holds
the urgent pick for ``URGENT_WAIT`` + 1 cycles and loses its urgency, and S1
is urgent by then and waits for at most 3 x ``URGENT_WAIT`` + 3 cycles.
Without the holder time-out VC 0 keeps the place for as long as its hint
stays, but S1's head is bid again without urgency in every cycle and
reaches the top when port 1 releases output 0 VC 0. The model then passes
configurations 2, 3 and 6 (runs of 30 December), so the time-out has no
variant. It stays in the RTL because the specification's bound beside
another urgent VC rests on it.

A13, watch count without a hint
-------------------------------

The stimulus of A11. Expected as in A11. With variant 13 VC 1's watch count
stands still while S1 has no hint, so VC 1 becomes urgent only after
``URGENT_WAIT`` cycles with a hint, and S1 waits longer than the bound.

A14, urgent flit that loses the pick at its output VC's release
---------------------------------------------------------------

This scenario and the next are the counterexamples of variant 14, in which
a head is bid again only when its bid in ``bid_q`` was the port's urgent
first bid, as in the RTL up to commit 2977768. The loops below were read
from the model's traces before it followed the RTL's registered pick. The
traces of variant 14 in the present model end in the same error and were
not written out again.

Port 1 sends packets of a head and a tail on VC 1 to output 1, and output
1's downstream holds its credits for a few cycles at a time, so port 0 VC
0's single-flit packets for output 1 wait and their hint comes and goes.
Port 1 also sends packets of a head and a tail on VC 0 to output 0, which
returns every credit at once, each head bid as a follow-on behind the tail
before it. Port 0 VC 1 holds S1 for output 0. In the model's loop, with
cycle n the one in which VC 0's hint comes back:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - n - 2
     - VC 0 and VC 1 are urgent, VC 1 holds the urgent pick and VC 0 has no
       hint; port 1's packet owns output 0 VC 0
   * - n
     - VC 0's hint comes back, so VC 0 is the pick and is bid first with
       urgency, and S1 is bid as candidate 1 without urgency
   * - n + 1
     - port 1's tail is granted and S1's bid is masked; S1 is the pick
       again but makes no bid, because its bid in ``bid_q`` was not the
       urgent first bid
   * - n + 2
     - output 0 VC 0 is free and S1 has no bid at the top, so port 1's
       next head, bid as a follow-on behind its tail, takes the output VC
   * - n + 3 to n + 5
     - S1 is bid with urgency and masked; in n + 5 port 1's tail loses
       port 1's accept to port 1's head for output 1
   * - n + 5
     - S1's holder count runs out and VC 1 loses its urgency, two cycles
       before port 1's tail is granted
   * - n + 6 on
     - the watch gives VC 0, which holds a new flit, and VC 1
       ``URGENT_WAIT`` cycles each, and the pattern starts again

Expected by the specification: S1 waits for at most 3 x ``URGENT_WAIT`` + 3
cycles. With variant 14 the state repeats (every 22 cycles in the earlier
model), so S1 can wait for ever.

A15, slow urgent flit beside an urgent VC that keeps its hint
-------------------------------------------------------------

The stimulus of A11, and in addition port 1's head on VC 1 owns output 1
with its tail held back, while output 1 returns its credits at once. Port 0
VC 0 then holds the urgent pick with a hint that never drops, loses its
urgency after ``URGENT_WAIT`` + 1 cycles and is urgent again
``URGENT_WAIT`` cycles later. S1 on VC 1 is urgent. In the model's loop:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - n
     - output 0 returns a credit while port 1's tail waits for one
   * - n + 2
     - S1's hint comes back, S1 is the pick and is bid with urgency
   * - n + 3
     - S1's bid is masked, because port 1's packet owns output 0 VC 0, and
       port 1's tail takes the credit; VC 0 is the pick again, and S1 is
       bid again without urgency
   * - n + 4
     - S1 has no bid, because its last bid was not the urgent first bid;
       output 0 returns another credit
   * - n + 5
     - port 1's next head, bid on the hint that is still up, takes the
       credit and the output VC

Expected by the specification: S1 waits for at most ``STUCK_SLOW_BOUND``
cycles. With variant 14 the state repeats (every 17 cycles in the earlier
model), so S1 can wait for ever.
