Top ECO of the production revision
==================================

``make eco-top`` runs ``eco/tsn_top.tcl`` on the top's final database and its extraction, on the bank's views in the
revision, and writes ``build/tsn_top_eco`` as the bank's ECO writes ``build/tsn_bank_eco`` (record Bank ECO of the
production revision). The top's script holds the same steps with the top's margins: slew 15% under the revision's 110
ps, setup 15 ps and hold 8 ps over the revision's uncertainty, and rounds on the routed wires that start where a pin
is over 99 ps or setup or hold is under 5 ps.

Trial P6: the script on T17
---------------------------

P6 ran the script of commit 600ed61 by hand, at 7 threads beside run T18, on top run T17's final database (a base
with one clock-tree fault, record Top clock tree and routing) and bank ECO P5's views. It took 99 minutes on a machine
loaded to about 15 threads, and its route and three rounds routed clean at their first try. From its report:

==========================================  ==========================================================
Figure                                      P6 (on T17)
==========================================  ==========================================================
Base standard cells                         44,105
Cells added                                 2,085 (slew 1,918, setup 0, hold 167)
Base cells resized                          113
Base cells moved                            30, 0.07% against 3%
Hold-buffer share of cell area              1.98% (166 added) against 10%
SLVT share of cells                         5.01% against 25%
Setup at SS, func                           +24.4 ps before, +20.9 ps after
Hold at FF, func                            +2.1 ps before, +6.4 ps after
Pins over 110 ps, func                      534 before, 25 after, worst 185.2 ps
==========================================  ==========================================================

The checks on the routed wires read 335 pins over 99 ps, then 71 after round 1 (243 cells), and 58 after rounds 2
and 3. Round 3 repaired 33 nets and added no cell. The worst pins are the clock pins of the ``u_release.u_verdicts``
gate, which T17's tree hung on a far tap and which the ECO may not change (185.2 ps), and data pins up to 128.0 ps on
wires that the repair judged by their placement estimate. A trial session on T18's repaired top showed the same: the
repair passed an INVx2 on 77 um of wire, 21.0 fF, whose load pin the extraction read at 156.5 ps, and sizing the
inverter to the slew on its extracted load gave an INVx8 and 86.7 ps. The rounds now size up the driver of each net
that stays over the margin after the repair (commit 998e609). The report's count of signal nets routed again read 0,
because the rounds reused the name of the first route's count; with the rounds moved into ``flow/routed.tcl`` the
report gives the first route's count.

P6 is a trial on a base that is not signed off, and it has no sign-off run.

Run P8: the ECO on T18
----------------------

P8 is ``make eco-top`` on top run T18's final database (the base whose sign-off run is recorded in Top clock tree and
routing) and bank ECO P5's views, with the scripts of commit ab887d2 (the rounds in ``flow/routed.tcl``, with the
driver sizing and the full route after a stop), at 8 threads beside T18's sign-off run. It took 76 minutes to GDS, and its
route and rounds routed clean at the first try. From its report:

==========================================  ==========================================================
Figure                                      P8 (on T18)
==========================================  ==========================================================
Base standard cells                         41,106
Cells added                                 1,682 (slew 1,639, setup 0, hold 43)
Base cells resized                          63
Base cells moved                            21, 0.05% against 3%
Hold-buffer share of cell area              1.26% (42 added) against 10%
SLVT share of cells                         5.17% against 25%
Signal nets routed again                    42,186 in the first route, then 175, 6 and 0 in the rounds
Setup at SS, func                           +42.4 ps before, +36.8 ps after
Hold at FF, func (10 ps of uncertainty)     +3.6 ps before, +5.9 ps after
Hold at FF, shift                           +4.5 ps before, +8.5 ps after
Pins over 110 ps                            307 before, 2 after, worst 121.7 ps
==========================================  ==========================================================

