Specification
=============

Operation
---------

Slot state
~~~~~~~~~~

Each of the 1,024 flow slots (256 in each bank) holds a valid bit, the next expected sequence number N, three 8-bit event counters, and up to four buffered ranges. A range has a start sequence number r, a length M of 1 to 1023 bytes, and a run of payload-buffer beats. Byte x of a range is stored in lane ``x mod 32`` of beat ``first + (x >> 5) - (r >> 5)``, so a range of M bytes takes ``((r mod 32) + M + 31) / 32`` beats. The ranges of a slot never overlap each other and every range lies wholly above N, that is ``(r - N) mod 2^32`` is between 1 and ``2^31 - 1``.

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

An in-order segment X = [N, N + L) is released with seq N and length L. Each released byte that lies in a buffered range is an overlapped byte. With favor-old the buffered byte is released, and with favor-new the segment's byte is released. If the compare is enabled and any overlapped byte differs, the verdict gets MISMATCH. Any overlapped byte sets OVERLAP, and OVERLAP with favor-new sets FAVOR_NEW. N then becomes N + L. Every range that now lies wholly below N is freed. A range that started inside X and ends above the new N is trimmed to start at the new N. Then, while some range starts exactly at N, that range is released as a verdict of its own, with seq r, length M, the flag RELEASE_BUF and its stored bytes, N becomes r + M and the range is freed. This chain of releases finishes before the bank decides its next operation.

A stored segment X = [s, s + L) with ``d > 0`` is compared against every range that it overlaps.

* If X lies wholly inside one range R, nothing new is stored. With favor-new the segment's bytes replace R's bytes in the buffer, and with favor-old R is unchanged.
* Otherwise X becomes a new range of its own. Every range that lies wholly inside X is freed. A range that X overlaps at its head is trimmed to start at s + L, and a range that X overlaps at its tail is trimmed to end at s. Where X overlapped buffered bytes, the new range holds the buffered bytes with favor-old and the segment's bytes with favor-new. The new range takes a run of beats from the allocator.
* The segment is dropped with DROP_RANGES, and nothing changes, if the new range would make five ranges after the freed ones are removed. It is dropped with DROP_SPACE, and nothing changes, if the allocator has no run for it.

A stored segment's verdict has length 0, its own seq, and BUFFERED together with OVERLAP, MISMATCH and FAVOR_NEW as above. A dropped segment's verdict has length 0, its own seq and its drop flag only, with no compare. Bytes of a dropped segment are lost, and the sender retransmits them.

The slot's duplicates counter counts DUPLICATE verdicts, its buffered counter BUFFERED verdicts, and its drops counter DROP_RANGES and DROP_SPACE verdicts.

Allocator
~~~~~~~~~

Each bank has a payload buffer of 256 beats, an occupancy bitmap with one bit per beat, and a next-fit pointer P that is 0 after reset. To allocate k beats, the allocator takes the lowest i from P to 256 - k for which beats i to i + k - 1 are all free. If there is none, it takes the lowest such i from 0 upwards. A run never wraps past beat 255. On success the beats are marked used and P becomes ``(i + k) mod 256``. If no run is found, the segment is dropped and P is unchanged. The allocation of a segment sees only the beats freed by operations decided before it, not those that its own decision frees. Beats are freed when the decision that frees them is made.

Slot commands
~~~~~~~~~~~~~

Slot commands are written through the register port, and the dispatcher inserts each one into its bank's operations in place of a segment. Open sets the slot valid with N equal to CMD_SEQ, frees all of its ranges and clears its counters. Close clears the valid bit, frees all ranges and clears the counters. Neither produces a verdict. ``reg_ack`` rises only after the bank has written the slot's row.

Verdicts
~~~~~~~~

Every segment accepted on the segment bus produces exactly one verdict of its own, each release of a buffered range produces one more, and a segment with a framing error produces one extra verdict of length 0 with FRAMING, its own seq and slot. The extra verdict is decided right after the segment, so it follows the segment's own verdict and any releases that the segment started. Verdicts of one bank leave in the order in which the bank decided them.
