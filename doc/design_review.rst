Design review
=============

Before any design work the plan was checked against the requirements by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault below was shown by a failing case and fixed in the plan, and the last column names the test or run that must cover it. Changes to the architecture made after that check were reviewed in the same way.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A slot at N = 1000 holds [2000, 3000). A FIN with seq 3000 and length 0 reopened the slot at 3000 and freed the range. The retransmitted [1000, 2000) then counted as a duplicate, and bytes 1000 to 2999 never reached the inspection engine. A keepalive at N - 1 stalled a live flow the same way.
     - Serious
     - A segment of length 0 changes nothing and returns an EMPTY verdict. A closed slot opens only with a segment that carries payload or by an open command.
     - Testbench cases with a keepalive at N - 1, a pure acknowledge above a hole and a FIN, each in mid-stream with buffered data. N and the ranges stay, and the stream is complete after the retransmission.
   * - DR-2
     - Segment A of slot S read its rows at edge 4. A register reopen of S read the interval row in the free cycle at edge 5 and freed its beats, and A wrote its old row back at edge 6. The ranges then pointed at beats that the allocator gave to another slot, whose bytes left as S's. A per-slot mismatch count written late was undone the same way.
     - Serious
     - Every read-modify-write of the tables travels in the bank's input stream as an operation that takes a segment start. Free cycles carry plain reads only. Mismatches are counted per bank.
     - A testbench run that moves an open or close from 6 cycles before to 6 cycles after a same-slot hole fill and a same-slot store, followed by another slot's store. It checks the released data and that no buffer beat has two owners.
   * - DR-3
     - Two one-beat segments of one slot arrived three cycles apart while the bank held ``in_ready`` low. The skid registers closed the gap, the second segment read its row before the first wrote it back, and the slot never advanced past its old N.
     - Serious
     - The bank holds its own table reads at least three cycles apart where it issues them.
     - An assertion on the spacing of table reads in the bank, and a testbench run that forces payload-port contention during back-to-back segments of one slot.
   * - DR-4
     - In a 60 um spine a staging macro takes 46.8 um and blocks M1 to M4. About 750 usable tracks remained beside it, against more than 1,100 wires, and the policy macro was the same case.
     - Serious
     - The spine is planned at about 85 um and the top at about 640 x 215 um. The staging pair faces its pins toward the release registers, and the bank returns merge in pairs on each side of the centre.
     - Global route of the top without overflow in the spine, with its congestion map in the run records.
   * - DR-5
     - The base slew limit of 150 ps let the tree builder leave clock nets between 110 and 150 ps at the slow corner (a BUFx4 into 40 fF gives 123 ps). The ECO must meet 110 ps but may not touch the tree.
     - Serious
     - Both levels build their trees to 110 ps at the slow corner in the base. A script of the project reads the slew at each clock-tree pin in all corners and modes and fails ``make signoff`` above it.
     - That script on the base and ECO databases of both levels.
   * - DR-6
     - A spine register feeds a bank port register over about 35 ps of wire at the fast corner, while the bank's own tree delays its registers by about 100 ps. Hold failed by 70 to 120 ps on about 360 inputs of each bank, and only the top could repair it.
     - Serious
     - The bank's insertion delay at the slow and fast corners is published from its routed run, and the top's tree pulls the bank clock pins early by it to within 10 ps. The bank's ports get a minimum input delay, and its timing model is written one corner a session without a clock driver.
     - Flat timing at the fast corner with 10 ps of hold uncertainty on every ``in_``, ``out_`` and ``rb_`` path, and the hold-buffer share at both levels.
   * - DR-7
     - A range entry of start, end, first beat and beat count needed 78 bits, so four did not fit a 256-bit row. Separate start and end compares also disagreed for a 1023-byte segment 2^31 ahead of N.
     - Moderate
     - An entry holds start, length, first beat and valid (51 bits), and the beat count is derived. Overlap is tested by offsets, and a segment is classified by its start offset from N alone.
     - Testbench cases with ranges across 0xFFFFFFFF, lengths 0, 1 and 1023, and starts at N + 2^31 plus and minus 1023. The slow-corner report of the table-loop path after the first placement.
   * - DR-8
     - A go-back retransmission [N, N + 1023) to a favor-new host over a buffered range of 33 beats read and wrote every overlapped beat. That took 66 port cycles and stalled the input for 33, although the new bytes leave at once.
     - Moderate
     - Favor-new writes the buffer only when the segment stays buffered.
     - A workload phase of in-order favor-new overlapping retransmissions with a 32-byte compare, measured at one beat a cycle.
   * - DR-9
     - The pipeline had twelve register stages, so a beat taken at the segment pins at edge 0 reached the release handshake at edge 12, and any added stage broke the bound.
     - Moderate
     - The arbiter and the cut-through mux feed the output pin registers directly, which leaves eleven stages, and latency is counted from handshake to handshake.
     - The testbench figure ``inorder_latency_cycles`` on each bank of an idle block.
   * - DR-10
     - A counter behind a closed clock gate never took its synchronous reset. A short core reset cleared the core half of a register transfer but not the register half, and ``reg_ack`` never rose. A read acknowledged across a core reset returned reset data.
     - Moderate
     - Clock gates are held open in reset. Both resets enter both domains through synchronizers with asynchronous assertion, read data is captured in the register domain, and the specification derives the minimum reset length of 30 ns.
     - A four-state run with ``rel_ready`` low through reset that reads every counter right after the sweep. Resets at the minimum length, alone and together, in each cycle of a register transfer.
   * - DR-11
     - A length of 1023 with ``seg_last`` on beat 9 after the verdict had left, a late ``seg_last`` whose extra beats were read as descriptors, and a core reset at beat 10 of 32 after which the tracker's held beat was taken as a descriptor had no recovery.
     - Moderate
     - Framing follows ``seg_last`` alone, and the release is padded with zero bytes or cut to its stated length, flagged and counted. The integration notes require the neighbours to restart their framing with the core reset.
     - ``seg_last`` early at each beat and late by one and two beats, each followed by a normal segment on another slot, and a core reset at each beat of a segment on each bus.
   * - DR-12
     - The bank's IR-drop run was fed from all its M6 pin shapes and the top's run stopped where its M7 straps land on them. The drop along M6 between landings, about 1.2% with M7 straps 40 um apart over the macros, was counted by neither level.
     - Moderate
     - The bank's drop is computed with its supplies fed at the points where the top's M7 straps land.
     - The IR-drop figures of both levels with those sources, and their sum against 3%.
   * - N-1
     - Data buffered behind a gap that never fills holds buffer space and range entries until its slot is closed.
     - Low
     - No change. The integration notes require the tracker to close a slot when its connection ends or times out.
     - A testbench case that closes a slot with buffered data and reads the bank's OCCUPANCY counter before and after.
   * - N-2
     - The compare width moves the bank by only a few hundred cells, so it cannot bring a bank that is far off its planned 22,000 cells back to that size.
     - Low
     - No change to the design. The planned size is corrected instead, and the design is neither padded nor cut.
     - The cell count of the first synthesis at the chosen ``CMP_BYTES``, in the run records.

