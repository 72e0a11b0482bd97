Bank clock tree and routing
===========================

These runs took the placed ``tsn_bank`` (run E of the bank placement) through clock tree synthesis, timing repair,
global and detailed routing, fill and GDS with the stages of ``make gds-bank`` at 4 threads. Both Liberty corners are
loaded in one session: slow (SS, 0.63 V, 100 C) and fast (FF). Timing is read in mode ``func`` with the project's SDC,
which is sourced again once the tree is built, so that the port budgets count from the mean register arrival. Up to
global routing the wires are estimated. After detailed routing they are extracted with the kit's RC rules. Figures
that rest on the fakeram macros are estimates, because they have a typical view only.

Results
-------

==================  ===========  ===========  ==========  ==========  ===========  ==========  ===============
Stage               Setup SS/ps  TNS SS/ps    Hold SS/ps  Hold FF/ps  Hold TNS FF  Setup FF    Clock pin slew
==================  ===========  ===========  ==========  ==========  ===========  ==========  ===============
Tree, unrepaired    -164.1       -7,365.4     -57.0       -39.3       -6,259.1     +152.9      --
Tree, repaired      -3.7         -8.6         +5.3        +3.6        0.0          +199.4      117.9 ps SS
Global route        -30.4        -162.1       +9.5        +5.0        0.0          +182.4      129.7 ps SS
Detailed route      -12.2        -12.2        +5.0        -0.9        -0.9         +192.0      84.9 ps SS
==================  ===========  ===========  ==========  ==========  ===========  ==========  ===============

The last row is timed on wires extracted with the kit's RC rules. The final database has 54,544 cells (7,145.5 um2,
7.2% SLVT), of which 1,726 belong to the clock tree and 1,773 are hold buffers (2.5% of the cell area), and it fills
57.2% of the core with the macros and taps.

The clock pin slew is the largest transition at any pin of the tree, from the clock port through buffers and clock
gates to the register and SRAM clock pins, against a limit of 110 ps.

Clock tree
----------

The tree is built from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``, with a ``BUFx12`` root), clustered at the
sinks, and its wires are estimated on M5 and routed on M4 to M6. ``core_clk`` reaches 31 clock gates and about 470
registers directly, and every gated branch gets its own tree. After the tree, the driver of every clock net whose
slowest pin is over 105 ps at SS is given the next larger cell of its kind.

==========  ================  ======================  =========================
Corner      Insertion delay   Register arrivals       Register skew
==========  ================  ======================  =========================
SS          338.4 ps          289.1 to 369.8 ps       80.7 ps
FF          204.4 ps          178.5 to 228.9 ps       50.4 ps
==========  ================  ======================  =========================

These are the figures on the extracted wires (global route gave 379.9 ps at SS and 229.0 ps at FF). The insertion
delay is the mean register arrival, which the SDC also uses as the reference of the port budgets, and it is the
figure to publish for the top's tree.

SRAM clock pins
---------------

The five SRAM clock pins are taken off ``core_clk`` before the tree is built and hung on it afterwards. In the first
run each SRAM was joined to the input net of the nearest leaf buffer of the ungated tree. That tree is sparse, because
most registers sit behind clock gates, so the nearest leaf buffer was up to 67 um away, and the long wire made the SRAMs
late instead of early::

    cts: SRAM clock slow u_table_loop.u_context.u_macro/clk 418.8 ps, -55.1 ps ahead of the mean
    cts: clock pin slew slow 187.6 ps at u_table_loop.u_ranges_low.u_macro/clk

Hold at the context SRAM's write data then failed by 82 ps at FF, and hold repair gave up (``RSZ-0064``). The script now
gives each SRAM a buffer of its own at the latest tap of the ungated tree within 40 um that still arrives more than
40 ps ahead of the target, and adds buffers in front of the pin until the SRAM is within 12 ps of 40 ps early at SS:

======================================  ==============  ============  ============
SRAM                                    Buffers         Ahead at SS   Ahead at FF
======================================  ==============  ============  ============
``u_payload.g_half[0].u_half.u_macro``  2               44.7 ps       26.7 ps
``u_payload.g_half[1].u_half.u_macro``  1               42.2 ps       24.8 ps
``u_table_loop.u_context.u_macro``      4               44.4 ps       22.7 ps
``u_table_loop.u_ranges_high.u_macro``  1               30.0 ps       10.0 ps
``u_table_loop.u_ranges_low.u_macro``   1               31.1 ps       11.2 ps
======================================  ==============  ============  ============

