Interface
=========

The normalizer has two streaming buses of the same shape, a register port on its own clock, and scan. This page gives everything that can be seen at the pins, and the outcome wherever two requests can meet on one address or resource. The behaviour of a slot is given in the specification, section Operation, and every rule there is visible through the buses described here.

Ports of ``tsn_top``
--------------------

=================  =====  =====  ==========================================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================================
``core_clk``       in     1      Core clock, 893 MHz in ``func``, 100 MHz in ``shift``
``core_rst_n``     in     1      Core reset, active low, asserted asynchronously
``seg_valid``      in     1      Segment bus beat valid
``seg_ready``      out    1      Segment bus beat accepted
``seg_desc``       in     64     Segment descriptor, read on the first beat of a segment
``seg_data``       in     256    Payload, byte 0 of the beat in bits 7:0
``seg_last``       in     1      Last beat of a segment
``rel_valid``      out    1      Release bus beat valid
``rel_ready``      in     1      Release bus beat accepted
``rel_desc``       out    64     Verdict descriptor, valid on the first beat of a release
``rel_data``       out    256    Released payload, byte 0 of the beat in bits 7:0
``rel_last``       out    1      Last beat of a release
``reg_clk``        in     1      Register clock, 100 MHz, asynchronous to ``core_clk``
``reg_rst_n``      in     1      Register-port reset, active low, asserted asynchronously
``reg_req``        in     1      Request, four-phase handshake
``reg_ack``        out    1      Acknowledge
``reg_write``      in     1      1 for a write, 0 for a read
``reg_addr``       in     12     Word address
``reg_wdata``      in     32     Write data
``reg_rdata``      out    32     Read data, valid while ``reg_ack`` is 1 after a read
``scan_en``        in     1      Scan shift enable
``scan_mode``      in     1      Test mode, holds every clock gate open
``scan_in``        in     20     Scan chain inputs
``scan_out``       out    20     Scan chain outputs
=================  =====  =====  ==========================================================

A transfer on either streaming bus takes place in a ``core_clk`` cycle in which both valid and ready are 1. The sender holds valid, descriptor, data and last stable until the transfer. Ready may rise and fall in any cycle.

Segment descriptor
------------------

======  ========  ==================================================
Bits    Field     Meaning
======  ========  ==================================================
31:0    seq       Sequence number of the first payload byte
41:32   length    Payload bytes, 0 to 1023
51:42   slot      Flow slot; bits 51:50 select the bank
63:52   host      Host index, the row of the policy table
======  ========  ==================================================

The first beat of a segment is the first beat after reset or after a beat with ``seg_last`` set. A segment carries ``max(1, ceil(length / 32))`` beats. Payload byte ``i`` of the segment is byte ``i mod 32`` of beat ``i / 32``. Bytes beyond the length in the last beat are ignored.

Framing follows ``seg_last`` alone. A segment whose beat count differs from its length is a framing error. If ``seg_last`` comes early, the missing beats are taken as zero bytes. If it comes late, the beats after the expected last beat are accepted and discarded. In both cases the segment is otherwise processed as its descriptor states, the framing counter counts it once, and an extra verdict of length 0 with the FRAMING flag and the segment's slot and seq follows the segment's own verdict (see the specification, section Verdicts).

Verdict descriptor
------------------

======  ========  ==================================================
Bits    Field     Meaning
======  ========  ==================================================
31:0    seq       Sequence number of the first released byte, or the segment's seq when nothing is released
41:32   length    Released bytes, 0 to 1023
51:42   slot      Flow slot, as in the segment descriptor
63:52   flags     Verdict flags, below
======  ========  ==================================================

A release carries ``max(1, ceil(length / 32))`` beats, packed from byte 0 of the first beat. Bytes beyond the length in the last beat are 0, and a release of length 0 is one beat of zeros.

=====  ======  ============  =========================================================================
Flag   Bit     Name          Set when
=====  ======  ============  =========================================================================
0      52      OPENED        the segment opened a closed slot at its own seq
1      53      TRIMMED       bytes below the next expected number were removed from the segment
2      54      DUPLICATE     no byte of the segment lies at or above the next expected number
3      55      BUFFERED      the segment was stored out of order (length 0 verdict)
4      56      RELEASE_BUF   the verdict releases a buffered range, not a segment
5      57      OVERLAP       some bytes of the segment overlapped buffered data
6      58      MISMATCH      an overlapped byte differed from the buffered byte, with compare enabled
7      59      FAVOR_NEW     OVERLAP is set and the host's policy is favor-new
8      60      DROP_RANGES   the segment was dropped because it needed a fifth range
9      61      DROP_SPACE    the segment was dropped because the allocator had no run for it
10     62      FRAMING       extra verdict of a segment with a framing error
11     63      EMPTY         the segment had length 0 and changed nothing
=====  ======  ============  =========================================================================

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds all of them until ``reg_ack`` rises. It then lowers ``reg_req``, and ``reg_ack`` falls after that. Read data is valid on ``reg_rdata`` while ``reg_ack`` is 1. Every access is acknowledged, including one to an unmapped address, which reads 0 and ignores writes. ``reg_ack`` rises only after the access has taken effect in the core: a write is in the table or register, and a slot command has updated the slot's context.

