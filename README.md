# Hingham-TSN

Hingham-TSN is a TCP stream normalizer for one 200 GbE port of an intrusion-prevention ASIC. It takes TCP segments from the connection tracker as 64-bit descriptors with 256-bit payload beats, removes bytes that were already delivered, holds out-of-order data until the gap before it fills, and compares every retransmitted byte that overlaps buffered data. Each host's policy decides whether the old or the new copy stands, and every segment leaves for the inspection engine with a verdict descriptor. The block runs at 893 MHz in ASAP7, with four hardened flow banks of 256 slots each under one top, and 23 SRAM macros.

<img src="runs/tsn_top_place.png" width="640" alt="Placed top level: the four banks across the south, the spine with the policy and staging macros along the north edge">

The picture is the placement density of the top level (run T3 of the Top placement record in runs/). The design is **not signed off**: both levels are placed at full size and the bank has a first routed layout, but closure, the top's clock tree and routing, and the sign-off runs are still to come.

## Targets and results

Figures come from the runs named in the last column, made on commit 541c415 of this repository (its clean CI run reproduced the bank's placement and the bench figures exactly, and the top was placed again from it with the same result). Placement figures use ideal clocks at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 34 ps of setup uncertainty, and rest on the typical-only fakeram views, so they are estimates.

| Target | Limit | Bank | Top | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 893 MHz (1.1198 ns), WNS >= 0 | +2.5 ps placed | +5.5 ps placed | Bank placement run E, Top placement run T3 (runs/) |
| Hold at SS and FF | 5 ps uncertainty (10 ps after the ECO) | -0.9 ps at FF, first route | not measured | Bank clock tree and routing run R1 |
| Max transition | 150 ps (110 ps after the ECO, and on clock trees) | 0 violations placed | 0 violations placed | same runs |
| Segment and release bus budgets | 504 ps in, 448 ps out | constrained, not signed off | constrained, not signed off | constraints/tsn_top.sdc |
| Register-port pins | 5 ns in and out | n/a | constrained, not signed off | constraints/tsn_top.sdc |
| SLVT share | at most 25% of cells | 6.7% | 4.6% | same runs |
| Partition utilization | 53% (routed) | 55.1% placed | n/a | Bank placement run E |
| Channels between banks | at most 12 um | n/a | 10.08 um | Top placement |
| Routing layers | bank M6, top M7, M8/M9 power | set in the flow | set in the flow | mk/pnr.mk |
| Static IR drop | 3% a rail (bank 1.0%, top 2.0%) | not measured | not measured | needs routing |
| Hold buffers after the ECO | under 10% of cell area | not measured | not measured | needs the ECO |
| Cells (estimate) | bank about 22,000, top about 15,000, about 103,000 placed | 47,987 synthesized, 50,792 placed | 26,021 synthesized, 35,423 placed | Bank placement, Top placement, Synthesis and the compare width |
| SRAM macros | 23 | 5 | 3 | the RTL |
| In-order beat rate | at least 99.5% | | 100% | bench run test=workload |
| Minimum-size segment rate | at least 99.5% | | 100% | bench run test=workload |
| In-order latency | at most 12 cycles | | 11 cycles | bench run test=workload |

Both levels synthesize to about twice their planned size (placed total about 238,600 cells against about 103,000). The bank's largest parts are the allocator's free-run search, the two byte funnels and the overlap and decision logic; the top's are the registered handshakes of the spine. The compare width `CMP_BYTES` is 32: at 16 the bank synthesized to 48,644 cells against 47,992 at 32, so 32 is the nearer to the plan.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table (doc/).
- The Murphi message and pipeline models pass, and each of their nine broken variants fails (`make model`; the Protocol models page of doc/).
- RTL of both levels at full size, and a self-checking testbench with a reference model whose twelve runs pass on the RTL (`signoff run signoff/tsn_top.toml --only lock,design,bench,coverage,mutants`): lines 100%, branches 99.6%, mutants 30 of 30 and 19 of 20 in control logic caught.
- Constraints of both modes at both levels, synthesis, scan insertion and stitching, floorplan, power grid and placement of both levels, with `signoff --early` giving SIGNOFF PARTIAL and nothing failing.
- The project's own four-state reset check, scan shift check and floorplan check, each seen to fail on a broken copy.

Open:
- The bank has a first clock tree (84.9 ps slowest clock pin at SS), routing with no router violation and a GDS, but misses setup by 12.2 ps at SS, hold by 0.9 ps at FF and the 150 ps slew limit on 34 pins (record Bank clock tree and routing, run R1). The top has no clock tree or routing yet, no whole `signoff` run has finished at either level, and the hand-off views are not built.
- Cell counts far above the plan's estimates (above).
- The ECO revision.
- One control mutant survives: start spacing in the dispatcher (`rtl/top/tsn_dispatcher.sv`, `since_start`). The bank spaces its own table reads and the input stage spaces starts at the pins, so the dispatcher's spacing appears to be redundant, and no test has shown a difference at the outputs. It is to be resolved before RTL freeze.
- The four bank reset stages of the top are merged by synthesis into one flop that drives all four banks.

## Tools

The build needs these tools on PATH, as the machine image provides them: `signoff` (the sign-off command, which judges every level), Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, and `rumur` for the protocol models (Debian package `rumur`, only for `make model`). The ASAP7 platform files are read where the installed flow keeps them (`$FLOW_HOME/platforms/asap7`), and nothing of them is copied here.

## Use

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (`.ci/run` calls it) |
| `make synth` | Synthesis of both levels into `build/tsn_bank` and `build/tsn_top` |
| `make place-bank`, `make place-top` | Floorplan, power grid and placement, with a timing report at SS |
| `make check-floorplan` | Holds the placed bank to the floorplan and scan targets, and shows that a damaged copy fails |
| `make model` | Model-checks the protocol (outside CI) |
| `make fourstate`, `make scan-shift` | The four-state reset check and the scan shift check |

Each stage saves a database in `build/<level>/` and is redone only when the content of its inputs changes. `build` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, the shared package and the wrappers |
| models/ | Behavioural model of the staging macro, whose kit file is an empty stub |
| tb/ | Reference model and self-checking testbench |
| tests/ | The project's own checks and their inputs |
| model/ | Murphi models of the protocol and the table loop |
| constraints/ | SDC of both levels, both modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | Sign-off configurations and the specification's limits |
| doc/ | Specification, interface, integration notes, design review, models |
| runs/ | Records of the runs that decided something, with pictures |