The checks on the routed wires read 240 pins over 99 ps (worst 199.1 ps, on the spine's skid registers), then 13
after round 1 (222 cells) and 4 after round 2. Two of those stay over the limit: ``in_data[902]`` and ``in_data[889]``
of bank 3's spine registers, at 121.7 and 117.1 ps on their D pins. Each is driven by an AO21x2, the largest AO21 of
the library, over 24 and 27 um of wire that the extraction reads at 14.4 and 14.6 fF. The rounds judge such a net on
its placement estimate, under the margin and under their 35 um wire limit, so they neither buffer it nor find a larger
driver, and round 3 added no cell. It still called the detailed router with no net to route. The two
pins stand in the pending list; a repair that buffers a net by its extracted load is the next step.

Sign-off of P8
~~~~~~~~~~~~~~

The first run of the revision's configuration on the top (``make signoff-top-eco``, 52 minutes at 6 cores, with bank
ECO P5's sign-off report copied into the build folder) gives SIGNOFF FAIL with 27 checks passed
(runs/signoff_tsn_top-eco.txt). It passes equivalence of P8's netlist with T18's final netlist, the frozen table (6 of
6: clock tree, pins, pin order, outline, ports, and the logic limited to sizes and added buffers), slack (setup +36.8
ps, hold +5.9 ps with 10 ps of uncertainty), clocks, drc and lvs. Open is electrical, the two pins above, from the
pending list. Two checks fail:

- ir reads 5.65% VDD and 5.97% VSS, as the base does, but the base's ``tool:`` row (``tsn_top:ir:*``) does not cover
  the revision's name, so the revision now has a row of its own. ``make ir-drop`` on P8 and P5's layouts passes
  (1.79% VDD and 1.51% VSS at the top, 2.32% and 2.02% with the bank), as on the base.
- levels fails because P5's sign-off run is older than the skid stage's RTL change, which its report counts among its
  inputs. The bank's revision has to be signed off again with the current RTL, as the base bank was.

A trial round on P8's database with one more step, which buffers a net still over after the driver sizing at a third
of the wire limit, added 4 cells on the two nets, and its route of the changed nets then crashed in the router's
guides-tiles pass (``vector<bool>::_M_fill_insert``), as T18's first round did after two stops. The step is not in
the flow.

Run P9: the ECO on T18 with the bank's early derate
---------------------------------------------------

P9 is ``make eco-top`` on T18 with the scripts of commit 5330492, on bank ECO P5's views, in T18's build folder. The
top's constraints now give the bank's cells an early derate of 0.905 (design review F-22), so T18 read hold -1.8 ps at
FF with 10 ps of uncertainty before the ECO, where P8 had read +3.6 ps. The repairs added 1,412 cells for slew and 97
for hold and took hold at FF to +8.0 ps on the estimates, and the first route left no violation. The first check on
the routed wires read 270 pins over 99 ps, the worst 185.1 ps at the ``SE`` pins of clock gates in
``u_dispatch.u_spine3``, with setup +43.7 ps and hold +5.4 ps.

Round 1 sized 8 drivers. Two scan-enable nets stayed over, and the buffering step put 385 cells on them at a third of
the wire limit. The route of the changed nets left 345 violations after its three iterations, so every signal net lost
its wires and the level was routed in full. That route stopped after three iterations with 1,742 violations, because
the router keeps the end iteration of its last call, and the stage failed after 79 minutes. Commit fd1526a gives a
full route the router's default of 64 iterations again. P9 has no database, and the ECO has not run again on T18.

The trial round on P8's database with the same steps (commit 5330492's rounds, before the end iteration of three was
given) left 20 violations after three iterations and crashed in the fourth, a guides-tiles iteration
(``vector<bool>::_M_fill_insert``). The rounds caught the crash, took the wires off every signal net and began the
full route, which ran two iterations before the trial was stopped to free memory for other runs.

P10 is ``make eco-top`` again on T18 with commit fd1526a, whose full route sets the router's 64 iterations again. It
read P9's figures at every step up to the partial route's 345 violations, and was then stopped in the first
iteration of its full route by the kernel's out-of-memory killer (make's error 137, after 61 minutes). It ran beside
the clean build's top route and bank ECO, three detailed routes at once with about 43 GB of the 47 GB in use, and had been given the highest out-of-memory score
so that the clean build would keep its runs. P10 has no database either, and the ECO on T18 has not run to its end with
the current rounds.


