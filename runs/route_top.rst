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
