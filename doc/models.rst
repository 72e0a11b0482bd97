Protocol models
===============

The ordering and retransmission rules of the flow bank are checked with two Murphi models, run by the explicit-state checker Rumur. The message model takes the bank's operations one at a time, as the specification (section Operation) defines them. The pipeline model runs the bank's table loop cycle by cycle and checks that it gives the same verdicts. You run both with ``make model``, and the broken variants with ``make model-faults``. Neither target runs in CI. Both need the Debian package ``rumur`` and fail with a message when it is missing.

Both models check the same four properties.

=========  ==========================================================================================
Property   Check
=========  ==========================================================================================
Ownership  Every payload-buffer beat is free in the bitmap and owned by no range, or used and owned by exactly one range. Ranges of a slot start above N.
Data       A receiver keeps the byte that each buffered position must release (the first copy under favor-old, the last under favor-new). Every buffered byte matches it, every released byte equals it, and OVERLAP, MISMATCH and FAVOR_NEW agree with it.
Order      Each release starts at the receiver's next byte, with no gap and no repeat, the chain finishes before the next operation is decided, and N equals the receiver's position.
Deadlock   No state is stuck. In the message model the senders alone can always empty the buffer. In the pipeline model an operation that waits for the table is read within two cycles while the release queue has room.
=========  ==========================================================================================

A verdict that the receiver does not expect in its state is an error, for example a stored segment that is released, a release of length 0, or a chain release after another operation.

Sizes
-----

The models are scaled down to the smallest size at which requests collide. The pipeline model also bounds what its environment sends, because an unbounded sender made it run for more than 15 minutes without finishing.

=====================  =================  ==================  ==================
Item                   Specification      Message model       Pipeline model
=====================  =================  ==================  ==================
Sequence space         2^32               8                   8
Beat                   32 bytes           2 bytes             2 bytes
Payload buffer         256 beats          4 beats             3 beats
Ranges of a slot       4                  2                   2
Segment length         0 to 1023          0 to 3              1 to 2
Slots                  256 a bank         1, each policy      1, favor-new
Segments a run         any                any                 4
Slot commands a run    any                any                 1
Release queue          not fixed          none                2 verdicts
=====================  =================  ==================  ==================

A segment can therefore cross a beat boundary, wrap the sequence space, overlap two ranges and reach past the signed window, as at full size. Four segments and one command give the pipeline model the collisions it is written for: two segments of one slot three cycles apart, a command racing them, a stall that lets the skid registers close a gap, and a release chain step racing the next input (a store, a hole fill and the segment behind it). A command or segment can start at any cycle, so every relative timing of these operations is explored.

What the models leave out
-------------------------

The message model leaves out the pipeline, the counters and the framing reports, and runs one slot at a time with the compare enabled. The pipeline model leaves out the following.

* Segments of length 0, favor-old, a second slot and the framing reports. The message model covers the first three, and a framing report passes the loop as a command does.
* The plain reads of free cycles (the CONTEXT window and the sweep). They change no state, and only matter when a read-modify-write is wrongly placed in a free cycle, which variant 2 does without them.
* The byte aligner. Any decision that uses the payload port holds ``in_ready`` low for two cycles, whatever the number of beats.
* The release arbiter. It is a release bus that takes one verdict from the queue at any cycle, or never.
* Long runs. After four segments and one command the sender and the register port stop, so a fault that needs a fifth operation is not seen.
* A liveness property. Its proof did not finish in two minutes at this size, so the drain check is bounded: an operation that waits in the port register or as a pending chain step is read within two cycles while the release queue has room. With the sender bounded and the spine and port registers moving whenever ``in_ready`` is high, this implies that the loop drains.

The drop rules are reached in the pipeline model (both DROP_RANGES and DROP_SPACE, and a full buffer), and so are a chain of two releases, a read exactly three cycles after the last, a command read three cycles after a segment, and the spine and port registers both full during a payload stall and while the release queue is full. These were checked once with cover properties on a copy of the model, with every cover hit.

Decisions taken to write the models
-----------------------------------