The time to ``reg_ack`` follows from the two synchronizers of the handshake and the work in the core, which the specification, section Register access, gives in ``core_clk`` edges. In ``func``, count the ``reg_clk`` edge that first samples ``reg_req`` high as the first. The request reaches the core at the second edge, and ``reg_ack`` rises at the third edge after the core has acknowledged. ``reg_ack`` therefore rises at the fifth edge when the core's acknowledge comes less than one ``reg_clk`` period after the request reached the core, less the flop and wire delays, and at the sixth edge when it comes later. The core acknowledges at the phase p from the request to the first ``core_clk`` edge that takes it, plus two ``core_clk`` periods of synchronizer, plus the core's own edges that the specification gives. p lies between 0 and one ``core_clk`` period (1.12 ns). A first sample misses only when the request changed just before that edge, and p is then one period. The table gives the edge for a block out of reset and idle. A sample in the register half that misses adds one ``reg_clk`` period. After ``reg_req`` falls, ``reg_ack`` falls at the second edge, counting the edge that first samples ``reg_req`` low as the first.

=============================================================  ===================================================================================
Access                                                         ``reg_ack`` rises at
=============================================================  ===================================================================================
STATUS, CMD_SEQ, CMD, the top's counters, unmapped address     The fifth edge, also for every write other than a POLICY write or a slot command
POLICY read                                                    The fifth edge, later while segment lookups hold the policy table
BANK counter read                                              The fifth edge, because the core acknowledges it seven ``core_clk`` periods plus p after the request, at most 8.96 ns.
CONTEXT read                                                   The fifth edge when p is below about 1 ns, less the flop and wire delays, because the core acknowledges it eight ``core_clk`` periods plus p after the request. The sixth edge otherwise, which includes every first sample in the core half that misses, and later while the bank's table loop is busy.
POLICY write                                                   The fifth edge, later while segments hold the policy table (specification, section Register access)
Open or close command                                          The sixth edge, later while the bank holds the command
=============================================================  ===================================================================================

The master must lower ``reg_req`` while ``reg_rst_n`` is asserted. After ``reg_rst_n`` is released, the port ignores ``reg_req`` until it has sampled it low once, so a request that was held through the reset is never executed a second time. An access that a reset interrupted has taken effect or not, and software must read back its target to tell which. A bank read or slot command that ``reg_rst_n`` interrupts still finishes in its bank, and the first access after the release waits for it, so its ``reg_ack`` can come late while that bank is stalled. An access never takes the completion of an interrupted one as its own.

Register map
------------

Addresses are word addresses. Counters are 32 bits, count up from 0 after the core reset, wrap, and ignore writes.

==============  ===========  ======  ========================================================================
Address         Name         Access  Contents
==============  ===========  ======  ========================================================================
0x000-0x0FF     POLICY       RW      Word ``n`` holds hosts ``16n`` to ``16n+15``, bits ``2i+1:2i`` for host ``16n+i``. Bit 0 of a host selects favor-new, bit 1 enables the compare. Reset value 0xAAAAAAAA.
0x100           STATUS       RO      Bit 0 is 1 when the core is out of reset and the table sweep has finished.
0x101           CMD_SEQ      RW      Sequence number used by an open command. Reset value 0.
0x102           CMD          RW      A write issues a slot command: bits 9:0 slot, bits 17:16 opcode (1 open at CMD_SEQ, 2 close, 0 and 3 do nothing). Reads return the last value written.
0x110           SEGMENTS     RO      Segments accepted on the segment bus, counted at the handshake of a segment's first beat
0x111           FRAMING      RO      Segments with a framing error, counted before the FRAMING verdict leaves
0x112           VERDICTS     RO      Verdicts sent on the release bus, counted at the handshake of a release's first beat
0x120-0x13F     BANK         RO      Bank ``b`` counter ``k`` at ``0x120 + 8b + k``, below
0x800-0xFFF     CONTEXT      RO      Bank ``b``, slot ``s``, word ``w`` at ``0x800 + 512b + 2s + w``, below
==============  ===========  ======  ========================================================================

=====  ===========  ==================================================================
k      Counter      Counts
=====  ===========  ==================================================================
0      VERDICTS     verdicts that the bank produced
1      RELEASES     verdicts with RELEASE_BUF
2      DUPLICATES   verdicts with DUPLICATE
3      BUFFERED     verdicts with BUFFERED
4      DROP_RANGES  verdicts with DROP_RANGES
5      DROP_SPACE   verdicts with DROP_SPACE
6      MISMATCHES   verdicts with MISMATCH
7      OCCUPANCY    payload-buffer beats in use now (a level, not a count)
=====  ===========  ==================================================================