Review of later changes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-1
     - The asynchronously cleared stage of a reset synchronizer fed the synchronous resets directly. An assertion in mid-traffic could then reach them anywhere in a cycle, and some flops took the reset an edge before others.
     - Serious
     - Two plain flops follow the asynchronously cleared stage and retime the assertion before any synchronous logic reads it.
     - Each reset alone and both together in mid-traffic at the minimum length, from a random start state and in each cycle of a register transfer, and the crossing check of sign-off.
   * - R-2
     - ``reg_ack`` of a slot command was not ordered against segments or context reads. A segment sent after ``reg_ack`` could be decided before the command, and a context read could return the old row.
     - Serious
     - ``reg_ack`` rises only after the command has written the slot's row, and every segment accepted after ``reg_ack`` is decided after the command.
     - A testbench run that issues slot commands against traffic on the same slot and checks each segment sent after ``reg_ack``, and a context read right after it, against the reference model.
   * - R-3
     - A framing error is known only when ``seg_last`` arrives, which can be after the segment's own verdict has left, so the error could not be flagged on that verdict.
     - Moderate
     - An extra verdict of length 0 with FRAMING, the segment's seq and slot follows the segment's own verdict and any releases that it started.
     - The framing cases of DR-11, which check the extra verdict and the FRAMING counter.
   * - R-4
     - An out-of-order favor-new segment of a few bytes that straddles a beat boundary needed a read and a write of each of two beats, four buffer cycles against the three-cycle spacing of minimum-size segments.
     - Moderate
     - The two payload macros are addressed separately, one for lanes 0 to 15 and one for lanes 16 to 31, so the halves of a straddling segment are read in one cycle and written in the next.
     - A workload phase of back-to-back short favor-new overlaps that straddle beat boundaries, measured at one segment every three cycles.
   * - R-5
     - A register reset in mid-access with ``reg_req`` held high let the port see the request again after the release and execute a slot command twice. A second open freed the ranges buffered since the first.
     - Serious
     - The master drops ``reg_req`` during the reset, and the port ignores ``reg_req`` until it has sampled it low once.
     - A testbench run that asserts ``reg_rst_n`` in each cycle of a slot command, with ``reg_req`` held and dropped, checks that the command runs at most once, and makes an access in the first cycle after the reset ends.
   * - R-6
     - The staging SRAMs were planned with a quarter turn, which the FinFET process does not allow, so the flow would reject the macros.
     - Serious
     - Every macro stands in R0, MX, MY or R180. The staging pair's pin edges face east or west onto a channel beside the release registers.
     - The floorplan check script, and the illegal-macro check of the flow at global placement.

