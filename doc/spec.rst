Specification
=============

The normalizer sits between the connection tracker and the inspection engine of one 200 GbE port, and the intrusion-prevention ASIC carries eight of them. It takes TCP segments as they arrive, removes bytes that were already delivered, and holds out-of-order segments until the gap before them is filled. Every retransmitted byte that overlaps buffered data is compared with it, the destination host's policy decides which copy stands, and every segment leaves with a verdict descriptor.

The block is built in ASAP7 and runs at 893 MHz. A minimum-size frame at 297.6 Mpps then takes three cycles, and one 32-byte beat moves each way in every cycle. The design has two levels. ``tsn_top`` holds the input stage, the dispatcher, the policy table, the release arbiter with its staging buffer and the register port, and it places four copies of the flow bank ``tsn_bank``. Each bank holds 256 of the 1,024 flow slots with their tables, payload buffer and compare logic.

Interfaces
----------

You will find the ports of both levels, the segment and verdict descriptors, the verdict flags, the register map and the outcome wherever two requests meet on one address or resource on the Interface page. This page gives the behaviour behind those ports and the implementation that carries it. What the neighbouring blocks and the chip must do is stated in the integration notes.

Operation
---------

Slot state
~~~~~~~~~~

Each of the 1,024 flow slots (256 in each bank) holds a valid bit, the next expected sequence number N, three 8-bit event counters, and up to four buffered ranges. A range has a start sequence number r, a length M of 1 to 1023 bytes, and a run of payload-buffer beats. Byte x of a range is stored in lane ``x mod 32`` of beat ``first + (((x - r) mod 2^32 + (r mod 32)) >> 5)``, which also holds for a range that crosses 2^32, so a range of M bytes takes ``((r mod 32) + M + 31) / 32`` beats. The ranges of a slot never overlap each other and every range starts above N, that is ``(r - N) mod 2^32`` is between 1 and ``2^31 + 1022``. The upper bound is above 2^31 because a stored segment near the top of the window can trim the head of a range to its own end.

All sequence arithmetic is modulo 2^32. The offset of x from y is ``(x - y) mod 2^32`` read as a signed 32-bit number. A segment X = [s, s + L) overlaps a range R = [r, r + M) when ``(s - r) mod 2^32 < M`` or ``(r - s) mod 2^32 < L``.

Each bank decides the operations on its input channel one at a time, in the order in which they arrive. Everything that a bank sends, descriptors and beats, follows from that order alone, so a reference model that takes the bank's operations in order gives the bank's exact output.

Segments
~~~~~~~~

A segment of length 0 changes no state. It leaves with a verdict of length 0, its own seq and the EMPTY flag, whether its slot is open or closed.

A segment with payload is decided in these steps.

1. If the slot is closed, it is opened at the segment's seq: N = s, the counters are cleared, and the verdict gets OPENED.
2. The offset ``d = offset(s, N)`` is computed. If ``d < 0`` and ``-d >= L``, the segment is a duplicate: it leaves with length 0, its own seq and DUPLICATE, and nothing else changes. If ``d < 0`` and ``-d < L``, the first ``-d`` bytes are trimmed, s becomes N, L becomes ``L + d``, and the verdict gets TRIMMED.
3. If s = N after step 2, the segment is in order and is released at once (below).
4. Otherwise ``d > 0`` and the segment is stored (below).

An in-order segment X = [N, N + L) is released with seq N and length L. Each released byte that lies in a buffered range is an overlapped byte. With favor-old the buffered byte is released, and with favor-new the segment's byte is released. If the compare is enabled and any overlapped byte differs, the verdict gets MISMATCH. Any overlapped byte sets OVERLAP, and OVERLAP with favor-new sets FAVOR_NEW. N then becomes N + L. Every range that starts inside X and ends at or below the new N is freed. A range that starts inside X and ends above the new N is trimmed to start at the new N. Ranges that start at or above the new N are not touched. Then, while some range starts exactly at N, that range is released as a verdict of its own, with seq r, length M, the flag RELEASE_BUF and its stored bytes, N becomes r + M and the range is freed. This chain of releases finishes before the bank decides its next operation.

A stored segment X = [s, s + L) with ``d > 0`` is compared against every range that it overlaps.

* If X lies wholly inside one range R, nothing new is stored. With favor-new the segment's bytes replace R's bytes in the buffer, and with favor-old R is unchanged.
* Otherwise X becomes a new range of its own. Every range that lies wholly inside X is freed. A range that X overlaps at its head is trimmed to start at s + L, and a range that X overlaps at its tail is trimmed to end at s. Where X overlapped buffered bytes, the new range holds the buffered bytes with favor-old and the segment's bytes with favor-new. The new range takes a run of beats from the allocator.
* The segment is dropped with DROP_RANGES, and nothing changes, if the new range would make five ranges after the freed ones are removed. Otherwise it is dropped with DROP_SPACE, and nothing changes, if the allocator has no run for it. When both hold, the verdict carries DROP_RANGES alone.

