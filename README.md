# Hingham-TSN

Hingham-TSN is a TCP stream normalizer for one 200 GbE port of an intrusion-prevention ASIC. It takes TCP segments from the connection tracker as 64-bit descriptors with 256-bit payload beats, removes bytes that were already delivered, holds out-of-order data until the gap before it fills, and compares every retransmitted byte that overlaps buffered data. Each host's policy decides whether the old or the new copy stands, and every segment leaves for the inspection engine with a verdict descriptor. The block runs at 893 MHz in ASAP7, with four hardened flow banks of 256 slots each under one top, and 23 SRAM macros.

<img src="runs/tsn_top_route_c2.png" width="720" alt="Routed top of the clean build C2: the spine with its macros and logic along the north, the four banks in a row below it">

The RTL changed after the clean build C1, to mend three defects that the testbench now catches (section RTL freeze): an overlapped byte in the 33rd beat of a long segment was neither compared nor merged, releases of buffered ranges and in-order overlapped segments lost cycles between units at the bank and in the release arbiter, and at a compare width of 16 the bank released buffered ranges at half rate. Its clean build, run C2 (`make -j2 signoff THREADS=8` from an empty build folder at commit a31f9af, carried on at later commits whose changes reach no finished stage's inputs, runs/runs.rst), has laid out both levels on the current RTL, and the picture above is its routed top (runs/tsn_top_route_c2.png; the bank's is runs/tsn_bank_route_c2.png). On C2 the base revision is **not signed off** at the top, by one `tool:` row, as on C1: the bank's sign-off run gives **SIGNOFF PASS** at `tsn_bank` with 28 checks passed (runs/signoff_tsn_bank_c2_record.txt), and the top's gives SIGNOFF OPEN at `tsn_top` with 28 checks passed and only the IR check open, the `tool:` row of the pending list, for which the own check `make ir-drop` stands in and passes (runs/signoff_tsn_top_c2_record.txt: setup +41.8 ps at SS, hold +10.3 ps at FF, no pin over the slew limit, worst 137.3 ps, DRC and LVS pass, 29 of 30 and 19 of 20 mutants caught). Both runs were made with `--record` and wrote C2's figures to runs/signoff.csv, which held C1's. Of the own checks on C2 (`make signoff-checks` at commit 5af986d), all pass but the bank boundary's clock skew, which stays open as on C1; flat timing, the boundary's criterion, passes. The production ECO of C2's bank (`make eco-bank THREADS=8`, in two sessions, the second resuming after the second round's full route) meets the revision's targets on the flow's extraction after three rounds: no pin over 110 ps (worst 97.6 ps), setup +9.8 ps at SS and hold +9.5 ps at FF with 10 ps of hold uncertainty, 0.46% of the base's cells moved and 5.59% of the cell area in hold buffers, and its sign-off run gives **SIGNOFF PASS** at `tsn_bank-eco` with 29 checks passed, equivalence with the synthesized netlist and the frozen table among them (runs/signoff_tsn_bank-eco_c2_record.txt, with `--record`). The top's ECO on it did not finish: C2's build folder, with its databases and the top ECO's rounds, was lost when the machine that held it was replaced, and so was the folder of its repeat C3. The clean build C4 (`make -j2 eco-top THREADS=8` from an empty build folder at commit 33e01c7) makes C2's stages again on the same inputs, and at this writing its bank is finished with C2's figures at every stage, its top parted from C2 at the detailed route (setup -5.0 ps at SS before the post-route repair, against +3.2 ps) and met its rounds' margin at the third check (setup +16.5 ps at SS, hold +10.0 ps at FF, worst slew 133.1 ps, on the flow's extraction), and its bank ECO, with C3's figures at its first check, is in its rounds (runs/runs.rst). The top's ECO waits for the bank ECO, and C4's top has no sign-off run of its own. So the last finished production top is still C1's, of commit 053e6f4's RTL, which lacks the mend of the 33rd beat and loses that overlap compare. The target table's base columns and the bank's ECO column come from C2, and the top's ECO column, like the sections on the production revision and release 1.0, still holds C1's figures.

C1's routed top is runs/tsn_top_route.png, and its bank's runs/tsn_bank_route.png. On C1, the base revision is **not signed off** at the top, by the same `tool:` row: the bank's sign-off run gives SIGNOFF PASS at `tsn_bank`, and the top's gives SIGNOFF OPEN with 29 checks passed and only the IR check open. Of the own checks on the same build, all pass but the bank boundary's clock skew. In the production revision, C1's bank ECO meets every target of the revision and its sign-off run gives SIGNOFF PASS at `tsn_bank-eco` (29 checks passed). C1's top ECO on it gives SIGNOFF OPEN at `tsn_top-eco` with 28 checks passed: open are the same IR `tool:` row and two pins of one net at 121.2 ps against the revision's 110 ps at SS, which read so after the ECO's last full route, with no round left. Under `signoff run --release` both bank configurations give SIGNOFF PASS. Release 1.0 is made with those items open (section Release).

