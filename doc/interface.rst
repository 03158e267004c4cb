Rattlesnake-BC interface specification
======================================

The cluster takes wells on a 64-bit AXI4-Stream slave, returns one result record a well on a 64-bit AXI4-Stream master,
and is configured over a 32-bit AXI4-Lite slave. Everything that can be seen at these ports and registers is given here.

Cluster ports
-------------

=========================  =====  ======  ============  =========================================================
port                       dir    width   clock         notes
=========================  =====  ======  ============  =========================================================
``clk``                    in     1                     core clock, 1,176 ps
``axil_clk``               in     1                     AXI4-Lite clock, 2,352 ps, rising edges on every second
                                                        ``clk`` rising edge
``rst_n``                  in     1                     core reset, active low, asynchronous to the pin
``axil_rst_n``             in     1                     AXI4-Lite reset, active low, asynchronous to the pin
``s_axis_well_tvalid``     in     1       ``clk``
``s_axis_well_tready``     out    1       ``clk``       registered
``s_axis_well_tdata``      in     64      ``clk``
``s_axis_well_tlast``      in     1       ``clk``
``m_axis_call_tvalid``     out    1       ``clk``       registered
``m_axis_call_tready``     in     1       ``clk``
``m_axis_call_tdata``      out    64      ``clk``       registered
``m_axis_call_tlast``      out    1       ``clk``       registered
``s_axil_awvalid``         in     1       ``axil_clk``
``s_axil_awready``         out    1       ``axil_clk``
``s_axil_awaddr``          in     8       ``axil_clk``  byte address, bits 1 to 0 ignored
``s_axil_wvalid``          in     1       ``axil_clk``
``s_axil_wready``          out    1       ``axil_clk``
``s_axil_wdata``           in     32      ``axil_clk``
``s_axil_wstrb``           in     4       ``axil_clk``  byte lanes of a read-write register
``s_axil_bvalid``          out    1       ``axil_clk``
``s_axil_bready``          in     1       ``axil_clk``
``s_axil_bresp``           out    2       ``axil_clk``  OKAY (0) or SLVERR (2)
``s_axil_arvalid``         in     1       ``axil_clk``
``s_axil_arready``         out    1       ``axil_clk``
``s_axil_araddr``          in     8       ``axil_clk``
``s_axil_rvalid``          out    1       ``axil_clk``
``s_axil_rready``          in     1       ``axil_clk``
``s_axil_rdata``           out    32      ``axil_clk``
``s_axil_rresp``           out    2       ``axil_clk``  OKAY (0) or SLVERR (2)
``scan_en``                in     1                     high in the ``shift`` mode, low in ``func``
``scan_in``                in     18                    chain inputs
``scan_out``               out    18                    chain outputs
=========================  =====  ======  ============  =========================================================

Well packet
-----------

A well is one packet of 129 beats on ``s_axis_well``, with TLAST on the last beat only.

========  ===================================================================================
beat      contents
========  ===================================================================================
0         header: bits 15 to 0 the well identifier; bits 63 to 16 are ignored
1 to 128  flow signals, four a beat in flow order: beat ``1 + k`` holds flow ``4k + m`` in bits
          ``[16m + 15 : 16m]``; unsigned Q5.11, ``0x0800`` is one base
========  ===================================================================================

A packet whose TLAST comes before beat 128 is short: the flows it did not carry are taken as zero. A packet without TLAST
on beat 128 is long: the cluster takes its first 129 beats as the well and drops the beats that follow, up to and
including the one with TLAST. Both kinds are flagged in the well's record and counted once in ``ERRORS``.

Result record
-------------

Each well gives one record of 321 beats on ``m_axis_call``, with TLAST on the last beat only. As in AXI4-Stream, TDATA and
TLAST mean something only while TVALID is high. They come from registers without a reset, so after a reset they can be
unknown until the first beat.

===========  =====================================================================================
beat         contents
===========  =====================================================================================
0            header: well identifier (15 to 0), flags (23 to 16), final path metric (47 to 24),
             extensions used modulo 2^16 (63 to 48)
1 to 64      calls, eight a beat: beat ``1 + b`` holds flow ``8b + m``'s call byte in bits
             ``[8m + 7 : 8m]``
65 to 320    predicted signal and residual, two flows a beat: beat ``65 + b`` holds flow ``2b``'s
             predicted signal (15 to 0) and residual (31 to 16), and flow ``2b + 1``'s in 47 to 32 and
             63 to 48
===========  =====================================================================================

The call byte holds the homopolymer call (0 to 8) in bits 3 to 0, and bit 7 is set when the call was filled from the
signal alone because the search did not reach that flow. The predicted signal is unsigned Q5.11 and the residual is the
observed signal less the predicted one, a signed Q5.11 value saturated to 16 bits.