A stored segment's verdict has length 0, its own seq, and BUFFERED together with OVERLAP, MISMATCH and FAVOR_NEW as above. A dropped segment's verdict has length 0, its own seq and its drop flag only, with no compare. Bytes of a dropped segment are lost, and the sender retransmits them.

The slot's duplicates counter counts DUPLICATE verdicts, its buffered counter BUFFERED verdicts, and its drops counter DROP_RANGES and DROP_SPACE verdicts.

Allocator
~~~~~~~~~

Each bank has a payload buffer of 256 beats, an occupancy bitmap with one bit per beat, and a next-fit pointer P that is 0 after reset. To allocate k beats, the allocator takes the lowest i from P to 256 - k for which beats i to i + k - 1 are all free. If there is none, it takes the lowest such i from 0 upwards. A run never wraps past beat 255. On success the beats are marked used and P becomes ``(i + k) mod 256``. If no run is found, the segment is dropped and P is unchanged. The allocation of a segment sees only the beats freed by operations decided before it, not those that its own decision frees. Beats are freed when the decision that frees them is made. A range that is trimmed, at its head or at its tail, frees at that decision every beat that it no longer touches, and a range that is freed or released frees all of its beats.

Slot commands
~~~~~~~~~~~~~

Slot commands are written through the register port, and the dispatcher inserts each one into its bank's operations in place of a segment. Open sets the slot valid with N equal to CMD_SEQ, frees all of its ranges and clears its counters. Close clears the valid bit, frees all ranges and clears the counters. Neither produces a verdict. ``reg_ack`` rises only after the bank has written the slot's row.

Verdicts
--------

Every segment accepted on the segment bus produces exactly one verdict of its own, each release of a buffered range produces one more, and a segment with a framing error produces one extra verdict of length 0 with FRAMING, its own seq and slot. The extra verdict is decided right after the segment, so it follows the segment's own verdict and any releases that the segment started. Verdicts of one bank leave in the order in which the bank decided them.

The table lists every kind of verdict with the fields and flags that it can carry. The slot field is always the segment's slot, and s is the segment's seq. OVERLAP, MISMATCH and FAVOR_NEW follow the rules of section Operation, and MISMATCH or FAVOR_NEW never appears without OVERLAP.

================================  ===  ======  =========================  =====================================
Verdict                           seq  length  Always set                 Can also be set
================================  ===  ======  =========================  =====================================
Segment of length 0               s    0       EMPTY                      none
Segment that opens a closed slot  s    L       OPENED                     none
Duplicate                         s    0       DUPLICATE                  none
In-order segment                  N    L       none                       TRIMMED, OVERLAP, MISMATCH, FAVOR_NEW
Stored segment                    s    0       BUFFERED                   OVERLAP, MISMATCH, FAVOR_NEW
Dropped segment                   s    0       DROP_RANGES or DROP_SPACE  none
Release of a buffered range       r    M       RELEASE_BUF                none
Framing report                    s    0       FRAMING                    none
================================  ===  ======  =========================  =====================================

For an in-order segment, N and L are the values after trimming. A segment that opens its slot carries no other flag, because the slot then has N equal to the segment's seq and holds no range. A verdict of length 0 is sent as one beat of zeros.

Pipeline
--------

Units
~~~~~

========================  =====  ============================================================================================
Unit                      Level  Contents
========================  =====  ============================================================================================
Input stage               top    Pin registers, spacing of segment starts to three cycles, beat count against length
Dispatcher                top    Bank select, policy read, insertion of slot commands, spine registers above each bank
Policy table              top    One 256x32 macro, register access in free cycles
Release arbiter           top    Spine registers, round robin over the banks, descriptor queue, staging buffer, pin registers
Register port             top    Four-phase handshake, synchronizers, control and status, bank register sideband
Context table             bank   One 256x64 macro with N, the valid bit and the slot counters
Interval table            bank   Two 256x128 macros, four range entries of 64 bits for each slot
Overlap unit              bank   Offset compares of a segment against N and four ranges, classification, new row
Buffer allocator          bank   256-bit occupancy bitmap in flops, next-fit search
Payload buffer            bank   Two 256x128 macros, 256 beats
Byte aligner and compare  bank   Funnel to sequence alignment, overlap compare and merge by policy, funnel back to lane 0
Release scheduler         bank   Ordered queue of cut-through segments and buffer releases
========================  =====  ============================================================================================

A range entry holds the start (32 bits), the length (10 bits), the first beat (8 bits) and a valid bit. Its beat count follows from the start's lane and the length, as in section Slot state. The compare width ``CMP_BYTES`` may be 16 or 32 bytes a cycle and is planned at 32. It is set after the first synthesis to bring the bank nearest its planned size. Macros, bitmap, tables and pipeline depth do not depend on it.