Findings from implementation
----------------------------

Faults found in later work are added here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F-1
     - Slot at N = 0, favor-new. A stored segment at 0x7FFFFFFF of 1023 bytes is followed by one at 0x7FFFFFFE of 1023 bytes, which trims the head of the first range to 0x800003FD. That start is more than 2^31 above N, so a signed test read the range as lying below N, and the next in-order byte at 0 freed it with its data.
     - Serious
     - Ranges may start up to 2^31 + 1022 above N. An in-order segment frees only the ranges that start inside it and end at or below the new N.
     - Message model (its broken variant 5 fails on the old rule), and the testbench case of section Findings of the models page.
   * - F-2
     - A range trimmed at its head or tail kept its whole run of beats, so the beats it no longer touched were never freed and the buffer leaked.
     - Serious
     - A trimmed range frees every beat that it no longer touches at the decision that trims it.
     - Message model (broken variant 1), the OCCUPANCY checks of the testbench.
   * - F-3
     - A segment that needed a fifth range when the allocator also had no run could carry either drop flag.
     - Minor
     - DROP_RANGES wins and is the only flag.
     - Testbench drop cases.
   * - F-4
     - The interface required ``seg_ready`` to fall at the assertion of ``core_rst_n``, but the reset reaches synchronous logic only after its synchronizer and two retiming flops. Gating the pin with the raw reset would put an asynchronous path onto an output.
     - Moderate
     - ``seg_ready`` falls within four ``core_clk`` cycles of the assertion, and the interface says so.
     - Testbench reset runs, the four-state check.
   * - F-5
     - Both levels synthesize to about twice their planned cells (bank about 48,000 against 22,000, the top's own logic about 26,000 against 15,000), so the planned outlines (bank 150 x 120 um, top 640 x 215 um) are too small at 53% utilization.
     - Moderate
     - The outlines follow the netlists (bank 175.0 x 139.6 um, top 734.3 x 226.8 um). The design is neither padded nor cut, and the cell counts stay open against the estimate. ``CMP_BYTES`` stays at 32, which gives the smaller bank.
     - Synthesis and placement records in runs/.
   * - F-6
     - Synthesis merges the four identical bank reset stages of the top into one flop, so a single register drives the resets of all four banks across the die.
     - Minor
     - Fixed. Each bank's two reset stages are a module of their own (``tsn_reset_stage``), which synthesis keeps as a separate instance, so every bank has its own pair of flops.
     - The top's synthesized netlist holds four ``tsn_reset_stage`` instances, and the bench's reset runs pass.
   * - F-7
     - Three bank ports are not registered next to their pins, as the bank's half-period port budgets assume. ``out_dready`` passes a NAND3, an OR3 and an AOI21 before it reaches ``u_scheduler.verdicts_held``, and ``rb_cmd_done`` and ``rb_rdata`` go to registers of the top's register port rather than to spine registers beside the bank. A path across the boundary can then need more than its two halves.
     - Minor
     - Open for ``out_dready`` and ``rb_cmd_done``. The bank's port budgets still hold every such path to its half of the period at sign-off, and flat timing across both levels times the whole path. Registering them would move the bank's interface by a cycle. ``rb_rdata`` and ``rb_rvalid`` now meet a readback stage of their own at the top (F-9), which leaves the bank's interface as it was.
     - Port budgets of the bank's sign-off run, and the flat timing check.
   * - F-8
     - The dispatcher holds operation starts three cycles apart, but the input stage already spaces segment starts and the bank spaces its own table reads. Its spacing therefore only delays a segment start that follows a slot command or a framing report, which the interface leaves free. No input sequence changes what reaches each bank or its order, so a control mutant that stops the dispatcher's spacing survives every testbench run.
     - Minor
     - Kept. The spacing costs at most two cycles after an inserted operation. A proof of the input stage and the dispatcher against the mutant (``make dispatcher-proof``) finds the two equal in every cycle without slot commands or framing errors, and with either allowed, bounded model checking finds only a start one or two cycles earlier.
     - Mutant runs of the top's sign-off, which list the survivor, and ``make dispatcher-proof``.
   * - F-9
     - The sideband readback from ``u_bank3/rb_rdata`` to ``u_reg_core.xfer_rdata`` crosses about 600 um of the top in one cycle. On the routed top of run R9 it missed setup by 90.9 ps at the slow corner (142.4 ps on R7). The path spent about 515 ps from the bank's clock pin to its ``rb_rdata`` pin, about 480 ps in buffered wire across the top and about 340 ps in the register core's select.
     - Moderate
     - Fixed in the RTL after the freeze. A readback stage for each bank (``tsn_sideband_stage``) registers ``rb_rvalid`` and ``rb_rdata`` ahead of the register core's select, so the return across the top takes two cycles with the stage between them. A BANK or CONTEXT read is acknowledged in the core one ``core_clk`` cycle later, as the specification, section Register access, states. Only the valid bit is reset, by the core reset alone, because the register core waits for a read that a register-port reset interrupts.
     - The testbench's counter and context reads and the ``reg_clk`` edge of each ``reg_ack``, the four stages in the synthesized top, and setup at sign-off on the next routed top.
   * - F-10
     - The bench never freed a range held in row entry 3 whose run starts inside a group of 16 beats while another slot owned a beat below it in that group, and never trimmed a range of entry 3 at beat 0 or 255 without freeing a beat. Three mutants of the allocator's release mask survived every run: one freed beat 10 with a run that starts at beats 11 to 15, one freed beat 109 with a run that starts at beat 110 or 111, and one freed beats 0 to 15 for the empty run of such a trim.
     - Minor
     - No change to the design. The stall run now fills the buffer around a one-beat range of each row entry at beats 12 and 110 and frees it, and trims a range of entry 3 at beat 0 at its head and at beat 255 at its tail without freeing a beat. Two one-beat stores then probe the free beats, and exactly one of them must drop for space.
     - Bench run test=stall, which fails on each of the three mutants with a store where the model drops for space.
   * - F-11
     - No run released a chain from the range in row entry 3 to the range in entry 0 where the first ends at a multiple of 2^30, so a mutant of the overlap unit that drops the carry out of bit 29 in that entry pair's adjacency test survived every run.
     - Minor
     - No change to the design. The reorder runs now release a chain from every row entry to every other, once where the first range ends at 2^32, which carries through every upper bit, and once at 0x55555400.
     - Bench runs test=reorder, which fail on the mutant because the chain stops after entry 3.
   * - F-12
     - No run read a slot's context right after the ``reg_ack`` of a slot command while the bank could not yet decide the command. Without back-pressure the command has written the row long before the read arrives, so a mutant of ``rb_cmd_done`` that stands high except for its pulse, and thus acknowledges every command at once, survived every run.
     - Minor
     - No change to the design. The command run now holds ``rel_ready`` low until the segment bus stops, opens or closes a slot of that bank, and reads the slot's context right after ``reg_ack``. The read must return the row after the command.
     - Bench run test=command, which fails on the mutant with the row as it was before the command.
   * - F-13
     - The merge registers of the release scheduler have no reset and are loaded by every step that the scheduler starts, and their clock gate is also held open in reset. A control mutant that keeps the gate closed in reset only leaves them stale until the first step after the reset. Until then every reader is masked by the merge stage's valid bit or the write-back's, which the reset clears, except the payload macros' write address and data pins while no half is written. The mutant survives every testbench run.
     - Minor
     - Kept. A proof of the scheduler and the byte aligner against the mutant (``make merge-gate-proof``) finds everything that leaves the two for the rest of the bank equal in every cycle, from a start of zeros with the reset free in every cycle, where the write address and data count only while their half is written. Each clock gate is taken as the enable of its registers. With the idle pins counted too, bounded model checking finds a difference in the third cycle, and the same proof fails on a gate that never opens outside reset.
     - Mutant runs of the bank's sign-off, which list the survivor, and ``make merge-gate-proof``.
