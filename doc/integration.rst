Integration notes
=================

The normalizer ``tsn_top`` takes TCP segments from the connection tracker on its segment bus and returns normalized payload with a verdict for each segment to the inspection engine on its release bus. A register master on ``reg_clk`` sets the host policies, opens and closes flow slots and reads the counters. This page states what you must do around the block when you place it in the chip. The Interface page gives the ports, descriptors and register map, and the specification gives the behaviour behind them.

Connection tracker
------------------

The tracker gives every TCP segment of a connection the same flow slot, and the slot's top two bits select one of the four banks. A descriptor's length is at most 1023 bytes. You must split a longer segment into pieces of at most 1023 bytes with consecutive sequence numbers and send them in order on the same slot. Each piece carries the number of beats that the Interface page gives for its length, and ``seg_last`` marks the last of them. The block recovers from a beat count that disagrees with the length, but it flags and counts the segment as a framing error of the tracker.

You may pass segments of length 0 (a pure acknowledge, a keepalive, a FIN or a SYN without payload) to the block. They change no slot state and return a verdict of length 0 with the EMPTY flag. In particular a SYN does not open the slot and a FIN does not close it.

Opening and closing slots
~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is opened in one of two ways:

* You write the initial sequence number plus one to CMD_SEQ and then the open command to CMD, and wait for ``reg_ack`` before sending the connection's first segment. This is the normal case when the tracker has seen the handshake.
* You send the first segment with payload to a closed slot, and the slot opens at that segment's sequence number. Use this only to pick up a connection in mid-stream. Bytes that arrive later below that number are treated as already delivered.

You must close a slot with the close command when its connection ends or times out. Closing is the only way to free data that is buffered behind a gap that never fills. A slot that is never closed holds its payload beats and range entries, and other slots of the same bank then see DROP_SPACE and DROP_RANGES verdicts. An open command on a slot that is still open also frees everything that the slot holds, so you can reuse a slot for a new connection without closing it first.

A slot command is ordered against the segment bus. Segments whose first beat is accepted after ``reg_ack`` has risen are decided after the command, and segments whose first beat is accepted before ``reg_req`` rose are decided before it.

Inspection engine
-----------------

The specification, section Verdicts, lists the verdicts that you receive, and the Interface page gives their format and their order. Note that one segment can return more than one verdict, because releases of buffered data and framing reports have verdicts of their own.

You may hold ``rel_ready`` low at any time. The block then stalls its release arbiter, its banks and finally the segment bus, where ``seg_ready`` falls.

Resets
------

Both ``core_rst_n`` and ``reg_rst_n`` must be asserted for at least 30 ns, and both clocks must run while either is asserted. The specification, section Resets, derives the figure and states what each reset clears.

A core reset loses every slot, every buffered byte and the policy table. After the release the block sweeps its tables for 256 core cycles, and STATUS bit 0 reads 1 once the sweep has finished. ``seg_ready`` stays 0 until then.

Framing restart
~~~~~~~~~~~~~~~

The block restarts its framing with the core reset, and its neighbours must do the same. Otherwise a beat from the middle of a segment is taken as a first beat, and its payload is read as a descriptor.

* The tracker must restart with ``core_rst_n``. After the reset its first beat must be the first beat of a segment, with a valid descriptor. A segment that the reset cut off must be sent again whole or dropped, never resumed. All slots are closed after the reset, so the tracker also reopens the connections that it keeps.
* The inspection engine must restart with ``core_rst_n``. It discards a release that the reset cut off and takes the next beat on the release bus as the first beat of a release.

Register master
~~~~~~~~~~~~~~~

You must lower ``reg_req`` while ``reg_rst_n`` is asserted. After the release the port ignores ``reg_req`` until it has sampled it low once, so that a request held through the reset is never executed a second time.

An access that a reset interrupted has either taken effect or not. You must read back its target to tell which. For a policy write you read the POLICY word. For a slot command you read the slot's two CONTEXT words, and you hold back that slot's segments until you have read them, because a segment could otherwise move N before you look. An open has taken effect when the valid bit is 1, N equals CMD_SEQ and the counters are 0, and a close when the valid bit is 0. Where the values cannot tell, you can issue the command again, because with the slot's segments held back a second open or close leaves the same state. Reading CMD tells you only the last value written, not whether the command ran.

Pin order
---------

Every signal pin of ``tsn_top`` lies on the north edge, facing the packet-pipeline partition across the channel, whose bit order it follows. The groups run from west to east in the order of the table. Within a group the ports follow in the order given, and each bus field runs in ascending bit order from west to east, from bit 0 to its top bit.

