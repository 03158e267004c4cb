Rattlesnake-BC cluster specification
====================================

Rattlesnake-BC calls bases from flow-space signals. A cluster holds eight identical engines (``bc_engine``) around a
thin spine of top logic (``bc_cluster``). Each engine runs a best-first tree search over homopolymer calls for one well at
a time, and the spine hands wells to engines with room and collects their result records. The cluster is built in ASAP7
at 850 MHz as two hardened levels, ``engine`` and ``cluster``, and is replicated four times on the accelerator die.

This document is the reference for the model (``model/bc_model.py``), the RTL and the testbenches. Ports, packet formats
and registers are specified in the interface specification (``doc/interface.rst``).

Main figures
------------

=============================  ===========================  ==========================================
item                           value                        source or derivation
=============================  ===========================  ==========================================
core clock ``clk``             1,176 ps (850 MHz)           SS, 0.63 V, 100 C with 5% OCV
AXI4-Lite clock ``axil_clk``   2,352 ps                     divided by two at the chip level
flows per well                 512                          128 beats of four 16-bit signals
window                         32 positions, 8 state words  four 16-bit fractions a word
``WINDOW_LANES``               4                            positions a cycle; 2 is the fallback
commit depth D                 4 flows                      tail held in every queue entry
longest homopolymer call       8                            keeps the window from overflowing
children per pop               4                            one extension each
extension budget               4,096 a well (default)       register ``EXT_BUDGET``
queue                          16 entries in flops          one insertion and one head a cycle
state slots                    2 banks of 16                two ``fakeram7_128x64``
metric latency                 10 cycles                    last parent word read to queue insertion
=============================  ===========================  ==========================================

Search algorithm
----------------

We describe one well. The model implements exactly this arithmetic, and the RTL must match it bit for bit.

Number formats
~~~~~~~~~~~~~~

* A fraction is unsigned Q1.15: ``0x8000`` is 1.0. ``mul(x, y) = (x * y) >> 15``, truncated. Every fraction in the
  recursion stays at or below ``0x8000`` because truncation only rounds down.
* A flow signal, observed or predicted, is unsigned Q5.11: one base is ``0x0800``.
* A nucleotide is two bits: A = 0, C = 1, G = 2, T = 3. Flow ``f`` uses nucleotide ``n(f) = order[f mod 32]`` of the
  flow order captured with the well.
* The path metric is 24 bits unsigned, lower is better.

Path state
~~~~~~~~~~

A path is a sequence of homopolymer calls, one per flow, from flow 0 up to its frontier ``F`` (flows ``0`` to ``F - 1``
are called). Its state describes the template population over a window of 32 base positions:

``a[i]``
  Fraction of templates that have incorporated exactly the bases before window position ``i`` (i = 0 to 31).
``base[i]``
  Nucleotide of the path's base at window position ``i`` (64 bits in all).
``fill``
  Window position just past the path's last base (0 to 23 between extensions). Positions at or beyond ``fill`` hold no
  base yet.

The root path has ``F = 0``, metric 0, ``fill = 0``, ``a[0] = 0x8000`` and every other ``a[i] = 0``.

In memory a state is eight 64-bit words. Word ``j`` holds positions ``4j`` to ``4j + 3``, position ``4j + k`` in bits
``[16k + 15 : 16k]``. ``base[i]`` sits in bits ``[2i + 1 : 2i]`` of a 64-bit field of the queue entry.

One extension
~~~~~~~~~~~~~

A child of a parent at frontier ``F`` calls ``h`` bases of ``n(F)`` at flow ``F``. Its state follows in four steps.

1. Append the new bases: ``base[fill + m] = n(F)`` for ``m < h``, and ``fill' = fill + h`` (at most 31).
2. Transfer fractions. For each position ``i``:

   * ``t[i] = 0`` if ``i >= fill'``;
   * else ``t[i] = PE = 0x8000 - IE`` if ``base[i] = n(F)`` (incorporation, with incomplete extension ``IE``);
   * else ``t[i] = CF`` if ``F >= 1`` and ``base[i] = n(F - 1)`` (carry-forward);
   * else ``t[i] = 0``.

   ``CF`` and ``IE`` are the captured register values, each clamped to ``0x8000``.
