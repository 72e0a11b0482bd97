Top clock tree and routing
==========================

Run R3 took the placed top of run T4 through clock tree synthesis, timing repair, global and detailed routing, fill
and GDS with ``make gds-top`` at 8 threads. The banks enter as the timing models and abstract of bank run R2 as
routed (``views_route/``), with the insertion delay at their port registers of 298.1 ps at SS and 186.1 ps at FF.
Timing is read in mode ``func`` at SS and FF, as for the bank.

Results
-------

==================  ===========  =============  ==========  ==========  ==========  ==================
Stage               Setup SS/ps  TNS SS/ps      Hold SS/ps  Hold FF/ps  Setup FF    Clock pin slew SS
==================  ===========  =============  ==========  ==========  ==========  ==================
Tree, unrepaired    -208.2       -160,050.7     -99.4       -71.4       +199.4      --
Tree, repaired      -99.5        -62,420.8      +2.6        +1.5        +220.9      249.8 ps
Global route        -176.8       -133,095.1     -111.4      -112.7      +199.2      341.6 ps
Global, repaired    -151.1       -163,064.0     +5.7        +3.2        +194.6      326.8 ps
==================  ===========  =============  ==========  ==========  ==========  ==================

Global routing overflows nowhere, on M2 to M7 with a layer adjustment of 0.25 (M2 22%, M3 15%, M4 22%, M5 7%,
M6 21%, M7 1%), so the spine of 85 um holds its wires (DR-4).

Bank clock pins
---------------

The four bank clock pins and the three SRAM clock pins are taken off ``core_clk`` before the tree is built. Each bank
pin is then fed by a branch of ``BUFx12`` repeaters from the clock port, one about every 70 um, down the channel under
the port and along the banks' edge. With the top's own tree as built, the banks' port registers would have clocked
135 ps after the top's registers at FF, so ten ``BUFx4`` cells were put ahead of the register tree, and each bank
branch was then lengthened until it met its target (the mean register arrival at FF less 186.1 ps)::

    cts: bank pins 135.1 ps late at the fast corner before the root delay
    cts: 10 buffers ahead of the register tree, bank pins -15.6 ps late
    cts: u_bank0/core_clk 224.7 ps fast against 220.4, 1 buffers added
    cts: u_bank1/core_clk 216.9 ps fast against 220.4, 6 buffers added
    cts: u_bank2/core_clk 226.6 ps fast against 220.4, 11 buffers added
    cts: u_bank3/core_clk 220.4 ps fast against 220.4, 6 buffers added

The bank pins therefore stand within 6.2 ps of their targets at FF. The price is the top's own insertion delay, 691.0
ps at SS and 404.8 ps at FF after the tree, because the branch from the port to the farthest bank takes about
220 ps at FF and the bank adds 186 ps behind its pin. The SRAMs hang 29.5 to 45.7 ps ahead of the mean at SS.

Clock tree faults
-----------------

The tree misses its limits in two ways, and both cost setup.

- The gated tree of the release pins (``u_release.u_pins.main_clk``) serves registers along 300 um of the north
  edge. One of its nets, driven by a ``BUFx24`` at (521, 170) um, reaches 12 loads over 88 x 53 um, and its far
  loads see 250 ps at SS after the tree and 327 ps after global routing, against 110 ps. The script's slew pass only
  gives a driver the next larger cell, and ``BUFx24`` is the largest, so the net needs to be split.
- Register skew is 131 ps at SS and 123 ps at FF after global routing (arrivals 667.9 to 798.8 ps at SS). The clock
  gates of the release returns (``u_release.u_returnN.u_beats``) stand high on the tree, so their enable checks come
  up to 200 ps early, and their enables are the outputs of 30 levels of logic. These are most of the 1,901 endpoints
  that still miss setup after repair.

The fix is a tree with the gated branches of the release side built by region, and their drivers split where a net
spans more than about 40 um, before the next run. Until then the top is routed as it stands.

Detailed route and sign-off
---------------------------

Global routing took 32 minutes, most of it in setup repair on about 2,000 endpoints, and detailed routing on M2 to M7
took 50 minutes at 8 threads and left no marker. On the extracted wires::

    route: 0 router violations
    route: extracted: slow setup wns -135.9 tns -158826.8, hold wns -7.4 tns -34.0 ps
    route: extracted: fast setup wns 265.7 tns 0.0, hold wns -17.6 tns -124.8 ps
    route: extracted: slow insertion delay 665.0 ps, registers from 594.9 to 745.9 ps, skew 151.0 ps
    route: extracted: clock pin slew slow 193.9 ps at rel_data[253]$_DFF_P_/CLK, over the limit

The final database has 43,419 logic cells (6,448.2 um2, 9.1% SLVT), of which 4,147 are hold buffers (6.6% of the cell
area). The whole sign-off run (``signoff run signoff/tsn_top.toml --record``, excerpt in ``signoff_tsn_top.txt``)
passes the bench on the synthesized and final netlists, equivalence, the RTL check, crossings, routing, DRC and power
(209.1 mW at TT on the workload), and fails on setup, hold, slew, the clock checks, IR drop, one short and the bank's
abstract, each entered in ``signoff/pending``:

=====================  ===================================================================================
Check                  Result
=====================  ===================================================================================
slack                  setup -135.9 ps at SS (2,104 endpoints), hold -7.4 ps at SS and -7.3 ps at FF
electrical             415 pins over 150 ps at SS, worst 347.7 ps
clocks                 register clock pins up to 196.8 ps at TT (60 ps allowed), port skew 70.1 ps at SS
ir                     5.82% VDD, 6.05% VSS, at the middle of the banks' M6 pins (see below)
lvs                    one short from VSS to the inside of banks 0, 1 and 2
macros                 the routed bank's abstract differs from the placed bank's, which the layout used
=====================  ===================================================================================

