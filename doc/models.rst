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
Deadlock   No state is stuck, and the buffer can always be emptied (by the senders alone in the message model, by the loop draining in the pipeline model).
=========  ==========================================================================================

A verdict that the receiver does not expect in its state is an error, for example a stored segment that is released, a release of length 0, or a chain release after another operation.

Sizes
-----

The models are scaled down to the smallest size at which requests collide.

=====================  =================  ==================  ==============
Item                   Specification      Message model       Pipeline model
=====================  =================  ==================  ==============
Sequence space         2^32               8                   8
Beat                   32 bytes           2 bytes             2 bytes
Payload buffer         256 beats          4 beats             3 beats
Ranges of a slot       4                  2                   2
Segment length         0 to 1023          0 to 3              1 to 2
Slots                  256 a bank         1, each policy      1, favor-new
=====================  =================  ==================  ==============

A segment can therefore cross a beat boundary, wrap the sequence space, overlap two ranges and reach past the signed window, as at full size.

Decisions taken to write the models
-----------------------------------

* Trimming a range frees the beats that it no longer touches, at the decision that trims it. The specification says nothing on this, and a trimmed range that keeps its beats leaks them for good (variant 1 below).
* A range is freed by an in-order segment when it starts inside the segment and ends at or below the new N, computed from unsigned offsets. The words "lies wholly below N" lose data (finding 1).
* The beat of byte x of a range is ``first + ((r mod 32) + ((x - r) mod 2^32)) / 32``. The form ``first + (x >> 5) - (r >> 5)`` is wrong for a range across 0xFFFFFFFF unless it is taken modulo 2^27.
* When a stored segment needs a fifth range and the allocator also has no run, DROP_RANGES is given.
* The release chain re-enters the table loop one range at a time. A pending chain step takes the next table read ahead of the input, and the input waits until the chain ends.
* The release queue holds two verdicts, and the bank holds its table read while the queue has no room.
* The bank holds ``in_ready`` low for two cycles after any decision that uses the payload port, so that the spine skid register fills and later closes the gap.

Results
-------

================================  =========  =========  ======  ==========================================
Run                               States     Rules      Time    Result
================================  =========  =========  ======  ==========================================
Message model                     95,400     5,057,640  122 s   No error found
Pipeline model, bound 24 steps    > 18 M     > 24 M     > 900 s Cut off, no error in the part explored
================================  =========  =========  ======  ==========================================

The pipeline model does not finish within five minutes, even with its depth bounded at 24 rule firings. The last progress line read 18,180,000 states at 387 s, and the run was stopped at 900 s with no error found, so its result is not a proof and ``make model`` fails on it. It must be cut down further before it can be relied on, for example by removing the context-read requests.

Broken variants
---------------

Each variant sets ``FAULT`` in a copy of the model. ``make model-faults`` runs them and fails if one is not caught.

=====  ========  ===============================================================  ==============================================================
Model  FAULT     What is broken                                                   What the checker printed
=====  ========  ===============================================================  ==============================================================
msg    1         A trimmed range keeps all its beats                              ``invariant "ownership" failed``
msg    2         A favor-old new range takes the new bytes                        ``invariant "data" failed``
msg    3         After a hole fill, a range is not trimmed to the new N           ``release chain stopped before a buffered range``
msg    4         An in-order segment is dropped when no beat is free              ``liveness property "senders drain the buffer" violated``
msg    5         "Wholly below N" is taken literally                              ``invariant "data" failed``
pipe   1         Table reads issued without the three-cycle spacing               ``table read and write in one cycle``
pipe   2         A slot command runs as a read and write in a free cycle          ``OPENED flag differs from the receiver``
pipe   3         The input reads before a pending chain step                      not caught within two minutes
pipe   4         A chain step enters only when the port register is empty         not caught within two minutes
=====  ========  ===============================================================  ==============================================================

Variants 3 and 4 of the pipeline model were cut off by the time limit before the checker reached a failing state, so they are not yet shown to fail.

Findings against the specification
----------------------------------

**1. A trimmed range can start past the signed window and is then freed.** The specification states that every range starts between 1 and 2^31 - 1 above N, but a stored segment near the top of the window that overlaps the head of a range moves that range's start up to 2^31 + 1021 above N. Read as a signed offset, the range is then below N, and the next in-order segment frees it under the words "every range that now lies wholly below N", so its bytes are lost. The fix is to free, in section Segments, every range that starts inside X and ends at or below the new N, and to state in section Slot state that ``(r - N) mod 2^32`` lies between 1 and 2^31 + 1022. The bench case, with the slot opened at N = 0 and favor-new:

=====  ====================================  ============================================================
Step   Operation                             Expected
=====  ====================================  ============================================================
1      segment seq 0x7FFFFFFF, length 1023   length 0, BUFFERED, OCCUPANCY 33
2      segment seq 0x7FFFFFFE, length 1023   length 0, BUFFERED, OVERLAP, FAVOR_NEW, OCCUPANCY 34
3      segment seq 0, length 1               released seq 0, length 1, no flags, OCCUPANCY 34, N = 1
=====  ====================================  ============================================================

The literal reading gives OCCUPANCY 33 after step 3. Each step follows the previous one by at least three cycles.

**2. Trimming does not say what happens to the beats.** Without a rule, a trimmed range either keeps beats that no range owns or frees them, and the OCCUPANCY counter differs. The fix is to add to section Segments that a trimmed range frees the beats that it no longer touches, at the decision that trims it. The bench case, with the slot opened at N = 0:

=====  ============================  ==============================================================
Step   Operation                     Expected
=====  ============================  ==============================================================
1      segment seq 64, length 64     length 0, BUFFERED, OCCUPANCY 2
2      segment seq 32, length 68     length 0, BUFFERED, OVERLAP, OCCUPANCY 4 (the first range keeps one beat)
3      segment seq 0, length 32      released seq 0 length 32, then RELEASE_BUF seq 32 length 68, then RELEASE_BUF seq 100 length 28, OCCUPANCY 0
=====  ============================  ==============================================================

**3. The release chain needs a stated priority.** If the chain re-enters the table loop, a pending chain step must take the next table read ahead of any input operation, or a segment of another slot is decided between a hole fill and its chain, against section Segments. The plan should state this stall. The pipeline model has not yet shown the failing case (variant 3 above).