Cycles and latency
~~~~~~~~~~~~~~~~~~

Latency is counted from the handshake of a segment's first beat on the segment bus to the handshake of its first released beat on the release bus. Each row of the table is one register stage. The first beat enters the stage of a row at the clock edge of that row, where edge 0 is the edge of its handshake, and the work column names the logic in front of the stage.

====  =====  =========================================================
Edge  Level  Work
====  =====  =========================================================
0     top    Input pin registers
1     top    Decode, bank select, policy read
2     top    Spine register above the bank
3     bank   Port registers
4     bank   Context and interval rows read
5     bank   Compares on the macro outputs
6     bank   Decision, row write-back, release command
7     bank   Byte aligner
8     bank   Port registers
9     top    Spine register above the bank
10    top    Arbiter and cut-through mux into the output pin registers
====  =====  =========================================================

The output pin registers take the first released beat at edge 10. With ``rel_ready`` high its handshake falls on edge 11. An in-order segment without overlap or contention therefore leaves 11 cycles after it arrived, one cycle inside the bound of 12 in the requirements, section Known risks. If you add a stage to this path, it uses up the spare cycle.

Table loop
~~~~~~~~~~

A slot's rows are read at edge 4, the compares on the macro outputs are registered at edge 5, and the decision writes the rows back at edge 6. A segment of the same slot that starts three cycles later reads at edge 7, after the write. The loop therefore closes through the macros and needs no bypass.

The bank holds its table reads at least three cycles apart where it issues them. Spacing at the input stage alone is not enough, because the skid registers of the spine and port stages close the gaps while the bank holds ``in_ready`` low. Every update that must read a row before writing it is carried as an operation on the bank's input channel and takes a segment start in the loop. These are the slot commands and the framing reports (``in_kind``), which the dispatcher inserts between segments. The cycles between a read and its write-back carry only plain reads, which are the CONTEXT window of the register port and, after reset, the sweep, when no segment flows.

The bank decides a whole release chain in the pass of the operation that starts it, so no later operation reads the slot's row before the chain has ended. A loop that re-entered for each released range would instead have to give a pending chain step the next table read ahead of the port register, which the pipeline model checks.

The compare at edge 5 tests the segment's start offset from N and its overlap with four ranges, each a 32-bit subtract against a 10-bit length, and classifies the segment. It is the longest path of the design and is budgeted in section Budgets. If the read path must be registered later for timing, the loop becomes four stages, and the row being written must then be forwarded into the next compare.

Payload buffer
~~~~~~~~~~~~~~

Each bank's payload buffer holds 256 beats in two 256x128 macros. One holds lanes 0 to 15 of every beat and the other lanes 16 to 31, and each macro has its own address. Buffered data is stored sequence-aligned, with byte x in lane ``x mod 32``, so trimming a range changes only its bounds and the compare runs lane by lane.

For a whole beat both macros take the same address, and the buffer moves one beat a cycle. A short segment that straddles a beat boundary touches the upper half of one beat and the lower half of the next. With separate addresses both halves are read in one cycle and written in the next, and a short favor-new overlap fits the three-cycle spacing. A segment of up to 17 bytes touches each macro at one address at most, and the payload of a minimum-size frame is far shorter.

Each macro has a single port, which reads and writes share.

=======================================  =================  ================================
Case                                     Reads              Writes
=======================================  =================  ================================
In-order segment without overlap         none               none
In-order overlap, either policy          overlapped beats   none
Stored segment without overlap           none               its new range
Stored segment inside one range          overlapped beats   overlapped beats, favor-new only
Stored segment that becomes a new range  overlapped beats   its new range
Release of a buffered range              the range's beats  none
=======================================  =================  ================================

A read and a write of one beat take two cycles, so a stored segment that must both read and write the buffer, such as an out-of-order favor-new overlap, runs at half rate. With ``CMP_BYTES`` at 16, every overlapped beat takes two cycles. Releases from the buffer and stores into it contend for the port, and the bank stalls its input while they do. All other traffic keeps one beat a cycle, within the bounds below.

A range is written in 32-byte steps from the 16-byte boundary below its first byte, so a stored segment can take one cycle more than its beats. A release reads a range in the same steps, and an in-order overlapped segment is merged in them. For L released bytes whose first byte lies s bytes above that boundary, this takes ``ceil((s + L) / 32)`` cycles, one a step, and each released beat is formed from two consecutive steps. That is one cycle more than the ``ceil(L / 32)`` beats exactly when ``s + L > 32 * ceil(L / 32)``, that is, when the bytes of the last beat reach into one more step. In a chain those bytes lie in the macro that also holds the first bytes of the next range, so the extra cycle cannot overlap the next release. Releases of a chain and in-order overlapped segments follow each other without any other idle cycle at the bank's output. This holds at both compare widths for releases, which have no compare.