=====  =================  =================================================================================================================  ====
Order  Group              Ports from west to east                                                                                            Pins
=====  =================  =================================================================================================================  ====
1      Register port      ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr`` (12 bits), ``reg_wdata`` (32 bits), ``reg_rdata`` (32 bits)  79
2      Scan               ``scan_en``, ``scan_mode``, ``scan_in`` (20 bits), ``scan_out`` (20 bits)                                          42
3      Segment bus        ``seg_valid``, ``seg_ready``, ``seg_desc`` (64 bits), ``seg_data`` (256 bits), ``seg_last``                        323
4      Clocks and resets  ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``                                                           4
5      Release bus        ``rel_valid``, ``rel_ready``, ``rel_desc`` (64 bits), ``rel_data`` (256 bits), ``rel_last``                        323
=====  =================  =================================================================================================================  ====

The register port and scan lie at the west end, the segment bus over the western middle, the clocks and resets at the centre and the release bus over the eastern middle. The floorplan script writes the position and layer of each pin, in this order, to ``pin_order.txt`` beside the top's databases, and the top's LEF view gives the same.

Power
-----

The top's grid ends in an M8 and M9 mesh of 1.6 um straps at a 21.6 um pitch for each rail. It is fed from VDD and VSS bumps, which sit on every fourth crossing of their rail's M8 and M9 straps, 86.4 um apart both ways, with the VSS array offset by half that pitch from the VDD array. Your bump plan must place the bumps at these points, because the IR-drop figures of both levels assume supplies fed there and nowhere else.

======  =====  ================================  ================================
Rail    Bumps  x (um, from the die's origin)      y (um)
======  =====  ================================  ================================
VDD     27     8.28 + 86.4 i, i = 0 to 8          8.28, 94.68, 181.08
VSS     24     48.28 + 86.4 i, i = 0 to 7         48.28, 134.68, 221.08
======  =====  ================================  ================================

``make supply-points`` derives these positions from the top's grid and checks them against the lists in ``signoff/tsn_top.power.toml``. The same command writes the points where the top's M7 straps land on each bank's M6 supply pins (448 a rail), into ``signoff/tsn_bank.power.toml``. The bank row steps by whole M7 strap pitches (10.8 um), so every bank is fed at the same points. The bank's drop is computed with its supplies fed only there, and the top's with its supplies fed only at the bumps, so the two figures add up to the drop from a bump to any cell. The specification gives 1.0% to the bank and 2.0% to the top, 3% a rail in all, which leaves out the drop above the bumps. M8 and M9 belong to the block's grid, so chip-level signals do not cross the block.

Clocks and timing
-----------------

``core_clk`` runs at 893 MHz and ``reg_clk`` at 100 MHz, asynchronous to it. In scan shift both run at 100 MHz. The port budgets are in the specification, section Budgets, and count from the mean clock arrival at the port registers.

Each bank's clock insertion delay is published from the routed bank with its views, one figure a corner, as the mean clock arrival at the 681 registers next to the bank's data ports, on extracted wires and without a driver at the clock pin. ``make views-bank-routed`` writes it beside the timing models (``tsn_bank_insertion_CORNER.txt``). The top's clock tree hangs each bank clock pin early by the fast-corner figure, so that the spine registers and the bank port registers that they feed clock together at FF. The current bank (run R10 of record Bank clock tree and routing in runs/, whose routed views the top's tree uses) gives the figures below. The final views after its post-route repair (run E7) gave 265.3, 199.5 and 162.1 ps, within half a picosecond of them, and those of the clean build C2 on the current RTL, which its hand-off carries, give 263.5, 198.0 and 160.7 ps:

========================  ==========================  ==========================
Corner                    Bank insertion delay        Port registers from
========================  ==========================  ==========================
Slow (SS, 0.63 V, 100 C)  264.9 ps                    250.4 to 283.6 ps
Typical (TT)              199.2 ps                    187.1 to 210.8 ps
Fast (FF)                 161.9 ps                    150.9 to 169.3 ps
========================  ==========================  ==========================

The port registers inside the bank spread over 18 ps at FF, wider than the 10 ps that the plan allows between a spine register and the bank port register that it feeds, so the boundary check can meet that limit only on the mean. The bank's earlier outline, with its clock pin at the west end of the port edge and its clock gates at the heads of deep trees, published 298.1, 227.3 and 186.1 ps, with the port registers spread over 33 ps at FF.

