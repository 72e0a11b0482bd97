# Hingham-TSN

Hingham-TSN is a TCP stream normalizer for one 200 GbE port of an intrusion-prevention ASIC. It takes TCP segments from the connection tracker as 64-bit descriptors with 256-bit payload beats, removes bytes that were already delivered, holds out-of-order data until the gap before it fills, and compares every retransmitted byte that overlaps buffered data. Each host's policy decides whether the old or the new copy stands, and every segment leaves for the inspection engine with a verdict descriptor. The block runs at 893 MHz in ASAP7, with four hardened flow banks of 256 slots each under one top, and 23 SRAM macros.

<img src="runs/tsn_bank_route.png" width="480" alt="Routed flow bank: the five SRAM macros along the south edge, the logic band and the port edge to the north">

The picture is the routed flow bank of run R5 (record Bank clock tree and routing in runs/), which `make -j2 signoff` built in a fresh clone from an empty build folder. The design is **not signed off**. Both levels are routed at full size and have a GDS.

- The bank's whole sign-off run (excerpt in runs/signoff_tsn_bank.txt) gives SIGNOFF OPEN: 26 checks pass, and setup (12.2 ps short on one path), hold (0.9 ps short at FF on two scan-in paths) and slew (34 pins over 150 ps) are the open items.
- The top (run R4, record Top clock tree and routing) is laid out on the routed bank's abstract, with its wide clock gates cloned next to their registers. Its whole sign-off run (excerpt in runs/signoff_tsn_top.txt) gives SIGNOFF OPEN: 24 checks pass, among them the bench on its netlists, equivalence with the cloned gates, crossings, routing, LVS, DRC and the bank's abstract, and setup, hold, slew, the clock checks, IR drop (a tool row) and the bank level are open, all listed in `signoff/pending`. R4 was built on bank run R2, and its level check reads R2's sign-off report (OPEN).
- `make signoff` has not yet run to its end from a clean checkout: in the fresh clone it built and signed off the bank and took the top through its clock tree, and was stopped in global routing for lack of time (see Open).

## Targets and results