3. Run the recursion in look-ahead form. For word ``w`` with positions ``4w + k`` (k = 0 to 3), fractions ``a_k`` and
   transfers ``t_k``:

   * prefix products ``Q1 = t0``, ``Q2 = mul(Q1, t1)``, ``Q3 = mul(Q2, t2)``, ``Q4 = mul(Q3, t3)``;
   * own terms ``U0 = 0``, ``U(k+1) = mul(U(k) + a_k, t_k)``;
   * with ``C(0) = 0`` entering word 0, the carry at the word's positions is ``c(4w + k) = mul(C(w), Q(k)) + U(k)``
     for k = 1 to 3, and the carry into the next word is ``C(w + 1) = mul(C(w), Q4) + U4``. This last line is the only
     loop from word to word, one 16 x 16 multiply-add.

   Write ``c(4w) = C(w)``. The new fractions are ``a'[i] = c(i) + a[i] - c(i + 1)``, and the predicted signal of flow
   ``F`` is ``P = min(0xFFFF, (c(1) + c(2) + ... + c(32)) >> 4)``. Because ``t[31] = 0``, ``c(32)`` is 0 and the
   population is conserved exactly.
4. Slide the window. If ``fill' >= 24`` the window moves by ``s = (fill' >> 2) - 5`` words (1 or 2), else ``s = 0``.
   Child word ``j`` is the new word ``j + s``, the top ``s`` words are zero, ``base`` moves down by ``4s`` positions (zeros
   enter at the top) and ``fill`` becomes ``fill' - 4s``. Templates in the dropped words lag the frontier by 20 bases or
   more and are lost.

The child's metric is ``clamp(m + ((r * r) >> 14) - BIAS, 0, 0xFFFFFF)`` with ``r = O(F) - P`` as a signed 17-bit
residual, ``O(F)`` the observed signal, ``m`` the parent's metric and ``BIAS`` the captured metric bias. One unit of the
metric is 1/256 of a squared base.

The four children
~~~~~~~~~~~~~~~~~

A popped parent at frontier ``F`` gets the four lengths ``h`` in 0 to 8 whose expected signal lies nearest ``O(F)``. The
expected signal is the linear estimate ``E(h) = L + h * G``, and the children are ordered by ``|O(F) - E(h)|``, with a tie
going to the longer length. Because ``E`` grows with ``h``, the four are always consecutive lengths. Every path keeps its
own ``L`` and ``G`` for this, set when the path is made:

* ``G`` is the fraction of the path's templates in phase, ``(a[fill] >> 8) << 4``, which is the signal that each further
  base adds.