- C1 is `make -j2 signoff THREADS=8` from an empty build folder, started at commit 9134291 and carried on at later commits. Each stage was built at the commit then checked out, and none of the finished stages' inputs differ at commit 91bc28b, where `make signoff-top` and `make signoff-checks` rebuilt nothing and judged the build. Its bank equals E7's build byte for byte up to the final netlist (record Repeatability). Its top was built by the make targets through synthesis, placement, the planned clock tree, routing, the post-route repair and the rounds on the routed wires, which at commit 39c6415 run one OpenROAD session a round, and finished to GDS at commit 79d2a1b.
- The bank has its outline for 53% (a die of 174.96 x 152.55 um), its clock pin in the middle of the port edge and its clock gates cloned for every 40 registers, with a published insertion delay of 265.3 ps at SS and 162.1 ps at FF. Its post-route repair repairs setup to a 15 ps margin with sizes and thresholds, and slew to a 25% margin. Its sign-off run on C1 gives SIGNOFF PASS with 29 checks passed (runs/signoff_tsn_bank.txt).
- The top is built on that bank with a clock distribution planned from the floorplan: a binary trunk along the spine, a twin branch to the bank clock pins, gates and heads at the leaves, each gate on the tap of the region where it stands, balanced and judged on the clock nets' own routes, which the routing stage keeps. Its constraints give the bank's cells an early derate of 0.905, because a bank's timing view holds the late delay of each arc (design review F-22). Its sign-off run on C1 (runs/signoff_tsn_top.txt) reads setup +35.8 ps at SS, hold +12.2 ps at FF, no pin over the slew limit (worst 134.2 ps), and every clock check passed. Flat timing of both final netlists passes in both modes at SS and FF, the bank ports at FF with the revision's 10 ps of hold uncertainty at +10.5 ps at worst.
- The production revision's ECO on C1's bank (`make eco-bank` at commit 79d2a1b, record Bank ECO of the production revision) meets its targets with 10 ps of hold uncertainty and 110 ps of maximum transition: setup +7.0 ps at SS and hold +9.3 ps at FF in its sign-off run, no pin over 110 ps (worst 98.3 ps on the flow's extraction), 0.50% of the base's cells moved, 5.81% of the cell area in hold buffers, after three rounds on its routed wires that each routed every signal net again in a session of its own. Its sign-off run gives SIGNOFF PASS with 29 checks passed, equivalence with the base's netlist, the frozen table, IR and DRC among them (runs/signoff_tsn_bank-eco.txt). The run before it failed only the record check, whose moved-cells figure was still P5's (0.35%, where C1 moved 0.50%); the run that passed wrote C1's figures to runs/signoff.csv with `--record`. The top's ECO on C1 (`make eco-top` at commit e9bd470, record Top ECO of the production revision) took 354 pins over 110 ps to 2, the two loads of one net at 121.2 and 121.1 ps at SS (none over at TT or FF), kept setup at +15.3 ps at SS and hold at +6.9 ps at FF with 10 ps, moved 0.12% of the base's cells and left 1.55% of the cell area in hold buffers, after three rounds that each routed every signal net again. At the third check no pin read over 107.1 ps; after the third round's full route that net read 121.2 ps, and no round was left. Its sign-off run gives SIGNOFF OPEN with 28 checks passed, equivalence with C1's base netlist and the frozen table among them; open are the two pins, in the pending list, and IR, as the base's `tool:` row (runs/signoff_tsn_top-eco.txt). The revision's own checks pass but the boundary's clock skew, as on the base.

## Targets and results

The base columns are of the current RTL: they come from the clean build C2, its sign-off runs with `--record` (the bank's at commit 4a28b2d, the top's at commit bc5e53d) and its own checks (`make signoff-checks` at commit 5af986d). The bank's revision figures come from C2's bank ECO (`make eco-bank THREADS=8`), its sign-off run with `--record` at commit ada98fa and its own checks (`make scan-shift`, `make clock-slew` and `make targets` on the revision's bank, at commit ada98fa). The top's ECO column is still of the RTL before the change of section RTL freeze, at commit 053e6f4, because no top ECO of the current RTL has finished (C2's build folder was lost before its top ECO ended): the top's revision figures come from C1's top ECO (`make eco-top` at commit e9bd470) and its sign-off run and own checks at that commit. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 34 ps of setup uncertainty, hold also at FF, on extracted wires. Figures that rest on the fakeram macros are estimates, because the macros have a typical timing view only.

| Target | Limit | Bank, base (C2) | Top, base (C2) | Bank, ECO (C2) | Top, ECO (C1) | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS | 893 MHz (1.1198 ns), WNS >= 0 | +8.6 ps (`core_rst_n` to a clock gate of the byte aligner) | +41.8 ps (`u_release.lead[3]` to the staging macro's write data) | +9.8 ps (`u_table_loop.op_kind_q[1]` to a range macro's write data) | +15.3 ps (`rel_valid` to the staging macro's write data) | sign-off runs |
| Hold at SS and FF | 5 ps of uncertainty, 10 ps after the ECO | +21.4 ps at SS, +7.8 ps at FF | +26.8 ps at SS, +10.3 ps at FF | +19.8 ps at SS, +9.5 ps at FF, with 10 ps | +23.4 ps at SS, +6.9 ps at FF | same |
| Max transition | 150 ps, 110 ps after the ECO | none over, worst 127.6 ps | none over, worst 137.3 ps at FF (136.4 ps at SS), a clock gate's enable in `u_release.u_return1` | none over 110 ps, worst 97.6 ps at SS | **2 over 110 ps at SS** (121.2 and 121.1 ps, one net), pending; worst 101.9 ps at TT, 100.4 ps at FF | same |
| Clock-tree transition, every pin, corner and mode | 110 ps | 90.6 ps at SS, 82.6 ps at FF, 84.8 ps at TT | 85.1 ps at SS, 69.6 ps at FF, 73.5 ps at TT (`core_clk`); `reg_clk` 82.2 ps at SS | 82.9 ps at SS, 75.2 ps at FF, 77.2 ps at TT | 85.0 ps at SS, 68.0 ps at FF, 72.1 ps at TT (`core_clk`); `reg_clk` 83.5 ps at SS | `make clock-slew` |
| Register clock pins at TT (sign-off) | 60 ps | 41.8 ps | 51.8 ps | 44.6 ps | 51.9 ps | sign-off clocks check |
| Port-register skew (sign-off) | 56 ps of the mean | 23.3 ps at SS | 21.4 ps at SS for `core_clk`, 4.3 ps for `reg_clk` | 23.7 ps at SS | 22.2 ps at SS for `core_clk`, 11.1 ps for `reg_clk` | same |
| Bank boundary, spine against bank port register | 10 ps at FF | n/a | **open**: bank clock pins at FF from 148.1 to 150.2 ps with the bank's 162.7 ps of insertion delay; register pairs at FF from -26.9 to +27.2 ps (1,035 of 3,860 over 10 ps); 34 of 429 gate pairs early beyond their gate's lead and 10 ps, by up to 7.2 ps, none late | n/a | **open**: bank clock pins at FF from 146.5 to 149.1 ps with the bank's 161.6 ps; register pairs at FF from -23.6 to +26.4 ps (1,014 of 3,860 over 10 ps); 40 of 428 gate pairs early beyond their limit, by up to 8.5 ps, none late | `make boundary-clock` |
| Bank boundary timing | no negative slack, flat, SS and FF, both modes | n/a | setup +13.6 ps at SS; hold +21.4 ps at SS, +7.8 ps at FF; bank ports at FF with 10 ps of hold uncertainty +9.8 ps at worst (u_bank2); shift hold +28.4 and +12.4 ps | n/a | setup +7.0 ps at SS; hold +19.9 ps at SS, +6.4 ps at FF, with 10 ps; bank ports at FF +9.4 ps at worst (u_bank2); shift hold +24.8 and +8.4 ps | `make flat-timing` |
| SLVT share | at most 25% of cells | 6.7% | 3.2% | 6.7% | 5.4% | `make targets` |
| Partition utilization (routed) | 53% within 3 points, die 25,900 to 27,500 um² | 53.0% of a 25,987 um² core, die 26,690 um² | n/a | 54.6% of the same core | n/a | `make targets` |
| Channels between banks | at most 12 um | n/a | 8.64 um | n/a | 8.64 um | `make targets` |
| Hold buffers | under 10% of cell area after the ECO | 3.7% | 1.7% | 5.6% | 1.55% | `make targets`, ECO reports |
| Cells moved by the ECO | at most 3% of the base's standard cells |  |  | 0.46% | 0.12% | ECO reports |
| Static IR drop | 3% a rail: bank 1.0%, top 2.0% | sign-off 0.53% VDD, 0.49% VSS | sign-off 5.66% VDD in u_bank3 and 5.97% VSS in u_bank1, a `tool:` row (the bank's current lumped at its M6 pins); own check 1.79% VDD and 1.51% VSS at the top, 2.39% and 2.09% with the bank (0.60% and 0.58%) | sign-off 0.53% VDD, 0.49% VSS | sign-off 5.65% VDD and 5.97% VSS, the same `tool:` row; own check 1.79% VDD and 1.51% VSS at the top, 2.32% and 2.02% with the bank | sign-off ir check, `make ir-drop` |
| Routing layers | bank M6, top M7, M8/M9 power | M2 to M6 | M2 to M7 | M2 to M6 | M2 to M7 | sign-off routing check |
| DRC and LVS | clean | DRC pass on 58 of the die's 288 windows (the check's sample), LVS pass (it traces metal to the cells' pins, ASAP7 has no deck) | DRC pass on 351 of the die's 1,752 windows, LVS pass the same way | DRC pass on 58 of 288 windows, LVS pass | DRC pass on 351 of 1,752 windows, LVS pass | sign-off drc, lvs |
| Cells | about 22,000 a bank, 15,000 at the top, 103,000 placed | 49,435 synthesized, 56,255 routed | 27,620 synthesized, 42,847 routed | 60,152 routed | 43,624 placed | sign-off size, `make targets` |
| Power at TT, workload | none | 44.7 mW | 211.6 mW, each bank counted at its own run's 44.74 mW | 44.8 mW | 211.5 mW | sign-off power |
| In-order beat rate | at least 99.5% |  | 100% |  | 100% | bench run test=workload |
| Minimum-size segment rate | at least 99.5% |  | 100% |  | 100% | bench run test=workload |
| In-order latency | at most 12 cycles |  | 11 cycles |  | 11 cycles | bench run test=workload |
| Coverage | 90% of lines and branches | lines and branches 100% | lines 100%, branches 99.6% | lines and branches 100% | lines 100%, branches 99.6% | sign-off coverage (CI) |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (the bank as its own level) | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants (CI) |

On the current RTL, sign-off's bench, coverage and mutants checks pass at both levels (commit a31f9af): the in-order latency is 11 cycles and the in-order and minimum-size rates 100%, the favor-new go-back retransmissions leave at 100%, and every release-rate case of the workload run keeps the specification's steps (section Payload buffer) with no idle cycle beyond them: release chains at 99.59% and 100% with their ranges on 16-byte boundaries, in-order overlapped segments on four banks at 100% on the release bus and 99.71% on the segment bus, and on one bank at 93.53% where each segment takes one step more than its beats. The aligned stream added after it (commit 353a728) leaves at 100%. Coverage reads 100% of lines and 99.6% of branches at the top and 100% of both at the bank; the mutants checks catch 29 of 30 and 19 of 20 at the top and 30 of 30 and 19 of 20 at the bank. The top's new survivor inverts a bit of the address compare that clears the skip flag at a skipping write's target (`rtl/top/tsn_release_arbiter.sv`, `skip_flags`). No test reaches it: the read consults a flag only at the address after its own, and a skipping write's target always follows an address that was skipped, which the read steps over, so a flag that the mutant leaves stale is never consulted (design review F-23). A monitor in a copy of the bench that kept flags by the mutant's rule beside the real ones saw no difference in 40,271 reads of the flags over the twelve runs, 8,417 of them over skipped addresses. `make skip-flag-proof` proves it: the arbiter with the mutant equals the arbiter at every output and staging macro pin in every cycle after a reset, for every input sequence and for the compare of each of the 32 addresses (below). `make bench-own` lists the misses of its rate cases in `tests/bench/listed_misses.txt`. The four-bank in-order overlaps miss at 32 in its own draw, in one round and in rounds: a bank's part of the staging buffer (32 addresses, at most four of them skipped) filled, or ran out of skips while it was read, so its staging write waited and the bank and the segment bus lost a cycle each time. Six overlapped segments of 865 to 996 bytes on one bank miss by one cycle on the segment bus in its rounds. An in-order segment without overlap that follows an overlapped one misses at both widths: X1, Y1 to X8, Y8 of 12 beats each on one bank take 206 cycles for 192 beats on both buses at 32, because each Yi waits in the bank's beat queue for the merged unit's last merge and tail beat, the queue fills and the segment bus stops two cycles. In the sign-off bench that case and its random rounds miss at 32, and `tests/bench/check_misses.sh` finds them listed. Segments of length 0 after overlapped ones keep the rule at both widths.

The top's earlier routed runs R4, R7 and R9 read -101.7, -142.4 and -110.0 ps of setup and 184.6, 259.8 and 185.2 ps at the slowest clock pin, from a stock tree that was tuned on estimated wires (record Top clock tree and routing). T13 read 84.9 ps there, and its setup misses were in the release unit's logic, about 40 cells from a return stage's `data_valid` to the staging SRAM's write data. With that logic rewritten, T16's misses were on one kind of path: bank 3's `in_ready` ran 225 um west to the spine stage's control and back east to the 325 data registers whose select it drove. With the skid stage's select changed, T18's worst path is again a return stage's `data_valid` to the release pins, with 42.4 ps to spare. On C1 the worst setup path is `rel_ready` to a clock gate's enable in the release pins, with 35.8 ps to spare.

Both levels are two to three times their planned size (on C2, 56,255 logic cells in each routed bank and 42,847 at the top, 267,867 in all with the four banks, against about 103,000 placed; about 238,000 placed on C1). The bank's largest parts are the allocator's free-run search, the two byte funnels and the overlap and decision logic, and the top's are the registered handshakes of the spine. The compare width `CMP_BYTES` is 32, because at 16 the bank synthesized to more cells.

## RTL freeze

The RTL is frozen at commit b1c7f9c, in which each bank got a reset stage of its own. From then on an RTL change needs a reason from a report, a review or a failing test. Coverage runs in CI on every landing.

| Change after the freeze | Reason | Effect |
|---|---|---|
| A readback stage for each bank (`tsn_sideband_stage`, four instances `g_sideband[0..3].u_stage` in the top) registers `rb_rvalid` and `rb_rdata` ahead of the register core's select. Only the valid bit is reset, by the core reset. | The top's sign-off run on R9 reads -90.9 ps of setup at SS from `u_bank3/rb_rdata` to `u_reg_core.xfer_rdata`, a path across about 600 um of the top in one cycle (-142.4 ps on R7), and the design review's finding F-7 names `rb_rdata` among the bank ports that reach no register beside the bank. The design review records the change as finding F-9. | A BANK counter read is acknowledged in the core at edge 5 instead of 4, and a CONTEXT read at edge 6 instead of 5 on an idle bank (the specification, section Register access). At the pins `reg_ack` of a BANK read still rises at the fifth `reg_clk` edge, and that of a CONTEXT read on an idle bank at the fifth or sixth (the interface page, section Register port). The top synthesizes to 26,042 standard cells against 26,013, with 8,122 flops against 7,990. |
| The release arbiter's control (`tsn_release_arbiter`) is written bank by bank with one-hot selects: the compares of each bank's count and lead are taken from the registers first, the lead after a grant is chosen from those compares instead of an adder, the staging write's conflict with a read is checked against each bank's read pointer, and the write data, pointers and last flags are selected by the one-hot write grant. The registers, their names and the behaviour are unchanged, cycle for cycle. | The top's sign-off run on T13 reads -98.8 ps of setup at SS on 1,585 endpoints, all in the release unit, through about 40 cells from a return stage's `data_valid` to the staging macros' write data (record Top clock tree and routing). | The staging write data arrive at 657.2 ps at SS on the synthesized top without wires, against 849.3 ps, and the worst `core_clk` slack at synthesis is 349.9 ps against 186.5. The top synthesizes to 26,053 standard cells against 26,042, with the same 8,122 flops. Sign-off's bench, coverage and mutants checks pass on the new RTL. |
| The skid stage (`tsn_skid_stage`, in the top's input stage, dispatcher and release returns) selects its main entry's data by the skid entry's valid bit instead of by the pop from the skid entry. While the skid entry is full, ready is low, so no beat is pushed and the main entry loads only from the skid entry; an assertion holds that. The output's ready then reaches only the stage's clock gates. | The top's sign-off run on T16 reads -47.1 ps of setup at SS on 22 endpoints, all from `u_bank3/in_ready` to bank 3's spine registers, whose data select the ready drove (record Top clock tree and routing). | The registers load the same values whenever their clock gates open in function mode; a main entry that is not valid may hold other data. The top synthesizes to 26,324 standard cells against 26,053, with the same 8,122 flops. Sign-off's bench, coverage and mutants checks pass on it (30 of 30, 19 of 20). |
| The release arbiter (`tsn_release_arbiter`, `stage_wanted`) stages a beat whose descriptor waits at the spine for its grant while earlier beats of its group wait in the bank's staging region. Before, such a beat waited in the return stage until the release was granted. The reference of `make release-equiv-proof` takes the same change. | In-order segments that each cover a buffered range, spread over the four banks with `rel_ready` high, left the release bus at 86.1% to 92.0% of one beat a cycle and the segment bus at 85.9% to 91.6% (five random starts), against the requirements, section Function. Their descriptors are final only after the last compared beat, so a release waited for its round-robin turn with part of its beats staged, its bank's return stage held the next beat, and the bank stopped its input. | The same traffic leaves at 94.0% to 97.2% on the release bus and 93.4% to 95.6% on the segment bus. The rest is lost to the bank's idle step between release units and to staging writes that meet a read in the same macro. In-order traffic without overlap is unchanged. The staging write data arrive at 636.4 ps at SS on the synthesized top without wires, against 629.8 ps, and the worst `core_clk` slack at synthesis is 326.5 ps against 326.1. The top synthesizes to 26,378 standard cells against 26,324, with the same 8,122 flops. The equivalence proof passes on all 8,678 cells, and sign-off's bench, coverage and mutants checks pass (30 of 30, 19 of 20). |
| The slot decision (`tsn_slot_decision`, generate block `g_read`) forms a range's end in the read windows (`range_high`) in 13 signed bits instead of 12. | The reorder runs' new cases failed: an in-order segment of 1,023 bytes at lane 4 whose one overlapped byte lies in its 33rd beat, under favor-old with the compare on, left with OVERLAP and without MISMATCH and released the new byte, and a stored segment over the head of a range 1,022 bytes above it got BUFFERED and OVERLAP without MISMATCH, against the specification, section Segments. The range's end (up to 1,037 + 1,023) wrapped negative, so the release scheduler never read the range's beats under the segment's last window. | Both cases give the specified flags and bytes at compare widths of 32 and 16, under both policies. The bank's cells are given with the next change. |
| The release scheduler (`tsn_release_scheduler`) gives a unit that releases read data (an in-order overlapped segment or a released range of a chain) one step a 32-byte window, where it took one step more than its beats. Where the unit's last beat lies wholly in its last window, that beat and the verdict leave one cycle after the unit's last merge (the tail), from registers of their own, beside the next unit's first step. A released range sends its verdict with its first beat, since it compares nothing. At a compare width of 16, only a unit that carries a segment reads the two halves of a window in turn (`defer_upper`). | The workload run's new release-rate cases and `make bench-own` failed on commit 053e6f4. They count the idle cycles beyond those that the specification, section Payload buffer, gives for each unit. Release chains of four ranges of 900 to 1,023 bytes left the bank at 97.6% of one beat a cycle, with an idle cycle between releases, and at a compare width of 16 at about 50%. In-order overlapped segments on four banks left the release bus with 45 idle cycles where the rule allows 3. With the bank mended, the release bus still idled for one or two cycles between the releases of a chain, since the arbiter starts a release only once its descriptor is at the spine, and the bank sent a released range's descriptor with its last beat. The requirements ask for one beat a cycle for in-order traffic, section Function, and for half rate at 16 only on overlapping bytes, section Size. | Releases and in-order overlapped segments take the cycles that the specification, section Payload buffer, gives (one a window), at both widths, on the bank's output and on the release bus: the chains of the workload run leave at 99.59% of one beat a cycle and the chains whose ranges start on 16-byte boundaries at 100%, with no idle cycle beyond that rule (bench on commit a31f9af). The bank synthesizes to 49,435 standard cells against 47,987, with 6,596 flops against 6,522, and its worst slack at synthesis is 141.0 ps against 122.4, still on the table loop's compare. `make merge-gate-proof` relates the tail's registers between the design and the mutant. |
| The release arbiter (`tsn_release_arbiter`) lets a staging write whose address lies in the macro of the same cycle's read take the next address, in the other macro, and flags the skipped address (`skip_flags`), over which the read pointer steps. A bank's region holds at most four skipped addresses, after which the write waits a cycle as before. The reference of `make release-equiv-proof` takes the same change. | After the change above, in-order overlapped segments on four banks still left the release bus at 94% to 97% of one beat a cycle in the workload run (11 idle cycles where the rule allows 4). A staging write that met the read's macro lost its cycle, about once at every switch between releases, and with those conflicts taken away by a dual-port stand-in (a trial outside the repository) the arbiter gave 100%. | The same traffic leaves at 100% on the release bus and 99.71% on the segment bus, with no idle cycle beyond the rule (bench on commit a31f9af). The staging write data arrive at 657.7 ps at SS on the synthesized top without wires, against 636.4 ps, and the worst `core_clk` slack at synthesis is 327.1 ps. The top synthesizes to 27,620 standard cells, with 8,262 flops against 8,122. The equivalence proof passes on all 8,820 cells, and the copy whose staging writes are served in the reverse order still fails. |

The in-order release rates of the listed misses (section Targets and results) have a mend that is written and not applied. It stands as a patch series on commit 33e01c7's RTL in `patches/release-rates/` (apply it with `git am`), outside the build and CI, because the production top of the current RTL must be finished and signed off before the RTL changes again. It changes the following:

| Unit | Change |
|---|---|
| Release scheduler (`tsn_release_scheduler`) | A segment without overlap or a verdict of length 0 that starts while a merging unit still holds the merge stages runs through those stages (`unit_late`) instead of waiting for them to drain. A trimmed segment without overlap whose last byte lies in the input beat of its first forms its windows from the head beat and the one behind it (`input_ahead`), so it takes exactly its input beats. |
| Release arbiter (`tsn_release_arbiter`) | The staging buffer is one pool of 128 addresses, in which each bank keeps its staged beats as a linked list, with a spare address in each macro, instead of four fixed parts of 32 with skipped addresses. |
| Bank and return stage | Four verdict slots at the bank's output instead of three, and two descriptor entries for each bank at the spine. |

With the series applied, `make bench-own` reads no idle cycle beyond the steps in every listed case at both compare widths (`cut_through_after_overlap` at 32 from 14/14/14 to 0/0/0 on the release bus, the segment bus and the bank's output, its random rounds from 200/223/215 to 0/0/0, `overlap_four_banks_rounds` from 12/18 to 0/0), the list of misses is empty, and sign-off's bench check passes at both levels with an in-order latency of 11 cycles and both rates at 100%. It costs the top about 23% more standard-cell area at synthesis (34,770 cells against 27,620, 9,480 flops against 8,262), and the staging write data arrive 40.6 ps later at SS without wires (698.3 ps). The fourth verdict slot was needed by an intermediate step of the series, and the final series does not wait for it in the rate cases. The series also brings the miter of `make merge-gate-proof` to the scheduler's new ports, where the proof passes and its two negative tasks still fail, and retires `make release-equiv-proof` and `make skip-flag-proof`, whose reference and mutant describe the fixed parts and skip flags that it removes. No proof of the pool's own bookkeeping stands in for them yet. On the series before its testbench patches, sign-off's coverage check reads 100% of lines and 99.6% of branches at the top and 100% of both at the bank, and its mutants check catches 30 of 30 and 17 of 20 at the top. Its testbench patches make the workload run fail above the specification's 12 cycles of in-order latency, check the beats that each judged rate case releases against its units, and add the case `empty_between_overlaps` (verdicts of length 0 between in-order overlapped segments on one bank). On the whole series the bank's mutants check catches 29 of 30 and 19 of 20, the mutant that sends every segment through the merge stages among them (13 cycles of latency), and the top's bench check passes with 11 cycles; the top's mutants check has not run on it. Three survivors remain. At the bank, a late verdict of length 0 that waits for the merge stages to drain (`tsn_release_scheduler`, the late verdict's step) costs about two cycles, which the start spacing that the specification allows a short unit already covers, so no case judged by its steps can catch it. At the top, a link write held enabled (`tsn_release_arbiter`) rewrites only the link of a bank's last staged beat, which the next beat of that bank writes again before any read (argued, not proved), and a free-address search that never offers one address leaves the pool at 127 beats, which no stated figure judges. One testbench patch also changes the stimulus of a case that the failing tests set: the random rounds of `cut_through_after_overlap` open their slots before the first round, where before that round's covering segments left trimmed and its idle count came out negative (-7 on the bank's output). The case as first written is to be restored with the count mended before the series lands.

## What is closed and what is open

Closed:
- Specification, interface, integration notes (with the bump plan and the bank's published insertion delay) and the design review table (doc/).
- The Murphi message and pipeline models pass, and each of their nine broken variants fails (`make model`).
- RTL of both levels at full size, and a self-checking testbench with a reference model whose twelve runs pass on the RTL and on the synthesized and final netlists from three random starts and from all ones. The runs also pass on the RTL with the readback stage. The bench also checks at which `reg_clk` edge `reg_ack` rises for each kind of access, against the interface page, section Register port, and the rule of the specification, section Register access. All twelve runs pass that check on the RTL, and seven of them fail it on a copy of the RTL whose readback stage is bypassed. It has not yet run on the netlists. The current RTL's twelve runs pass on the RTL (commit a31f9af, sign-off's bench, coverage and mutants checks); its netlists wait for its layout.
- Both levels from synthesis to GDS with the project's own stage scripts: scan stitching by location, floorplan, power grid to M9, placement, clock-gate cloning, clock trees with the SRAMs hung early and the bank pins hung early by the bank's insertion delay, global and detailed routing, the bank's post-route repair, fill and stream.
- The bank on its outline for 53%: 52.6% routed (`make targets`), a die of 26,690 um² within the specification's 25,900 to 27,500 um². Its tree is shorter and tighter (run R10): the published insertion delay fell from 298.1 to 264.9 ps at SS and from 186.1 to 161.9 ps at FF, and the register arrivals spread over 49 ps at SS instead of 74.
- The bank's sign-off run on C1 gives SIGNOFF PASS with 29 checks passed: setup +5.9 ps at SS, hold +9.0 ps at FF, no pin over the slew limit, 30 of 30 and 19 of 20 mutants caught, lines and branches fully covered, and every other check. Its own checks on C1 pass: scan shift through the four chains, the clock tree's slowest pin (78.4 ps at SS), the routed targets and IR drop.
- The stages repeat: placement flipped other cells in each run of the session that placed them, and the flow now mirrors cells in a session of its own, after which placement, the tree, global and detailed route write the same database twice, and SPEF and GDS are written without the time of writing (record Repeatability). Those pairs ran at 6 threads. The bank's tree stage has also run twice at the build's fixed 8 threads and wrote R10's tree both times, C1's bank equals E7's build byte for byte up to its final netlist, and the top's global and detailed route stages and its post-route repair ran a second time at 8 threads on C1's tree (run Q16) and wrote C1's databases and SPEF byte for byte. The top's placement also ran a second time on C1's inputs (run Q17) and wrote C1's database byte for byte.
- Hand-off views of both levels and both revisions from the final databases (`make handoff`): GDS, LEF, Liberty at SS, FF and TT (each written in a session of its own), netlist, SPEF, plain SDC for each mode, the insertion delays of both levels, the top's scan chains and pin order, and a manifest that names each file's source and the hash of the stage that wrote it. The base revision's were written from C2 on the current RTL (`make handoff-base THREADS=8 HANDOFF_RUN_base=C2` at commit ada98fa; from C1 at commit 91bc28b before), and the ECO revision's from C1's bank and top ECO (`make handoff-eco HANDOFF_RUN_eco=C1` at commit e9bd470), since C2's revision is not finished.
- The top's clock distribution planned from the floorplan (`flow/cts_top.tcl`, specification, section Clock trees), built, judged and routed by `make route-top` (runs T13, T16, T18 and C1), each gate and head on the tap of the region where it stands: on T18's detailed route the registers spread over 47.3 ps at SS and 27.1 ps at FF, the slowest clock pin reads 85.0 ps at SS, and sign-off's clock checks pass every item, on T18 and on C1 (register clock pins 50.4 ps at TT, port registers within 21.4 ps of their mean at SS on C1). The routing stage routes every net once and gives the clock nets the tree's routes back, so that the repairs at global routing and the detailed router see the tree as the tree stage judged it (trial T15: 40.4 ps of spread at global route against 95.9 ps without). The tree builder clocks one sink a place, so the stage moves a gate or head that shares its clock pin's place with another a site east before the tap trees are built, and stops on any gate or head left without a clock (on C2's placement two split gates of the release pins stood on one spot, and one lost its clock).
- The readback stage on the routed top: the register core's readback registers `u_reg_core.xfer_rdata` had +82.6 ps of setup at SS on T13, where R9 read -90.9 ps from `u_bank3/rb_rdata`.
- The release unit's setup: the arbiter's control rewritten for depth (section RTL freeze, `make release-equiv-proof`) takes every release-unit endpoint out of T13's 1,585 misses; none is under zero on T16.
- Setup, hold and slew at the top: C1 meets them at sign-off in every corner and mode (setup +35.8 ps at SS, hold +12.2 ps at FF, worst slew 134.2 ps), as T18 did before it, with the skid stage's select, the global route's margins (30% slew, 10 ps hold, 50 ps setup), the post-route repair's 40 ps setup margin, the bank's early derate in the top's constraints, and the rounds on the routed wires after it (`make rounds-top`), which took C1's 60 pins over 135 ps, up to 203.2 ps, to none in three rounds, each routed in full in an OpenROAD session of its own (record Top clock tree and routing).
- The top's sign-off macros, levels, DRC and LVS checks pass on C1, as on T18: the bank's abstract blocks each occupied layer over the whole die, so the routed and final abstracts are the same, and the levels check reads C1's bank run.
- The top's incremental global routes keep every net they do not touch on its route where they end without congestion. They are judged by the router's own warning (GRT-0115); where one ends congested, the level is routed again in full and the clock nets get the tree's guides back, as on T18's second incremental route, whose congested end had left no report and no routes.
- The top's own IR-drop check on the grid of the taller bank, with each bank fed at the top's M7 landings: 1.79% VDD and 1.51% VSS at the top, 2.32% and 2.02% with the bank's own drop (C1, and the same on T18, T16 and the revision P8, `make ir-drop`).
- Flat timing of both levels' final netlists passes on C1 in both modes at SS and FF (`make flat-timing`): setup +7.8 ps at SS, hold +24.7 ps at SS and +10.8 ps at FF, shift-mode hold +29.6 and +12.7 ps, and the bank ports at FF with the revision's 10 ps of hold uncertainty from +58.9 ps (u_bank0) to +10.5 ps (u_bank2). T18, built before the bank's early derate, read -0.0 ps at FF and -5.0 ps on u_bank2's ports.
- The production revision on C1 (records Bank ECO and Top ECO of the production revision, with each level's ECO report): the bank's ECO gives SIGNOFF PASS at `tsn_bank-eco`, and again under `signoff run --release`. The top's ECO meets every target of the revision but two pins of one net over 110 ps at SS (Open, below): its netlist is proved equivalent to C1's base netlist, the frozen table holds, 0.12% of the base's cells moved against 3%, 1.55% of the cell area is in hold buffers against 10%, setup is +15.3 ps at SS and hold +6.9 ps at FF with 10 ps. The revision's own checks pass at both levels (scan shift, clock-tree slew with the 110 ps limit, targets, IR drop, flat timing), but the boundary's clock skew, as on the base.
- The project's own checks, each seen to fail on a bad input: four-state reset, scan shift, floorplan, clock-tree slew, routed targets, IR drop with the bank fed at the top's M7 landings, flat timing, the bank boundary clock, the dispatcher spacing proof, the merge gate proof, the release arbiter equivalence proof, the skip flag proof, and the hold of the release-rate cases against the listed misses (`make bench-own` and `tests/bench/check_misses.sh` in CI), which fail on an unlisted miss, and in `make bench-own` also on a listed case that passes.
- The current RTL's base revision on the clean build C2 (runs/runs.rst): both levels routed, repaired and finished to GDS, the bank's sign-off run gives SIGNOFF PASS at `tsn_bank` with 28 checks passed, and the top's SIGNOFF OPEN at `tsn_top` with 28 checks passed and only the IR `tool:` row open (setup +41.8 ps at SS, hold +10.3 ps at FF, worst slew 137.3 ps, equivalence with the synthesized netlist, DRC and LVS pass), both with `--record`. Its own checks pass (scan shift through the bank's 4 and the top's 20 chains, four-state reset, clock-tree slew, routed targets, IR drop 1.79% VDD and 1.51% VSS at the top and 2.39% and 2.09% with the bank, flat timing with the bank ports at FF at +9.8 ps at worst with 10 ps of hold uncertainty) but the boundary's clock skew (Open, below). Its bank's production ECO (`make eco-bank THREADS=8`) ends its fourth check with every target of the revision met on the flow's extraction: no pin over 110 ps (worst 97.6 ps), setup +9.8 ps at SS, hold +9.5 ps at FF with 10 ps, 260 of 56,255 base cells moved (0.46%), 5.59% of the cell area in hold buffers. Its sign-off run gives SIGNOFF PASS at `tsn_bank-eco` with 29 checks passed (with `--record`, at commit ada98fa), and the revision bank's own checks pass (scan shift, clock-tree slew 82.9 ps at SS, routed targets at 54.6% utilization).

Open:
- The current RTL's production revision (runs C2 to C4, runs/runs.rst): C2's bank ECO is signed off (Closed), and a top ECO on the current RTL, its revision sign-off run, the revision's own checks and the revision's hand-off are still to run. C2's build folder and that of its repeat C3 were lost with the machines that held them, each before the top's ECO could start or end, and C4 makes the stages again (at this writing both base levels are finished and the bank ECO is in its second round). The chain from an empty build folder to the top's ECO took longer than a session on this machine (C4's bank detailed route and post-route repair took 55 minutes each, against 29 and 50 in C3), and a lost build folder starts it again. The base revision's hand-off is written from C2 (`make handoff-base`, Closed), whose top C4 does not repeat from the detailed route on. Until then the table's top ECO column and the sections on the production revision and release 1.0 hold C1's figures, of the RTL before the change of section RTL freeze. The bank's synthesis log of C2 (`build/tsn_bank/1_synth.log`) was overwritten by a sign-off run started with `THREADS=6`, whose synthesis command therefore differed and ran again until it was stopped; its netlist and reports were not touched, and the stamp was written again from the same command and inputs at `THREADS=8`. The make targets put `THREADS` into the synthesis command, so every target on a built tree must be called with the build's `THREADS=8` (`SIGNOFF_CORES` sets the sign-off run's cores).
- `make -j2 signoff` from an empty build folder (run C1) has built and judged both revisions of both levels, stage by stage at the commits named here: the base bank gives SIGNOFF PASS and the base top SIGNOFF OPEN on the IR `tool:` row alone, the revision's bank SIGNOFF PASS and its top SIGNOFF OPEN on that row and two slew pins, and of the own checks only the boundary's clock skew fails in each revision (below). Its rounds failed first at commits fd1526a and b8ea962, each time because a full detailed route after a partial one in the same session kept the partial route's violations (496, then 577; record Top clock tree and routing), and went through at commit 39c6415 with one session a round. The production revision's bank ECO failed in C1 at fd1526a and b8ea962 the same way (7, then 12 violations left, record Bank ECO of the production revision), and at 044c638 on the order of the fill's removal. At 79d2a1b it went through in 310 minutes (three rounds, each a full route of 60 to 75 minutes), and its views and sign-off run followed (SIGNOFF PASS, above). The top's ECO on it went through at e9bd470 in 194 minutes, with two pins over 110 ps left (below), and its sign-off run, the revision's own checks and the revision's hand-off followed.
- The rounds on routed wires (the top's `make rounds-top` and both ECOs) run one OpenROAD session a round, through one driver (`flow/rounds.sh`) and one hand-off between sessions (`routed_hand_off` in `flow/routed.tcl`): a session checks the route on its extraction, repairs what missed, takes the wires off every signal net and writes its database, and a full detailed route in a session of its own (`flow/route_full.tcl`) routes it for the next session's check. A second detailed route in one session starts from the router's state of the first: in C1's top rounds a full route after a partial one kept the partial route's 577 violations through 64 iterations, and the same database routed in a session of its own ended with none (record Top clock tree and routing). Each round therefore costs a full route, 30 to 40 minutes at the top. The top's rounds and both ECOs were written as two drivers when C1 ran them; C2 is the first build to run the merged driver, whose top rounds and bank ECO each routed in full three times after their first route, without a router violation left. On this machine a full detailed route of the bank took 123 and 130 minutes in C2 (60 to 75 in C1), so a level's rounds can outlast a session. The driver now resumes after the last full route of an earlier run of the same inputs, with the state that the next round starts from, kept beside each route; a trial with a stand-in for OpenROAD resumed from the same state as an uninterrupted run and started again from the first round on changed inputs. C2's bank ECO is the first layout that resumed: its second session resumed at round 3 on the second round's full route, which the session before had left, and met the targets at the fourth check.
- The top's tree stage does not repeat byte for byte: run Q17 built it a second time on C1's inputs, and its database differs from C1's in 17,514 bytes, while its DEF and its log's figures are equal (record Repeatability). The two databases hold the same 121 balancing buffers of the tree and their nets, with the same names, places and connections, in another order; which step orders them differently, and whether the order changes the route, was not found, so a clean build is not shown to repeat the top from its tree on. The top's rounds and ECO have not been run twice. The tree stage now logs the database id of every clock cell and net that it creates and of every cell that it removes, so that two builds show where their order parts; C2 ran it once, and no second build has been compared with it.
- IR drop at the top: sign-off reads 5.66% VDD inside u_bank3 and 5.97% VSS inside u_bank1 on C2, and 5.64% and 5.96% on C1 (5.65% and 5.97% on its revision), as on T18, T16 and T13, because it puts each bank's whole current at the middle of its M6 supply pins and counts the bank's own straps again; it stands as a `tool:` row in the pending list, and the own check `make ir-drop` stands in and passes (above).
- The bank boundary's clock skew (`make boundary-clock`) fails on C2 and on C1. On C2 the bank clock pins lie at FF from 148.1 to 150.2 ps with the bank's 162.7 ps of insertion delay, the register pairs reach -26.9 and +27.2 ps (1,035 of 3,860 over 10 ps), and 34 of 429 gate pairs are early beyond their limit by up to 7.2 ps, none late; flat timing passes, the bank ports at FF with 10 ps of hold uncertainty at +9.8 ps at worst. On C1: The four bank clock pins lie within 2.5 ps of each other at FF (146.6 to 149.1 ps, with the bank's 161.0 ps of insertion delay behind them). A pair that ends at a clock gate's enable is judged by the specification's rule for gates (section Budgets): 10 ps late, and early by the gate's lead over its registers and 10 ps more. At FF no gate pair is late and 24 of 428 are early beyond their limit by up to 5.2 ps. The register pairs reach -20.5 and +25.4 ps, with 824 of 3,860 over 10 ps (T18: 458). The bank's own port registers spread over about 20 ps at FF, so a tree that balances the top's registers cannot hold every pair within 10 ps, and the top's registers of these pairs spread as well (design review, F-16 to F-18). Flat timing, the criterion, passes. On the revision, whose ECO keeps both trees, the register pairs reach -23.6 and +26.4 ps (1,014 of 3,860 over 10 ps) and 40 gate pairs are early beyond their limit by up to 8.5 ps; flat timing passes there too, the bank ports at FF with 10 ps at +9.4 ps at worst. The 10 ps budget has not been derived again: a budget from what flat timing needs is each path's own hold margin without its skew, and one figure from the specification's shortest path comes out below 10 ps (design review F-18). The miss stands in the pending list.
- The testbench prints the in-order latency of the workload run and does not fail when it exceeds the specification's 12 cycles. Sign-off's goals check judges that figure in a full sign-off run, but the mutants check, which reads only the bench's verdict, does not. A mutant of the release-rate mend (section RTL freeze), which sends every segment through the merge stages, reads 13 cycles and survives for that reason. The check that fails the bench above 12 cycles is written with that mend's series and is not in the current testbench. A release-rate case that misses prints a MISS line and does not fail the bench either, and the in-order and minimum-size rates are printed without a check against the specification's 99.5%, so only sign-off's goals check and the project's own `make bench-own` judge them.
- The bank's sign-off run on E6 listed six surviving mutants (18, 24 and 28 in the allocator's `release_mask`, 20 in the overlap unit's `range_start`, and in control 100, `rb_cmd_done` inverted, and 102, the merge gate's enable in reset). The bench has cases for the first five, which the design review lists as findings F-10 to F-12 (entry frees and empty trims in a full buffer in `test=stall`, release chains across 2^32 in `test=reorder`, a context read after the `reg_ack` of a command under back-pressure in `test=command`), and C1's bank sign-off run catches 30 of 30 and 19 of 20. Mutant 102 still survives, and the design is kept as it is (review finding F-13). `make merge-gate-proof` proves that the release scheduler and the byte aligner with the mutant equal the design at every signal that leaves them for the rest of the bank, counting the payload macros' write address and data only while their half is written.
- The review of the readback stage and the top's new clock distribution gave findings F-14 to F-21 (design review, section Findings from implementation). Open among them are the boundary's derate, its lead at SS and each bank's lead (F-16 to F-18), which flat timing and the boundary check judge on the routed top. The top's insertion delays and chain order (F-21) are written by the hand-off and given for T18 in the integration notes.
- Two bank ports, `out_dready` and `rb_cmd_done`, are not registered next to their pins (review finding F-7). `rb_cmd_done` has +191.0 ps of setup at SS on R9 into `u_reg_core.command_outstanding`.
- One control mutant of the top survives: the dispatcher's start spacing (`rtl/top/tsn_dispatcher.sv`, `since_start`), which the input stage and the bank's own read spacing make redundant at the ports (review finding F-8, `make dispatcher-proof`). The design is kept as it is.
- The production revision: `eco/` holds the ECO script of each level on its routed base (`make eco-bank`, `make eco-top`), and `signoff/tsn_bank-eco.toml` and `signoff/tsn_top-eco.toml` its sign-off configurations with a `[frozen]` table and a 10 ps hold entry. The bank's revision is signed off on C1 (SIGNOFF PASS, 29 checks passed, equivalence with the base's final netlist and the frozen placement among them, 5.81% of the cell area in hold buffers), as it was before on run P5 on bank E7 (record Bank ECO of the production revision). To repair on the routed database, the ECO script redefines OpenROAD's `design_is_routed` procedure to return 0, so that `repair_timing` keeps the parasitics it was given (it stopped with RSZ-0074 otherwise); that overrides a procedure of the tool and stays a workaround. The top's ECO on C1 leaves 2 pins over 110 ps at SS, the two loads of one net (`net23344`, a BUFx3 of the base's placement over about 78 um of wire) at 121.2 ps. At check 3 no pin read over 107.1 ps; round 3 repaired 16 nets, and after its full route this net read 121.2 ps. The top has three rounds, so none was left (record Top ECO of the production revision). Earlier runs on T18 missed the same way: P8 left 2 pins over (121.7 and 117.1 ps), P9 stopped on the router's kept end iteration and P10 was stopped by the out-of-memory killer. A probe on C1's revision read the two loads at 111.3 ps with the driver swapped to SLVT in its own footprint, and at 98.7 ps with a BUFx4f in SLVT, which takes another footprint and so new wires on its two nets. A trial outside the build that routed only the resized driver's nets, in a session of its own, stopped on DRT-1231 at a pin of a net that it had not touched, and after taking that net's wires off as well its partial route left 31 violations after three iterations; the trial was stopped before the full route that follows in the same session. A last step on the routed revision that sizes the few drivers still over and routes only their nets is therefore not in the flow; a fourth round, or rounds that repair the pins just under the margin as well, are the next attempts. The top's ECO now repairs hold to 12 ps and slew to 25% under the limit in its first session (`eco/tsn_top.tcl`), the margins of the base's post-route repair at the top, where C1's ran with 8 ps and 15%; it has not run with them yet. On C1's bank each round's full route moved wires that no round had touched as well: check 2 found 1 pin over the rounds' 99 ps, and check 3, after a round that changed one net, found 25 (up to 103.7 ps, all under the revision's 110 ps); the fourth check met the targets. A full route of the bank costs 60 to 75 minutes, and of the top about 35, so a round that changes a few nets costs as much as the first route.

## Release

Release 1.0 is commit 652a180, before the RTL change of section RTL freeze, whose mends it does not contain. It delivers both revisions of both levels as the clean build C1 built them (`make -j2 signoff`, continued through `make eco-top` and `make handoff`), with the hand-off views of each revision, and it is **not signed off at the top**. Each configuration's last sign-off run, and its run under the release bars, where one was made:

| Configuration | Sign-off run on C1 | `signoff run --release` on C1, at commit e9bd470 |
|---|---|---|
| `tsn_bank` | SIGNOFF PASS, 29 checks passed (commit 044c638, runs/signoff_tsn_bank.txt) | SIGNOFF PASS, 29 checks passed (runs/signoff_tsn_bank_release.txt) |
| `tsn_bank-eco` | SIGNOFF PASS, 29 checks passed (commit 91bc28b, runs/signoff_tsn_bank-eco.txt) | SIGNOFF PASS, 30 checks passed (runs/signoff_tsn_bank-eco_release.txt) |
| `tsn_top` | SIGNOFF OPEN, 29 checks passed, open IR (`tool:` row) (commit 91bc28b, runs/signoff_tsn_top.txt) | not run: an open item fails a release run |
| `tsn_top-eco` | SIGNOFF OPEN, 28 checks passed, open IR (`tool:` row) and electrical (2 pins over 110 ps at SS) (commit e9bd470, runs/signoff_tsn_top-eco.txt) | not run, for the same reason |

Open at release 1.0, each with its row in `signoff/pending`: the IR check at the top in both revisions, a `tool:` row for which `make ir-drop` stands in and passes; the bank boundary's clock skew in both revisions, where flat timing, the criterion, passes; and in the production revision two pins of one net over 110 ps at SS (121.2 ps).

## Tools

The build needs these tools on PATH, as the machine image provides them: `signoff` (the sign-off command, which judges every level), Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, SymbiYosys with z3 and ABC for `make dispatcher-proof`, `make merge-gate-proof` and `make skip-flag-proof`, and `rumur` for the protocol models (Debian package `rumur`, only for `make model`). The ASAP7 platform files are read where the installed flow keeps them (`$FLOW_HOME/platforms/asap7`), and nothing of them is copied here.

## Use

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (`.ci/run` calls it) |
| `make synth` | Synthesis of both levels into `build/tsn_bank` and `build/tsn_top` |
| `make place-bank`, `make place-top` | Floorplan, power grid and placement, with a timing report at SS |
| `make gds-bank`, `make gds-top` | Clock tree, routing, fill and GDS of a level |
| `make repair-bank`, `make repair-top` | The post-route repair of a level (`5_3_repair`, runs E1 to E8, T16 and T18, which the records before E7 call the routed ECO): a setup step with sizes and thresholds, then slew and hold repair and a detailed route of every signal net on its kept guides; the build finishes the bank from it. At the top it also keeps the tree's clock routes |
| `make rounds-top` | The top's rounds on its repaired wires (`5_4_rounds`, runs T18 and C1): each round's session checks the extraction, repairs the pins over 90% of the slew limit, setup under 5 ps and hold under 9 ps, sizes up drivers on their extracted load and takes the wires off every signal net, and a session of its own routes them all again (`flow/rounds.sh`); the build finishes the top from it |
| `make eco-bank`, `make eco-top`, `make signoff-eco` | The production revision: the ECO of each level on its routed base database, into `build/tsn_bank_eco` and `build/tsn_top_eco`, and sign-off of the revision's two configurations with its own checks |
| `make handoff`, `make handoff-base`, `make handoff-eco` | The hand-off of both revisions, or of one, each in its own folder (`build/handoff/base`, `build/handoff/eco`): GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode, the insertion delays and scan chains, and the pin order of both levels, with a manifest. `HANDOFF_RUN_base=NAME` and `HANDOFF_RUN_eco=NAME` name each revision's run in its manifest |
| `make -j2 signoff` | Both levels from a clean checkout to GDS in both revisions, then `signoff` on all four configurations (the bank's beside the top's flow) and the own checks of each revision, with one table of results; `make signoff-base` does the base revision alone |
| `make check-floorplan` | Holds the placed bank to the floorplan and scan targets, and shows that a damaged copy fails |
| `make clock-slew`, `make targets`, `make ir-drop` | Clock-tree slew, routed targets and IR drop of a level (`LEVEL=tsn_bank` or `tsn_top`) |
| `make flat-timing`, `make boundary-clock` | Timing of both netlists in one session, and the clock across the bank boundary |
| `make fourstate`, `make scan-shift` | The four-state reset check and the scan shift check |
| `make bench-own` | The top's testbench with probes at each bank's output port, built at `CMP_BYTES` 32 and 16, the width set in a copy of the RTL. It runs the overlap, release-rate and random cases at each width and takes two to four minutes at 4 threads, most of it in the two builds. A release-rate case that misses prints a MISS line and does not fail the testbench, also in the sign-off runs, and the target fails when a case that misses is not in `tests/bench/listed_misses.txt` or a listed case passes |
| `make supply-points` | Derives the bumps and the bank's landing points from the top's grid and compares them with `signoff/` |
| `make model` | Protocol model checks (outside CI) |
| `make dispatcher-proof`, `make merge-gate-proof` | The proofs behind the surviving control mutants of the dispatcher's spacing (review finding F-8) and the bank's merge gate (F-13), outside CI. Each writes its mutant into the build folder, then runs and judges its SymbiYosys tasks through `tests/formal/tasks.sh`. The dispatcher proof took 48 minutes and the merge gate proof 11 minutes |
| `make skip-flag-proof` | The proof behind the top's surviving mutant in the arbiter's skip flag clear, outside CI, judged the same way. It took 4 minutes on at most three cores |

`make release-equiv-proof` proves that the release arbiter, whose control was written again bank by bank after the freeze (commit 9bfe154), behaves as the version before it in every cycle. That version is kept as the reference in `tests/formal/release_equiv/`, with the one later change that both versions took together (a beat whose descriptor waits for its grant is staged while earlier beats wait in its region), and both are read with the same return stages, staging buffer and output pin stage. Yosys matches every register by name, takes each clock gate as the enable of its registers and gives both copies the same free read data from the staging macros. It then proves that both give the same outputs, next states and macro pins in every shared state, so they are equal from any common start. A copy whose staging writes are served in the reverse order must fail the same check. The run took 48 seconds.

`make skip-flag-proof` proves that the release arbiter with its surviving mutant, bit 0 of bank 2's write target inverted in the compare that clears a skip flag at a skipping write's target, equals the arbiter at every output and at every pin of both staging macros. Sign-off mutates the compare of one address and does not say which, so the mutant copy takes the address from the miter, where it is free and constant, and one proof covers all 32. The two copies start in reset from a common state, except that bank 2's skip flags, which have no reset, may start different. After that every input of the arbiter is free, the reset and `scan_mode` included, so the proof needs nothing of the rest of the top. The staging macros are free as well, but return the same data to both copies, because their pins stay equal. Each clock gate is taken as the enable of its registers (`tests/formal/gate_to_enable.py`).

The copies differ only in bank 2's skip flags, so the miter (`tests/formal/skip_flag/`) keeps one register for every other pair (`tests/formal/share_state.py`) and asserts that both copies load the same next state into it. It also states what the arbiter keeps in bank 2's region: the count matches the pointers, the read pointer rests on an address that was written, and a skipped address is never the last live address nor followed by another skipped address. The two copies' flags may then differ at a live address only where the address before it was skipped, because the read steps over that address and consults no other flag at the one that follows it. smtbmc with z3 proves this by k-induction at depth 2 in about 90 seconds. Without the region's rules and the relation of the flags, the induction fails. Four tasks show that the check can fail, and the script demands each result. A copy whose compare that sets a skip flag is mutated the same way fails the proof's model six cycles after the reset. With the two copies kept apart in bank 2's region and the shared registers assumed equal one cycle late, that copy differs at a macro pin seven cycles after the reset. A copy of the arbiter and of the mutant whose read pointer stays on an address skipped while its region was empty differs at a macro pin six cycles after the reset, since that read consults the stale flag. A cover reaches a live flag that the copies hold differently while bank 2 is read.

Each stage saves a database in `build/<level>/` and is redone only when the content of its inputs changes. `build` may be a link to a cache folder. The routing stages run at a fixed 8 threads, because their results depend on the thread count. Cell mirroring runs in an OpenROAD session of its own, because in the session that placed the cells it flipped other cells in each run.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, the shared package and the wrappers |
| models/ | Behavioural model of the staging macro, whose kit file is an empty stub |
| tb/ | Reference model and self-checking testbench |
| tests/ | The own bench, the four-state, scan and formal checks, and their inputs |
| checks/ | The own checks on the final layouts |
| model/ | Murphi models of the protocol and the table loop |
| constraints/ | SDC of both levels, both modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| eco/ | The production revision's ECO scripts on each level's routed base |
| signoff/ | Sign-off configurations, the specification's limits, the supply points and the pending list |
| doc/ | Specification, interface, integration notes, design review, models |
| runs/ | Records of the runs that decided something, with pictures and sign-off excerpts |