The top's ECO in the clean build C1
-----------------------------------

C1's top ECO is ``make eco-top THREADS=8`` on C1's top (signed off but for the IR ``tool:`` row, record Top clock tree
and routing) and C1's bank ECO views, with the scripts of commit 79d2a1b, which the checkout at commit e9bd470 leaves
unchanged. A first start at commit 79d2a1b was ended by the stop of a session in its first round's route; the stage
started again from the beginning in the next session, and its first session repeated the first start's 21 lines of
progress word for word up to that route: 1,554 cells for slew and 5 for hold, a clean first route, the same first check and the same
first round. The stage took 194 minutes at 8 threads, beside the bank's release runs for its first 100 minutes; each round,
its check and its full route took about 43 minutes, and every route was clean at its first try.

C1's top ECO at commit e9bd470, from its report (``build/tsn_top_eco/reports/eco_report.txt``)::

    Base standard cells                          41478
    Cells added                                  2146 (slew 2139, setup 2, hold 5)
    Base cells resized                           109
    Base cells removed                           0
    Base cells moved                             48 of 41478, 0.12%, limit 3% (1244 cells), PASS
    Hold-buffer share of cell area               1.55% (990 cells, 100.6 of 6484.2 um2; 5 added), limit 10%, PASS
    SLVT share of cells                          5.36% (2339 of 43624 cells), limit 25%, PASS
    Nets whose pins or cells changed             3008 (0 clock nets)
    Signal nets routed again                     42558
    Tries of the first detailed route            1, no violation left

    Check 1: 267 pins over the routed slew margin ..._u_icg_clone8_leaf1/SE 153.9 ps, ..., setup wns 27.7 ps, hold wns 7.8 ps
    Round 1: slew on 151 nets; 514 cells added, 174 nets changed, every signal net (43943) routed again
    Check 2: 49 pins over the routed slew margin place20743/A 110.0 ps, ..., setup wns -23.9 ps, hold wns 7.2 ps
    Round 2: slew on 32 nets, setup to 13.7 ps; 49 cells added, 37 nets changed, every signal net (44562) routed again
    Check 3: 35 pins over the routed slew margin _31196_/A2 107.1 ps, ..., setup wns 18.7 ps, hold wns 7.4 ps
    Round 3: slew on 16 nets; 24 cells added, 17 nets changed, every signal net (44663) routed again
    Check 4: 38 pins over the routed slew margin _28752_/A1 121.2 ps, _24736_/A1 121.1 ps, ..., setup wns 15.3 ps,
             hold wns 6.9 ps, no round left

                                               before          after
    func slow setup WNS                          36.6           15.3
    func slow hold WNS                           21.3           23.4
    func fast hold WNS                            7.2            6.9
    func pins over the slew limit                 354              2
    func worst slew                             134.2          121.2
    shift fast hold WNS                           8.4            8.4

The rounds' lines are cut at the first pins and at "in a session of its own", and check 4's line is wrapped. Hold is
with the revision's 10 ps of uncertainty, so +6.9 ps at FF meets it.

Check 1's worst pins were the scan-enable pins of the clock gates in ``u_dispatch.u_spine3``, as on P9: round 1 sized
19 drivers to their nets' extracted load and buffered the one net still over with 326 cells at a third of the wire
limit, and its full route was clean. Check 2 then read setup -23.9 ps at SS into the release staging macro's write data
(``u_release.u_staging.u_odd.u_macro/wd_in[138]``), on wires that the full route had changed, and round 2 repaired it
with 2 buffers and 18 threshold swaps to +13.7 ps on those wires. Each round took its pins under 110 ps, and each
full route moved other wires: check 3's worst pin read 107.1 ps, and after round 3's full route one net, ``net23344``, read
121.2 ps at both of its loads; whether a round had touched it was not read. Its driver is ``place23345``, a BUFx3 of the base's
placement, over about 78 um of wire (18.8 fF). The top has three rounds, so the ECO ended there with those two pins
over 110 ps at SS. They stand in the pending list; at TT and FF no pin is over 110 ps.

