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
   * - F-14
     - A slot open of bank 1 waits in the bank's input stream while ``rel_ready`` is held low, and ``reg_rst_n`` is asserted before the bank has written the slot's row. If the core half forgot the command with the reset, a second command to bank 1 issued after the release would take the first command's late ``rb_cmd_done`` as its own. ``reg_ack`` would then rise before the second command had written its row, and a CONTEXT read after that ``reg_ack`` could return the old row, against R-2. The specification's Resets table said that ``reg_rst_n`` clears the core half, and only section Register access said that the core half still waits for an interrupted bank read. Nothing said the same of a command.
     - Moderate
     - A gap in the documents. The register core already keeps its record of an outstanding command and of an outstanding bank read through a register-port reset, clears both with the core reset only, and starts no access while either is set (``tsn_reg_core``, ``command_outstanding`` and ``read_outstanding``). The specification, sections Register access and Resets, and the interface page, section Register port, now state that the first access after the release waits for them.
     - ``test=reset``, a case in each bank: an open held in the bank by a slowly drained release bus is cut off by ``reg_rst_n`` 30 to 40 ``reg_clk`` periods after its request, the next command to that bank (a close of the same slot, or an open of another) is the first access after the release, and a CONTEXT read right after its ``reg_ack`` is checked against the reference model. It passes, with all four interrupted opens taken effect, and sign-off's bench check of the top passes with it (16 of 16 items). On a copy of the register core that clears both records with the register reset, the run fails at each of seeds 1, 2, 3, 5, 7 and 10. At seed 1 the context reads of banks 0, 1 and 3 return the row from before the second command.
   * - F-15
     - A CONTEXT read is acknowledged in the core eight ``core_clk`` periods plus the synchronizer phase after the request. That reaches the fifth ``reg_clk`` edge only when the first core sample falls within about 1 ns of the request, less the flop and wire delays, and never after a first core sample that misses. The interface page, section Register port, gave the fifth or the sixth edge without that condition, and said that a missed sample adds one period of its own clock, where a missed core sample on a CONTEXT read costs a whole ``reg_clk`` period. A BANK read, at seven periods plus the phase, takes at most 8.96 ns, exactly the bound that the page gave for the fifth edge. The finding's case of a BANK read moved to the sixth edge by a missed core sample does not occur, because a sample misses only when the phase is near 0, and the read then still takes about 8.96 ns.
     - Minor
     - Fixed in the text. The interface page, section Register port, now gives the exact condition: ``reg_ack`` rises at the fifth edge when the core's acknowledge comes less than one ``reg_clk`` period after the request reached the core, and at the sixth otherwise. It gives the BANK and CONTEXT reads in terms of the phase, and says when a first sample misses.
     - The testbench's latency check, which holds every access to the ``reg_clk`` edge of its ``reg_ack`` that the interface and the specification give (each seed sets one phase of ``reg_clk`` against ``core_clk``; no run steps the phase within a run, which stays open).
   * - F-16
     - The bank pins hang from a second tree that leaves the register trunk at its root buffer, ahead of the delay line, so both sides of every bank boundary are uncommon below that buffer. With the 5% derate on the clock paths (0.95 early, 1.05 late), a hold check at FF from a spine register into an ``in_`` port register carries 5% of each side's uncommon insertion. The two sides are about equal, so that is at least 16.2 ps, a tenth of the bank's own 161.9 ps, before the branch and the top's tree add theirs. The port register at 169.3 ps clocks 7.4 ps after the mean that the lead matches. With the ECO's 10 ps of hold uncertainty the check needs 33.6 ps plus the branch's share and the flop's hold time, against the 35 ps of data path in the specification, section Budgets, and the budget of 10 ps of skew counts none of this.
     - Moderate
     - Real in the structure: the top's tree stage starts the bank branch and the register trunk from one root buffer and puts the delay line in front of the trunk alone. The specification, section Budgets, makes flat timing the criterion for the boundary and names the derate and the port-register spread that the skew target leaves out. On the routed top of run T16 the margin fails with the ECO's 10 ps. The worst path, from ``u_bank1/out_desc[51]`` to ``u_release.desc[115]``, has its two clock pins 3.9 ps apart at FF, so the derate and the uncertainty take the margin and the skew does not. The boundary check's pairs at clock gates, down to -59.2 ps at FF, are early captures, which add hold margin, so they are not this case. A change of the tree, such as tapping each bank pin below the delay line, has not been made, so the finding stays open. On the clean build C1, whose top's hold repair times the bank outputs with the early derate of F-22, flat timing's fast session reads the bank ports with the ECO's 10 ps at +12.0 ps on ``u_bank1`` and +10.5 ps on ``u_bank2`` at worst (record Top clock tree and routing). The tree is unchanged, so that margin rests on the hold repair's buffers.
     - ``make flat-timing``, its fast functional session: the line of each bank, worst hold through its ``in_``, ``out_`` and ``rb_`` ports with 10 ps of uncertainty, timed with the constraints' derate, whose pessimism is removed only on the clock path that both sides share, down to the root buffer. On top run R9 with bank E6 it read -29.8 ps on ``u_bank1``, and on T16 with bank E7 it reads -2.1 ps there and -0.0 ps on ``u_bank2``. ``make boundary-clock`` gives the skew of each pair at FF in its list of pairs.
   * - F-17
     - The lead of the bank pins is matched at FF to the bank's 161.9 ps. The delay line is made of cells at one point, while the bank's insertion also holds wire, so the line grows from FF to SS by more than the bank's factor of 1.636 (264.9 over 161.9), and the bank's port registers clock ahead of the spine registers at SS. An ``out_`` port register then launches well ahead of the spine register that captures it, and with the derate and the ECO's 10 ps, hold at SS needs more than the path has. The plan gave the boundary at FF alone.
     - Moderate
     - Real. Trial T10 of the top's tree on its clock routes put the bank pins 27 to 30 ps further ahead at SS than the bank's delay, which is this case (record Top clock tree and routing). The specification, section Budgets, now gives flat timing at SS and FF as the criterion for the boundary and says why the lead grows at SS. On T16 the boundary check reads the register pairs of the bank outputs up to +24.8 ps at SS (late captures, ``u_bank1/out_data[16]`` to ``u_release.u_return1.u_beats.skid_data[16]``) against +13.0 ps at FF, and flat timing's hold at SS is +14.3 ps with the base's 5 ps. Every pair that ends at a clock gate is early at SS (the latest at -3.6 ps), so this case lies in the register pairs alone. Hold at SS with the ECO's 10 ps waits for the top's ECO, which has not run. Whether the bank's output ports need a minimum output delay for hold, or the delay line needs wire, is still open. On the clean build C1 flat timing's slow functional session reads hold +24.7 ps with the base's 5 ps; the revision's session with 10 ps waits for C1's top ECO.
     - ``make flat-timing``: the hold WNS of the slow functional session, which covers every path through a bank port with the base's 5 ps, and the same session of the ECO revision in ``make signoff-eco`` with 10 ps. ``make boundary-clock`` prints each bank's clock pin and insertion, and the worst register pair and the worst clock-gate pair in each direction at SS and FF, and judges them at FF by the limits of the specification, section Budgets.
   * - F-18
     - The tree stage holds back early gates and heads until nine in ten registers arrive together, and no rule binds the others. The spine registers above each bank and the bus pin registers carry the boundary skew and the bus budgets, so any of them in the outer tenth moves those margins one for one. One delay line at the root sets the lead of all four banks from one mean, so a difference between the spine registers above bank 0 and those above bank 3, or between the bank branch's four pins, is never corrected. The bank's insertion is published with no driver at its clock pin, while the bank branch drives the pin with its own transition, up to 110 ps at SS.
     - Moderate
     - Partly a gap in the documents. The specification, section Clock trees, now gives the window (a gate or head more than 12 ps ahead of the arrival that nine in ten registers reach at SS takes another buffer) and says that the remaining spread and each bank's lead are judged on the routed top. The checks that judge them time the bank's clock pin with the bank branch driving it, since flat timing and the boundary check read the top's netlist and parasitics. One delay line for four banks is the design; a trim for each bank is added only if one bank misses. On the routed top of run T16 the four bank pins lie within 1.1 ps of each other at FF (146.6 to 147.7 ps), but the pairs across the boundary do not meet their limits there. The register pairs reach +24.8 ps (``in_data[65]`` to ``u_bank0/port_data[65]``) and -23.7 ps (``u_bank3/out_data[200]`` to ``u_release.data[968]``), with 1,053 of 5,160 over 10 ps. The pairs that end at a clock gate are never late (the latest at -5.0 ps), and 52 of 435 are early by more than their gate's lead and 10 ps, by up to 9.0 ps (``u_bank3/out_valid`` to ``u_release.u_return3.u_beats.u_main_gate.u_icg_clone5``, -40.3 ps at a lead of 21.3 ps). The bank's own port registers spread over 18 ps at FF (integration notes), so a tree that balances means cannot hold every pair within 10 ps. Whether the limit is read on the mean or each bank gets a trim stays open. On the clean build C1 the register pairs at FF reach -20.5 and +25.4 ps, with 824 of 3,860 over 10 ps, and 24 of 428 gate pairs are early beyond their limit by up to 5.2 ps, none late; flat timing, the criterion, passes in both modes at SS and FF. The 10 ps budget is not derived again from flat timing: what a boundary path needs of its skew is its own hold margin without the skew, which differs from path to path and includes the buffers that the hold repair put there, and a single figure from the specification's shortest path (about 35 ps at FF, less the flop's hold time, the ECO's 10 ps of uncertainty and the derate's share of at least 16.2 ps) comes out below 10 ps, not above it. The 10 ps therefore stays the tree's target, flat timing stays the criterion, and the boundary check's miss stays in the pending list.
     - The sign-off clocks check (port-register skew against the mean), ``make boundary-clock`` (each bank's clock pin, and its register pairs and clock-gate pairs at SS and FF, judged at FF by the limits of the specification, section Budgets, and seen to fail on a late register and on a late gate in ``make boundary-clock-fault``), flat timing at SS and FF, and the tree stage's report of each bank pin's lead against the mean register arrival at both corners.
   * - F-19
     - The top's chains are stitched again in leaf order after the tree. The scan pins sit at the west end, where the register port and its synchronizers lie. The restitch might end a chain on the first flop of a synchronizer, mix the register domain into the core chains or move chains to other pin bits, and its new connections need hold repair after it. The chain check of CI runs on the placed design, before the restitch.
     - Moderate
     - Handled in the flow, and the check on the final netlist gained the missing tests. Scan insertion keeps every flop of a synchronizer plain (``in_synchronizer`` in the scan script), and both the first stitch and the restitch (``reorder_scan_chains``) take scan flops alone, so no chain holds or ends on a synchronizer flop. The restitch groups flops by clock port, puts each clock's flops back on the ``scan_in`` bits that its chains had and cuts them into chains of equal length but the last. It runs in the tree's first session, and hold repair follows in the second and at global routing. ``make signoff`` already ran the scan shift check on the final netlists of both levels, but its trace did not test clocks. It now requires one clock for each chain, the clock of the specification's chain table for each ``scan_in`` bit, and no chain flop that samples a flop of another clock directly.
     - ``make scan-shift`` on both levels' final netlists in ``make signoff``. On the placed top (run T12) with bank E7 the trace finds chains 0 to 18 on ``core_clk`` and chain 19 (86 flops) on ``reg_clk``, with 34,190 of 34,190 scan flops on a chain. ``make scan-shift-fault`` on the top fails on a copy with the links of chains 18 and 19 crossed and on a copy with a chain-18 flop fed by a ``reg_clk`` flop alone. Hold in ``shift`` at sign-off and in flat timing.
   * - F-20
     - The specification, section Clock trees, hangs SRAM clock pins about 40 ps early, and the top's leaf plan clocks every sink through a tap tree and one gate or head and then holds early gates and heads back until the registers agree. If the staging pair stood behind its clock gate, that hold-back would remove its 40 ps, and the plan did not say that the macro clock pins are left out.
     - Minor
     - A gap in the documents. The tree stage takes every SRAM clock pin off the clock before the tree is built and hangs it after the balancing and the delay line from a tap buffer, with buffers until it leads the mean register arrival by about 40 ps at SS. The hold-back pads only gates and heads in front of registers, and the staging and policy macros are clocked without a gate. The specification, section Clock trees, now says so.
     - The tree stage's report of each SRAM clock pin against the mean register arrival at both corners, at each step up to the final tree, and setup of the staging and policy read paths at SS at sign-off.
   * - F-21
     - The integration notes published the bank's insertion delay but not the top's own, from the ``core_clk`` pin to the segment and release pin registers, from which the bus budgets of 504 and 448 ps count. The delay line adds about the bank's insertion to it. The chip needs that figure at SS and FF, with its spread, to launch the segment bus and capture the release bus of eight copies, and the ``reg_clk`` figure for the register pins. The chains are stitched again after the tree, so their order differs from the scan netlist, and the hand-off carried no chain description.
     - Moderate
     - Fixed in the hand-off. The top's view sessions now write its insertion delay for each corner (``tsn_top_insertion_CORNER.txt``: count, mean, earliest and latest arrival of the bus pin registers on ``core_clk`` and of the register port's pin registers on ``reg_clk``), and ``make handoff`` traces the final netlists into ``scan_chains.txt``, each chain's flops in shift order. The integration notes give both, with the top's figures from run T18.
     - ``make handoff-base`` on the routed top T18 over bank E7 (3.5 minutes at 2 threads): the 644 bus pin registers at 479.7 ps at SS (462.1 to 503.7) and 299.2 ps at FF, the 79 register port pin registers at 262.4 ps at SS and 177.0 ps at FF, and ``scan_chains.txt`` traced from both final netlists. The measurement that both levels now share gives the published 265.3 ps at SS on bank E7's routed database, and on the placed top (run T12) it finds the 644 bus pin registers and the 79 register-port pin registers.
   * - F-22
     - A bank's Liberty view holds one delay for each arc. ``write_timing_model`` takes it from the bank's session with its 5% late derate, and the top then applies its own 0.95 early derate to that late figure. At FF the clock-to-output arc of ``u_bank2/out_data[132]`` reads 230.0 ps in the view, where flat timing reads 204.9 ps early. The top's hold on the bank outputs was therefore about 14 ps better than in flat timing. On run T18 that path read +13.9 ps on the views and -0.0 ps flat, while sign-off's worst hold at FF was +8.6 ps on another path. Bank output paths led flat timing's hold at both corners for this reason.
     - Major
     - Fixed in the top's constraints. The bank's cells take an early derate of 0.905, which is 0.95 over 1.05, and keep the common late derate. On T18 the path then reads +3.6 ps on the views against 0.0 flat, so 3.6 ps of the gap remains. The top's post-route repair and its rounds now mend hold to 12 ps over the uncertainty, and its global-route repairs to 14 ps. The integration notes tell the chip to derate the bank views the same way.
     - Sign-off's sdc check on T18 with the new constraints passes (23 of 23 items). The next top run is judged by ``make flat-timing``, bank ports at FF with 10 ps included.
   * - F-23
     - The release arbiter clears a bank's skip flag at the target of a write that skips an address, and a control mutant that inverts bit 0 of bank 2's write target in that clear survives every testbench run. The mutant leaves the target's flag as it was and clears a flag beside it instead. The read consults a flag only at the address after its own, and a skipping write's target always follows an address that was skipped, which the read steps over. A stale flag can stay in the region through a further lap when the same address is a skip target again, but it is never consulted.
     - Minor
     - Kept. A proof of the arbiter against the mutant (``make skip-flag-proof``) finds every output and every staging macro pin equal in every cycle after a reset, for every input sequence and for the compare of each of the 32 addresses, by k-induction with the region's own rules and the relation between the two copies' flags. A copy whose set of a skip flag is mutated the same way, and a copy whose read stays on a skipped address, each show a difference at a macro pin.
     - Mutant runs of the top's sign-off, which list the survivor, and ``make skip-flag-proof``.