The lead is set at SS, and it shrinks at FF with the tree's delays. With the SRAMs early, hold repair after the tree
closed every path at both corners with the 5 ps margin.

Timing repair after the tree
----------------------------

The tree itself left 164 ps of setup at SS, all on clock gate enables. A gate stands about 180 ps higher on the tree
than the registers behind it, so its enable check comes that much earlier::

    Endpoint: u_scheduler.u_queue.u_skid.g_entry[0].u_gate.u_icg
                      410.9  410.9   clock network delay (propagated)    (launch)
                      221.6 1341.4   clock network delay (propagated)    (capture)

Setup repair (LVT first, then SLVT) brought SS to +0.2 ps, and hold repair (with the ``HB`` delay cells allowed) closed
hold at both corners. Legalization then cost 3.9 ps at SS.

Global route
------------

Global routing with a layer adjustment of 0.25 on M2 to M6 overflows nowhere, before or after the repairs, and no
antenna violation is found::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              462238        195015           42.19%             0 /  0 /  0
    M3              621511        284721           45.81%             0 /  0 /  0
    M4              477501        121243           25.39%             0 /  0 /  0
    M5              526051         76852           14.61%             0 /  0 /  0
    M6              395150         81360           20.59%             0 /  0 /  0

The routed wires cost 82 ps of setup at SS, and repair won back 55 of it. The worst paths are the clock gate enables of
the release scheduler (``u_scheduler.phase[1]`` into the gates of ``u_scheduler.u_queue``) at -30.4 ps. Detailed
routing was started from this state, since the usual gain from extraction after detailed routing is of that size.

Detailed route
--------------

Detailed routing on M2 to M6 started at 4 threads from the global-route database. Its first pass took 18 minutes and
left 15,449 markers, most of them end-of-line keep-outs and spacing on M2, which the later passes are there to clear::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0      0   1067      0    153      0     48      0      3      0      0
    Metal Spacing      127      0    362      0    750      0    111      0     23      0      5
    Short                0      2   1376     45    326      8    118      7     46      4     26
    eolKeepOut           0      0   5679      0    559      0    194      0      9      0      0

The passes that followed took 22, 12 and a few minutes and left 2,584, 1,770, 88, 5 and then no markers. The whole
route took 63 minutes::

    route: 0 router violations
    [INFO ANT-0002] Found 0 net violations.
    route: extracted: slow setup wns -12.2 tns -12.2, hold wns 5.0 tns 0.0 ps
    route: extracted: fast setup wns 192.0 tns 0.0, hold wns -0.9 tns -0.9 ps

The signal wires are 444,505 um long with 586,838 vias. Extraction gained 18 ps of setup at SS over global routing.
The one setup miss is the table loop, from the read of ``u_table_loop.u_ranges_high.u_macro`` to
``u_table_loop.holds_segment_q[2]``, and the one hold miss is ``out_desc[2]`` at FF.

Fill and GDS
------------

Filler and decap cells of both implants fill every free site (81,216 of them). The GDS is streamed by KLayout from a
DEF of the final database with the layer map of the platform's technology file, and the kit's cell layouts are merged
in. Only the fakeram cells stay empty, because the kit has no layout for them::

    stream: 149 cells written to build/tsn_bank/6_final.gds, 0 errors

Open items
----------

- Setup misses by 12.2 ps at SS on the table loop, and hold by 0.9 ps at FF on ``out_desc[2]``, both on extracted
  wires. The flow has no timing repair after detailed routing.
- 34 data pins are over the 150 ps slew limit after detailed routing, the worst at 194.5 ps (``place9454/A``), and
  14 pins were over at global route. A second slew repair after the hold repair at global route is needed.
- The slowest clock pin at global route was the root buffer input, ``clkbuf_0_core_clk/A``, at 129.7 ps (SS), on the
  wire from the ``core_clk`` pin to the root buffer in the middle of the bank. On the extracted wires it is 84.9 ps at
  SS and the slowest pin at FF is 72.0 ps, so the tree is within 110 ps. The script reports only the slowest pin.