Release path
~~~~~~~~~~~~

The bank returns beats and descriptors on separate channels. The verdict of a segment without overlap and of a released range is final at the decision, and the bank sends its descriptor with the first beat. Every other descriptor is final after the last compared beat and leaves with the last beat of its group. The release arbiter serves the banks round robin, one whole release at a time. It keeps beats in the staging buffer until their descriptor has arrived and their release is granted, and it cuts through to the output pin registers when the bank's part of the staging buffer is empty and the descriptor is ready. The staging buffer holds 128 beats in two 64x256 macros, one for even and one for odd beat addresses, so that a write and a read can proceed in the same cycle. A write whose address lies in the macro of the same cycle's read takes the next address instead, in the other macro, and the read steps over the skipped address. Each bank's part holds at most four skipped addresses, after which such a write waits a cycle.

Register access
~~~~~~~~~~~~~~~

The register half samples ``reg_req`` on ``reg_clk`` and raises its request toward the core at the next edge. The core half takes the request through its two-flop synchronizer and starts the access at the third ``core_clk`` edge after the request rose, or at the fourth when the first sample misses it. That edge is edge 0 of the table below. The core half raises its acknowledge, with the read data, at the edge that the table gives. The register half then raises ``reg_ack`` at the third ``reg_clk`` edge after the acknowledge rose, or at the fourth when its first sample misses it.

===========================================================  ===================================================================================
Access                                                       Acknowledge in the core half
===========================================================  ===================================================================================
STATUS, CMD_SEQ, CMD, the top's counters, unmapped address   Edge 0. This also holds for every write other than a POLICY write or a slot command.
POLICY read                                                  Edge 2, later while segment lookups hold the policy table
POLICY write                                                 After every segment accepted before it has read the table, at the next free cycle of the policy table
Open or close command                                        After the bank has written the slot's row
BANK counter read                                            Edge 5
CONTEXT read                                                 Edge 6, one edge later for each cycle in which the bank's table loop uses the rows
===========================================================  ===================================================================================

A bank read passes through the bank and a readback stage at the top. The core half pulses ``rb_read`` at edge 0. The bank registers the pulse at edge 1 and holds the read pending from edge 2. A counter read then pulses ``rb_rvalid`` with ``rb_rdata`` at edge 3. A context read waits for a cycle in which the table loop neither reads nor writes its rows, reads the context macro in that cycle, and pulses ``rb_rvalid`` at edge 4 at the earliest. The bank's readback stage at the top registers ``rb_rvalid`` and ``rb_rdata`` at the next edge, and the core half takes the data from the stage and raises its acknowledge one edge later. The return from the bank's pins to the core half's select therefore takes two cycles, with the stage between them. It is cleared by the core reset only, because the core half waits for a read that a register-port reset interrupts.

The core half records a bank read from its ``rb_read`` pulse until ``rb_rvalid`` returns, and a slot command from its start until the bank's ``rb_cmd_done``. Only the core reset clears these records. After a register-port reset the core half therefore starts no access until an interrupted read has returned and an interrupted command has written its row, so a late pulse never acknowledges a later access. That wait lasts as long as the bank holds the command, for example while ``rel_ready`` is low.

The interface page, section Register port, gives the ``reg_clk`` edge at which ``reg_ack`` then rises for each access.

Throughput figures
~~~~~~~~~~~~~~~~~~

The workload run of the testbench prints three figures, which are held to the goals of the requirements, section Function and section Known risks.

==========================  =============  =====================================================================================================================================
Figure                      Goal           Measured over
==========================  =============  =====================================================================================================================================
``inorder_beat_rate_pct``   at least 99.5  Released beats per cycle, in percent, over a steady window of in-order segments of 3 to 32 beats on all banks with ``rel_ready`` high
``min_segment_rate_pct``    at least 99.5  Accepted one-beat segments per three cycles, in percent, over back-to-back one-beat segments that include runs on one slot
``inorder_latency_cycles``  at most 12     The largest latency of an in-order segment without overlap or contention, on every bank
==========================  =============  =====================================================================================================================================

The same run prints two figures for each release-rate case: the beat rate (``NAME_beat_rate_pct``) and the idle cycles beyond the steps that section Payload buffer gives each unit (``NAME_idle_beyond_rule_cycles``), which must be 0. The cases are release chains (``release_chain``, and ``release_chain_aligned`` with every range on a 16-byte boundary), in-order overlapped segments back to back on one bank (``overlap_stream`` 15 bytes above a 16-byte boundary, and ``overlap_stream_aligned`` on it), in-order overlapped segments on four banks, judged on the release bus (``overlap_four_banks``) and on the segment bus (``overlap_four_banks_input``), and the same in rounds on four banks and on one bank (``overlap_four_banks_rounds``, ``overlap_one_bank_rounds``). Three more cases mix in units that leave without a read, each judged on both buses: in-order segments without overlap that each follow an overlapped one on one bank (``cut_through_after_overlap``, and ``cut_through_after_overlap_random`` in random rounds), and segments of length 0 that follow overlapped ones (``empty_after_overlap``). Such a unit may take only its beats, and a segment of fewer than three beats the three cycles of the start spacing. The segment bus figures carry the suffix ``_input``. Every case runs with ``rel_ready`` high and is judged over a steady window.

