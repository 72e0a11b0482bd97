# Hingham-TSN

Hingham-TSN is a TCP stream normalizer for one 200 GbE port of an intrusion-prevention ASIC. It takes TCP segments from the connection tracker as 64-bit descriptors with 256-bit payload beats, removes bytes that were already delivered, holds out-of-order data until the gap before it fills, and compares every retransmitted byte that overlaps buffered data. Each host's policy decides whether the old or the new copy stands, and every segment leaves for the inspection engine with a verdict descriptor. The block runs at 893 MHz in ASAP7, with four hardened flow banks of 256 slots each under one top, and 23 SRAM macros.

<img src="runs/tsn_bank_route.png" width="480" alt="Routed flow bank: the five SRAM macros along the south edge, the logic band and the port edge to the north">

The picture is the routed and repaired flow bank of run E6 (record Bank clock tree and routing in runs/). The design is **not signed off**. Both levels are routed at full size and have a GDS, and the build writes both levels' hand-off views.

- The build takes each bank through a routed ECO (`make eco-bank`, run E6 on bank run R8): setup repair on the extracted wires, slew and hold repair, and a detailed route of every signal net again on the kept guides. The bank's whole sign-off run on it (runs/signoff_tsn_bank.txt) gives SIGNOFF OPEN: 25 checks pass, and open are setup (5.8 ps short on one path) and slew (8 pins over 150 ps at SS, worst 156.5 ps); hold passes at every corner.
- The top (run R9, on bank R8's routed views) is judged with the repaired bank's final views. Its whole sign-off run (runs/signoff_tsn_top.txt) gives SIGNOFF OPEN: 24 checks pass, and open, each on the pending list, are setup (-110.0 ps, 908 endpoints), hold (-52.2 ps at SS, -42.8 ps at FF), slew (436 pins at SS), the clock checks, IR drop (a `tool:` row, with the own check standing in) and levels, which lists the bank's own OPEN run.
- The same ECO on the top (run E4) routed clean, but the new wires lost setup and hold against R7 (setup -199.6 ps, hold -49.8 ps at FF), so the build does not take it (record Top clock tree and routing). R9's worst paths and misses have R7's cause, the clock tree on the routed wires.
- The figures come from `make -j2 signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit b405fd8 with an empty build folder, which built the bank (runs R8 and E6) and the top (run R9) to GDS and ran the bank's sign-off; the top's sign-off run was then started again on the same build with 12 cores (`make -o signoff-bank signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`), and the own checks ran from a second clone of the same files on the same build. Of the commits since b405fd8, only the one that moves cell mirroring into a session of its own changes an input of the layout stages (placement and the tree of both levels); the others change records, the pending list's reasons and the hand-off manifest's wording.

## Targets and results

Bank figures come from run E6, the routed ECO in the build on bank run R8's detailed route, and top figures from run R9, built on R8's routed views, finished with E6's GDS and judged with E6's final views; both were built from commit b405fd8 in an empty build folder. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 34 ps of setup uncertainty, hold also at FF, on extracted wires. Figures that rest on the fakeram macros are estimates, because the macros have a typical timing view only.

| Target | Limit | Bank (E6) | Top (R9) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 893 MHz (1.1198 ns), WNS >= 0 | -5.8 ps, 1 of 13,642 endpoints | -110.0 ps, 908 of 18,064 endpoints | sign-off runs |
| Hold at SS and FF | 5 ps uncertainty (10 ps after the ECO) | +14.6 ps at SS, +2.2 ps at FF | -52.2 ps at SS, -42.8 ps at FF, 125 endpoints at FF | same |
| Max transition | 150 ps (110 ps after the ECO) | 8 pins over at SS, worst 156.5 ps | 436 pins over at SS, worst 344.6 ps | same |
| Clock-tree transition, every pin, corner and mode | 110 ps | 86.0 ps | 185.2 ps at SS, 183.2 ps at FF, 14 pins over at SS | `make clock-slew` |
| Register clock pins at TT (sign-off) | 60 ps | 50.0 ps | 104.4 ps, 6 pins over | sign-off clocks check |
| Port-register skew (sign-off) | 56 ps of the mean | 32.9 ps at SS | 75.9 ps at SS, 419 of 983 port registers over | same |
| Bank boundary, spine against bank port register | 10 ps at FF | n/a | bank clock pins at FF from 221.4 to 256.2 ps with the bank's 194.5 ps of insertion delay; register pairs across the boundary from -122.1 to +76.4 ps apart | `make boundary-clock` |
| SLVT share | at most 25% of cells | 7.2% | 9.0% | `make targets` |
| Partition utilization (routed) | 53% | 58.0% | n/a | `make targets` |
| Channels between banks | at most 12 um | n/a | 8.64 um | `make targets` |
| Hold buffers | under 10% of cell area after the ECO | 4.9% after the ECO | 4.8% (no ECO) | `make targets` |
| Static IR drop | 3% a rail: bank 1.0%, top 2.0% | sign-off 0.53% VDD, 0.49% VSS | sign-off 5.83% VDD in u_bank3 and 6.09% VSS in u_bank1, a tool row (the bank's current lumped at its M6 pins); own check 1.61% VDD and 1.56% VSS at the top, 2.20% and 2.28% with the bank | sign-off ir check, `make ir-drop` |
| Routing layers | bank M6, top M7, M8/M9 power | M2 to M6 | M2 to M7 | sign-off routing check |
| DRC and LVS | clean | DRC pass on 51 of the die's 252 windows (the check's sample), LVS pass (it traces metal to the cells' pins, ASAP7 has no deck) | DRC pass on 336 of the die's 1,679 windows (the check's sample), LVS pass the same way as the bank | sign-off drc, lvs |
| Cells | about 22,000 a bank, 15,000 at the top, 103,000 placed | 47,987 synthesized, 56,380 routed | 26,013 synthesized, 42,424 routed | sign-off size, `make targets` |
| Power at TT, workload | none | 44.3 mW | 209.9 mW, each bank counted at its own run's 44.3 mW | sign-off power |
| In-order beat rate | at least 99.5% | | 100% | bench run test=workload |
| Minimum-size segment rate | at least 99.5% | | 100% | bench run test=workload |
| In-order latency | at most 12 cycles | | 11 cycles | bench run test=workload |
| Coverage | 90% of lines and branches | | lines 100%, branches 99.6% | sign-off coverage (CI) |
| Mutants | 85% of 30, 70% of 20 in control | | 30 of 30, 19 of 20 | sign-off mutants (CI) |

Runs R4 (on bank R2), R7 (on R5) and R9 (on R8), the top built three times from the same scripts, read -101.7, -142.4 and -110.0 ps of setup and 184.6, 259.8 and 185.2 ps of clock-tree transition (record Top clock tree and routing). The builds differed because placement flipped other cells in each run (record Repeatability), and R9 is the top of the current build.

Both levels are about twice their planned size (about 238,000 cells placed in all, against about 103,000). The bank's largest parts are the allocator's free-run search, the two byte funnels and the overlap and decision logic, and the top's are the registered handshakes of the spine. The compare width `CMP_BYTES` is 32, because at 16 the bank synthesized to more cells.

## RTL freeze

The RTL is frozen at commit b1c7f9c, in which each bank got a reset stage of its own. From then on an RTL change needs a reason from a report, a review or a failing test. Coverage runs in CI on every landing.

## What is closed and what is open

Closed:
- Specification, interface, integration notes (with the bump plan and the bank's published insertion delay) and the design review table (doc/).
- The Murphi message and pipeline models pass, and each of their nine broken variants fails (`make model`).
- RTL of both levels at full size, and a self-checking testbench with a reference model whose twelve runs pass on the RTL and on the synthesized and final netlists from three random starts and from all ones.
- Both levels from synthesis to GDS with the project's own stage scripts: scan stitching by location, floorplan, power grid to M9, placement, clock-gate cloning at the top, clock trees with the SRAMs hung early and the bank pins hung early by the bank's insertion delay, global and detailed routing, the bank's routed ECO, fill and stream.
- Hand-off views of both levels from the final databases (`make handoff`): GDS, LEF, Liberty at SS, FF and TT (each written in a session of its own), netlist, SPEF, plain SDC for each mode, the bank's insertion delays and the top's pin order.
- `make signoff` from a fresh clone with an empty build folder: both levels to GDS, a whole sign-off run on each (both SIGNOFF OPEN), and the own checks, which also ran from a second clone on the same build: scan shift of both levels, four-state, the bank's clock-tree slew, the top's targets and IR drop of both levels pass; the top's clock-tree slew, the bank's routed utilization, flat timing and the bank boundary clock are open in `signoff/pending`. The make ran to its end with "no check failed" (runs/signoff_summary.txt), and `make handoff` wrote both levels' hand-off views from the same build.
- The bank's sign-off run (E6): every check passes but setup and slew, which stand in `signoff/pending`; hold passes at every corner.
- The project's own checks, each seen to fail on a bad input: four-state reset, scan shift, floorplan, clock-tree slew, routed targets, IR drop with the bank fed at the top's M7 landings, flat timing, the bank boundary clock, and the dispatcher spacing proof.
- The top's power: run R7's first sign-off read 32.9 mW against R4's 209.8 mW because the bank's run beside it had emptied the bank's report, from which the top's run takes each hardened bank's power; with the bank's run first, the top reads 209.9 mW (R9).

Open:
- The bank misses setup by 5.8 ps at SS on the table loop (one endpoint), and 8 pins are up to 6.5 ps over the slew limit at SS, after its ECO. The ECO's setup step took the bank from -2.8 to +2.9 ps on R8's wires (E5 on R5: -12.2 to +5.8 ps), and routing every signal net again after the repair cost 8.7 ps (E5: 14.4 ps); a repair that keeps the wires of untouched nets, or a second round on the ECO's own extraction, is next. The ECO's first form, which routed only the touched nets around the kept wires (trial E1), left 320 router markers.
- The bank's routed utilization is 58.0% against 53%. A core of 172.80 x 150.39 um (557 rows), in a die of 174.96 x 152.55 um (26,690 um²), would give 53.0% with E6's cells, taps and macros (13,764 um²).
- The top misses setup by 110.0 ps (908 endpoints), hold at every corner, the slew limit, sign-off's clock checks and the clock-tree slew limit (pending list). Two causes were measured (record Top clock tree and routing): on R7 the routed clock nets carried 1.3 to 1.8 times the wire capacitance that the tree was built on, and on R9 the tree's slowest pin went from 141.1 ps on estimates to 185.2 ps routed, with the registers' arrivals spread over 143.2 ps at SS; R9's worst path loses 138.5 ps to that spread. Second, the sideband readback from `u_bank3/rb_rdata` to `u_reg_core.xfer_rdata` crosses about 600 um of the top in one cycle (-90.9 ps on R9, -142.4 ps on R7). The first needs the tree built and repaired on wires as long as routing makes them; a trial of the tree on M5's figures scaled by 1.7 built a longer tree with more skew at the tree stage (hold -132.3 ps against -82.0), so it is not taken. The second needs a register stage on the sideband return, an RTL change after the freeze for which the sign-off runs are the reason; it has not been made.
- The top's ECO (run E4) split the slowest clock nets and repaired setup to -1.4 ps on R7's extraction, but after routing every signal net again it read -199.6 ps of setup, -49.8 ps of hold at FF and 192.7 ps on the worst clock pin, so the build finishes the top from its detailed route. Its setup step runs outside an incremental global route, the order that stopped the bank's with signal 11.
- The figures above are not yet those of the current flow. Bank R5 came out 9.4 ps worse in setup than R2 from the same scripts, R8 repeated R2's routed figures, top R7 came out 40.7 ps worse than R4 and R9 8.3 ps worse, because `optimize_mirroring` flipped other cells in each run of the placing session (record Repeatability). The flow now mirrors cells in an OpenROAD session of its own and writes SPEF and GDS without the time, and its placement, tree, global and detailed route each repeat byte for byte. Its placement flips two cells otherwise than R8's, and its detailed route reads R8's figures, but the ECO and the top have not been built on it, so the next build from an empty build folder gives the figures that later builds repeat. The first global route of R7 stopped on three gcells one track over after repair; the second took the fallback that routes the whole level again (the log shows the fallback taken, but no router messages from the route that followed), and detailed routing on its guides ended with no marker.
- IR drop at the top: sign-off reads 5.83% VDD inside u_bank3 and 6.09% VSS inside u_bank1, because it puts each bank's whole current at the middle of its M6 supply pins and counts the bank's own straps again; it stands as a `tool:` row in the pending list, and the own check `make ir-drop`, which feeds each bank where the top's M7 straps land, stands in and passes (on R9 and E6: 1.61% VDD and 1.56% VSS at the top, 2.20% and 2.28% with the bank). The 2.46% at the policy table's SRAM that R7's first sign-off read came from a run without the banks' current.
- Flat timing of both levels' final netlists (top R9 on bank E6) reads setup -110.0 ps at SS, hold -52.2 ps at SS and -42.8 ps at FF, the bank ports at FF with 10 ps of hold uncertainty down to -29.8 ps (u_bank1), and shift-mode hold -18.0 ps at FF from bank 1's reset stage. The boundary check puts the bank clock pins at FF from 221.4 to 256.2 ps, with register pairs across the boundary from -122.1 to +76.4 ps apart against 10 ps: the top's tree hangs the bank pins by the routed bank's published insertion delay (186.1 ps at FF), and the registers on the top's side spread over 82.3 ps at FF.
- The bank boundary can be balanced only on the mean: the bank's port registers spread over 33 ps at FF (run R8; 34 ps on R5), against a 10 ps limit between a spine register and the bank port register that it feeds.
- Three bank ports are not registered next to their pins (review finding F-7).
- One control mutant survives: the dispatcher's start spacing (`rtl/top/tsn_dispatcher.sv`, `since_start`), which the input stage and the bank's own read spacing make redundant at the ports (review finding F-8, `make dispatcher-proof`). The design is kept as it is.
- The clock-net walk is written three times (tree, routing and the top's ECO scripts), and the top's ECO script finds a net's driver as the scan script does; they become shared procedures when the tree stage changes next, since editing the tree, routing and scan scripts reruns both levels.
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
| `make eco-bank`, `make eco-top` | The routed ECO of a level (`5_3_eco`): the bank's own setup step, then slew and hold repair and a detailed route of every signal net; the build finishes the bank from it, and `make eco-top` (clock-net split and setup repair ahead of the common steps) stays outside the build |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and the pin order of both levels |
| `make -j2 signoff` | Every level from a clean checkout to GDS, then `signoff` on each level (the bank's beside the top's flow) and the own checks, with a table of results |
| `make check-floorplan` | Holds the placed bank to the floorplan and scan targets, and shows that a damaged copy fails |
| `make clock-slew`, `make targets`, `make ir-drop` | Clock-tree slew, routed targets and IR drop of a level (`LEVEL=tsn_bank` or `tsn_top`) |
| `make flat-timing`, `make boundary-clock` | Timing of both netlists in one session, and the clock across the bank boundary |
| `make fourstate`, `make scan-shift` | The four-state reset check and the scan shift check |
| `make supply-points` | Derives the bumps and the bank's landing points from the top's grid and compares them with `signoff/` |
| `make model`, `make dispatcher-proof` | Protocol model checks and the dispatcher spacing proof (outside CI) |

Each stage saves a database in `build/<level>/` and is redone only when the content of its inputs changes. `build` may be a link to a cache folder. The routing stages run at a fixed 8 threads, because their results depend on the thread count. Cell mirroring runs in an OpenROAD session of its own, because in the session that placed the cells it flipped other cells in each run.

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