- Register skew is 80.7 ps at SS and 50.4 ps at FF. Sign-off's bound on port registers for ASAP7 (5% of the period or
  30 ps of the mean) was not checked here.
- ``signoff run signoff/tsn_bank.toml --only timing,layout`` was started on the final database and was stopped before
  it printed a verdict. The checks that it had reported by then: placement, grid, parasitics and corners passed, antenna
  was not applicable (the kit has no antenna rules), and slack and electrical failed with the figures above::

    fail setup/func/SS: -0.012217 ns (at least 0), u_table_loop.u_ranges_high.u_macro/rd_out[1] to u_table_loop.holds_segment_q[2]$_DFF_P_/D
    fail hold/func/FF: -0.000881 ns (at least 0), u_beats.entry[484]$_DFF_P_/QN to out_desc[2]$_DFF_P_/SI
    fail slew/func/SS: 34 pins over; worst place9454/A 0.1945 ns (at most 0.15)

  Clocks, routing, DRC and LVS were not reached.
- The figures come from ``flow/cts.tcl`` and ``flow/route.tcl`` as they stood before two small later edits (a reworded
  comment, and a router option removed after the global step), so the next ``make gds-bank`` reruns those stages.

Run R2
------

R2 is the same bank rebuilt from the committed scripts at 8 threads, with the synthesis, floorplan and placement
of run E reproduced exactly (50,792 cells, +2.5 ps). The tree and global route gave the figures of R1 to within
2 ps. Detailed routing took 40 minutes, and the extracted result is better than R1's::

    route: 0 router violations
    route: extracted: slow setup wns -2.8 tns -2.8, hold wns 5.7 tns 0.0 ps
    route: extracted: fast setup wns 194.6 tns 0.0, hold wns 0.5 tns 0.0 ps
    route: extracted: slow insertion delay 339.0 ps, registers from 291.5 to 365.4 ps, skew 73.9 ps
    route: extracted: fast insertion delay 204.4 ps, registers from 181.0 to 224.0 ps, skew 43.0 ps

A repair stage was then tried on the routed database. It read the extracted parasitics, repaired slew, setup with
10 ps of margin and hold with 8 ps, and legalized the 703 new and 24 resized cells with every other cell locked. The
detailed router does not take such a change as an increment: run on the database with only the touched nets' wires
removed, its first pass reached 1.26 million markers at 60%, and it was stopped. Removing every signal wire and
routing again on the kept guides closed the route with no marker in 45 minutes, but the new wires undid the repair::

    repair: routed: slow setup wns -2.8 tns -2.8, hold wns 5.7 tns 0.0 ps
    repair: routed: 25 slew, 0 capacitance violations
    repair: final: slow setup wns -19.7 tns -73.9, hold wns 15.0 tns 0.0 ps
    repair: final: 66 slew, 0 capacitance violations

The repair stage was therefore taken out of the flow, and the final database is R2's detailed route with fill. A
change after routing needs an ECO that keeps the other wires, which is the next work on this flow.

The bank's insertion delay, as published with its views, is the mean clock arrival of the 681 registers next to its
data ports on the extracted wires, without a clock driver at the pin:

==========  ==================  =================================
Corner      Insertion delay     Port registers from
==========  ==================  =================================
SS          298.1 ps            279.2 to 333.1 ps
FF          186.1 ps            172.3 to 205.4 ps
==========  ==================  =================================

Run R5
------