* Trimming a range frees the beats that it no longer touches, at the decision that trims it (section Allocator now says so).
* A range is freed by an in-order segment when it starts inside the segment and ends at or below the new N, computed from unsigned offsets (section Segments now says so).
* The beat of byte x of a range is ``first + ((r mod 32) + ((x - r) mod 2^32)) / 32``. The form ``first + (x >> 5) - (r >> 5)`` is wrong for a range across 0xFFFFFFFF unless it is taken modulo 2^27.
* When a stored segment needs a fifth range and the allocator also has no run, DROP_RANGES is given.
* The release chain re-enters the table loop one range at a time. A pending chain step takes the next table read ahead of the port register, and the input waits until the chain ends.
* The release queue holds two verdicts, and the bank holds its table read while the queue has no room.
* The bank holds ``in_ready`` low for two cycles after any decision that uses the payload port, so that the spine skid register fills and later closes the gap.
* A slot command waiting in the register port takes the next segment start at the input stage, ahead of the sender.
* The spacing counters at the input stage and at the read issue are 1 in the cycle after a start, so that two starts are exactly three cycles apart at the closest and a read falls in the cycle after the previous write-back.

Results
-------

Both models were run with two threads.

================================  =========  ==========  ======  ===============
Run                               States     Rules       Time    Result
================================  =========  ==========  ======  ===============
Message model                     95,400     5,057,640   113 s   No error found
Pipeline model                    3,837,072  7,755,819   66 s    No error found
================================  =========  ==========  ======  ===============

``make model`` printed the following, and took 3 minutes 10 seconds in all.

.. code-block:: text

   model: tsn_message
           No error found.
           95400 states, 5057640 rules fired in 113s.
   model: tsn_pipeline
           No error found.
           3837072 states, 7755819 rules fired in 66s.

Broken variants
---------------

Each variant sets ``FAULT`` in a copy of the model. ``make model-faults`` runs them and fails if one is not caught.

=====  =====  ===========================================================  ==============================================================  =========
Model  FAULT  What is broken                                               What the checker printed                                        States
=====  =====  ===========================================================  ==============================================================  =========
msg    1      A trimmed range keeps all its beats                          ``invariant "ownership" failed``                                425
msg    2      A favor-old new range takes the new bytes                    ``invariant "data" failed``                                     335
msg    3      After a hole fill, a range is not trimmed to the new N       ``release chain stopped before a buffered range``               388
msg    4      An in-order segment is dropped when no beat is free          ``liveness property "senders drain the buffer" violated``       95,400
msg    5      "Wholly below N" is taken literally                          ``invariant "data" failed``                                     5,243
pipe   1      Table reads issued without the three-cycle spacing           ``table read and write in one cycle``                           872
pipe   2      A slot command runs as a read and write in a free cycle      ``OPENED flag differs from the receiver``                       732
pipe   3      The input reads before a pending chain step                  ``operation decided before the release chain finished``         357,871
pipe   4      A chain step enters only when the port register is empty     ``an operation waits for the table with the queue free``        291,204
=====  =====  ===========================================================  ==============================================================  =========

Variant 4 of the pipeline model deadlocks: the chain step waits for the port register and the segment in it waits for the chain, so no read is issued again. The bounded drain check reports it as the third cycle in which an operation waits.

Bench cases from the pipeline counterexamples
---------------------------------------------

The cycles below count from the handshake of the first segment on the segment bus, and every segment has one beat and a payload of the stated bytes. The slot is closed at the start and favor-new with the compare enabled. Check each verdict with the reference model, and check the spacing of the bank's table reads with its assertion.

**Chain step racing the next input (variants 3 and 4).** The fourth segment reaches the port register in the cycle after the hole fill is decided, and the chain step must take the next table read ahead of it. Keep ``rel_ready`` high.

=====  ============================  ===========================================================
Cycle  Operation                     Expected, in this order
=====  ============================  ===========================================================
0      segment seq 0, length 1       released seq 0, length 1, OPENED
5      segment seq 2, length 1       length 0, BUFFERED
10     segment seq 0, length 2       released seq 1, length 1, TRIMMED
                                     then RELEASE_BUF seq 2, length 1