=====  ======================================================================
flag   meaning
=====  ======================================================================
0      short packet
1      long packet
2      the extension budget ended the search before flow 512
7-3    zero
=====  ======================================================================

Records of one engine leave in the order its wells arrived, and the order across engines is free. A record is matched to
its well by the identifier only.

Register map
------------

Addresses are byte offsets. Reads of an address that is not listed return zero with SLVERR, and writes to it are ignored
with SLVERR. Writes to a read-only register are ignored with OKAY.

========  =================  ======  ============  ===================================================================
address   name               access  reset         contents
========  =================  ======  ============  ===================================================================
0x00      ``CTRL``           RW      0x00000000    bit 0 ``ENABLE``: accept new wells; bit 1 ``APPLY``: write 1 to copy
                                                   the shadow parameters to the active set (reads as 0)
0x04      ``STATUS``         RO      0x00000000    bit 0 ``ENABLE`` as set; bit 1 ``BUSY``: a packet is being received
                                                   or the record of an accepted well has not fully left
                                                   ``m_axis_call``
0x08      ``FLOW_ORDER_LO``  RW      0x93939393    nucleotides of flows 0 to 15, flow ``i`` in bits ``2i + 1`` to ``2i``
0x0C      ``FLOW_ORDER_HI``  RW      0x93939393    flows 16 to 31
0x10      ``CARRY_FWD``      RW      0x00000148    carry-forward fraction CF, Q1.15, bits 15 to 0
0x14      ``INCOMPLETE``     RW      0x000000A4    incomplete-extension fraction IE, Q1.15, bits 15 to 0
0x18      ``METRIC_BIAS``    RW      0x00000003    per-flow metric bias, bits 15 to 0
0x1C      ``EXT_BUDGET``     RW      0x00001000    extensions a well, bits 15 to 0
0x20      ``WELLS_IN``       RO      0             headers accepted, modulo 2^32
0x24      ``WELLS_OUT``      RO      0             records completed on ``m_axis_call``, modulo 2^32
0x28      ``ERRORS``         RO      0             malformed packets, modulo 2^32
0x2C      ``ID``             RO      0x42430001    block identifier and version
========  =================  ======  ============  ===================================================================

The default flow order is TACG repeated (T = 3, A = 0, C = 1, G = 2). Registers 0x08 to 0x1C are shadow registers: reads
return the shadow value, and the dispatcher uses only the active set. Bits above a field's width read as zero. CF and IE
are clamped to ``0x8000`` where they are used. ``BUSY`` counts a packet as being received from its header to its TLAST,
including the dropped tail of a long packet, so it can stay set after that well's record has left. It reads set from the
second ``clk`` edge after a header's handshake. It reads clear from the seventh ``clk`` edge after the handshake of the
last beat of the last record, or later while a packet is still being received.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave accepts a write when it has both the address and the data. It raises ``s_axil_awready`` and ``s_axil_wready``
together for one cycle, in the cycle after a cycle in which both valids are high, the two readies are low and either no
write response waits or the waiting one is taken. ``s_axil_bvalid`` rises in the cycle after the write handshake. In the
same way it raises ``s_axil_arready`` for one cycle in the cycle after a cycle in which ``s_axil_arvalid`` is high,
``s_axil_arready`` is low and either no read data waits or the waiting data is taken, and ``s_axil_rvalid`` rises in the
cycle after the read handshake. A write takes effect at the edge of its handshake, and a read returns the values from just
before the edge of its handshake. One read and one write can complete in the same cycle.

Port timing
-----------

Every beat of ``s_axis_well`` lands on a two-entry register slice at the port, and ``s_axis_well_tready`` is a register of
that slice, so a beat offered while it is high is never lost. The beat after a beat with TLAST is a header, and so is the
first beat after a core reset. The slice lets a header in only when every earlier beat has left it, the dispatcher has
sent the two parameter beats of the well before it, ``ENABLE`` is set, some engine has room and no apply is due (below).
Signal beats can be held off within a packet, for example while the flows missing from a short packet before it are sent
as zeros, and ``s_axis_well_tready`` is low in at least the cycle after each beat with TLAST. The dispatcher takes the
header from the slice one cycle after its handshake, and the well gets the parameter set that was active at the handshake.

Each engine has room for two wells. A well's room comes back when the last beat of its record leaves ``m_axis_call``, and a
header that waits for that room is taken on the seventh ``clk`` edge after that beat's handshake at the earliest.