Bank figures come from run R5 (scripts of commit 5071fe0, whose bank stages equal those of 711c787), top figures from run R4 on bank run R2 (scripts of commit 5071fe0, except that R4's placement used a first form of `flow/place_top.tcl` that wrote a longer summary and placed the same cells). Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 34 ps of setup uncertainty, hold also at FF, on extracted wires. Figures that rest on the fakeram macros are estimates, because the macros have a typical timing view only.

| Target | Limit | Bank (R5) | Top (R4) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 893 MHz (1.1198 ns), WNS >= 0 | -12.2 ps, 1 of 13,642 endpoints | -101.7 ps, 873 of 18,064 endpoints | sign-off runs |
| Hold at SS and FF | 5 ps uncertainty (10 ps after the ECO) | -0.9 ps at FF, 2 endpoints | -54.6 ps at SS, -44.5 ps at FF, up to 137 endpoints | same |
| Max transition | 150 ps (110 ps after the ECO) | 34 pins over at SS, worst 194.5 ps | 430 pins over at SS, worst 354.5 ps at FF | same |
| Clock-tree transition, every pin, corner and mode | 110 ps | 84.9 ps | 184.6 ps, 14 pins over at SS | `make clock-slew` |
| Register clock pins at TT (sign-off) | 60 ps | 51.2 ps | 103.2 ps, 6 pins over | sign-off clocks check |
| Port-register skew (sign-off) | 56 ps of the mean | 35.1 ps | 75.8 ps at SS | same |
| Bank boundary, spine against bank port register | 10 ps at FF | n/a | bank pins -2.4 to +31.4 ps off their target at FF, register pairs up to 120 ps apart | `make boundary-clock` |
| SLVT share | at most 25% of cells | 7.2% | 9.0% | `make targets` |
| Partition utilization (routed) | 53% | 57.2% | n/a | `make targets` |
| Channels between banks | at most 12 um | n/a | 8.64 um | `make targets` |
| Hold buffers | under 10% of cell area after the ECO | 2.5% (base) | 4.8% (base) | `make targets` |
| Static IR drop | 3% a rail: bank 1.0%, top 2.0% | 0.53% | 1.60% VDD and 1.54% VSS, 2.27% with the bank (R2), own check; sign-off reads 5.82%, see Open | sign-off ir check, `make ir-drop` |
| Routing layers | bank M6, top M7, M8/M9 power | M2 to M6 | M2 to M7 | sign-off routing check |
| DRC and LVS | clean | DRC pass on 51 of the die's 252 windows (the check's sample), LVS pass (it traces metal to the cells' pins, ASAP7 has no deck) | DRC pass on 336 of the die's 1,679 windows (the check's sample), LVS pass the same way as the bank | sign-off drc, lvs |
| Cells | about 22,000 a bank, 15,000 at the top, 103,000 placed | 47,987 synthesized, 54,544 routed | 26,013 synthesized, 42,424 routed | sign-off size, `make targets` |
| Power at TT, workload | none | 44.3 mW | 209.8 mW | sign-off power |
| In-order beat rate | at least 99.5% | | 100% | bench run test=workload |
| Minimum-size segment rate | at least 99.5% | | 100% | bench run test=workload |
| In-order latency | at most 12 cycles | | 11 cycles | bench run test=workload |
| Coverage | 90% of lines and branches | | lines 100%, branches 99.6% | sign-off coverage (CI) |
| Mutants | 85% of 30, 70% of 20 in control | | 30 of 30, 19 of 20 | sign-off mutants (CI) |

Both levels are about twice their planned size (about 238,000 cells placed in all, against about 103,000). The bank's largest parts are the allocator's free-run search, the two byte funnels and the overlap and decision logic, and the top's are the registered handshakes of the spine. The compare width `CMP_BYTES` is 32, because at 16 the bank synthesized to more cells.

## RTL freeze

The RTL is frozen at commit b1c7f9c, in which each bank got a reset stage of its own. From then on an RTL change needs a reason from a report, a review or a failing test. Coverage runs in CI on every landing.

## What is closed and what is open

Closed:
- Specification, interface, integration notes (with the bump plan and the bank's published insertion delay) and the design review table (doc/).
- The Murphi message and pipeline models pass, and each of their nine broken variants fails (`make model`).
- RTL of both levels at full size, and a self-checking testbench with a reference model whose twelve runs pass on the RTL and on the synthesized and final netlists from three random starts and from all ones.
- Both levels from synthesis to GDS with the project's own stage scripts: scan stitching by location, floorplan, power grid to M9, placement, clock-gate cloning at the top, clock trees with the SRAMs hung early and the bank pins hung early by the bank's insertion delay, global and detailed routing, fill and stream. The bank builds from an empty build folder with `make` in one hour at 8 threads.
- The bank's sign-off run: every check passes but setup, hold and slew, which stand in `signoff/pending`.
- The top's layout uses the routed bank's abstract: the sign-off macros check passes and the VSS short of run R3 is gone.
- The project's own checks, each seen to fail on a bad input: four-state reset, scan shift, floorplan, clock-tree slew, routed targets, IR drop with the bank fed at the top's M7 landings, flat timing, the bank boundary clock, and the dispatcher spacing proof.

Open:
- `make signoff` from a clean checkout: in a fresh clone with an empty build folder, `make -j2 signoff` built the bank (run R5), signed it off (SIGNOFF OPEN) and took the top through placement and its clock tree; it was stopped in the top's global routing so that the top's sign-off run could use the cores. Every stage is redone only when its inputs' content changes, so a run from the same build folder goes on from the top's global routing. The top that is signed off here (R4) was built in the working build on bank run R2.
- The stages do not repeat exactly: from the same scripts, bank run R5 came out 9.4 ps worse in setup than R2 after detailed routing, with equal figures up to the clock tree (record Bank clock tree and routing).
- The bank misses setup by 12.2 ps at SS on one table-loop path and hold by 0.9 ps at FF on two scan-in paths, 34 data pins are over the 150 ps slew limit, and its routed utilization is 57.2% against 53%. A repair stage after routing made the bank worse, because the router then routed every wire again, so the flow needs an ECO route that keeps the other wires. An outline of 174.96 x 150.39 um (26,312 um²) would give 53% with the bank's routed cells.
- The top's clock tree: cloning the wide clock gates took the tree stage from -99.5 to -16.6 ps of setup, but the tree that feeds the 210 gates has nets of up to 125 um from one `BUFx24`, with up to 185 ps of transition behind them, and the release returns' gates clock up to 90 ps after the release pins' gates. The tree builder's clustering at that level needs a tighter diameter, which changes the common tree script and so reruns the bank. The top misses setup by 101.7 ps (873 endpoints), and hold by up to 54.6 ps on scan-in paths between chain neighbours under different gated trees.
- Sign-off's IR check at the top puts each bank's current at the middle of each of its M6 supply pins, so it counts the bank's own straps again and reads 5.82% (VDD) and 6.08% (VSS). Tried again with signoff 1.6d, it reads the same. This stands as a tool row in the pending list. The project's own check, which feeds each bank at the top's M7 landings as the plan splits the drop, gives 1.60% (VDD) and 1.54% (VSS) at the top and 2.27% in all; it was not run on bank run R5, because it needs the top's final layout on that bank.
- Flat timing of R4 with the banks' netlists (bank run R2) misses hold on bank 1's ports by 27.9 ps at FF with 10 ps of uncertainty, and in shift mode by 17.2 ps from bank 1's reset stage; the bank clock pins stand 2.4 ps early to 31.4 ps late against their target at FF, so register pairs across the boundary are up to 120 ps apart, the worst at clock gates.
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