13     segment seq 0, length 1       length 0, DUPLICATE
=====  ============================  ===========================================================

With the input ahead of the chain, the duplicate is decided between the fill and its release. With the chain held until the port register is empty, the bank stops.

**Release back-pressure closing a gap (variant 1).** Segments arrive at cycles 0, 3, 6 and 9, all seq 0 and length 1, so the first opens the slot and the others are duplicates. Hold ``rel_ready`` low from cycle 0 until the bank holds a table read for want of release queue room, which lets the spine and port registers fill behind it, and then raise it. The third and fourth segments then stand one cycle apart in front of the loop, and their reads must still be three cycles apart. The expected verdicts are a release of seq 0, length 1 with OPENED, and then three DUPLICATE verdicts.

**Register open against the opening segment (variant 2).** A segment seq 0, length 1 arrives at cycle 0 on a closed slot, and an open of the same slot at CMD_SEQ 0 is written so that it reaches the bank while the segment is between its read and its write-back. The expected verdict is a release of seq 0, length 1 with OPENED, and after the command the slot is open with N = 0 and no range. Sweep the arrival of the command from 6 cycles before the segment to 6 cycles after it.

Findings against the specification
----------------------------------

Findings 1 and 2 have been taken into section Operation of the specification, and the message model follows the amended text. Finding 3 is answered in section Table loop of the specification: the bank decides a whole chain in one pass, and a re-entering loop would need the priority that the model gives.

**1. A trimmed range can start past the signed window and is then freed.** The specification stated that every range starts between 1 and 2^31 - 1 above N, but a stored segment near the top of the window that overlaps the head of a range moves that range's start up to 2^31 + 1021 above N. Read as a signed offset, the range is then below N, and the next in-order segment frees it under the words "every range that now lies wholly below N", so its bytes are lost. The specification now frees, in section Segments, every range that starts inside X and ends at or below the new N, and states in section Slot state that ``(r - N) mod 2^32`` lies between 1 and 2^31 + 1022. The bench case, with the slot opened at N = 0 and favor-new:

=====  ====================================  ============================================================
Step   Operation                             Expected
=====  ====================================  ============================================================
1      segment seq 0x7FFFFFFF, length 1023   length 0, BUFFERED, OCCUPANCY 33
2      segment seq 0x7FFFFFFE, length 1023   length 0, BUFFERED, OVERLAP, FAVOR_NEW, OCCUPANCY 34
3      segment seq 0, length 1               released seq 0, length 1, no flags, OCCUPANCY 34, N = 1
=====  ====================================  ============================================================

The literal reading gives OCCUPANCY 33 after step 3. Each step follows the previous one by at least three cycles.

**2. Trimming did not say what happens to the beats.** Without a rule, a trimmed range either keeps beats that no range owns or frees them, and the OCCUPANCY counter differs. The fix, now in section Allocator, is that a trimmed range frees the beats that it no longer touches, at the decision that trims it. The bench case, with the slot opened at N = 0:

=====  ============================  ==============================================================
Step   Operation                     Expected
=====  ============================  ==============================================================
1      segment seq 64, length 64     length 0, BUFFERED, OCCUPANCY 2
2      segment seq 32, length 68     length 0, BUFFERED, OVERLAP, OCCUPANCY 4 (the first range keeps one beat)
3      segment seq 0, length 32      released seq 0 length 32, then RELEASE_BUF seq 32 length 68, then RELEASE_BUF seq 100 length 28, OCCUPANCY 0
=====  ============================  ==============================================================

**3. The release chain needs a stated priority.** Section Table loop does not say how a chain of releases passes through the loop. If each release re-enters the loop as an operation of its own, a pending chain step must take the next table read ahead of the operation in the port register. If the input goes first, a segment is decided between a hole fill and its chain, against section Segments (variant 3). If the chain step waits for an empty port register, the bank stops for good (variant 4). The proposed addition to section Table loop is: "A release of a buffered range is an operation of the loop. It takes the first table read after the decision that left it, three cycles later, ahead of any operation in the port registers, and the input waits until the chain ends." The bench case is the chain step racing the next input, above.