The project's own checks on the same layout:

=====================  ===================================================================================
Check                  Result
=====================  ===================================================================================
clock-slew             FAIL, 193.9 ps at SS and 204.1 ps at FF on ``rel_data[253]/CLK``, reg_clk 70.5 ps
targets                PASS, channels 8.64 um, SLVT 9.1%, hold buffers 6.6%
ir-drop                PASS, top 1.54% and bank 0.72% (the worst bank at its landings), 2.27% in all
flat-timing            FAIL, setup -135.9 ps at SS, hold -9.9 ps at FF, -14.9 ps on u_bank3's ports
boundary-clock         FAIL, bank pins at 222.6 to 255.7 ps at FF against 220.4 ps, pairs up to 145 ps apart
scan-shift             PASS, 20 chains through the top and the four banks' netlists
=====================  ===================================================================================

The two IR figures disagree because sign-off puts each bank's current at the middle of each of its M6 supply pins,
so that the current of a whole bank row flows along the bank's own strap to one point, and that strap is counted
again although the bank's own run already counts it. The own check replaces each bank by a cell whose pins are the
points where the top's M7 straps land, which is the split between the two levels that the plan gives. The sign-off
figure stands as a tool row in the pending list, with the own check in its place.

In flat timing the far banks' clock pins (banks 0 and 3) arrive 23 and 35 ps later at FF than the tree's estimate
had placed them, because the extracted branches along the banks' edge are slower than estimated, so the boundary is
balanced to within 3 ps only for banks 1 and 2.

Not checked
-----------

The short was not located in the layout. The top's hand-off views were not written from this database, and
``make signoff`` was not run end to end from a clean checkout.

Run R4
------

R4 is the top built again from its floorplan with two changes, on the same bank (R2's routed views):

- The floorplan, grid and placement read the routed bank's abstract and slow view (``views_route/``), the abstract
  that the bank's GDS is judged against. The placed bank's abstract had left the bank's lowest micron open to the
  top's wires.
- After placement, each clock gate with more than 40 registers is split by location into groups of at most 40, each
  with its own copy of the gate at the group's centre, on the same clock, enable and test-enable nets
  (``flow/clone_gates.tcl``). This added 176 gates to the 34 of synthesis. The gated trees under the copies are short,
  so the gates no longer need to clock 115 to 195 ps ahead of their registers, which is what their enable paths had
  lost at the clock-gating check.

===================  ===========  =============  ==========  ==========  ==========  ==================
Stage                Setup SS/ps  TNS SS/ps      Hold SS/ps  Hold FF/ps  Setup FF    Clock pin slew SS
===================  ===========  =============  ==========  ==========  ==========  ==================
Placement, cloned    +4.9         0.0            n/a         n/a         n/a         --
Tree, unrepaired     -173.7       -50,870.2      -78.6       -62.8       +190.1      --
Tree, repaired       -16.6        -154.3         +4.6        -5.6        +214.5      141.1 ps
Global route         -116.3       -53,957.3      -25.6       -32.2       +219.1      196.3 ps
Global, repaired     -74.5        -20,252.2      -27.9       -32.6       +229.2      190.2 ps
Detailed, extracted  -101.7       -25,314.0      -54.6       -44.5       +250.4      184.6 ps
===================  ===========  =============  ==========  ==========  ==========  ==================

Against R3 the tree stage gained 83 ps of setup (-99.5 to -16.6 ps) and the extracted route 34 ps, with a sixth
of the negative slack. Global routing still overflows nowhere. Detailed routing took 80 minutes and left no marker::

    route: 0 router violations
    route: extracted: slow setup wns -101.7 tns -25314.0, hold wns -54.6 tns -232.9 ps
    route: extracted: fast setup wns 250.4 tns 0.0, hold wns -44.5 tns -801.2 ps
    route: extracted: slow insertion delay 670.8 ps, registers from 595.0 to 736.2 ps, skew 141.2 ps
    route: extracted: fast insertion delay 396.9 ps, registers from 348.1 to 431.2 ps, skew 83.1 ps
    route: extracted: clock pin slew slow 184.6 ps at clkbuf_leaf_20_core_clk/A, over the limit

What is left, read from the extracted paths:

- The tree that feeds the 210 gates is now the weak part. One of its nets, from the ``BUFx24``
  ``clkbuf_2_2__f_core_clk`` at (473, 157) um, runs to five leaf buffers up to 125 um away, and the far ones see up
  to 185 ps of transition; behind them the gates of the release returns clock up to 90 ps after the gates of the
  release pins (``clkbuf_leaf_36_core_clk`` alone takes 74 ps at FF). The tree builder's own clustering at the gate
  level needs a tighter diameter, which is a change to the common tree script and so to the bank's stages too.
- The hold misses are scan-in paths between neighbours of a chain that sit under different gated trees, such as
  ``rel_desc[41]`` (release pins' gate) to ``u_release.data[47]/SI`` (a return's gate), -44.3 ps at FF. Global-route
  hold repair stopped short of them (RSZ-0064), and nothing after routing repairs them: the ECO stage will.

Sign-off of R4
--------------

The first whole run on R4 failed only on two pending rows under which nothing failed any more: the VSS short of R3
and the abstract mismatch are gone, because the layout now uses the routed bank's abstract. The rows were removed,
the others were given R4's figures, and the run was repeated whole with ``--record`` (excerpt in
``signoff_tsn_top.txt``). Against R3:

=====================  ===============================================  ===============================================
Check                  R3                                               R4
=====================  ===============================================  ===============================================
setup                  -135.9 ps at SS, 2,104 endpoints                 -101.7 ps at SS, 873 endpoints
hold                   -7.4 ps at SS, -7.3 ps at FF                     -54.6 ps at SS, -44.5 ps at FF
slew                   415 pins at SS, worst 347.7 ps                   430 pins at SS, worst 354.5 ps at FF
clocks                 register pins 196.8 ps at TT, port skew 70.1 ps  register pins 103.2 ps at TT, port skew 75.8 ps
lvs                    one short, VSS into banks 0 to 2                 pass
macros                 abstract differs                                 pass
ir                     5.82% VDD, 6.05% VSS (tool row)                  5.82% VDD, 6.08% VSS (tool row)
=====================  ===============================================  ===============================================

The project's own checks on R4, run by ``make signoff-checks`` in the working build (whose bank is run R2):

=====================  ===================================================================================
Check                  Result
=====================  ===================================================================================
clock-slew             FAIL, 184.6 ps at SS on ``clkbuf_leaf_20_core_clk/A``, 14 pins over 110 ps
targets                PASS, channels 8.64 um, SLVT 9.0%, hold buffers 4.8%, 42,424 cells of 6,429.9 um2
ir-drop                PASS, top 1.60% VDD and 1.54% VSS, bank 0.72%, 2.27% in all
flat-timing            FAIL, setup -101.7 ps, hold -54.6 ps at SS and -44.5 ps at FF, shift hold -17.2 ps at FF,
                       bank 1's ports -27.9 ps at FF with 10 ps of uncertainty
boundary-clock         FAIL, bank pins at 221.6 to 255.4 ps at FF against 224.0 ps, pairs up to 120.3 ps apart
scan-shift             PASS, the bank alone and the top with the four banks
fourstate              PASS
=====================  ===================================================================================

Equivalence, the RTL check, crossings and the bench on the final netlist pass with the cloned gates.