* ``L`` is the lag signal, the signal at the path's frontier flow of the templates behind it. A pop at frontier ``F`` works
  it out once for its four children, from the new fractions ``a'`` below the parent's fill, which every child shares (step 3
  of "One extension" gives them, and they do not depend on the call). With ``s = max(0, fill - 20)``, ``c(s) = 0`` and,
  for ``i`` from ``s`` to ``fill - 1``, ``c(i + 1) = mul(c(i) + a'[i], t[i])``, where ``t[i]`` is ``PE`` if ``base[i] =
  n(F + 1)``, else ``CF`` if ``base[i] = n(F)``, else 0. Then ``L = ((c(s + 1) + ... + c(fill)) >> 8) << 4``.

The root has ``L = 0`` and ``G = 0x0800``.

We cannot take the lengths nearest ``O(F) / 0x800``, because the templates dephase. Incomplete extension leaves templates
behind, so at the default IE only about half are in phase after 150 bases. The signal of a homopolymer of ``h`` bases then
falls well below ``h * 0x800``, while the templates behind add a signal of their own. For example, in a well that calls one
base at every flow but five at flow 140, ``L = 0x03D0`` and ``G = 0x03F0`` at that flow and ``O = 0x1762``. The estimate
gives the children 5, 4, 6 and 3, where the signal alone (2.9 bases) would give 3, 2, 4 and 1 and lose the true call. The
lag signal leaves out templates more than 20 bases behind, which the window drops anyway, and it takes ``a'`` as if every
child kept the whole window. In the model, 16 positions left wrong calls in noise-free wells where 20 did not.

Queue
~~~~~

The queue holds up to 16 paths sorted by metric. A new path goes behind every entry of equal or lower metric, so ties go
to the older entry. When the queue is full, a new path whose metric is at least the last entry's is dropped, and otherwise
the last entry is dropped to make room. Each entry holds the metric, ``F``, the state location (bank, slot), ``fill``,
``base`` and the tail: the calls and predicted signals of flows ``F - 4`` to ``F - 1``, stored by flow number modulo 4 so
that every entry finds flow ``c`` at the same index ``c mod 4``.

State locations
~~~~~~~~~~~~~~~

The state pair holds two banks of 16 slots. A location is held by a queue entry, by a child in flight (reserved and not
yet inserted or dropped) or by the parent being expanded, and is free otherwise. The root sits in bank 0, slot 0.
Children always go to the bank that their parent is not in, each to the lowest free slot, in child order.

Commit
~~~~~~

The commit point ``cp`` counts the flows already committed (0 at the start). Committed calls never change.

Pop rule
~~~~~~~~

A pop takes the head of the queue, the parent ``P`` at frontier ``F``, and does the following in order.

1. End. If ``F = 512``, or the extensions used so far reach the budget, the search ends with ``P`` as the best path
   (see below).
2. Commit. If ``F = cp + 4``, flow ``cp`` is committed with ``P``'s call and predicted signal for it, and every queue
   entry whose frontier is at most ``cp`` or whose call at flow ``cp`` differs is dropped. ``cp`` then grows by one.
3. Reserve. Let ``B`` be the bank opposite ``P``'s. While ``B`` has fewer than four free slots, the worst queue entry held
   in ``B`` is dropped. Four slots are then reserved in ``B``.
4. Expand. The extensions used grow by four, and the four children are computed in child order.

The previous parent's slot is free at the pop. The children enter the queue in child order, but the next pop comes before
the last ones are in: with four lanes the next pop sees the first two children of the current parent and the last two enter
right after it, and with two lanes it sees the first three and the last enters right after it. A child that enters after a
commit (one made by the pop it followed) is dropped if its call at the committed flow differs from the committed call.
The queue is never empty at a pop, because the first child of every parent enters before the next pop.

End of search
~~~~~~~~~~~~~

The best path's remaining tail, flows ``cp`` to ``F - 1``, is committed in order. Flows ``F`` to 511 are then filled from
the signal alone: call ``min(8, (O + 0x400) >> 11)`` with bit 7 of the call byte set, predicted signal ``call << 11``.
The record's metric is the best path's, and its flags say whether the budget ended the search.

A call whose residual keeps ``(r * r) >> 14`` at or below ``BIAS`` costs nothing. So once one more base adds less than
``128 * sqrt(BIAS + 1)`` (0x100 at the default bias, when fewer than about 12% of the templates are in phase), paths that
differ there score alike. The search can then end by the budget and commit either call. At the default parameters this
happens in reads of more than about 410 bases.

Committed values
~~~~~~~~~~~~~~~~

For every flow the result buffers hold a call byte (bits 3 to 0 the call, bit 7 set for a filled flow), the predicted
signal and the residual ``O - P`` saturated to a signed 16-bit value. The residual is recomputed from the flow-vector
buffer at the commit.

Engine
------

The engine is five units around five SRAMs. Every SRAM sits behind a wrapper in ``rtl/common/``, and an assertion in each
wrapper fails on a cycle with a read and a write at once (the macros are single-port) and on an access with an unknown
address.

================================  ====================  =====================================================
unit                              memory                contents
================================  ====================  =====================================================
flow-vector buffer                ``fakeram_256x64``    well ``w`` in words ``128 (w mod 2)`` to ``+127``; word
                                                        ``k`` holds flows ``4k`` to ``4k + 3``, flow ``4k`` in
                                                        bits 15 to 0
phasing recursion                 2 x                   bank ``b``, slot ``s``, word ``j``: macro
                                  ``fakeram7_128x64``   ``(j + b) mod 2``, address ``{b, s, j >> 1}``
residual and metric               none
path queue                        none (flops)          16 entries, about 190 bits each
search controller                 ``fakeram_256x128``   per flow: predicted signal (bits 15 to 0) and residual
                                                        (31 to 16), four flows a word, well halves as above
search controller                 ``fakeram7_256x32``   per flow: call byte, four flows a word
================================  ====================  =====================================================

A state sweep reads the parent's eight words once for each child and writes the child's eight words. With four lanes a word
is read every cycle and the eight reads of a child take eight cycles. With two lanes a word is read every second cycle and
the loop's multiply-add runs once every two cycles, so a child takes 16 cycles. The arithmetic is the same at both settings.

Sweep timing and parity
~~~~~~~~~~~~~~~~~~~~~~~~

Child word ``j`` is written a fixed number of cycles ``L`` after parent word ``j`` is read, whatever the window shift, so
a shifted child's word is held for ``2 - s`` cycles before it is written. ``L`` is 10 with four lanes and 13 with two. It must be even with
four lanes and odd with two, and it cannot be shorter, because a child word shifted by two needs a parent word read two
words later. A slot freed by a dropped child is therefore still being written for up to three cycles at two lanes, which is
harmless: a slot reserved at a pop is first written ``L`` cycles after the next sweep starts.

* Four lanes: reads of one parent fall in the macros ``(j + b) mod 2`` and the child's writes in ``(j + 1 - b) mod 2``, so
  a sweep's reads and writes never meet in one macro. If the next parent lies in the bank still being written, its first
  read is put off by one bubble cycle. The bubble cannot change the search order, because the pop happens before it.
* Two lanes: reads fall in even cycles of a sweep and writes (``L`` odd) in odd cycles, and no bubble is needed.

Latency and pop timing
~~~~~~~~~~~~~~~~~~~~~~

A child's metric reaches the queue exactly 10 cycles after its last parent-word read request. With four lanes child ``k``'s
reads end at ``8k + 7`` cycles after the sweep start, so the children enter at 17, 25, 33 and 41, and the next parent's
first read follows the current parent's last one at 32 (33 after a bubble). The pop, its commit and its victims take the
cycles from 26 to 32, after the second child's insertion and before the third's. With two lanes the children enter at 24,
40, 56 and 72, the pop and its operations fall between 57 and 63, and the next parent's first read is at 64. The queue
takes one operation a cycle, and nothing else touches it in the pop window, so the model's rule (the pop sees the first
two children at four lanes and the first three at two) is exact. The root's state is written at the search start and the
root itself is taken as the first parent without passing through the queue. An assertion in the controller fails if any
insertion comes at another latency.