Counters 0 to 6 count a verdict when the bank queues it for output, in verdict order, so a read can fall inside a release chain. OCCUPANCY follows the decisions.

======  ======================================================================================
Word    Contents of a CONTEXT read
======  ======================================================================================
0       Next expected sequence number N of the slot
1       Bit 0 valid (slot open), bits 15:8 duplicates, bits 23:16 buffered, bits 31:24 drops
======  ======================================================================================

The per-slot counters in word 1 are 8 bits, wrap, and return to 0 when the slot is opened or closed. Bits 7:1 of word 1 always read 0. A closed slot reads N and the counters as they were left. After the core reset's sweep every slot reads N = 0 and word 1 = 0.

Requests that meet
------------------

=============================================================  ==========================================================================================================
Requests                                                       Outcome
=============================================================  ==========================================================================================================
Policy write against the lookup of the same host               A segment whose first beat is accepted after ``reg_ack`` rose uses the new value. One accepted before ``reg_req`` rose uses the old value. For one in between the order is free.
Context read against a segment of the same slot                The read returns the row as it was before or after that segment's decision, never a mix. The order is free.
Slot command against segments in flight                        Segments whose first beat is accepted before ``reg_req`` rose are decided before the command. Segments whose first beat is accepted after ``reg_ack`` rose are decided after it. For one in between the order is free.
Slot command against a buffered range being released           The command is decided after the release has been decided, because a chain of releases finishes before the bank decides anything else.
Four banks with verdicts ready                                 Verdicts of one bank keep their order. The release arbiter grants one whole release at a time, round robin among the banks whose next release is ready when it grants. While ``rel_ready`` is low it grants ahead into its output registers. Apart from that, the order between banks at the pins is free.
Register access during the table sweep                         The access waits, and is acknowledged after the sweep.
Segment bus during reset and sweep                             ``seg_ready`` and ``rel_valid`` are 0 from at most four ``core_clk`` cycles after the assertion of ``core_rst_n``, because the reset is retimed before synchronous logic reads it. ``seg_ready`` stays 0 until the sweep has finished and rises at the 266th ``core_clk`` edge after the release, counting the first edge that samples ``core_rst_n`` high as the first.
=============================================================  ==========================================================================================================

Bank ports of ``tsn_bank``
--------------------------

The bank is placed four times under the top. Its ports face the top's spine, and every port is registered next to its pin.

=================  =====  =====  ==========================================================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================================================
``core_clk``       in     1      Core clock
``core_rst_n``     in     1      Reset from the top, already synchronized and registered; synchronous
``in_valid``       in     1      Input transfer valid
``in_ready``       out    1      Input transfer accepted. It is 0 during reset and until the bank's 256-cycle sweep has finished
``in_kind``        in     2      0 segment, 1 open, 2 close, 3 framing report, held on every beat
``in_desc``        in     64     Segment descriptor on the first beat; seq and slot for a command or report
``in_policy``      in     2      The host's policy bits, on the first beat of a segment
``in_data``        in     256    Payload beat
``in_last``        in     1      Last beat; always 1 for a command or report
``out_valid``      out    1      Released beat valid
``out_ready``      in     1      Released beat accepted
``out_data``       out    256    Released beat, packed from byte 0, zero beyond the length
``out_last``       out    1      Last beat of a release
``out_dvalid``     out    1      Verdict descriptor valid
``out_dready``     in     1      Verdict descriptor accepted
``out_desc``       out    64     Verdict descriptor
``rb_read``        in     1      One-cycle read request of the register sideband
``rb_addr``        in     10     Bit 9 clear: context slot ``rb_addr[8:1]``, word ``rb_addr[0]``. Bit 9 set: counter ``rb_addr[2:0]``
``rb_rvalid``      out    1      One-cycle pulse with the read data
``rb_rdata``       out    32     Read data
``rb_cmd_done``    out    1      One-cycle pulse when an open or close command has written the slot's row. On an idle bank it is set at the fourth edge after the command's input handshake, which is edge 0.
``scan_en``        in     1      Scan shift enable
``scan_mode``      in     1      Test mode
``scan_in``        in     4      Scan chain inputs
``scan_out``       out    4      Scan chain outputs
=================  =====  =====  ==========================================================================

A segment on the input channel is exactly ``max(1, ceil(length / 32))`` beats long, because the top pads and cuts it. The k-th verdict descriptor on ``out_desc`` belongs to the k-th group of beats on ``out_data``, a group ending with ``out_last``. The top holds at most one ``rb_read`` outstanding, and it registers ``rb_rvalid`` and ``rb_rdata`` in a stage for each bank before its register core reads them. A command is one beat and produces no beat and no descriptor. A framing report is one beat and produces its verdict with one beat of zeros.