Memories
--------

===================  =====  =====  ===========================================  ============  =========
Macro                Count  Level  Use                                          Size (um)     Power
===================  =====  =====  ===========================================  ============  =========
``fakeram7_256x32``  1      top    Policy table                                 8.36 x 42.0   4 mW
``fakeram7_64x256``  2      top    Staging buffer, even and odd beats           33.25 x 46.8  4 mW each
``fakeram_256x64``   4      bank   Context table                                16.72 x 42.0  4 mW each
``fakeram_256x128``  16     bank   Interval table and payload buffer, two each  16.72 x 84.0  6 mW each
===================  =====  =====  ===========================================  ============  =========

All 23 are single-port ASAP7 fakeram macros with every pin on M4 along one edge, which is the west edge in R0. The power column is the assumption for static IR drop in the requirements, section Targets. The kit gives each macro a typical view only, with a 218 ps read and 50 ps of setup and hold at every corner. Timing applies a 10% derate to them (a 240 ps read), and every timing figure that rests on them is an estimate. The kit ships no model of ``fakeram7_64x256``, and the project writes one. Each macro is instantiated behind a wrapper.

Clocks, resets, modes and scan
------------------------------

Clocks
~~~~~~

============  ===================================  =========  ======================================
Clock         ``func``                             ``shift``  Clocks
============  ===================================  =========  ======================================
``core_clk``  1.1198 ns (893 MHz)                  10 ns      everything outside the register domain
``reg_clk``   10 ns, asynchronous to ``core_clk``  10 ns      the register port's handshake logic
============  ===================================  =========  ======================================

The two domains meet only in the register port. Request and acknowledge cross through two-flop synchronizers, and the handshake holds address and data stable while they cross. Read data is captured in the register domain when the synchronized acknowledge rises. Clock gates are ICG cells behind a wrapper, on the data pipelines, the staging buffer and the counters.

Resets
~~~~~~

Each of ``core_rst_n`` and ``reg_rst_n`` enters each domain through a synchronizer of its own. The synchronizer has two flops that the reset clears asynchronously, followed by two plain flops. The plain flops retime the assertion, which can land anywhere in a cycle, before any synchronous logic reads it. The logic behind a synchronizer takes the reset within three clock periods of assertion, and it runs again no earlier than four clock periods after release. All other flops reset synchronously or not at all, because no ASAP7 scan flop has an asynchronous reset. Every clock gate is held open while its domain is in reset. The core reset reaches the banks through registered stages, which delay it but never shorten it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Seen at the ports
   * - ``core_rst_n`` alone
     - The whole core domain, including CMD_SEQ, CMD and every counter. In the register half, a request that still waits for the core is dropped within three ``reg_clk`` periods, and a ``reg_ack`` that has already risen stays 1 until the master lowers ``reg_req``, as the four-phase handshake requires. After release each bank sweeps its context and interval tables, and the top sweeps the policy table back to its reset value, in 256 cycles.
     - ``seg_ready`` and ``rel_valid`` are 0 from at most four ``core_clk`` cycles after the assertion, and ``seg_ready`` stays 0 until the sweep has finished (interface page, section Requests that meet). An access in flight is completed whole or not at all. A request that is still up during the reset or the sweep is executed after the sweep and acknowledged then, so a STATUS read issued during the reset or the sweep is acknowledged after the sweep and reads bit 0 as 1. An open command still up then opens its slot at the reset value of CMD_SEQ, which is 0, even when it had started before the reset.
   * - ``reg_rst_n`` alone
     - The register half of the handshake and, through its ``core_clk`` synchronizer, the core half's access state. Tables, slots, counters and pipelines keep their state, and so does the core half's record of a bank read or slot command still in a bank (section Register access).
     - ``reg_ack`` is 0 and traffic continues. After release the port ignores ``reg_req`` until it has sampled it low once, and the first access waits until an interrupted bank read or slot command has finished in its bank. An access in flight has taken effect or not, and software reads back its target to tell which.
   * - Both
     - As ``core_rst_n`` alone.
     - As ``core_rst_n`` alone.

