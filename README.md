# Hingham-TSN

Hingham-TSN is a TCP stream normalizer for one 200 GbE port of an intrusion-prevention ASIC. It takes TCP segments from the connection tracker as 64-bit descriptors with 256-bit payload beats, removes bytes that were already delivered, holds out-of-order data until the gap before it fills, and compares every retransmitted byte that overlaps buffered data. Each host's policy decides whether the old or the new copy stands, and every segment leaves for the inspection engine with a verdict descriptor. The block runs at 893 MHz in ASAP7, with four hardened flow banks of 256 slots each under one top, and 23 SRAM macros.

<img src="runs/tsn_bank_route.png" width="480" alt="Routed flow bank: the five SRAM macros along the south edge, the logic band and the port edge to the north">

The picture is the routed flow bank of run R5 (record Bank clock tree and routing in runs/). The design is **not signed off**. Both levels are routed at full size and have a GDS.

- `make -j2 signoff` in a fresh clone whose build folder started empty built the bank (run R5) and the top (run R7, record Top clock tree and routing) to GDS and signed both off; its own-check phase was still running at this writing. The build was stopped and resumed from the same build folder several times, at later commits whose changes were to stages it had not yet run, and parts of it ran as single targets (`make gds-bank views-bank-routed`) beside the rest; every stage is redone only when its inputs' content changes. Its last pass ran at commit d0506b1.
- The bank's sign-off run gives SIGNOFF OPEN: 26 checks pass, and setup (12.2 ps short on one path), hold (0.9 ps short at FF on two scan-in paths) and slew (34 pins over 150 ps) are open.
- The top's sign-off run (R7, excerpt in runs/signoff_tsn_top.txt) gives SIGNOFF FAIL: 24 checks pass; setup, hold, slew, the clock checks and IR drop are open in `signoff/pending`; levels failed because the bank's run beside it had emptied the bank's report when the top's run read it, and record because its recorded figures are those of run R4.
- An ECO on the routed database (`make eco-bank`, `make eco-top`) was tried twice on the bank. The second form (trial E2) routed clean, met every slew limit and took setup from -12.2 to -4.5 ps and hold from -0.9 to -0.6 ps, as sign-off measured it. It is not yet in the build.

## Targets and results

