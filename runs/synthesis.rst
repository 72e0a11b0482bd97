Synthesis and the compare width
===============================

The plan sets the compare width ``CMP_BYTES`` (16 to 32 bytes a cycle) after the first synthesis, to bring the bank
nearest its planned 22,000 cells. Both widths were synthesized with the flow's script (``flow/synth.tcl``: Yosys with
``-noabc``, a Kogge-Stone carry map, and ABC mapping to LVT and SLVT with sizing) on the bank RTL of commit 3046e62, with
only the parameter's default changed in a copy.

=========  ==============  =====================================
Width      Bank cells      Note
=========  ==============  =====================================
16 bytes   48,644          the narrower compare needs a second pass per overlapped beat
32 bytes   47,992          kept
=========  ==============  =====================================

The narrower compare saves nothing. The extra sequencing of half-rate overlapped beats probably outweighs the comparator
lanes that it removes, but no per-unit count was made to show it. ``CMP_BYTES`` therefore stays at 32, the plan's value, and the bank stays about twice
its estimate whatever the width. The estimate, not the design, is then what is off. The largest parts of the bank are
the allocator (about 9,300 cells, 3,800 of them in the free-run search), the two byte funnels (about 2,800 and 2,300),
the decision (about 3,700) and the overlap unit (about 3,500), as counted by Yosys with area mapping.

The top's own logic synthesized to 26,013 cells against the planned 15,000. Of these, 7,984 are flops, most of them in
the registered handshakes of the pin stages and the four spine stages in each direction.

Not run: a synthesis with a hierarchy kept through mapping, which would give exact per-unit counts.