The top publishes its own insertion delay with its views in the same way, one file a corner (``tsn_top_insertion_CORNER.txt``). For ``core_clk`` it is taken at the pin registers of the segment and release buses, from which the bus budgets of the specification count, and for ``reg_clk`` at the register port's pin registers. Each line gives the count of registers and their mean, earliest and latest arrival. The top's tree holds its registers back until the bank pins lead them by the bank's insertion delay, so these figures are larger than the bank's. You launch the segment bus and capture the release bus of each copy against these figures.

The base revision's top on the current RTL (the clean build C2 of record Repeatability in runs/) gives these figures, as ``make handoff-base`` wrote them from its final database and extraction at commit ada98fa, in ps. The hand-off of each revision carries its own. The clean build C1, on the RTL before the changes after the freeze, gave 477.8, 363.5 and 297.6 ps for ``core_clk`` and 276.7, 221.1 and 188.5 ps for ``reg_clk`` (``make handoff-base`` at commit 91bc28b), and run T18 479.7, 365.2 and 299.2 ps and 262.4, 208.4 and 177.0 ps.

=======================  =====================================================  =====================================================
Corner                   ``core_clk`` at 644 bus pin registers                  ``reg_clk`` at 79 register port pin registers
=======================  =====================================================  =====================================================
Slow (SS)                482.0 (464.8 to 507.1)                                 253.1 (248.5 to 256.3)
Typical (TT)             366.5 (354.5 to 383.2)                                 199.8 (196.3 to 203.8)
Fast (FF)                299.9 (290.0 to 311.9)                                 168.8 (165.8 to 172.9)
=======================  =====================================================  =====================================================

Each figure is the mean arrival, with the earliest and the latest in brackets. The top's own figures rest on SRAM models with a typical view only, so they are estimates.

The ECO revision keeps both clock trees, and its figures move by about a picosecond with the new wires around them. C2's revision has no hand-off yet. C1's revision, as ``make handoff-eco`` wrote it at commit e9bd470, gives 478.9 (460.7 to 503.0), 364.3 (352.1 to 381.6) and 298.2 (289.6 to 311.3) ps for ``core_clk`` at SS, TT and FF, and 277.6, 221.7 and 189.0 ps for ``reg_clk``; its bank publishes 265.8, 200.0 and 162.6 ps.

Views
-----

Two revisions are delivered. The base revision is the engineering sample, and the ECO revision, with the foundry's revised hold margin and slew limit, is the production stepping. Each revision comes with the GDS, the LEF abstract, Liberty timing models for each corner, the netlist, the SPEF and the SDC of both levels, and with the pin order above and the insertion delays of both levels. The top's scan chains are stitched again after its clock tree, so their order differs from the scan netlist. The hand-off therefore lists the flops of every chain in shift order from its ``scan_in`` bit (``scan_chains.txt``), traced on the final netlists of both levels, with each bank's flops under its instance name. Timing figures in these views rest on SRAM models with a typical view only and are estimates.

Each arc of a bank's Liberty view holds one delay, the late one with the bank's own 5% derate in it. Time the bank instances in the chip with an early derate of 0.905 on their cell delays (0.95 over 1.05) and the common late derate, as the top's SDC does. With the common early derate alone, hold on the bank outputs reads about 14 ps better at FF than the bank's netlist gives. Even so the views remain 3.6 ps optimistic on the worst bank output path at FF, which the top's hold margins cover.

``make handoff`` writes each revision into a folder of its own, ``build/handoff/base`` and ``build/handoff/eco``, with a folder for each level (``tsn_bank``, ``tsn_top``) and a manifest (``MANIFEST.txt``). ``make handoff-base`` or ``make handoff-eco`` writes one revision alone. The ECO revision's SDC set 10 ps of hold uncertainty and a maximum transition of 110 ps. Its bank views are those that its top was timed with, and its pin order is the base revision's, because the ECO moves no pin.

The manifest names the checkout's commit and the run that the revision comes from, as given to make (``HANDOFF_RUN_base=NAME``, ``HANDOFF_RUN_eco=NAME``), or says that no run name was given. It lists every file with its size and SHA-256 checksum, and then each file's sources: the database or view that it was copied or written from, and the content hash of the flow stage that wrote that source. A stage's hash covers its command and the content of its inputs, so equal hashes mean the same command on the same inputs. ``make handoff`` stops when a file, a source or a stage's hash is missing.
