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