Both resets must be asserted for at least 30 ns. The bound comes from the register handshake, which either reset must clear in both domains. Take ``reg_rst_n`` alone. The register half takes the reset within three ``reg_clk`` periods, which is at most 30 ns, and only then drops the request that it holds toward the core. The low request reaches the core half's logic through the two-flop synchronizer within four ``core_clk`` periods, one of them for a metastable first sample. The core half's own copy of the reset keeps it in reset for at least four ``core_clk`` periods after release. The four core periods on each side cancel, which leaves three ``reg_clk`` periods. A shorter reset could let the core half leave reset while a request from before the reset still stood at its synchronizer, and the core half would then execute that access a second time.

The same holds for ``core_rst_n``, whose ``reg_clk`` synchronizer drops a waiting request in the register half within three periods. The acknowledge that crosses the other way enters a domain that stays in reset for at least four ``reg_clk`` periods after release, and sets no tighter bound. The core flops take the reset a few ``core_clk`` periods after assertion, the banks' flops after the registered stages, and the pipelines need far less than 30 ns.

Modes and scan
~~~~~~~~~~~~~~

=========  ============  ===========  ===========  =============
Mode       ``core_clk``  ``reg_clk``  ``scan_en``  ``scan_mode``
=========  ============  ===========  ===========  =============
``func``   893 MHz       100 MHz      0            0
``shift``  100 MHz       100 MHz      1            1
=========  ============  ===========  ===========  =============

In ``shift`` every clock gate is open through its test enable. The design has full scan in 20 chains, and no chain mixes domains.

=========================  =========================  ============
Chains (``scan_in`` bits)  Flops                      Clock
=========================  =========================  ============
4b to 4b + 3               bank b, its chains 0 to 3  ``core_clk``
16 to 18                   the top's core flops       ``core_clk``
19                         the register domain        ``reg_clk``
=========================  =========================  ============

The asynchronously cleared flops of the reset synchronizers are kept off the chains, and no chain ends on the first flop of a synchronizer.

Partitions and floorplan
------------------------

The bank is hardened once and placed four times, all in orientation R0, in one row across the south of the top. The top's own logic and its three macros lie in a band along the north edge, the spine, and each bank faces it with its port edge. The bank's outline is sized for 53% utilization on the routed bank, and the top's follows from four banks, three channels and the spine.

=======  ==================  ==========================================================================================================
Outline  Size (um)           Derivation
=======  ==================  ==========================================================================================================
Bank     174.96 x 152.55     a core of 172.80 x 150.39 (557 rows) for 13,764 um² of routed cells, taps and macros at 53%, 1.08 um margins
Spine    726.34 x 85         about 1,150 horizontal wires beside macros that block M1 to M4 (section Budgets)
Top      728.50 x 239.76     four banks and three 8.64 um channels across, banks and spine up, in whole rows, 1.08 um margins
=======  ==================  ==========================================================================================================

The bank's cells grow by about five points of utilization from the scan netlist to the routed database, through the clock tree, the repairs and the hold buffers, so the outline is set from the routed cell area of the previous full run (run E6) and not from the netlist. The routed bank must come within 3 points of 53%, and the placed bank, before the tree and the repairs, within 3 points of 50%.

Bank
~~~~

All 709 ports of the bank lie on its north edge, on M5 and M3. The five macros stand along the south edge in orientation R0 or MY, paired so that two pin edges face one channel. The two interval macros form one pair and the two payload macros another, and the context macro stands back to back with the interval pair with its pins facing east. The ports of the input channel, the register sideband and scan lie west of the payload channel, and those of the output channel east of it. ``core_clk`` stands alone between the two groups, above the payload channel, so that the clock enters the middle of the register band and the tree spends no wire before its first branch. The logic lies in a band between the macros and the port edge, about 65 um deep above the 84 um macros.

Top
~~~

Every signal pin of the top sits on the north edge. From west to east the groups are the register port and scan, the segment bus, the clocks and resets, and the release bus. Fields run in ascending bit order from west to east, which is the bit order of the packet-pipeline partition across the channel. The integration notes give the full pin order.

The input stage and the policy macro sit under the segment pins, and the release arbiter and the staging pair under the release pins. Each bank's spine registers sit directly above its port edge. The release returns of banks 0 and 1 are merged west of the centre and those of banks 2 and 3 east of it, so that one return bus comes from each side.

Macros are placed only in R0, MX, MY or R180. A quarter turn is not allowed, because the transistor gates of a FinFET process must all run in one direction. The staging pair stands with its pin edges facing east or west onto a channel beside the release registers. The floorplan script checks the orientation of every macro.

Layers and power
~~~~~~~~~~~~~~~~

Banks route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power and no signal. The bank's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top's grid adds M7 straps that land on the banks' M6 pins and an M8 and M9 mesh, which is fed at bump positions that are fixed with the first IR-drop analysis of the routed top.

The static IR drop of 3% a rail is shared out as 1.0% in the bank and 2.0% at the top, because the drops of the two levels add. The bank's drop is computed with its supplies fed at the points where the top's M7 straps land, so that no stretch of M6 between landings goes uncounted.

Clock trees
~~~~~~~~~~~

