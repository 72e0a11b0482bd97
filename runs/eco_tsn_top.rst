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