A probe on the revision's final database and extraction, by hand in OpenROAD's timer and outside the build, replaced
that driver and read the two loads again on the same wires: 111.3 ps with a BUFx3 in SLVT, whose footprint is the same,
100.5 ps with a BUFx4 in SLVT and 98.7 ps with a BUFx4f in SLVT; the hold slack through the net stays over 57 ps in each
case. A larger buffer takes another footprint, so its two nets need new wires. A trial outside the build resized the
driver to the BUFx4f in SLVT (it kept its place), took the wires off its two nets and routed them in a session of its
own with ``flow/route_full.tcl``: the router stopped 8 minutes into its first iteration with DRT-1231 at a scan pin
of a net that the trial had not touched (``u_release.u_return1.u_beats.skid_data[72]$_DFF_P_/SE``), as 'signoff help
closing' warns. A second try, with the rounds' route in a session of its own (``routed_route``
with its partial route), took the wires off that scan-enable net as well after the same stop, and its partial route
then left 31 violations after its three iterations, where the first iteration had read violations across the whole
die. The route then turned to a full route in the same session, which keeps a partial route's violations (record Top
clock tree and routing), and the trial was stopped there. Whether a routed database read again shows violations of its
own to the router, before any net is changed, was not read. A same-footprint swap does not reach the limit either: with
the driver in SLVT and the inverter before it in SLVT at INVx2 or INVx3, the loads read 111.2 and 111.1 ps.

Sign-off of C1's top ECO
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-top-eco THREADS=8 SIGNOFF_FLAGS=--record`` at commit e9bd470, on C1's top and bank ECO (44 minutes),
gives SIGNOFF OPEN with 28 checks passed (runs/signoff_tsn_top-eco.txt). Open are electrical, the two pins above, and
IR, the ``tool:`` row of the base (VDD 5.65% at u_bank3, VSS 5.97% at u_bank1, as on the base). It passes equivalence
of the ECO's netlist with C1's base netlist (8,122 of 8,122 registers, 376 outputs and 1,969 macro inputs), the frozen
table (clock tree, pins, pin order, outline, ports and logic: no change), slack (setup +15.3 ps at SS, from
``rel_valid`` to the staging macro's write data; hold +6.9 ps at FF and +23.4 ps at SS with 10 ps of uncertainty),
clocks (port registers within 22.2 ps of their mean at SS, register clock pins 51.9 ps at TT), levels (it reads
the bank's revision run, SIGNOFF PASS), DRC and LVS. The run wrote C1's revision figures to runs/signoff.csv with
``--record``.

The revision's own checks on C1 (``make signoff-checks-eco THREADS=8``, 37 minutes): scan shift at both levels,
clock-tree slew at both levels (top 68.0 ps at FF and 72.1 ps at TT on ``core_clk``, 79.2 ps on ``reg_clk`` at TT;
bank 77.7 ps at SS), targets at both levels, IR drop (1.79% VDD and 1.51% VSS at the top, 2.32% and 2.02% with the
bank) and flat timing pass. Flat timing reads the bank ports at FF with 10 ps of hold uncertainty from +60.5 ps
(u_bank0) to +9.4 ps (u_bank2, ``out_desc[12]`` to ``u_release.desc[140]``), and shift hold +24.8 ps at SS and +8.4
ps at FF. The boundary check fails as on the base, since the ECO keeps the clock tree of both levels: at FF the
register pairs read -23.6 to +26.4 ps (1,014 of 3,860 over 10 ps, where the base reads 824), and 40 of 428 gate
pairs are early beyond their gate's lead and 10 ps, by up to 8.5 ps, none late. Which pairs moved, and why, was not read; the bank's insertion
delay at FF reads 161.6 ps against 161.0 ps on the base, with its tree unchanged and the wires around it routed again. The check's
row in the pending list was added after this run, which therefore printed FAIL for it; the same checks run again
with the row print OPEN there (runs/signoff_summary.txt).