In the fresh clone, ``make -j2 signoff`` took the same top scripts on bank run R5 through placement (+0.3 ps after
cloning) and the tree (-25.6 ps at SS and -0.1 ps of hold at FF after repair, against R4's -16.6 and -5.6 ps). It
was stopped in global routing to give the cores to R4's sign-off run, so that top has no routed result.

Tree experiment on R4's placement
---------------------------------

One trial of the next tree, judged at the tree stage only: R4's placed database through a copy of the tree script
whose ``clock_tree_synthesis`` also had ``-distance_between_buffers 50 -branching_point_buffers_distance 25
-macro_clustering_max_diameter 30``, outside the build. Before repair the tree was about 45 ps shorter (7 delay
buffers ahead of the register tree instead of 11, for the same bank targets), and the slew pass resized one driver
instead of four; but setup before repair was -175.2 ps at SS with -78,499 ps of negative slack (R4: -173.7 and
-50,871), and hold -141.9 ps at SS (R4: -78.6). The repaired figures were not reached before the runs stopped, so
the trial decides nothing yet; it is the starting point for the tree work.

Run R7: the top from a clean checkout
-------------------------------------

R7 is the top as ``make -j2 signoff`` built it in a fresh clone whose build folder started empty: synthesis,
floorplan, placement with the gate cloning and the tree at commit 916221b, global and detailed routing at commits
b1fdabb and later, whose top stages equal 916221b's but for the global-route fallback below. It sits on bank run R5
(``views_route/`` of R5: 298.0 ps of insertion at SS, 186.5 ps at FF). The scripts are R4's, and the bank under them is
R5 instead of R2, whose views differ by under a picosecond in insertion delay; the placement came out different
byte for byte, and everything from there differs.

===================  ===========  =============  ==========  ==========  ==========  ==================
Stage                Setup SS/ps  TNS SS/ps      Hold SS/ps  Hold FF/ps  Setup FF    Clock pin slew SS
===================  ===========  =============  ==========  ==========  ==========  ==================
Placement, cloned    +0.3         0.0            n/a         n/a         n/a         --
Tree, unrepaired     -161.6       -95,624.6      -82.0       -49.7       +195.1      --
Tree, repaired       -25.6        -2,552.3       +2.7        -0.1        +218.9      118.1 ps
Global route         -162.1       -80,863.6      -50.8       -63.0       +154.4      288.4 ps
Global, repaired     -92.5        -50,012.1      -3.0        -18.2       +192.8      275.1 ps
Detailed, extracted  -142.4       -31,746.8      -9.0        -35.2       +214.3      259.8 ps
===================  ===========  =============  ==========  ==========  ==========  ==================

The first global route of this placement, at commit ea65c73, stopped with GRT-0116: after setup and hold repair (1,104
slew buffers, 65 setup buffers, 265 hold buffers), the incremental route that placed the new nets left three gcells
at (455 to 477, 147) um one track over their capacity of 16 to 20, where the first route had no overflow. The top's
global route (``flow/route_top.tcl``) now catches that error and routes the whole level again with the router's
passes against overflow; that route too must end without overflow. The second attempt, from the same database and
scripts, did not overflow, so the fallback has not yet run on a real overflow.

Detailed routing took about 90 minutes at 8 threads, beside other runs, and left no marker::

    route: 0 router violations
    route: extracted: slow setup wns -142.4 tns -31746.8, hold wns -9.0 tns -61.9 ps
    route: extracted: fast setup wns 214.3 tns 0.0, hold wns -35.2 tns -2547.1 ps
    route: extracted: slow insertion delay 659.7 ps, registers from 594.1 to 743.6 ps, skew 149.5 ps
    route: extracted: fast insertion delay 394.0 ps, registers from 348.9 to 465.6 ps, skew 116.7 ps
    route: extracted: clock pin slew slow 259.8 ps at clkbuf_leaf_32_core_clk/A, over the limit

R7 is 40.7 ps worse in setup than R4, and its tree's worst clock pin has 259.8 ps of transition against R4's 184.6.
The tree was within 118.1 ps after its own repair on estimated wires (M5 resistance), so it is the routed clock
wires between the gate-level buffers that grow the transition, as in R4: the flaw that R4 named is the one that
binds here, and it is larger in this placement.

Sign-off of R7 (excerpt in runs/signoff_tsn_top.txt) gives SIGNOFF FAIL: 24 checks pass, among them equivalence,
crossings, routing, LVS, DRC (its window sample), the bench on the netlists and gate-level simulation. Open in the
pending list are setup (-142.4 ps, 1,135 endpoints, worst ``u_bank3/rb_rdata[20]`` to
``u_reg_core.xfer_rdata[20]/D``), hold (-35.2 ps at FF, worst ``in_data[991]`` to ``u_bank3/in_data[223]``), slew
(530 pins at SS, worst 382.5 ps), the clock checks (port-register skew 65.5 ps, register clock pins up to 190.7 ps at
TT) and IR drop (2.46% VDD at the policy table's SRAM, no longer inside a bank). Two checks failed outside the list:
levels, because ``make -j2`` had started the bank's sign-off run beside the top's, and the bank's run empties its
report folder as it starts, so the top's run found no bank run that had judged the bank's GDS (``signoff-top`` now
waits for ``signoff-bank``); and record, whose recorded figures are R4's (setup -101.7 ps, power 209.8 mW). Power read
32.9 mW against R4's 209.8 mW on the same workload; the cause was not found.

ECO on R7 (run E4)
------------------

Before this run, R7's routed clock tree was measured against its estimate (``openroad`` on ``5_route.odb`` with
``5_route.spef``, and with placement estimates of the same nets). The slowest clock nets are few, and all of them run
100 um or more from their driver:

==============================================================  ========  ===================  =====================
Net (driver)                                                    Pins      Wire cap, estimate   Routed: cap, slowest
                                                                          on M5 / routed       pin
==============================================================  ========  ===================  =====================
``delaynet_30_core_clk`` (BUFx24, 220 x 15 um)                  12        46.5 / 74.5 fF       259.8 ps
``clknet_2_0__leaf_core_clk`` (BUFx16f, 213 x 18 um)            6         42.2 / 54.3 fF       150.8 ps
``clknet_3_4_1_core_clk_regs`` (BUFx12, 108 x 28 um)            7         26.6 / 46.1 fF       137.8 ps
``clknet_2_0__leaf_u_release.u_return3.desc_clk_clone1``        7         28.4 / 50.4 fF       201.0 ps
==============================================================  ========  ===================  =====================

The routed wires carry 1.3 to 1.8 times the capacitance that the tree was built and repaired on: the clock nets
detour on M3 to M5 around the spine's signal wires. The estimate with the kit's own clock wire (51 ohm/um) read 235.0,
179.1, 87.7 and 93.6 ps on the same nets, closer to the routed figures than the M5 estimate that the tree uses (118.2,
97.1, 59.9 and 93.6 ps). A larger driver does not help on such a net, since the wire's resistance sets the slew.

The registers' clock arrivals at SS spread from 632 to 791 ps on R7's routed tree (mean 703 ps over 7,437 sinks below
the gated root; the ungated register tree, 460 sinks, from 670 to 745 ps). The worst setup paths after the readback
path start late and end early on it: ``u_release.lead[13]`` clocks at 731.5 ps behind the register tree's delay chain,
and the ``rel_desc`` and staging registers that it feeds at 572 to 584 ps after OCV, which costs those paths about
150 ps. By that reading, not measured, the release paths would meet the period with their registers clocked
together.

E4 is ``make eco-top`` on R7 with ``flow/eco_top.tcl`` ahead of the common repairs. That script puts the far pins of
each clock net over 100 ps (or a register's clock pin over 60 ps) behind new buffers at their groups' centres, with a
repeater halfway to the driver while a new buffer's input is still slow, and then repairs setup on the extracted
wires::

    eco: before slow setup wns -142.4 tns -31746.8, hold wns -9.0 tns -61.9 ps
    eco: before fast setup wns 214.3 tns 0.0, hold wns -35.2 tns -2547.1 ps
    eco: before 530 slew, 0 capacitance misses
    eco: 9 clock nets split, 25 clock buffers added
    eco: clock nets split, slow setup wns -142.4 tns -26529.2, hold wns -30.8 tns -605.8 ps
    eco: setup repaired, slow setup wns -1.4 tns -1.4, hold wns -30.8 tns -605.8 ps
    eco: 2049 cells added, resized or moved by repair
    eco: 2010 cells with a new place or footprint, 3997 nets touched, 43898 lost their wires
    eco: 0 router violations
    eco: extracted slow setup wns -199.6 tns -62949.2, hold wns -32.3 tns -585.1 ps
    eco: extracted fast setup wns 189.8 tns 0.0, hold wns -49.8 tns -6993.5 ps
    eco: extracted 199 slew, 0 capacitance misses

Setup repair took the estimate to -1.4 ps (20 buffers, 87 cells resized, 74 pin swaps), slew repair added 736
buffers and hold repair 1,121. Detailed routing of every signal net on the kept guides ended with no marker after 86
minutes at 8 threads (peak 22.0 GB). On the new wires the readback path from ``u_bank3/rb_rdata[8]`` reads -199.6 ps,
hold at FF -49.8 ps, and 199 pins are over the slew limit (530 before). The split clock nets are better but not within
the limit: the slowest clock pin is 192.7 ps (259.8 ps before), on the trunk of the same ``desc_clk_clone1`` net,
where the wire from the driver to the new group buffers is again longer than estimated. Routing every net again moves
the top's timing more than the repairs that the ECO makes on R7's extraction, so E4 is not taken: the top is
finished from R7's detailed route, and ``make eco-top`` stays outside the build. On the bank the same form of ECO
kept its repairs (runs E2, E3), because the bank's tree and paths are short.

The readback path is not a clock problem: ``u_bank3`` drives ``rb_rdata`` across about 600 um of the top to
``u_reg_core.xfer_rdata`` in one cycle, about 880 ps of wire and buffers after the bank pin. A register stage on the
sideband return at the top would cut it. That is an RTL change after the freeze, for which R7's sign-off run (-142.4
ps on this path) is the reason; it has not been made.

Trial: the tree on longer clock wires
-------------------------------------

A trial took R7's placement (``3_place.odb``, copied) through the tree stage with the clock wire estimated as M5
scaled by 1.7 in resistance and capacitance (the routed-to-estimated ratio measured above), in a scratch copy of
``flow/cts.tcl``, at 4 threads beside the other runs. The tree builder answered with a deeper tree, not a better
balanced one:

==========================  ================  ================
Tree stage                  R7 (M5 estimate)  Trial (M5 x 1.7)
==========================  ================  ================
Setup SS, unrepaired        -161.6 ps         -207.2 ps
Hold SS / FF, unrepaired    -82.0 / -49.7 ps  -132.3 / -106.5 ps
Setup SS, final             -25.6 ps          -84.8 ps
Insertion delay SS / FF     678.0 / 397.7 ps  847.7 / 505.4 ps
Slowest clock pin SS        118.1 ps          328.6 ps (on the scaled wires)
==========================  ================  ================

With 170 ps more insertion, the bank pins' target moved out too, and bank 2's pin stayed 55.6 ps early after the 12
buffers that the script allows. The trial's global route, which was to run the ECO's clock-net split on the
global-route wires before the timing repairs, stopped in that split with signal 8 in the detailed placer
(``dpl::Opendp::pointOffMacro``, called by ``insert_buffer`` to legalise its new buffer), so the trial has no routed
figures. The scaling is not taken. The tree needs its long nets cut where they
are, under the routed wires' real length, rather than a uniformly slower wire.

Sign-off of R7 on bank E5
-------------------------

R7's detailed route was finished again with E5's bank GDS and judged with E5's final bank views, after the bank's own
sign-off run, by ``make -o signoff-bank signoff SIGNOFF_FLAGS=--record`` in the clean build folder. The run reached its
end and wrote its figures to ``runs/signoff.csv`` (setup -143.0 ps, hold -36.4 ps, power 210.0 mW, 6,418.0 um2 of cell
area), but the machine that held the build folder was replaced before its verdict line and report were read, and both
were lost with it. What was read from its log while it ran, before the DRC step: setup -143.0 ps at SS (1,145 of 18,064
endpoints, worst ``u_bank3/rb_rdata[20]`` to ``u_reg_core.xfer_rdata[20]``), hold -9.0 ps at SS, -24.4 ps at TT and
-36.4 ps at FF (244 endpoints at FF, worst ``in_data[991]`` to ``u_bank3/in_data[223]``), 530 pins over the slew limit
(382.5 ps), port-register skew 65.5 ps and register clock pins up to 190.7 ps at TT, IR drop 5.83% VDD in ``u_bank3``
and 6.09% VSS in ``u_bank1``; power, routing, LVS, equivalence, gate-level simulation and the mutants passed. With the
bank's run first, power counts each bank at its own run's 44.27 mW (R7's first run, beside the bank's, read 32.9 mW).
The IR figures lie inside the banks, where the top's run puts each bank's whole current at the middle of its M6 supply
pins; that row is a ``tool:`` row again, and the own check ``make ir-drop`` stands in for it.

Run R9: the top rebuilt on bank R8
----------------------------------

With the build folder of R7 lost, ``make -j2 signoff SIGNOFF_FLAGS=--record`` built the top again in a fresh clone of
commit b405fd8 with an empty build folder, on the routed views of bank run R8 (298.1 ps of insertion at SS, 186.1 ps at
FF, R2's figures), beside the bank's ECO (E6). The scripts are R7's. The tree stage hung the bank pins behind 11
buffers ahead of the register tree, 19.3 ps early at FF against their target. Global routing did not overflow and did
not need the fallback.

===================  ===========  =============  ==========  ==========  ==========  ==================
Stage                Setup SS/ps  TNS SS/ps      Hold SS/ps  Hold FF/ps  Setup FF    Clock pin slew SS
===================  ===========  =============  ==========  ==========  ==========  ==================
Placement, cloned    +4.9         0.0            n/a         n/a         n/a         --
Tree, unrepaired     -173.7       -50,870.2      -78.6       -62.8       +190.1      --
Tree, repaired       -16.6        -154.3         +4.6        -5.6        +214.5      141.1 ps
Global route         -116.3       -53,960.0      -25.5       -32.2       +219.1      196.3 ps
Global, repaired     -74.5        -20,252.4      -27.9       -32.6       +229.2      190.2 ps
Detailed, extracted  -110.0       -25,690.0      -52.2       -42.8       +249.8      185.2 ps
===================  ===========  =============  ==========  ==========  ==========  ==================

Placement took 11 minutes, the tree 42, global routing 44 and detailed routing 67 at 8 threads (peak 20.2 GB), with
no marker left::

    route: 0 router violations
    route: extracted: slow setup wns -110.0 tns -25690.0, hold wns -52.2 tns -241.5 ps
    route: extracted: fast setup wns 249.8 tns 0.0, hold wns -42.8 tns -760.1 ps
    route: extracted: slow insertion delay 671.0 ps, registers from 595.0 to 738.2 ps, skew 143.2 ps
    route: extracted: fast insertion delay 396.8 ps, registers from 348.1 to 430.4 ps, skew 82.3 ps
    route: extracted: clock pin slew slow 185.2 ps at clkbuf_leaf_20_core_clk/A, over the limit

R9 is 32.4 ps better in setup than R7 and its worst clock pin is 185.2 ps against R7's 259.8, but hold at SS is 43 ps
worse. The tree again grew on the routed wires (141.1 ps on estimates, 185.2 ps routed), and the registers' arrivals
spread over 143.2 ps at SS. Three builds of the top from the same scripts (R4 on bank R2, R7 on R5, R9 on R8) read
-101.7, -142.4 and -110.0 ps: the binding flaw, the tree on the routed wires, is the same in all three.

Sign-off of R9
--------------

``make -j2 signoff`` started the top's sign-off run once R9 was finished with E6's bank GDS; it was stopped at its
first check and run again from the same build folder with 12 cores (``make -o signoff-bank signoff
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``), which took 24 minutes, DRC included. The whole run (excerpt in
``runs/signoff_tsn_top.txt``) gives SIGNOFF OPEN: 24 checks pass, among them equivalence, crossings, routing, LVS, DRC
(336 of the die's 1,679 windows), power (209.9 mW, each bank at its own run's 44.27 mW), gate-level simulation, the
bench, coverage and the mutants, and every miss is on the pending list:

==============  ==========================================================================================
Check           R9 on E6
==============  ==========================================================================================
slack           setup -110.0 ps at SS (908 of 18,064 endpoints, worst ``u_release.u_return3.data_valid`` to
                ``rel_desc[27]``; the readback from ``u_bank3/rb_rdata`` reads -90.9 ps); hold -52.2 ps at SS,
                -45.4 ps at TT, -42.8 ps at FF (125 endpoints at FF, worst the scan link ``rel_desc[41]`` to
                ``u_release.data[47]/SI``)
electrical      436 pins over 150 ps at SS, 141 at TT, 115 at FF, worst 344.6 ps
clocks          port-register skew 75.9 ps at SS (419 of 983 port registers over 56 ps), register clock pins up
                to 104.4 ps at TT (6 of 7,990 over 60 ps)
ir              5.83% VDD in ``u_bank3``, 6.09% VSS in ``u_bank1`` (the ``tool:`` row; the own check stands in)
levels          the bank's own run is OPEN, which the top lists at the bank's level
==============  ==========================================================================================

The worst setup path is the clock tree's doing: ``u_release.u_return3.data_valid`` is clocked at 717.8 ps and
``rel_desc[27]`` at 579.3 ps, so the path loses 138.5 ps to skew; its 1,076 ps from clock pin to data pin would still miss by about 8 ps
with the two registers clocked together, before pessimism removal.

The own checks on R9 and E6 (``make signoff-checks`` from a second clone on the same build): scan shift of both
levels and the four-state check pass; the top's clock tree reaches 185.2 ps at SS (14 pins over 110 ps); the top's
targets pass (channels 8.64 um, SLVT 9.0%, hold buffers 4.8% of cell area, 42,424 cells); IR drop passes (1.61% VDD
and 1.56% VSS at the top, 2.20% and 2.28% with the bank's share). Flat timing reads the figures of the sign-off run
(setup -110.0 ps, hold -52.2 ps at SS and -42.8 ps at FF), bank-port hold at FF with 10 ps of uncertainty from +24.5
ps (``u_bank0``) to -29.8 ps (``u_bank1``), and shift-mode hold -18.0 ps at FF from bank 1's reset stage. The
boundary check puts the bank clock pins at FF at 221.4 to 256.2 ps, with the bank's insertion delay of 194.5 ps
behind them, and register pairs across the boundary from -122.1 to +76.4 ps apart against 10 ps.

Top clock tree from the floorplan (trials T5 to T11)
----------------------------------------------------

The stock tree of R3 to R9 was replaced by a planned one (``flow/cts_top.tcl``), and the trials below took R9's
placement (``3_place.odb`` of the clean build, copied) through it at 6 threads, outside the build, on bank R8's routed
views (298.1 ps of insertion at SS, 186.1 ps at FF). The script reads every point from the database: the core, the bank
row, the spine macros and the clock port.

- The spine is 85.05 um high and 726.3 um long, with the clock port over its middle, so the trunk is a binary tree along
  the spine: BUFx16f cells at the middle of the core's width, of each half, each quarter and each eighth, on the middle
  of the free band between the bank row and the spine macros (y 159.57 um), with a repeater halfway along each 181 um
  arm. Its eight leaf regions are 90.79 um wide, about the spine's height. The eighth at the east end holds no register
  and gets no tap, so the trunk has 19 nets and 7 taps. A second tree of the same shape runs along the banks' edge to
  the middle of each quarter, and from there a stub runs to each bank's clock pin, which stands at the bank's west
  corner, so the four bank paths are alike (their pins differ by 2.2 ps at SS).
- Below each tap the tree builder (``-clk_nets`` with the seven taps) drives the clock gates and, for the free-running
  registers, head buffers in groups as large as a gate's (37 registers). A gate or head drives its registers itself.
  The 103 gates whose registers lay more than 40 um apart were split by location, as placement clones them.
- Early gates and heads get a BUFx2 at their clock input until nine in ten registers arrive together at SS. A delay line
  of BUFx4 cells at the root of the register trunk holds the registers back until the bank pins lead them by the bank's
  insertion delay at FF. The SRAM clock pins hang 32 to 55 ps ahead of the mean at SS.
- The clock nets are routed alone before they are judged: the leaves on M4 to M7, then the trunk on M6 and M7 with twice
  the width and spacing (GRT-0237: ``clknet_trunk_1_0`` 182.40 um on M6 and 1.14 um on M7, the root drop 83.22 um on
  M7). The signal nets stay on placement estimates, and the clock nets' extraction is merged into theirs.
- After the tree, the scan chains are stitched again by leaf on the same scan_in bits: 351 of 7,966 chain links cross
  from one gate or head to another, against 5,919 of 7,961 on R9's tree. The floorplan check passes on the result (4
  chains of 4 hold 7,970 of 7,970 scan flops, 16 block chains in and out).

Routing the trunk first and the leaves after it stopped the router (``[ERROR GRT-0226] Net clknet_bank_2_1 ripup type
is ZRoute. Expected LRoute.``), and a second clock-net route in one session, after balancing had changed the netlist,
stopped it too (trial T7, signal 11 in ``grt::GlobalRouter::findNets``). The leaves are therefore routed first and the
trunk last, once a session, and the tree takes two sessions: the first builds it and tunes it on its clock routes, the
second routes the clock nets again, judges them, sets the delay line and repairs timing.

=====  ==================================================================================================================
Trial  What changed and what it decided
=====  ==================================================================================================================
T5     First tree, judged on its clock routes in one session. Before balancing on the routes the registers spread over
       58.9 ps at SS. Tap-tree nets with the tree builder's dummy loads left clock pins at 121.7 ps.
T6     Tap trees of at most 8 sinks, without dummy loads, and the whole stage with repair. The slowest clock pin fell
       to 103 ps. Setup repair on the clock routes reached -1.4 ps, and the run stopped after it, because its script
       file had changed under the running session.
T7     Balancing on the routes and a second clock-net route in the same session: the router stopped (above).
T8     Two sessions. The second session's new routes read 70.5 ps of spread at SS, where the first had tuned on nets
       whose balancing buffers had left them without routes. Repair met setup and hold (table).
T9     A routed net keeps its route across a balancing buffer put in front of one of its pins, whose name changes in the
       extraction. Both sessions then agree within 1.1 ps (69.4 and 70.5 ps), which showed that the gates released by
       the balancing on estimates were never held back again on the routes.
T10    Released gates may be held back again on the routes; tolerances 12 ps early and 20 ps late. This is the script
       as committed.
T11    The routing stage's global route of every net (``flow/route_top.tcl``, ROUTE_STEP=global) on T8's tree.
=====  ==================================================================================================================

Figures of the tree stage on the clock routes of its second session, with R9 for comparison (R9 on its extracted
detailed routes, T11 on the global route of every net before its repairs):

=================================  =================  =================  =================  =================
Figure                             R9 routed          T8                 T10                T11 (T8, all nets)
=================================  =================  =================  =================  =================
Registers at SS                    595.0 to 738.2 ps  510.5 to 580.9 ps  536.6 to 578.7 ps  545.1 to 641.1 ps
Spread SS / FF                     143.2 / 82.3 ps    70.5 / 53.9 ps     42.1 / 43.2 ps     95.9 / 65.1 ps
Port registers from their mean     75.9 ps at SS      41.0 / 25.9 ps     15.7 / 22.6 ps     not read
Bank pins ahead at FF (186.1)      221.4 to 256.2 ps  191.0 to 192.7 ps  191.2 to 192.8 ps  not read
Bank pins ahead at SS (298.1)      not read           324.3 to 326.5 ps  325.4 to 327.6 ps  not read
Slowest clock pin SS / FF          185.2 / 183.2 ps   118.6 / 122.3 ps   115.2 / 118.3 ps   121.9 / 128.2 ps
Slowest register clock pin SS/FF   not read           94.6 / 81.2 ps     94.3 / 81.1 ps     not read
Setup SS after the tree's repair   -16.6 ps           +0.2 ps            +0.1 ps            -136.1 ps, unrepaired
Hold SS / FF after the repair      +4.6 / -5.6 ps     +8.5 / +5.0 ps     +12.7 / +5.0 ps    -2.2 / -5.6 ps
=================================  =================  =================  =================  =================

The tree stage of T10 ends with::

    cts: final: slow registers 536.6 to 578.7 ps, mean 552.3, spread 42.1
    cts: final: slow 977 port registers within 15.7 ps of their mean 550.9
    cts: final: fast u_bank0 clock 141.4 ps, 191.2 ps ahead of the mean against 186.1
    cts: final: slow clock pin slew 115.2 ps at u_release.u_return0.u_beats.u_skid_gate.u_icg_clone6/CLK, register clock pins 94.3 ps
    cts: final: slow setup wns 0.1 tns 0.0, hold wns 12.7 tns 0.0 ps
    cts: final: fast setup wns 190.7 tns 0.0, hold wns 5.0 tns 0.0 ps

The insertion delay at SS fell from R9's 671 ps to 552 ps. The bank pins lead the registers by the bank's insertion
delay to within 6.7 ps at FF, but by 27 to 30 ps more than it at SS: the bank branch is mostly wire, which slows less
from FF to SS than the register side's cells do. The tree stage took 15 minutes for the first session and 44 for the
second, most of it in setup repair, on a machine shared with other runs.

What is still open:

- Six gate nets and a few tap-tree nets in the release area are over their limits on the routes: the worst register
  clock pin is 94.3 ps at SS (sign-off allows 60 ps at TT, which was not read), behind a 37-register gate
  (``u_release.u_return0.u_beats.u_main_gate.u_icg_clone4``, ICGx6p67DC), and the worst tree pin 115.2 ps at SS and
  118.3 ps at FF at a gate's clock input. The tap trees there drive the gates' larger clock inputs, and their wires
  climb into the staging channel. Splitting those nets, or smaller gate groups, is next.
- T11 shows that the global route of every net undoes part of the tree: with the signal nets in, the clock nets detour
  again, and the registers spread over 95.9 ps at SS (70.5 ps on the clock nets' own routes), with a pin at 121.9 ps.
  The routing stage keeps only the trunk's guides from the tree stage. Keeping every clock net's guides, and timing
  the clock nets from the tree stage's routes during global routing, is the change that follows from it; it has not
  been made.
- No trial went through detailed routing, so the trunk's double width (0.064 um, which is not one of M6's and M7's
  table widths) and its kept guides are not yet seen by the detailed router or by sign-off.


Kept clock routes through global routing (trial T15)
----------------------------------------------------

The routing stage now routes the top in two sessions. The first (``5_0_grt``, ROUTE_STEP=all) routes every net once
and then gives each clock net whose pins its tree-stage route still reaches that route again. The second
(``5_1_grt``) reads every route from the database, so its repairs time the clock nets on the tree's routes, and it
gives the clock nets those routes again before detailed routing. The trunk's restore of before had never run: it
built its guides with ``odb::Rect``, which the first trial stopped on, and now uses ``odb::new_Rect``. A check on R9's
global route showed that a new session reads the guides back as routes (``grt::have_routes`` 1, setup -74.5 ps at SS
as R9's own report) and that the incremental route works on them.

Trial T15 took T10's tree (on R9's placement and bank R8) through both sessions at 4 threads, outside the build:

==============================================  =====================  =====================
Figure at SS                                    T11, every net routed  T15, clock routes kept
==============================================  =====================  =====================
Register spread SS / FF                         95.9 / 65.1 ps         40.4 / 40.8 ps
Slowest clock pin SS                            121.9 ps               116.1 ps
Setup SS before the global route's repairs      -136.1 ps              -136.6 ps
==============================================  =====================  =====================

With every net routed, T15's first session read 64.1 ps of spread; with the tree's routes back, 40.4 ps, within 2 ps of
T10's own clock routes. 730 clock nets kept their routes in the first session.

Run T13: the planned tree on bank R10, routed
---------------------------------------------

``make route-top`` built the top on bank R10's routed views (264.9 ps of insertion at SS, 161.9 ps at FF) and the
current RTL, at the build's 8 threads, beside other runs. Placement repeated T12 (+0.2 ps). The tree changed from T10
in three ways: gates and heads clock at most 24 registers within 30 um (T10: 37 within 40 um), tap trees cluster 6
sinks instead of 8, and the trunk's rule has twice the spacing at the layer's own width, since 0.064 um is not in M6's
and M7's width tables. The tree added 327 gates by location and 61 heads, and the scan chains were stitched again on
595 leaves of ``core_clk`` and 6 of ``reg_clk``.

=========================================  ===========  ===========  ==========  ==========  ================
Stage                                      Setup SS/ps  TNS SS/ps    Hold SS/ps  Hold FF/ps  Clock pin slew SS
=========================================  ===========  ===========  ==========  ==========  ================
Tree on its clock routes, repaired         -0.9         -1.6         +14.0       +5.0        93.8 ps
Every net routed (``5_0_grt``)             -234.2       -55,736.2    -8.3        -11.6       197.6 ps
Clock routes kept (``5_1_grt``)            -160.9       -41,010.9    -3.0        -5.6        96.4 ps
Same, after the global route's repairs     -31.0        -918.7       +5.3        +5.3        not read
Detailed route, extracted                  -98.8        -59,692.3    +1.6        -1.7        84.9 ps
=========================================  ===========  ===========  ==========  ==========  ================

The register arrivals on the clock nets' own routes spread over 29.3 ps at SS and 19.4 ps at FF, the port registers
lie within 14.5 and 11.5 ps of their mean, the bank pins lead by 279.2 to 280.5 ps at SS against the bank's 264.9 and
by 164.4 to 165.5 ps at FF against 161.9, and the slowest register clock pin is 69.8 ps at SS and 38.0 ps at FF. After
the global route's repairs the incremental route left gcells over capacity, the stage took its fallback and routed
the level again in full, and gave 1,674 clock nets the tree's routes back. Its last report (-81.0 ps, 46.0 ps of
spread) times the clock nets on the fallback's routes, not on the kept ones. Read again from the saved database in a
session of its own, the global route gives -65.1 ps at SS.

The detailed route took 25 minutes (peak 10.2 GB) with no marker left::

    route: 0 router violations
    route: extracted: slow setup wns -98.8 tns -59692.3, hold wns 1.6 tns 0.0 ps
    route: extracted: fast setup wns 244.4 tns 0.0, hold wns -1.7 tns -3.3 ps
    route: extracted: slow insertion delay 489.9 ps, registers from 463.1 to 517.5 ps, skew 54.3 ps
    route: extracted: fast insertion delay 305.2 ps, registers from 287.6 to 320.4 ps, skew 32.8 ps
    route: extracted: clock pin slew slow 84.9 ps at clkbuf_sram_5/Y, within the limit

The clock is no longer the top's binding flaw: R9 read 143.2 ps of spread and 185.2 ps at the slowest clock pin on
its routed wires, T13 54.3 ps and 84.9 ps. The setup misses are now in the release unit. Of the 1,585 endpoints
under zero at SS, 738 are ``u_release.data``, 528 the write inputs of the staging pair (264 each), 126
``u_release.last_flags``, and 104 the beat registers and clock gate enables of the four returns, down to -80.6 ps at
``u_release.u_return3.u_beats.u_skid_gate.u_icg_clone4/ENA``. The worst path runs from
``u_release.u_return3.data_valid`` (clocked at 529.5 ps) to the write data of ``u_release.u_staging.u_even.u_macro``
(clocked at 410.7 ps): the SRAM's lead of the tree stage costs the write path what it gives the read path, and at
global route the staging pair's inputs read -65 ps while paths from its outputs had 587 to 634 ps to spare. 465 pins
are over the slew limit of 150 ps at SS on the extracted wires, worst 326.5 ps at ``place25764/A``.
The hold figures after the global route's repairs are the hold repair's last worst slack, taken over both corners.