R5 is the bank rebuilt by ``make gds-bank views-bank-routed views-bank-route`` in a fresh clone with an empty build
folder, from the scripts of commit 711c787, whose bank stages are those of R2. Synthesis and the tree came out as
before (the tree's figures equal R1's and R2's to the tenth of a picosecond), but global and detailed routing gave
R1's figures, not R2's: global routing -30.4 ps after repair, and on the extracted wires::

    route: 0 router violations
    route: extracted: slow setup wns -12.2 tns -12.2, hold wns 5.0 tns 0.0 ps
    route: extracted: fast setup wns 192.0 tns 0.0, hold wns -0.9 tns -0.9 ps
    route: extracted: slow insertion delay 338.4 ps, registers from 289.1 to 369.8 ps, skew 80.7 ps
    route: extracted: fast insertion delay 204.4 ps, registers from 178.5 to 228.9 ps, skew 50.4 ps
    route: extracted: clock pin slew slow 84.9 ps at clkbuf_0_core_clk/A, within the limit

The databases written by the placement stage differ byte for byte between the two builds although their figures are
equal, so the stage hashes differ from there on. Why R2's routing came out 9.4 ps better was not found; the stages
are therefore not taken to repeat exactly, and R5, as built by ``make`` from a clean checkout, is the bank that the
top and the sign-off use from now on. The whole bank took one hour at 8 threads (placement 6 minutes, tree 5, global
route 4, detailed route 36).

Its published insertion delay at the port registers:

==========  ==================  =================================
Corner      Insertion delay     Port registers from
==========  ==================  =================================
SS          298.0 ps            276.6 to 331.7 ps
TT          227.4 ps
FF          186.5 ps            170.8 to 204.6 ps
==========  ==================  =================================

ECO on R5 (trial E1)
--------------------

``flow/eco.tcl`` (``make eco-bank``) repairs slew and hold on the routed database with the routed stage's extraction,
locks every cell that kept its master and place through legalisation, takes the wires off only the nets whose pins
changed or whose cells moved or changed footprint, and routes those in detail around the kept wires. It ran on R5's
``5_route`` in the clean rebuild's build folder, at 8 threads, with 8 ps of hold margin over the constraints'
uncertainty and a slew margin of 15%. Scan enable and scan mode are left free, so that shift paths get hold repair::

    eco: before slow setup wns -12.2 tns -12.2, hold wns 5.0 tns 0.0 ps
    eco: before fast setup wns 192.0 tns 0.0, hold wns -0.9 tns -0.9 ps
    eco: before 34 slew, 0 capacitance misses
    eco: 726 cells added, resized or moved by repair
    eco: 726 cells with a new place or footprint, 1426 nets touched, 707 lost their wires
    eco: u_aligner.segment\[5\]$_DFF_P_/SI has no access point, so the wires of _02842_ go too
    eco: 320 router violations
    eco: extracted slow setup wns -11.0 tns -47.2, hold wns 13.4 tns 0.0 ps
    eco: extracted fast setup wns 191.0 tns 0.0, hold wns 7.5 tns 0.0 ps
    eco: extracted 99 slew, 0 capacitance misses

Repair added 92 slew buffers, resized 7 cells and added 627 hold buffers (0.5% of area); legalisation moved no cell
more than 19 um. Hold is met at both corners with margin. Two faults keep the result out of the build:

- The detailed router stopped in its third pass with DRT-1231 on a scan-in pin of an untouched flop next to the new
  cells. The stage now takes the named pin's net's wires off too and routes again, which got through, but the second
  route ended with 320 markers (239 metal spacing, 31 shorts, 33 cut spacing; 211 of them against VDD or VSS, many
  between the rails and the wires of clock-gate outputs, which no repair touched). From the sixth pass on the router
  spent no time on them, so 64 passes left 320. R5's own route had none.
- Slew misses rose from 34 to 99, worst 265.7 ps at ``port_data[39]$_DFF_P_/D`` behind the new ``wire*`` buffers.
  The repair ran with extracted parasitics on the old nets and the resizer's wire-load estimate on its new ones
  (EST-0027), so it sized the buffers on long port nets for wires much lighter than the routed ones.

The stage took 52 minutes, 47 of them in two detailed routes whose first pass alone takes 10 minutes at this size, as
long as in the bank's full route. The bank's final database is therefore again R5's detailed route with fill, and the
ECO is a target of its own. A second trial (E2) estimates new nets from placement before the extraction is read, and
routes every signal net again on the kept guides, as the kit's notes suggest for DRT-1231.

ECO on R5 (trial E2)
--------------------

E2 is E1 with two changes to ``flow/eco.tcl``, run on a copy of R5's ``5_route`` at 4 threads beside other runs:

- Placement estimates are loaded before the extraction is read, so that the nets that repair adds or changes are
  estimated from their cells' places instead of the resizer's wire-load model.
- After legalisation every signal net loses its wires, and the detailed router routes them all on the kept guides
  of R5's global route; the new nets get theirs from the incremental global route.

::

    eco: before slow setup wns -12.2 tns -12.2, hold wns 5.0 tns 0.0 ps
    eco: before fast setup wns 192.0 tns 0.0, hold wns -0.9 tns -0.9 ps
    eco: before 34 slew, 0 capacitance misses
    eco: 722 cells added, resized or moved by repair
    eco: 722 cells with a new place or footprint, 1418 nets touched, 54688 lost their wires
    eco: 0 router violations
    eco: extracted slow setup wns -4.5 tns -4.5, hold wns 15.5 tns 0.0 ps
    eco: extracted fast setup wns 207.6 tns 0.0, hold wns 3.3 tns 0.0 ps
    eco: extracted 0 slew, 0 capacitance misses

Repair added 92 slew buffers, resized 7 cells and added 255 hold buffers (0.6% of area in all); the router needed no
second attempt and ended with no marker after 72 minutes at 4 threads (peak 19.7 GB). On the new wires, hold at FF
keeps 3.3 ps of the 8 ps margin that repair left, setup gained 7.7 ps, and no pin is over the slew limit. The
placement is R5's with the new cells legalised into it (at most 19 um of displacement), so the routing that the
ECO gives up was R5's own.

The ECO is in the repository in this form (``make eco-bank``, ``make eco-top``). It is not yet in the build: with
it, the bank's finish, views and sign-off, and the top's finish and sign-off, would have had to run again after it,
past the time this work had. The top's ECO was started on R4 at 4 threads in the E1 form and killed by the kernel
for memory while the clean rebuild's top routed beside it; it has no result.

E2's database, with fill and its GDS, was judged by the sign-off command on the groups that the ECO touches
(``--only slack,electrical,clocks,routing,lvs,drc``; excerpt in runs/signoff_tsn_bank_e2.txt): routing, LVS, DRC
(its window sample) and the clock checks pass, and no pin is over the slew limit, so the only electrical failure is
R5's pending slew row, under which nothing fails any more. Setup misses by 4.5 ps on R5's table-loop path (one
endpoint), and hold by 0.6 ps at FF on two input-port paths, ``in_data[40]`` to ``port_data[40]/D``, which the flow's
own extraction read at +3.3 ps. That is the residue of one ECO round; the hold margin for port paths, and a setup
step in the ECO, are the next changes.

The ECO in the build (runs E3 and E5)
-------------------------------------

E3 is trial E2 taken into the build (``make eco-bank``, finishing from ``5_3_eco``) at 8 threads, with a hook for a
level's own repair scripts ahead of the common ones and none given to the bank. It repeated E2 exactly: the same 722
changed cells, no router marker after 43 minutes, and the same extracted figures (setup -4.5 ps, hold at FF +3.3 ps,
no slew miss). Its whole sign-off run gave SIGNOFF FAIL: 25 checks passed, slack was open (setup -4.5 ps on the table
loop; hold -0.6 ps at FF on ``in_data[40]`` to ``port_data[40]/D``), and electrical failed only because the pending
slew row had nothing left under it.

E5 adds the bank's own step, ``flow/eco_setup.tcl``, which repairs setup on the extracted wires inside an incremental
global route, and a hold margin of 12 ps (8 ps before), since sign-off had read E2's port paths 3.9 ps worse than the
flow's extraction. Two attempts stopped before it ran through: the first repair outside an incremental route ended
with signal 11 in ``grt::GlobalRouter::addDirtyNet`` on its first cell swap, and the second, after that route ended,
left the common repairs failing with RSZ-0074 (no complete global route for a net), so the script now loads the
placement estimate and the extraction again after its route::

    eco: before slow setup wns -12.2 tns -12.2, hold wns 5.0 tns 0.0 ps
    eco: before fast setup wns 192.0 tns 0.0, hold wns -0.9 tns -0.9 ps
    eco: before 34 slew, 0 capacitance misses
    eco: setup repaired, slow setup wns 5.8 tns 0.0, hold wns 5.0 tns 0.0 ps
    eco: 1811 cells added, resized or moved by repair
    eco: 1810 cells with a new place or footprint, 3594 nets touched, 54683 lost their wires
    eco: 0 router violations
    eco: extracted slow setup wns -8.6 tns -12.0, hold wns 20.7 tns 0.0 ps
    eco: extracted fast setup wns 206.9 tns 0.0, hold wns 6.2 tns 0.0 ps
    eco: extracted 1 slew, 0 capacitance misses

Setup repair needed one threshold swap and one pin swap on the table loop (-12.2 to +5.8 ps on R5's wires); slew
repair added the same 92 buffers as E3, and hold repair 1,343 buffers against 255 at the 8 ps margin. The router
ended with no marker after 39 minutes (peak 21.5 GB). On the new wires hold at FF keeps 6.2 ps, but the table loop
lost 14.4 ps again and reads -8.6 ps, a second path from ``u_scheduler.phase[1]`` to a clock gate's enable -3.4 ps,
and one pin, ``port_data[113]$_DFF_P_/D``, is 2.1 ps over 150 ps. Routing every net again on the kept guides moves
the bank's critical paths by more than the few picoseconds that the repair gains; a repair that keeps the routed
wires of the nets that it does not touch, or a second round on E5's own extraction, is the next step.

Runs R8 and E6: the bank rebuilt from an empty build folder
------------------------------------------------------------

The build folder of R5 and E5 was lost with the machine that held it, so the bank was built again by
``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit b405fd8 with an empty build folder, at the fixed
8 threads of the tree and routing stages. Synthesis, placement and the tree repeated R5 (the same tree figures and the
same SRAM leads to the tenth of a picosecond). Global routing read -28.6 ps after repair (R5: -30.4 ps), and detailed
routing gave R2's figures, not R5's, to the tenth of a picosecond::

    route: 0 router violations
    route: extracted: slow setup wns -2.8 tns -2.8, hold wns 5.7 tns 0.0 ps
    route: extracted: fast setup wns 194.6 tns 0.0, hold wns 0.5 tns 0.0 ps
    route: extracted: slow insertion delay 339.0 ps, registers from 291.5 to 365.4 ps, skew 73.9 ps
    route: extracted: fast insertion delay 204.4 ps, registers from 181.0 to 224.0 ps, skew 43.0 ps
    route: extracted: clock pin slew slow 86.9 ps at u_table_loop.u_ranges_high.u_macro/clk, within the limit

The published insertion delay is R2's too: 298.1 ps at SS, 227.3 ps at TT and 186.1 ps at FF. Of four builds from the
same bank scripts, two gave R1's routing (R1, R5) and two R2's (R2, R8); the stages are still not taken to repeat
exactly. Placement took 7.5 minutes, the tree 6, global route 6 and detailed route 42 at 8 threads.

E6 is the ECO in the build on R8 (``make eco-bank``, with the bank's setup step and 12 ps of hold margin)::

    eco: before slow setup wns -2.8 tns -2.8, hold wns 5.7 tns 0.0 ps
    eco: before fast setup wns 194.6 tns 0.0, hold wns 0.5 tns 0.0 ps
    eco: before 25 slew, 0 capacitance misses
    eco: setup repaired, slow setup wns 2.9 tns 0.0, hold wns 5.7 tns 0.0 ps
    eco: 1878 cells added, resized or moved by repair
    eco: 1877 cells with a new place or footprint, 3730 nets touched, 54652 lost their wires
    eco: 0 router violations
    eco: extracted slow setup wns -5.8 tns -5.8, hold wns 23.2 tns 0.0 ps
    eco: extracted fast setup wns 204.9 tns 0.0, hold wns 6.4 tns 0.0 ps
    eco: extracted 8 slew, 0 capacitance misses

Setup repair needed one threshold swap on the table loop, slew repair added 88 buffers and hold repair 1,526. The
router ended with no marker after 35 minutes (peak 21.2 GB); the stage took 40. As on E5, routing every signal net
again cost the table loop what the repair had gained (+2.9 to -5.8 ps), and left 8 pins over the slew limit at SS.

The bank's whole sign-off run on E6 (excerpt in ``runs/signoff_tsn_bank.txt``) gives SIGNOFF OPEN with 25 checks
passed; open are slack (setup -5.8 ps on that one path) and electrical (8 pins over 150 ps at SS, worst 156.5 ps on
``_63636_/A``; none at TT or FF):

==============================  ===============================================================
Check                           E6
==============================  ===============================================================
Setup SS                        -5.8 ps, 1 of 13,642 endpoints
Hold SS / TT / FF               +14.6 / +6.2 / +2.2 ps, worst ``in_data[226]`` to ``port_data[226]``
Port-register skew              32.9 ps at SS (limit 56 ps)
Register clock pins at TT       50.0 ps (limit 60 ps)
Power at TT, workload           44.27 mW
IR drop VDD / VSS               0.53% / 0.49% (limit 1%)
DRC, LVS                        pass (DRC on 51 of the die's 252 windows)
Cells                           44,516 (buffers and ties aside), 7,332.0 um2 of cell area
==============================  ===============================================================

The own checks on E6: scan shift through the four chains passes, the clock tree's slowest pin is 86.0 ps at SS, the
SLVT share 7.2% and the hold-buffer share 4.9%; the routed utilization is 58.0% against 53%. A core of 172.80 x 150.39
um in a die of 174.96 x 152.55 um (26,690 um2) would give 53.0% with E6's cells, taps and macros (13,764 um2).

Run R10: the outline at 53% and a short tree
--------------------------------------------

R10 is the bank on its new outline, a core of 172.80 um by 557 rows (150.39 um), sized so that E6's routed cells,
taps and macros fill 53% of it. The same change moved three things that set the tree's insertion delay, which the
top must lead every bank pin by:

- ``core_clk`` stood at the west end of the port edge, about 125 um of wire from the middle of the register band. It
  now stands alone between the input and output pin groups, above the payload channel.
- Synthesis gives one clock gate to each enable, and up to 585 registers hung below one gate. The gate then headed a
  tree of three or four levels of its own, and the main tree balanced it with delay buffers (three ``BUFx12`` in a row
  ahead of the table loop's SRAMs on R8). Placement now clones each gate for every 40 registers, at their centre, as
  the top already did, so the 31 gates became 168 leaves of the main tree.
- The SRAMs were hung 40 ps ahead of the mean register, but the table loop's read registers sat at the early end of
  an 80 ps spread, and on R8 the ``u_ranges_high`` clock came 16 ps after the register that failed. Each SRAM is now
  led on the earlier of the mean and the earliest register that its read data reaches, found through the logic cone.

Four settings of the tree were built on the same placement and judged at the tree stage (estimated wires, after the
stage's repairs):

=====  ============================================  ==========  ==========  ===========  =========  ==========
Trial  Tree buffers                                  Insertion   Insertion   Setup SS     Hold FF    Clock pin
                                                     SS/ps       FF/ps       /ps          /ps        slew SS/ps
=====  ============================================  ==========  ==========  ===========  =========  ==========
K1     LVT ``BUFx4``, ``x8``, ``x12``, ``x12`` root  302.3       177.2       -0.7         -3.4       86.3
K2     LVT ``BUFx8``, ``x12``, ``x16f``, ``x24``     291.8       181.2       -19.6        -0.5       100.1
K3     as K2, levels balanced, 30 um clusters        290.7       180.5       -19.7        -0.5       100.1
K4     SLVT ``BUFx4``, ``x8``, ``x12``               263.1       165.4       -2.3         -2.5       86.7
R8     K1's buffers on the old outline and pin       363.2       217.8       -3.7         +3.6       117.9
=====  ============================================  ==========  ==========  ===========  =========  ==========

K2 and K3, with larger buffers, were slower before repair (-176.1 and -156.9 ps against K1's -122.0) and ended 20 ps
short after it; their paths were not read further. K4 is 39 ps shorter at SS but only 12 ps at FF, so its ratio of SS to FF delay (1.59) no longer matches the
top's LVT tree (about 1.7); a top that balances the bank pins at FF would then see the bank's registers 18 ps early at
SS. K1 was taken. ``make route-bank`` repeated K1's tree stage exactly at 8 threads, and routed it:

==============================  ==============  ==============
Routed, extracted               R8              R10
==============================  ==============  ==============
Setup SS                        -2.8 ps         -0.8 ps
Hold SS / FF                    +5.7 / +0.5 ps  +6.4 / -1.4 ps
Register arrivals SS            291.5 to 365.4  262.2 to 311.6
Register arrivals FF            181.0 to 224.0  156.7 to 188.5
Mean register arrival SS / FF   339.0 / 204.4   286.0 / 169.5
Slowest clock pin SS            86.9 ps         77.1 ps
Router markers                  0               0
==============================  ==============  ==============

The register spread fell from 74 to 49 ps at SS and from 43 to 32 ps at FF. The table loop's path from
``u_ranges_high`` that failed on R8 now has margin (the worst table-loop path, from ``u_ranges_low`` to
``range_end_q[31]``, is +6.4 ps), and the one setup miss is the reset input ``core_rst_n`` into a cloned gate's enable,
which the post-route repair takes. At global route the level read -72.9 ps before its repairs and -2.9 ps after (R8:
-85.4 and -28.6). Detailed routing took 55 minutes on a loaded machine, against 42 for R8.

Run E7: the post-route repair of R10
------------------------------------

E7 is ``make repair-bank`` on R10. Its setup step now repairs to 15 ps over the constraints, because routing every
signal net again cost the worst path 8.7 ps on E6 and 14.4 ps on E5, and its slew repair works to 25% under the limit
instead of 15%, which left 8 pins over after the second route of E6. The first attempt stopped in the setup step::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _75173_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_scheduler.phase\[1\]$_SDFFE_PN0P_/QN'
      and net '_00986_' at grid (70965, 107445): found route to 2 pins, expected 3

A new buffer needs a tree from the incremental global route, and that net's route reached two of its three pins. The
setup step now uses sizes, thresholds and pin swaps only (``-skip_buffering -skip_gate_cloning
-skip_buffer_removal``), and the second attempt ran through::

    repair: before slow setup wns -0.8 tns -0.8, hold wns 6.4 tns 0.0 ps
    repair: before 24 slew, 0 capacitance misses
    repair: setup repaired, slow setup wns 15.7 tns 0.0, hold wns 6.4 tns 0.0 ps
    repair: 1605 cells added, resized or moved by repair
    repair: 0 router violations
    repair: extracted slow setup wns 5.9 tns 0.0, hold wns 20.1 tns 0.0 ps
    repair: extracted fast setup wns 194.4 tns 0.0, hold wns 10.8 tns 0.0 ps
    repair: extracted 0 slew, 0 capacitance misses

The second route took 9.8 ps of the 15.7 ps margin, so the margin is what keeps setup met. The stage took 60 minutes
on a machine shared with two other detailed routes (peak about 20 GB).

The bank's first sign-off run on E7 passed every check of its own, and failed only the two pending rows that E6 had
left for setup and slew, which it asked to remove (``nothing fails under the pending row``). With those rows and the
utilization row removed, the second run on the same database gives ``SIGNOFF PASS tsn_bank: 28 passed`` (excerpts in
``runs/signoff_tsn_bank_e7_first.txt`` and ``runs/signoff_tsn_bank.txt``):

==============================  ======================  ======================
Check                           E6                      E7
==============================  ======================  ======================
Setup SS                        -5.8 ps                 +5.9 ps
Hold SS / TT / FF               +14.6 / +6.2 / +2.2 ps  +19.3 / +16.8 / +9.0 ps
Pins over 150 ps at SS          8                       0
Port-register skew at SS        32.9 ps                 18.6 ps (limit 56 ps)
Register clock pins at TT       50.0 ps                 29.7 ps (limit 60 ps)
Power at TT, workload           44.27 mW                44.61 mW
IR drop                         0.53%                   0.53% (limit 1%)
DRC, LVS                        pass (51 of 252)        pass (58 of 288 windows)
Die area                        24,423 um2              26,690 um2 (goal 25,900 to 27,500)
Cells routed, cell area         56,380, 7,332.0 um2     54,900, 7,223.8 um2
Mutants, all and control        26 of 30, 18 of 20      26 of 30, 18 of 20
==============================  ======================  ======================

The own checks on E7 pass: scan shift through the four chains, the clock tree's slowest pin (78.4 ps at SS, 63.7 ps at
FF) and the routed targets (utilization 52.6%, SLVT 6.9%, hold buffers 3.8% of cell area).