Both levels build their clock trees to 110 ps of transition at the slow corner in the base, because the ECO may not touch the trees. A script of the project reads the slew at each pin of each tree in all corners and modes on the final layout and fails ``make signoff`` above that limit. SRAM clock pins are hung about 40 ps early on the tree, ahead of both the mean register and the earliest register that their read data reaches, which lowers the hold buffering at their inputs and gives the time to the read-to-compare path. The top's staging pair is the exception: it hangs at the mean register arrival, because its write data comes through the release logic and its read data has time to spare (run T13 read -65 ps into its write inputs at global route with the lead, and 587 ps to spare on the paths from its outputs).

The bank keeps its insertion delay short, because the top must lead every bank pin by it and on-chip variation grows with it. Its clock pin stands in the middle of the port edge, and after placement each clock gate is cloned so that one gate clocks at most 40 registers, placed at their centre. The gates then sit at the leaves of the main tree instead of heading deep trees of their own.

The top's clock runs from the ``core_clk`` pin at the middle of the north edge into a trunk along the spine. The spine is a band about eight times as long as it is high, with the clock pin over its middle and registers along its whole length, so the trunk is a binary tree along one axis. From the middle it splits into equal arms to the middle of each half, each quarter and each eighth of the core's width. Every leaf region is then reached through the same cells and the same lengths of wire. A fishbone would reach the ends of the spine later than its middle by the delay of the spine's half length, which every rib would have to make up again. The trunk's buffers stand at fixed points taken from the core, bank and macro outlines, along the middle of the free band between the bank row and the spine macros, with repeaters at equal steps on arms longer than 100 um. Its nets take twice the spacing of the layer, at its own width, since twice the width is not a width that M6 and M7 allow. They are routed on M6 and M7 with the other clock nets, before any signal net.

Each leaf region is about as wide as the spine is high. The tree builder drives it from its tap down to the clock gates and to head buffers, which stand in for gates in front of the free-running registers, so that every register is clocked through a tap tree and one gate or head. A gate or head clocks at most 24 registers, within 30 um, and a gate with more or with registers further apart is split into copies by location. Each gate, copy and head then hangs on the tap of the leaf region where it stands, since a split moves a gate to the middle of its registers. The tree stage then routes the clock nets, before any signal net, and holds back the early gates and heads with small buffers at their clock inputs, on those routes. The target is the arrival that nine in ten registers reach at the slow corner, and a gate or head more than 12 ps ahead of it takes one more buffer a pass. The registers of the last tenth are not bound by that window, so the spread of the port registers and the lead of each bank are judged on the routed top by the checks of section Budgets. The SRAM clock pins are taken off the clock before the tree is built and hung again after the balancing and the delay line, each from a tap buffer that arrives early enough, with buffers in front of the pin until it leads the mean register arrival at the slow corner by about 40 ps, or, for the staging pair, reaches it. The hold-back never pads them, and the staging and policy macros are clocked without a gate. Scan chains are stitched again after the tree in the order of the clock leaves, so that the neighbours in a chain share a gate or head. The restitch keeps each clock's flops on the ``scan_in`` bits that its chains had, cuts them into chains of equal length but the last, and never takes a synchronizer flop, which stays a plain flop. Hold repair runs after it, and the scan shift check traces the chains of the final netlist. The routing stage routes every net once and then gives each clock net whose pins its tree-stage route still reaches that route again, so that the timing repairs at global routing and the detailed router work on the clock nets as the tree stage routed and judged them.

The bank's clock insertion delay at the slow and fast corners is taken from its routed run and published with its views. The bank clock pins hang from a second tree of the same shape along the banks' edge, and a delay line at the root of the register trunk holds the top's registers back until the bank pins lead them by that delay at the fast corner, so that a spine register and the bank port register that it feeds are clocked within 10 ps of each other there. The bank's constraints give its ports a minimum input delay, so that the bank's own hold repair takes part of the boundary margin. The bank's timing model is written from the routed bank, one corner a session, from constraints without a clock driver.

Budgets
-------