An apply is due from the ``axil_clk`` edge that raises ``s_axil_awready`` until the edge of its write handshake. Because
``s_axis_well_tready`` is a register, it falls one ``clk`` edge after the apply becomes due, so the slice still takes a header on the ``clk``
edge before the apply's handshake when the other conditions hold, and that header gets the old set. No header is taken on
the edge of the handshake or on the one after it, and a header taken later gets the new set. For example, with the
apply's handshake on ``clk`` edge 100, a header can still be taken on edge 99, with the old set, and the next one on edge
102 at the earliest, with the new set.

The counters see their events some cycles after the ports do. An edge *t* below is the ``clk`` edge of the handshake.

===============================================  ===================================================================
event                                            first read of the counter that includes it
===============================================  ===================================================================
header on ``s_axis_well`` at *t*                 ``WELLS_IN`` read with its handshake on *t* + 3 or later
beat that makes a packet short or long, at *t*   ``ERRORS`` on *t* + 3 at the earliest and on *h* + 1 at the latest,
                                                 where *h* is the edge of the next header's handshake
last beat of a record on ``m_axis_call`` at *t*  ``WELLS_OUT`` on *t* + 2 or later
===============================================  ===================================================================

A packet is short at its early TLAST beat and long at its 129th beat without TLAST.

Where requests meet
-------------------

=================================================  ============================================================
case                                               outcome
=================================================  ============================================================
records of several engines ready at once           each slice takes whole records round robin; order is free
header offered in the ``clk`` cycle of an apply    taken after the apply, with the new active set
shadow write, no apply yet                         wells keep getting the active set
read and write of one register in one cycle        the read returns the value before the write
counter read in the cycle of an event              the read returns the value before the event
``ENABLE`` cleared during a packet                 the packet completes; the next header waits
header with ``ENABLE`` low or no engine with room  ``s_axis_well_tready`` stays low until both hold
``APPLY`` and ``ENABLE`` written together           both take effect in the same cycle
=================================================  ============================================================

Resets at the ports
-------------------

``rst_n`` must be held low for at least 6 ``clk`` cycles and ``axil_rst_n`` for at least 3 ``axil_clk`` cycles. Both pins
pass a two-flop synchronizer, so a reset reaches the AXI4-Lite ports on the third ``axil_clk`` rising edge after its pin
falls and the stream ports on the fifth ``clk`` rising edge. A transfer that completes before then is lost with the
reset like any other in flight.

* During a core reset and until every engine has left it, ``s_axis_well_tready`` and ``m_axis_call_tvalid`` are low.
  Wells in the cluster are lost, and no record of them is sent. The register file keeps its contents, and the counters and
  ``STATUS.BUSY`` read zero from the fifth ``clk`` edge after ``rst_n`` falls. The well source must abandon a packet that
  it was sending and start again with a header, and the result DMA must discard a record that it was receiving, because
  the cluster takes the first beat after the reset as a header and never finishes a record it cut.
* During an AXI4-Lite reset ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and
  ``s_axil_rvalid`` are low, and a pending response is lost. ``CTRL`` clears first, so no header is accepted from the
  second ``clk`` cycle after the internal reset begins, and the parameters return to their defaults one ``axil_clk`` cycle later. Wells
  already accepted keep the parameters they captured.

Engine ports
------------

The engine is tested alone as well as in the cluster, so its link is specified here.

=================  =====  ======  ===========================================================
port               dir    width   notes
=================  =====  ======  ===========================================================
``clk``            in     1       1,176 ps
``rst_n``          in     1       synchronous, active low, at least 2 cycles
``well_valid``     in     1
``well_ready``     out    1       registered
``well_data``      in     64
``well_last``      in     1
``call_valid``     out    1       registered
``call_ready``     in     1
``call_data``      out    64      registered
``call_last``      out    1       registered
``scan_en``        in     1
``scan_in``        in     4
``scan_out``       out    4
=================  =====  ======  ===========================================================

An engine well packet has 131 beats, with ``well_last`` on the last.

======  =======================================================================================
beat    contents
======  =======================================================================================
0       flow order, flow ``i`` of 32 in bits ``2i + 1`` to ``2i``
1       CF (15 to 0), IE (31 to 16), metric bias (47 to 32), extension budget (63 to 48)
2-129   flow signals, as beats 1 to 128 of the well packet
130     trailer: well identifier (15 to 0), short flag (16), long flag (17); other bits ignored
======  =======================================================================================

The beat with ``well_last`` is taken as the trailer. Beats after beat 130 without ``well_last`` are dropped. A packet whose
``well_last`` comes on beat 0 or 1 is still one well: the flow order, parameters and flows that it did not carry read as
zero. The cluster never sends such a packet. ``call_data`` and ``call_last`` mean something only while ``call_valid`` is
high, as on the cluster's call stream. The engine
holds at most two wells, one searched and one loaded, and ``well_ready`` stays low while it has no room. Its records
leave on the ``call_`` port in the format above, one at a time and in the order its wells arrived.