A child's ``G`` reaches the controller with its metric. The pop's ``L`` is worked out one position a cycle from the first
child's new words, as they leave the recursion, and with four lanes it reaches the controller by cycle 29. The child order
of a parent is worked out in two steps after its pop, the distances at cycle 30 and the order at cycle 31, which is when
the first child's call is needed. So ``L`` is in just in time when the pop takes one of the first two children. With two
lanes ``L`` is in by cycle 31 and the order is worked out at 62 and 63. The controller keeps ``L`` (12 bits) and ``G``
(8 bits) for every state location, and an assertion fails if a parent's pair has not been written since its location was
reserved.

Cycle budget
~~~~~~~~~~~~

With four lanes, 4,096 extensions of eight cycles take 32,768 cycles. Parity bubbles add at most 1,024 (one a pop), the
handover about 50 (the root's state is written while the next well is already in its buffer half), and filling the flows
that the search never reached, four a cycle, at most 128 at the end. That gives at most 33,970 cycles against the 36,000
that the requirements allow. With two lanes an extension takes 16 cycles and there is no bubble, so the bound is 65,536 +
50 + 128 = 65,714 cycles, which is why four lanes is planned.

Both benches print ``FIGURE well_cycles N``. The engine bench gives the largest interval between the header beats of two
consecutive records on the engine's call port under sustained load, which is the search time of the later well plus the
handover. At the cluster's port a record can also wait on the call bus behind other engines' records, each of which takes
about 750 cycles to leave, without holding up its engine's next search. So the cluster bench sends 24 wells that use the
whole budget back to back, with ``m_axis_call_tready`` held high, and gives the mean interval between consecutive records
of one engine on ``m_axis_call``, pooled over the eight engines: the sum over engines of the cycles from the first record to
the last, divided by the sum of their records less one. The bus is never idle while a record waits, so the waits move
between engines but hardly change that sum.

Buffering of wells
~~~~~~~~~~~~~~~~~~

Wells alternate between the two halves of the flow-vector buffer and of both result buffers. A well is loaded into the
half that is not being searched while the other is searched. The search of a well starts when it is loaded, the previous
search has ended and the record of the well two before it has left the engine. The record of a well is read out of its
result half while the next well is searched in the other. The search and the commits have priority on every macro, and the
loader and the record reader wait for a free cycle.

Cluster top
-----------

The spine runs west to east between the two engine rows. The dispatcher and the AXI4-Lite register file sit at its west
end and the merger at its east end. A link slice in each engine column (column ``c`` serves engines ``c`` and ``c + 4``)
carries the well bus and the call bus. Every register on a link is a two-entry register slice with registered ready, so
ready held low or toggled every cycle loses no beat.

Dispatcher
~~~~~~~~~~

The dispatcher takes a header only while ``CTRL.ENABLE`` is set and some engine has room, and gives the well to the
lowest-numbered engine with the most room. Each engine has room for two wells. A well's room comes back when the last beat
of its record leaves ``m_axis_call``, and the credit for it then passes back west through one register in the merger and
one in each link slice. The well stream lands on a two-entry register slice at the port, and ``s_axis_well_tready`` is
one of its registers. The dispatcher holds one captured header at a time, so a header enters the slice only when the
slice is empty, the two parameter beats of the previous well have been sent, ``CTRL.ENABLE`` is set, an engine has room
and no apply is due. The dispatcher takes the header one cycle after its handshake, captures the
active parameter set in that cycle, and sends the engine a 131-beat packet: two parameter beats, the 128 signal beats and a trailer beat with the well identifier
and the packet flags. The header becomes a trailer because the packet's flags are known only at its end.

* A packet whose TLAST comes before its 129th beat is short: the missing signals are sent as zero.
* A packet with no TLAST on its 129th beat is long: its well is sent after the 129th beat, and the following beats up to
  and including TLAST are dropped.

Either way the record is flagged and ``ERRORS`` counts the packet once.

Call bus and merger
~~~~~~~~~~~~~~~~~~~

The call bus runs west to east. Each slice arbitrates whole records round robin among the stream from the west and its two
engines, so every record leaves, but the stream from the west gets one turn in three at each slice. While the bus is busy,
a record of engine 0 or 4 can therefore wait behind many more records than one of engine 3 or 7 (13 when every engine
holds two finished records behind a stalled ``m_axis_call``). Every stage of the bus passes beats in order, so the records
of one engine leave in the order its wells arrived. The merger forwards records on ``m_axis_call`` as they arrive, so the
order across engines is free and each record names its well.

Register file and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameters are written to shadow registers and copied to the active set by ``CTRL.APPLY`` in one ``axil_clk`` cycle. Headers
are held at the port while an apply is due, so every well gets the set that was active at its handshake. The counters of wells in, records out and malformed
packets live in the ``clk`` domain, where each event is registered before it enables its counter's clock gate, so a
count shows one cycle after its event (``WELLS_IN`` and ``ERRORS`` one cycle after the header leaves the port slice). They are read directly, because the clocks are synchronous and only levels cross
between them. Both directions are timed over one ``clk`` period.

Clocks, resets and modes
------------------------

============  ============  ========  =====================================================================
clock         port          period    notes
============  ============  ========  =====================================================================
``clk``       ``clk``       1,176 ps  engines and spine
``axil_clk``  ``axil_clk``  2,352 ps  register file and AXI4-Lite; rising edges aligned with every second
                                      ``clk`` edge
============  ============  ========  =====================================================================

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is high. Setup uncertainty is 35 ps and hold uncertainty 5 ps
at SS and FF, and every cell and net carries 5% OCV (10% on the SRAMs, which have only a typical view).

Resets
~~~~~~

``rst_n`` and ``axil_rst_n`` each pass through a two-flop synchronizer in their own domain, for assertion and release
alike, and every register uses a synchronous reset, because ASAP7's scan flops have no asynchronous reset. A reset pin that
fell just before a clock edge would otherwise reach some synchronous-reset registers in one cycle and others in the next.
While a domain's reset is asserted, every clock gate in it is enabled, so the registers behind a gate reset too. The
synchronized core reset reaches the engines through two register stages in the spine and one in the engine.

=================  ===========================================  ===========================================
reset              clears                                       keeps
=================  ===========================================  ===========================================
``rst_n``          engines, dispatcher, link slices, merger,    register file (shadow and active sets,
                   counters; holds ``s_axis_well_tready`` and    ``CTRL``)
                   ``m_axis_call_tvalid`` low
``axil_rst_n``     ``CTRL`` (enable first), then one            wells in flight, which keep the parameters
                   ``axil_clk`` cycle later the shadow and      they captured; the counters
                   active sets; holds the AXI4-Lite ready and
                   valid outputs low
=================  ===========================================  ===========================================

The enable is cleared one ``axil_clk`` cycle before the active set returns to its defaults. ``s_axis_well_tready`` is a
registered ``clk`` output, so it is still high in the ``clk`` cycle after the enable clears, and a header accepted then
must still see the old parameters.

Minimum lengths: ``rst_n`` low for at least 6 ``clk`` cycles, ``axil_rst_n`` low for at least 3 ``axil_clk`` cycles
(6 ``clk`` cycles), and an engine's own ``rst_n`` low for at least 2 ``clk`` cycles. A synchronous reset needs only one
cycle at every register, but the synchronizer delays it. The AXI4-Lite ports go quiet on the third ``axil_clk`` edge after
the pin falls and the stream ports on the fifth ``clk`` edge, so the pin must stay low until then. Otherwise a transfer
offered in the first cycle after the pin rises would be accepted on the same edge that resets the logic behind the port,
and lost. The AXI4-Lite reset also needs its two steps. After ``rst_n`` rises, ``s_axis_well_tready`` stays low until every
engine has left reset.

Floorplan
---------

The engine is planned at 90 um by 130 um with every port on its south edge, facing the spine. Its macros stand in two
columns flush with the west and east edges, with their pins (all on the macro's left edge) facing the logic between them:
the west column is mirrored. The west column holds the flow-vector buffer at the south end, near the well pins, and the
state pair above it. The east column holds the 256x128 at the south end, near the call pins, and the 256x32 above it.

=======================================  ==============
engine area item                         um2
=======================================  ==============
core, 90 x 130                           11,700
macros (702 + 2 x 361 + 1,404 + 351)     3,180
left for standard cells                  8,520
planned cells after scan, tree, repair   4,800 (56%)
=======================================  ==============

Utilization is standard-cell area over the core less the macros. The width moves by about 1.2 um for every 100 um2 of
cells, and trial synthesis sets it.

The cluster is 390 um by 270 um: two rows of four engines with 10 um channels, the north row as placed and the south row
mirrored about the x axis, so both face the 10 um spine between them. Wells, AXI4-Lite, clocks, resets and scan enter on
the west edge over its middle 60 um, and calls leave on the east edge (120 um up to run c19; the record of the pin-span
trials gives the reason for 60). Engines route M1 to M5 and the top M1 to M7, with
power on M8 and M9.

RTL freeze and outlines
-----------------------

The RTL is frozen at commit 21498f3, the last change to ``rtl/``. That change registers the cluster's counter events
ahead of their clock gates, because ``m_axis_call_tready`` reached a gate enable through 250 ps of wire and missed setup
by 47.6 ps after the cluster's clock tree. Later fixes go into constraints, scripts and the stepping ECO, and the RTL
changes only where a report shows a fault that no script can mend. Each such change is listed here.

The path queue and the metric unit changed after the freeze, because sign-off of run r3 found 3,153 of 6,614 registers
whose next states differ from the RTL, 1,443 of them in the queue. Synthesis had taken the queue's square array of
order bits for a memory, dropped its unused column and repacked the rest into two words of 112 bits, so the netlist
register ``order_q[0][k]`` held the RTL's ``order_q[0][k+1]`` and the check paired the wrong bits. The queue now stores
its 105 order bits as a packed triangle, and the metric unit no longer registers bit 0 of its carry-save rows, which
never reaches the metric. Behaviour and ports are unchanged. On a fresh synthesis the ``rtl`` check pairs every
register and finds no difference (6,424 of 6,618 next states proved, none different in 64 random runs of 20,000
cycles).

The cluster's RTL changed after the freeze for the misses of run c6:

* ``s_axis_well_tvalid`` reached the enables of the dispatcher's clock gates and missed setup by 91.6 ps at SS. The
  well stream now lands on a register slice at the port, as described under Dispatcher.
* ``s_axil_awaddr`` reached 16 clock-gate enables with the least slack of any AXI4-Lite path (+169.7 ps), and
  ``s_axil_araddr`` ran through the decode and a 12-way read multiplexer. Since AXI4-Lite holds address, strobes and data
  from valid to ready, the lane mask, the control and error bits and the read index are decoded into registers in the
  cycle before the handshake, and ``s_axil_arready`` now rises one cycle after ``s_axil_arvalid``.
* The RTL tied every engine's ``scan_in`` low while the flow joined the chains, so equivalence failed on 32 engine
  inputs. The joins are now in the RTL.
* The ``rtl`` check found 20 differing registers and 49 without a partner. Synthesis had taken the dispatcher's credits
  for a memory and regrouped their bits, merged registers that always held equal values (``engine_rst_n`` with the ready
  stage, ``send_short`` with ``send_padding``, the merger's ``credit_valid`` with the counters' record event) and removed
  the call-bus stages' constant column bits. Each is now written once in the RTL, so every RTL register has exactly one
  partner.

The engine's child rule changed after the freeze (DR16), because noise-free wells were called wrongly once the
templates dephase. Each path now keeps its lag signal and in-phase fraction, which a lag recursion
(``bc_lag_signal``), the controller's table of 32 pairs and a two-step child order provide. Synthesis gives 6,664 um2
of standard cells against 5,431 um2 before (+22.7%). The outline stays locked, so the engine's utilization rises from
the planned 56% to about 69% (measured figures in the README).

The engine is 110 um wide in the flow. Its first routed run (r3) has 6,471.5 um2 of standard cells, which is 58.7% of
the core less the macros. At the 56% of the requirements the outlines become:

=========================================  ==================================================
step                                       value
=========================================  ==================================================
core less macros, 6,471.5 / 0.56           11,556 um2
core, plus 3,180.1 um2 of macros           14,736 um2
core width, over a core height of 129.6    113.71 um
engine die width, plus 2 x 0.216 um inset  114.14 um, 114.144 um on the 48 nm M5 pitch
engine die area, 114.144 x 130             14,838.7 um2
cluster die width, 4 x 114.144 + 30        486.576 um
cluster die area, 486.576 x 270            131,375.5 um2
=========================================  ==================================================

Power
-----

Engine supply pins are M5 straps over the M1 and M2 rails, crossing the SRAMs' M4 supply pins. The cluster's grid is on M8
and M9, joined to the engines' M5 pins by via stacks through M6 and M7, with its supply pins on M9. The 2% static IR
budget is split 1% to each level, because their drops add. The SRAMs are counted at 2.0 mW for the 256x128 and 1.2 mW for
each other one.

Test
----

Full scan at both levels, with clock gates whose test enable is ``scan_en``. An engine has four chains. In the cluster,
chain 4 x column + k enters the column's north engine at its chain k from ``scan_in``, continues in the south engine's
chain k, and ends on a tail of clk-domain spine flops before ``scan_out``. The RTL makes the joins through the engines and
the flow adds the tails, sized so that every clk chain holds the same number of flops (3,315 or 3,316 at global
placement). A head flop beside each ``scan_in`` pin was tried in run c17: ``equiv`` and ``rtl`` then found the 16 engine
``scan_in`` inputs of the northern row differing from the RTL with ``scan_en`` at 0, where the head flop passes func data,
and the long wire from the head to the eastern columns still missed setup in func by 30.2 ps; the heads were taken out
again. Chain 16 holds the rest of the clk-domain spine flops and chain 17 the ``axil_clk`` ones, 18 chains in all. The reset synchronizers stay out of the chains, and no chain ends on a synchronizer's first
stage.

The long chain wires, from each ``scan_in`` pin along the spine to its north engine and from each engine chain's tail to
its end flop beside the ``scan_out`` pins, carry planned repeaters (BUFx12f at most 60 um apart) in place of the buffers
that placement's repair puts there. In run c17 repair had left 21 BUFx2 about 15 um apart on one of them, and flat timing
missed func setup by 40.4 ps on it. Run c18's placement estimates 8 repeaters and 518 ps from the west edge to engine 3
(scan_in[12]), against 1,007 ps required there.

Ports
-----

Every port buffer stands in the row nearest its pin, and each output port is driven by a BUFx12f there. In run c17 the
port buffers stood where global placement had put them, up to 116 um from their pins, and four output ports ended over
the 120 ps limit after the post-route repair (``m_axis_call_tdata[10]`` at 143.5 ps). Run c18's placement estimates
43 ps at that port.

Stepping
--------

The second stepping tightens hold uncertainty to 10 ps and the transition limit to 90 ps, as an ECO on the routed
databases that touches at most 3% of each level's instances. The base therefore repairs hold to a margin of at least 5 ps
and transitions to 90 ps, although its own limit is 120 ps, and every base run records its count of nets above 90 ps
against that allowance. Room for the ECO is kept around the queue and along the SRAM pins.