==========================  ======================  =========================================================
Item                        Figure                  Derivation or source
==========================  ======================  =========================================================
Core period                 1119.8 ps               893 MHz in ``func``
Register and shift clocks   10 ns                   100 MHz
Uncertainty                 34 ps setup, 5 ps hold  10 ps hold after the ECO
Pin to first register       582 ps                  1119.8 - 504 input delay - 34
Last register to pin        638 ps                  1119.8 - 448 output delay - 34
Register and scan pins      5 ns in and out         on their own 10 ns clocks
Table-loop compare          about 810 ps            of 1125.8 ps, which is 1119.8 + 40 early SRAM clock - 34
In-order latency            11 cycles               12 allowed, handshake to handshake
Bank boundary skew          10 ps                   spine register against bank port register, fast corner
Boundary skew at a gate     +10 ps, -(lead + 10)    a clock gate's enable against its launching register, fast corner
Bank boundary timing        no negative slack       flat timing at the slow and fast corners, below
Max transition              150 ps                  110 ps after the ECO, and on the clock trees in the base
Cells                       103,000 placed          4 x 22,000 in the banks and 15,000 of the top's own
Bank utilization            53% within 3 points     13,764 um² of routed cells, taps and macros over 25,987 um² of core
Channels between banks      10 um                   at most 12 um
Spine tracks                about 1,600 usable      against about 1,150 wires
Static IR drop              1.0% and 2.0%           in the bank and at the top, which add up to the 3% a rail
SLVT                        at most 25% of cells    LVT first, SLVT only where a path needs it
Hold buffers after the ECO  under 10% of cell area  at both levels
==========================  ======================  =========================================================

The segment and release buses count their delays from the mean clock arrival at the registers, and ``seg_ready`` and ``rel_ready`` take the budget of the bus that they belong to. The input and output pin registers sit next to their pins, and each side of a pin budget is then a register and a wire. Each bank port is registered next to its pin for the same reason.

The table-loop compare starts at the macro clock with a derated read of 240 ps. It then subtracts each range start from the segment start, compares the offsets with the range lengths, and classifies the segment. The estimate of about 810 ps leaves about 310 ps for the capture flop's setup and the spread of the placement. It will be checked against the slow-corner report after the first placement.

The spine is sized by its wires, not by its cells. Beside a staging macro, which is 46.8 um tall and blocks M1 to M4, an 85 um spine keeps 38 um of M4 and its full height of M6. At pitches of 48 nm and 64 nm that gives about 800 and 1,330 tracks. With a quarter held back for blockages and vias, about 1,600 remain against about 1,150 wires. M2 is left to the cells' own wiring.

At the bank boundary a spine register drives a bank port register over 10 to 20 um of wire, about 35 ps at the fast corner. Without the early bank clock, the bank's own tree of about 100 ps at the fast corner would fail hold there by up to 120 ps on each input port, and only the top could repair it.

The skew of a pair across the boundary is the clock arrival at the capturing element less that at the launching register. A late capture takes from the hold margin of the path between them and an early one from its setup margin. Some ports end at a clock gate, whose latch passes the enable until the rising edge at the gate's own clock pin, so the same signs apply there. A gate never launches, because its output is a clock.

The trees balance registers, not gates. At the top a gate or head drives its registers directly and is held back until they agree, and in the bank a gate at a leaf of the main tree drives at most 40 registers through buffers of its own. A gate's clock pin therefore leads its registers by the delay of the gate and its output net. That is the gate's lead, the mean clock arrival of the registers that it clocks less the arrival at its clock pin. On the routed top of run T16 it is 9 to 29 ps at FF for the top's gates and 40 to 52 ps for the bank's (18 to 51 ps and 70 to 88 ps at SS). Every enable path at both levels pays its gate's lead in setup, by design, so a gate's clock pin read as if it were a register's would put every such pair early by that lead. A register pair may be 10 ps early or late. A pair that ends at a gate may be early by the gate's lead and 10 ps more, and late by 10 ps. The late limit leaves the enable at least a register's hold margin, because the kit's clock gates need a negative hold time at their enable at FF (-5 ps at most), where the scan flop needs up to 15 ps at its data pin.

The 10 ps of skew is the target of the top's tree. It leaves out the 5% derate on the clock paths that the two sides do not share, the spread of the bank's port registers, and the lead of the bank pins at the slow corner, which grows from its fast-corner value because the delay line is all cells while the bank's insertion holds wire. The criterion for the boundary is therefore flat timing of both levels' final netlists, in both modes at the slow and at the fast corner, on every path through an ``in_``, ``out_`` or ``rb_`` port. Each session takes the hold uncertainty of its revision (5 ps in the base, 10 ps after the ECO), and the fast functional session times the bank ports again with 10 ps in the base too.

A utilization of 53% keeps free sites near every register, so the ECO can add hold buffers and resize cells while it moves at most 3% of the cells.

The ECO
-------

The base database is taped as the engineering sample. The production revision adopts the foundry's revised hold margin and slew limit, which were issued after netlist freeze, and both revisions are delivered. The ECO is a script on each level's routed database. It meets 10 ps of hold uncertainty and 110 ps of maximum transition by resizing and adding cells, moves at most 3% of the standard cells, and leaves the clock trees, macros and pins as they are. The RTL and the base scripts stay unchanged, and ``make`` rebuilds the base database before the ECO runs on it.

The ECO revision has its own sign-off configuration with the same locked limits, a ``[frozen]`` table for the trees, macros and pins, and targets of its own. Its netlist is proved equivalent to the base netlist. Its report gives the hold-buffer share of cell area against 10% and the count of moved cells against 3%, and setup must still be met.