Bank figures come from run R5 (scripts of commit 5071fe0, whose bank stages equal those of 711c787), with the figures of the bank ECO trial E2 (script of commit 3e7b348, on R5's detailed route) where sign-off judged it. Top figures come from run R7 (scripts of commit d0506b1, whose top stages up to detailed routing equal those of 916221b but for the global-route fallback, which did not run), built on bank R5 by `make -j2 signoff` from a clean checkout. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 34 ps of setup uncertainty, hold also at FF, on extracted wires. Figures that rest on the fakeram macros are estimates, because the macros have a typical timing view only.

| Target | Limit | Bank (R5; ECO trial E2) | Top (R7) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 893 MHz (1.1198 ns), WNS >= 0 | -12.2 ps, 1 of 13,642 endpoints; E2 -4.5 ps, 1 endpoint | -142.4 ps, 1,135 of 18,064 endpoints | sign-off runs |
| Hold at SS and FF | 5 ps uncertainty (10 ps after the ECO) | -0.9 ps at FF, 2 endpoints; E2 -0.6 ps at FF, 2 input-port endpoints | -9.0 ps at SS, -35.2 ps at FF, 254 endpoints at FF | same |
| Max transition | 150 ps (110 ps after the ECO) | 34 pins over at SS, worst 194.5 ps; E2 none over | 530 pins over at SS, worst 382.5 ps | same |
| Clock-tree transition, every pin, corner and mode | 110 ps | 84.9 ps | 259.8 ps at SS, 253.8 ps at FF, 34 pins over at SS | `make clock-slew` |
| Register clock pins at TT (sign-off) | 60 ps | 51.2 ps; E2 passes | 190.7 ps, 19 pins over | sign-off clocks check |
| Port-register skew (sign-off) | 56 ps of the mean | 35.1 ps; E2 passes | 65.5 ps at SS, 42 of 983 port registers over | same |
| Bank boundary, spine against bank port register | 10 ps at FF | n/a | not finished on R7 at this writing; R4 on bank R2: bank pins -2.4 to +31.4 ps off their target at FF, register pairs up to 120 ps apart | `make boundary-clock` |
| SLVT share | at most 25% of cells | 7.2% | 9.3% | `make targets` |
| Partition utilization (routed) | 53% | 57.2% | n/a | `make targets` |
| Channels between banks | at most 12 um | n/a | 8.64 um | `make targets` |
| Hold buffers | under 10% of cell area after the ECO | 2.5% (base) | 4.5% (base) | `make targets` |
| Static IR drop | 3% a rail: bank 1.0%, top 2.0% | 0.53% | sign-off reads 2.46% VDD at the policy table's SRAM, VSS within 2%; own check 1.60% VDD and 1.54% VSS at the top, 2.20% and 2.28% with the bank (R7 on R5; the top's figures equal R4's) | sign-off ir check, `make ir-drop` |
| Routing layers | bank M6, top M7, M8/M9 power | M2 to M6 | M2 to M7 | sign-off routing check |
| DRC and LVS | clean | DRC pass on 51 of the die's 252 windows (the check's sample), LVS pass (it traces metal to the cells' pins, ASAP7 has no deck); E2 DRC and LVS pass | DRC pass on 336 of the die's 1,679 windows (the check's sample), LVS pass the same way as the bank | sign-off drc, lvs |
| Cells | about 22,000 a bank, 15,000 at the top, 103,000 placed | 47,987 synthesized, 54,544 routed | 26,013 synthesized, 42,212 routed | sign-off size, `make targets` |
| Power at TT, workload | none | 44.3 mW | 32.9 mW (R4 read 209.8 mW on the same workload; the cause was not found) | sign-off power |
| In-order beat rate | at least 99.5% | | 100% | bench run test=workload |
| Minimum-size segment rate | at least 99.5% | | 100% | bench run test=workload |
| In-order latency | at most 12 cycles | | 11 cycles | bench run test=workload |
| Coverage | 90% of lines and branches | | lines 100%, branches 99.6% | sign-off coverage (CI) |
| Mutants | 85% of 30, 70% of 20 in control | | 30 of 30, 19 of 20 | sign-off mutants (CI) |

Run R4, the top built in the working build on bank run R2 from the same scripts, read -101.7 ps of setup, -54.6 ps of hold and 184.6 ps of clock-tree transition (record Top clock tree and routing): the stages do not repeat exactly, and R7 is the top that `make` builds.

Both levels are about twice their planned size (about 238,000 cells placed in all, against about 103,000). The bank's largest parts are the allocator's free-run search, the two byte funnels and the overlap and decision logic, and the top's are the registered handshakes of the spine. The compare width `CMP_BYTES` is 32, because at 16 the bank synthesized to more cells.

## RTL freeze

The RTL is frozen at commit b1c7f9c, in which each bank got a reset stage of its own. From then on an RTL change needs a reason from a report, a review or a failing test. Coverage runs in CI on every landing.

## What is closed and what is open

Closed:
- Specification, interface, integration notes (with the bump plan and the bank's published insertion delay) and the design review table (doc/).
- The Murphi message and pipeline models pass, and each of their nine broken variants fails (`make model`).
- RTL of both levels at full size, and a self-checking testbench with a reference model whose twelve runs pass on the RTL and on the synthesized and final netlists from three random starts and from all ones.
- Both levels from synthesis to GDS with the project's own stage scripts: scan stitching by location, floorplan, power grid to M9, placement, clock-gate cloning at the top, clock trees with the SRAMs hung early and the bank pins hung early by the bank's insertion delay, global and detailed routing, fill and stream.
- `make -j2 signoff` from a fresh clone with an empty build folder: both levels to GDS (bank R5, top R7), a whole sign-off run on each (both SIGNOFF OPEN), and the own checks that ran before this writing: scan shift of both levels, four-state, clock-tree slew, routed targets and IR drop of both levels, run on this build from a second clone of the same commit. The make's own-check phase, and the flat timing and boundary checks, had not finished at this writing. The top's sign-off verdict is SIGNOFF FAIL on two checks that the pending list does not cover: levels, because the bank's run beside it had emptied the bank's report folder when the top's run read it (now `signoff-top` waits for `signoff-bank`), and record, whose figures are R4's.
- The bank's sign-off run: every check passes but setup, hold and slew, which stand in `signoff/pending`.
- The project's own checks, each seen to fail on a bad input: four-state reset, scan shift, floorplan, clock-tree slew, routed targets, IR drop with the bank fed at the top's M7 landings, flat timing, the bank boundary clock, and the dispatcher spacing proof.

Open:
- The ECO on the routed database is not yet in the build. Its second form (trial E2, record Bank clock tree and routing) repairs slew and hold with the routed extraction, keeps the placement, and routes every signal net again on the kept guides; on R5 it routed clean in 72 minutes at 4 threads, and sign-off read no slew miss, setup -4.5 ps (R5: -12.2) and hold -0.6 ps at FF on two input-port paths (R5: -0.9). Its first form, which routed only the touched nets around the kept wires, left 320 router markers and more slew misses. It has not yet run on the top: the one attempt, on R4, was killed for memory beside the clean rebuild's routing.
- The stages do not repeat exactly: bank R5 came out 9.4 ps worse in setup than R2 from the same scripts, and top R7 40.7 ps worse than R4 on a bank whose views differ by under a picosecond in insertion delay. The first global route of R7 stopped on three gcells one track over after repair, and the second did not; the top's global route now routes the whole level again in that case, a path that has not yet run.
- The top's clock tree: the tree that feeds the clock gates has long routed nets between its gate-level buffers. It is within 118.1 ps after its own repair on estimated wires, and reaches 259.8 ps at `clkbuf_leaf_32_core_clk/A` on the routed wires of R7 (184.6 ps on R4). The top misses setup by 142.4 ps (1,135 endpoints), hold by up to 35.2 ps at FF, and sign-off's clock checks, and 530 data pins are over the slew limit. The fix is a tighter clustering diameter or a repair of the tree on routed wires; the first changes the common tree script and so reruns the bank.
- IR drop at the top: sign-off reads 2.46% on VDD against 2% on R7, at the policy table's SRAM (209.2, 204.4 um). On R3 and R4 its worst point lay inside a bank, where it counts the bank's own straps again with the current lumped at the bank's M6 pins (5.82%); on R7 that is no longer the worst point, so the row is no longer a tool row; the drop near the SRAM has not yet been analysed. The own check, which feeds each bank at the top's M7 landings, reads 1.60% (VDD) and 1.54% (VSS) at the top on R7, as on R4, and 2.20% and 2.28% with the bank's share; it does not see the sign-off run's hot spot at the SRAM, and why was not analysed.
- The bank misses setup by 12.2 ps at SS on one table-loop path and hold by 0.9 ps at FF on two scan-in paths, 34 data pins are over the 150 ps slew limit, and its routed utilization is 57.2% against 53%. An outline of 174.96 x 150.39 um (26,312 um²) would give 53% with the bank's routed cells.
- Flat timing and the bank boundary check had not finished on R7 at this writing. On R4 with bank R2 they read hold on bank 1's ports 27.9 ps short at FF with 10 ps of uncertainty, 17.2 ps short in shift mode from bank 1's reset stage, and bank clock pins 2.4 ps early to 31.4 ps late against their target at FF, with register pairs across the boundary up to 120 ps apart.
- The top's hand-off views have not been written from the routed top.
- The bank boundary can be balanced only on the mean: the bank's port registers spread over 34 ps at FF, against a 10 ps limit between a spine register and the bank port register that it feeds.
- Three bank ports are not registered next to their pins (review finding F-7).
- One control mutant survives: the dispatcher's start spacing (`rtl/top/tsn_dispatcher.sv`, `since_start`), which the input stage and the bank's own read spacing make redundant at the ports (review finding F-8, `make dispatcher-proof`). The design is kept as it is.
- The ECO revision and its sign-off configuration.

## Tools

The build needs these tools on PATH, as the machine image provides them: `signoff` (the sign-off command, which judges every level), Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, SymbiYosys with z3 for `make dispatcher-proof`, and `rumur` for the protocol models (Debian package `rumur`, only for `make model`). The ASAP7 platform files are read where the installed flow keeps them (`$FLOW_HOME/platforms/asap7`), and nothing of them is copied here.

## Use

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (`.ci/run` calls it) |
| `make synth` | Synthesis of both levels into `build/tsn_bank` and `build/tsn_top` |
| `make place-bank`, `make place-top` | Floorplan, power grid and placement, with a timing report at SS |
| `make gds-bank`, `make gds-top` | Clock tree, routing, fill and GDS of a level |
| `make eco-bank`, `make eco-top` | The hold and slew ECO on a level's routed database (`5_3_eco`), outside the build for now |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and the pin order of both levels |
| `make -j2 signoff` | Every level from a clean checkout to GDS, then `signoff` on each level (the bank's beside the top's flow) and the own checks, with a table of results |
| `make check-floorplan` | Holds the placed bank to the floorplan and scan targets, and shows that a damaged copy fails |
| `make clock-slew`, `make targets`, `make ir-drop` | Clock-tree slew, routed targets and IR drop of a level (`LEVEL=tsn_bank` or `tsn_top`) |
| `make flat-timing`, `make boundary-clock` | Timing of both netlists in one session, and the clock across the bank boundary |
| `make fourstate`, `make scan-shift` | The four-state reset check and the scan shift check |
| `make supply-points` | Derives the bumps and the bank's landing points from the top's grid and compares them with `signoff/` |
| `make model`, `make dispatcher-proof` | Protocol model checks and the dispatcher spacing proof (outside CI) |

Each stage saves a database in `build/<level>/` and is redone only when the content of its inputs changes. `build` may be a link to a cache folder. The routing stages run at a fixed 8 threads, because their results depend on the thread count; even so, two builds from the same scripts have given different routing (see Open).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, the shared package and the wrappers |
| models/ | Behavioural model of the staging macro, whose kit file is an empty stub |
| tb/ | Reference model and self-checking testbench |
| tests/ | The four-state, scan and formal checks and their inputs |
| checks/ | The own checks on the final layouts |
| model/ | Murphi models of the protocol and the table loop |
| constraints/ | SDC of both levels, both modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | Sign-off configurations, the specification's limits, the supply points and the pending list |
| doc/ | Specification, interface, integration notes, design review, models |
| runs/ | Records of the runs that decided something, with pictures and sign-off excerpts |
