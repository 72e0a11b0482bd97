Bank ECO of the production revision
===================================

The production revision takes the foundry's revised margins: 10 ps of hold uncertainty in place of 5 ps, and 110 ps
of maximum transition in place of 150 ps, at SS with 5% OCV and hold also at FF. The constraints' ``eco`` revision
holds both. ``make eco-bank`` runs ``eco/tsn_bank.tcl`` on the bank's final database and its extraction
(``build/tsn_bank/6_final.odb`` and ``.spef``) and writes ``build/tsn_bank_eco``: ``5_eco.odb``, its extraction and
``reports/eco_report.txt``, then fill, netlist, SPEF and GDS as ``6_final.*`` through ``flow/finish.tcl``. ``make
views-bank-eco`` writes the bank's views in the revision, one corner a session. The ECO runs at a fixed 8 threads
(P1 to P3 ran at 4).

The script takes the fill out and times the base on its own extraction. It repairs slew under the limit (15% under in
P2 and P3, 25% from P4), then setup with resizing and buffers only (no pin swaps, clones or removed buffers), then hold
12 ps over the new uncertainty, with the clock nets held and registers, clock gates and macros kept in their cells.
Cells that kept their place and footprint are locked through legalisation, so only new and resized cells move. Every
signal net is then routed again on the kept global-route guides, while the clock nets keep their wires. From run P5 on,
the script then checks the new wires and repairs what misses in up to three rounds, each of which routes again only
the nets that it changed.

These runs started from bank run E6, copied from the last full build into the ECO's build folder.

Trial P1: only the touched nets routed again
--------------------------------------------

The first form of the script took the wires off only the 1,801 nets whose pins changed or that reached a new, moved
or resized cell, and let the router route them around the kept wires. Its first pass ended with 8,623 markers and its
second with 697, each pass taking about 20 minutes at 4 threads, about as long as a full route's. The third pass
stopped at 90% on a pin of an untouched net::

    [ERROR DRT-1231] Pin u_beats.entry\[20\]$_DFF_P_/SI does not have access point

The script's retry, which takes such a net's wires off and routes again, did not start, because it looked the cell up
without the escapes of its name. A second attempt would have cost another full route, and trial E1 of the base's
post-route repair had ended such a route with 320 markers, so the script now routes every signal net again on the
kept guides, the form that routed clean in runs E2 to E6. P1 ran 59 minutes and peaked at 21.0 GB.

Run P2
------

P2 is ``make eco-bank`` with the script of commit 7e810fb. Repair went as follows::

    eco: before func slow setup wns -5.8 tns -5.8, hold wns 8.9 tns 0.0 ps
    eco: before func fast setup wns 213.9 tns 0.0, hold wns -3.2 tns -3.2 ps
    eco: before func 627 pins over the slew limit, worst 156.5 ps at _63636_/A
    [INFO RSZ-0039] Resized 133 instances.
    [INFO RSZ-0038] Inserted 1020 buffers in 644 nets.
    [INFO RSZ-0051] Resized 16 instances: 5 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0032] Inserted 969 hold buffers.
    eco: 2035 cells added, 145 resized, 70 moved and 0 removed of 56380 base cells
    eco: 55481 signal nets lost their wires, the clock nets keep theirs

Slew repair left setup at -49.2 ps on ``step_cover[4]`` (a buffered net on the path), and setup repair took it back
to +0.4 ps with 6 buffers and 16 resized cells. Detailed routing ended with no marker after 91 minutes (16,750
markers after the first pass, 1,928 after the second). The whole stage took 102 minutes, with a pause of 3 minutes
while another run's route needed the memory, and peaked at 20.4 GB; fill, netlist, SPEF and GDS took 30 s, and the
three views 2 minutes. From the ECO report (``build/tsn_bank_eco/reports/eco_report.txt``):

==========================================  ==========================================================
Figure                                      P2
==========================================  ==========================================================
Base standard cells                         56,380
Cells added                                 2,035 (1,020 for slew, 6 for setup, 1,009 for hold)
Base cells resized                          145
Base cells moved                            70, 0.12% (limit 3%, 1,691 cells)
Hold-buffer share of cell area              6.12% (4,506 cells, 459.8 of 7,518.2 um2; 1,009 added)
SLVT share of cells                         6.91%
Nets whose pins or cells changed            3,836, none of them a clock net
Signal nets routed again                    55,481 (every signal net)
Nets whose wires differ from the base       45,877 (sign-off's ``nets_rerouted``)
==========================================  ==========================================================

The report's own count of nets whose wires differ (58,559) was read after extraction, which drops the router's
patches from the wires in the session, so it counted nearly every net; the script now counts before extraction.
Sign-off's count means that about 12,700 of the 58,600 nets came out of the new route with their base wires. The
clock nets kept theirs into the route, but the router changed at least 82 of the 1,043 while it cleared markers
(their wires have another length in the database).

Timing on the flow's extraction, in mode ``func`` with the revision's constraints:

==============================  ==============  ==============
Figure                          E6 (base)       P2
==============================  ==============  ==============
Setup WNS at SS                 -5.8 ps         -6.2 ps
Setup TNS at SS                 -5.8 ps         -9.5 ps
Hold WNS at SS                  +8.9 ps         +27.0 ps
Hold WNS at FF                  -3.2 ps         +8.9 ps
Pins over 110 ps                627             2
Worst slew                      156.5 ps        143.4 ps
Shift mode, hold WNS at FF      +7.0 ps         +12.0 ps
==============================  ==============  ==============

Sign-off
--------

``signoff run signoff/tsn_bank-eco.toml --record`` on P2 (excerpt in ``runs/signoff_tsn_bank-eco.txt`` of commit
acbf566) gave
SIGNOFF FAIL: 25 checks pass, among them frozen (ports, logic, clock tree, pins, pin order and outline), equiv against
the base's final netlist, rtl, gatesim, hold at every corner and mode (+8.9 ps at FF, +17.6 ps at TT, +27.0 ps at SS),
the clock checks, IR drop (0.53%), routing, DRC and LVS. Three fail:

- slack: setup -6.2 ps at SS on 4 of 13,642 endpoints, worst ``u_table_loop.op_length_q[1]`` to
  ``u_table_loop.u_allocator.used[14]``, and -1.8 ps from ``u_scheduler.phase[1]`` to ``out_data[64]``.
- electrical: 2 pins over 110 ps at SS, ``u_scheduler.u_queue.u_skid.entry[184]/SI`` at 143.4 ps and the hold buffer
  ``hold12689/Y`` that drives it at 143.2 ps. Hold repair came after slew repair and left its buffers unchecked; the
  script now repairs slew again after hold repair.
- goals: the die is 24,423 um2 against the outline goal of at least 25,900 um2, the base's floorplan, which the
  revision keeps. The goal on moved cells passes at 0.12%.

Own checks on P2: the clock tree's slowest pin is 86.9 ps at SS (``make clock-slew``, PASS), scan shift through the
four chains passes, and ``make targets`` gives 6.1% hold-buffer share and 6.9% SLVT (PASS) and a routed utilization
of 58.7% against 53% (FAIL, the base's floorplan).

Open
----

- Setup at SS misses by 6.2 ps on the table loop; the base misses by 5.8 ps on it, and routing every net again
  takes back what setup repair gains on the base's wires, as in runs E5 and E6.
- The two slew misses need a run of the current script, which also repairs slew after hold.
- The outline goal and the utilization follow the base's floorplan.
- Sign-off's lock check could not compare, because the ECO ran in a second checkout, where the lock that the check compares with is not at hand.

Runs on E7
----------

From run P3 on, the ECO starts from bank run E7, the signed-off base. Its stage files, views and final database were
copied from the build that made E7 into the ECO's build folder, and ``make -o gds-bank eco-bank`` runs the ECO on E7's
``6_final.odb`` without building the base again (``make -n`` shows only the two ECO stages). Without ``-o gds-bank``,
make would route and repair the base again, because the routing scripts changed after E7. E7 on its own extraction,
with the revision's constraints::

    eco: before func slow setup wns 5.9 tns 0.0, hold wns 14.6 tns 0.0 ps
    eco: before func fast setup wns 197.8 tns 0.0, hold wns 4.1 tns 0.0 ps
    eco: before func 191 pins over the slew limit, worst 142.6 ps at port_data[228]$_DFF_P_/D

Cause of P2's setup miss
------------------------

P2's worst path after the route, ``u_table_loop.op_length_q[1]`` to ``u_table_loop.u_allocator.used[14]`` at
-6.2 ps, passes two repeaters that the ECO's slew repair had added::

    1    3.2   45.8   46.2 1291.8 v wire15308/Y (HB1xp67_ASAP7_75t_L)
    1    2.8   19.7   37.2 1330.2 v wire15307/Y (BUFx2_ASAP7_75t_L)

The script released the hold buffers for every repair, so slew repair took HB1xp67, a delay cell, as a repeater.
Setup repair then stopped at +0.4 ps with no margin, hold repair and the second slew repair of commit 58a64dc came
after it, and routing every signal net again took the rest.

Two sessions of the repairs alone on E7, without the route, showed both causes. The figures are the worst setup
slack at SS with scan enable and scan mode low, and the worst hold slack at FF, both with the revision's uncertainty:

=================================  ======================  ======================
Step                               Old order (58a64dc)     New order (affdb0c)
=================================  ======================  ======================
E7                                 +5.9 / +4.1 ps          +5.9 / +4.1 ps
Slew repaired                      -37.1 / -5.9 ps         -0.7 / -5.2 ps
Setup repaired                     +2.8 / -5.9 ps          +15.7 / -5.2 ps
Hold repaired                      +2.8 / +12.0 ps         +15.7 / +12.0 ps
Slew repaired again                +2.8 / +3.1 ps          +15.7 / +4.0 ps
Hold repaired again                                        +15.7 / +12.0 ps
Slew, then setup repaired again                            +15.7 / +12.0 ps
=================================  ======================  ======================

In the old order the worst path after slew repair held three HB1xp67 repeaters at 44.2 to 51.6 ps each. The slew
repair after hold repair put repeaters on five hold buffers' nets, and those paths came out fast again (FF hold
+3.1 ps, under the 12 ps margin). Commit affdb0c changes the repairs as follows:

- The hold buffers are left to hold repair. Slew and setup repair use the other buffers.
- Setup is repaired with scan enable and scan mode held low, to 15 ps over its uncertainty, right after slew repair
  and once more as the last step. Routing every signal net again had cost 6.6 ps in P2, 9.8 ps in E7 and 14.4 ps
  in E5.
- Hold repair keeps that setup margin (``-setup_margin``), and runs again after each slew repair that adds cells,
  up to three rounds.

Run P3
------

P3 is ``make -o gds-bank eco-bank`` with the script of commit affdb0c on E7. The repairs gave the same figures as the
session before it::

    eco: slew repaired, setup wns -0.7 ps, hold wns -5.2 ps, 0 pins over the slew limit
    eco: setup repaired, setup wns 15.7 ps, hold wns -5.2 ps, 0 pins over the slew limit
    eco: hold repaired, round 1, setup wns 15.7 ps, hold wns 12.0 ps, 0 pins over the slew limit
    eco: slew repaired, round 1, setup wns 15.7 ps, hold wns 4.0 ps, 0 pins over the slew limit
    eco: hold repaired, round 2, setup wns 15.7 ps, hold wns 12.0 ps, 0 pins over the slew limit
    eco: slew repaired, round 2, setup wns 15.7 ps, hold wns 12.0 ps, 0 pins over the slew limit
    eco: setup repaired again, setup wns 15.7 ps, hold wns 12.0 ps, 0 pins over the slew limit
    eco: 2348 cells added, 91 resized, 29 moved and 0 removed of 54900 base cells

The resizer's own line reads ``Inserted 97 hold buffers`` for the first hold round, while the cell count rose by
1,584 and the area by 1.2%; the report counts cells. Detailed routing ended with no marker after 113 minutes
(17,485 markers after the first pass, 2,629, 2,070, 57, 4, 4, then 0), at a peak of 20.7 GB. The stage took 124
minutes, fill, netlist, SPEF and GDS 28 s, and the three views 1.5 minutes. The second route took 3.6 ps of the
15.7 ps margin. From the ECO report:

==========================================  =================================  =================================
Figure                                      P2 (on E6)                         P3 (on E7)
==========================================  =================================  =================================
Base standard cells                         56,380                             54,900
Cells added                                 2,035 (1,020 slew, 6 setup,        2,348 (760 slew, 1 setup,
                                            1,009 hold)                        1,587 hold)
Base cells resized                          145                                91
Base cells moved                            70, 0.12% (limit 3%)               29, 0.05% (limit 3%, 1,647 cells)
Hold-buffer share of cell area              6.12%                              5.87% (4,294 cells, 438.1 of
                                                                               7,464.7 um2), limit 10%
SLVT share of cells                         6.91%                              6.82% (3,906 of 57,248), limit 25%
Nets whose pins or cells changed            3,836, no clock net                4,486, no clock net
Signal nets routed again                    55,481 (every signal net)          54,123 (every signal net)
Nets whose wires differ from the base       45,877 (sign-off)                  45,520 (sign-off), 35,062 (report)
==========================================  =================================  =================================

Timing on the flow's extraction, with the revision's constraints:

==============================  ==============  ==============
Figure                          E7 (base)       P3
==============================  ==============  ==============
Setup WNS at SS                 +5.9 ps         +12.1 ps
Hold WNS at SS                  +14.6 ps        +23.6 ps
Hold WNS at FF                  +4.1 ps         +9.5 ps
Pins over 110 ps                191             1
Worst slew                      142.6 ps        114.3 ps
Shift mode, hold WNS at FF      +7.7 ps         +11.6 ps
==============================  ==============  ==============

The worst setup path is still the table loop, ``u_table_loop.op_length_q[0]`` to
``u_table_loop.u_allocator.used[112]``. The worst hold path at FF is ``u_table_loop.slot_counts_q[7]`` to
``u_table_loop.range_first_q[4]``.

The pin over the limit is ``port_data[96]$_DFF_P_/D``, at the end of a 78 um net from the base's input buffer
``input8844`` (BUFx2). On E7's wires its rise slew was 93.2 ps, just under the 93.5 ps that slew repair aims at with
a 15% margin, so the repair left it. The second route gave the net 15.8 fF of wire instead of 12.8 fF, and the slew
rose to 114.3 ps. The base's post-route repair works to 25% under the limit for the same reason (8 pins over after
E6's second route), and commit 2376790 gives the bank's ECO that margin. It has not run yet.

Own checks on P3, each run on ``build/tsn_bank_eco``:

==============================  ============================================================  =======
Check                           Result                                                        Verdict
==============================  ============================================================  =======
``make clock-slew``             worst 77.4 ps at SS, 63.0 ps at FF, 66.7 ps at TT, both       PASS
                                modes, 9,798 clock pins, none over 110 ps
``make targets``                utilization 53.5% (53 +/- 3%), SLVT 6.8%, hold buffers 5.9%   PASS
``make scan-shift``             4 chains of 1,629 to 1,631 flops, each on ``core_clk``, 0     PASS
                                wrong bits
==============================  ============================================================  =======

The scan check is the one of commit 219b97d, which also traces each chain's clock.

Sign-off of P3
--------------

``make -o gds-bank -o eco-bank -o views-bank-eco signoff-bank-eco SIGNOFF_CORES=3 SIGNOFF_FLAGS=--record`` on P3
(excerpt in ``runs/signoff_tsn_bank-eco.txt`` of commit 8ee17f8) gave::

    FAIL  electrical   11 of 13 items passed, 702 s
            fail slew/func/SS: 1 pins over; worst port_data[96]$_DFF_P_/D 0.1144 ns (at most 0.11)
            fail slew/shift/SS: 1 pins over; worst port_data[96]$_DFF_P_/D 0.1144 ns (at most 0.11)
    SIGNOFF FAIL tsn_bank-eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt,
    levels, faults, record

The 27 checks that pass include slack, frozen (ports, logic, clock tree, pins, pin order and outline), equiv, rtl,
gatesim, bench, mutants, clocks, IR drop, routing, DRC, LVS and goals. The outline goal passes on E7's die
(26,690 um2), and the moved cells are 0.053% against the goal of 3%. Equiv proves the ECO's netlist against E7's final
netlist (``files.synth``), register by register in functional mode, and its list of unproved points is empty. The
lock check had nothing to compare, because the ECO ran in a second checkout, where the lock that the check compares with is not at hand.

=========================  ==============  ==============
Sign-off figure            P2 (on E6)      P3 (on E7)
=========================  ==============  ==============
Setup at SS                -6.2 ps         +12.1 ps
Hold at SS                 +27.0 ps        +23.4 ps
Hold at TT                 +17.6 ps        +17.0 ps
Hold at FF                 +8.9 ps         +9.5 ps
Pins over 110 ps at SS     2               1
Moved cells                0.12%           0.053%
Die area                   24,423 um2      26,690 um2
Power at TT, workload      44.30 mW        44.64 mW
=========================  ==============  ==============

Hold is with the revision's 10 ps of uncertainty, so +9.5 ps at FF is met with 9.5 ps to spare. Sign-off reads the
same setup and FF hold as the flow's extraction.

Open after P3
-------------

- One pin is 4.4 ps over the slew limit at SS (``port_data[96]$_DFF_P_/D``). Commit 2376790 repairs slew 25% under the
  limit, which takes that pin (93.2 ps on E7's wires) into the repair. That run (P4) has not been made. A full ECO
  run takes about two hours at 4 threads, of which the detailed route takes 113 minutes.
- A session of the repairs alone with the script of 2376790 on E7, without the route, puts a repeater in front of
  that pin (23.9 ps), but ends at +11.8 ps of setup instead of +15.7 ps. Slew repair adds 2,086 repeaters there
  instead of 760, and takes setup to -43.3 ps. After the first hold round the slew repair puts 20 repeaters on 9
  nets and takes setup from +14.5 to -12.5 ps, and the last setup repair stops at +11.8 ps, short of its margin.
  The second route took 3.6 ps in P3 and up to 14.4 ps in E5, so P4 can miss setup. If it does, the slew repair
  after hold needs to keep the setup margin, as hold repair does.
- The top's ECO has not run.

Run P4
------

``make eco-bank`` and ``make views-bank-eco`` on E7 with the script that repairs slew 25% under the limit, at 8
threads (the ECO's fixed thread count from this run; P1 to P3 ran at 4), in the build folder that holds E7. The ECO
stage took 75 minutes, of which the detailed route took 65 (peak 22.2 GB)::

    eco: slew repaired, setup wns -43.3 ps, hold wns -5.4 ps, 0 pins over the slew limit
    eco: setup repaired, setup wns 14.5 ps, hold wns -5.4 ps, 0 pins over the slew limit
    eco: hold repaired, round 1, setup wns 14.5 ps, hold wns 12.0 ps, 0 pins over the slew limit
    eco: slew repaired, round 1, setup wns -12.5 ps, hold wns 2.7 ps, 0 pins over the slew limit
    eco: setup repaired again, setup wns 11.8 ps, hold wns 12.0 ps, 0 pins over the slew limit
    eco: 3769 cells added, 470 resized, 190 moved and 0 removed of 54900 base cells
    eco: 0 router violations after 1 rounds
    eco: after func slow setup wns 1.6 tns 0.0, hold wns 21.1 tns 0.0 ps
    eco: after func fast setup wns 202.3 tns 0.0, hold wns 9.5 tns 0.0 ps
    eco: after func 2 pins over the slew limit, worst 121.2 ps at port_data[155]$_DFF_P_/D

=========================  ==============  ==============
Figure                     P3              P4
=========================  ==============  ==============
Setup at SS                +12.1 ps        +1.6 ps
Hold at FF (10 ps)         +9.5 ps         +9.5 ps
Pins over 110 ps at SS     1 (114.4 ps)    2 (121.2 ps)
Cells added                2,348           3,769
Moved cells                0.053%          0.35%
Hold-buffer share          5.87%           5.81%
SLVT share                 6.82%           6.88%
=========================  ==============  ==============

The wider margin took P3's pin in, but the second route left two other bank input registers over the limit
(``port_data[155]`` at 121.2 ps and ``port_data[45]`` at 112.0 ps), which the repairs had left within the limit as
the session timed them (E7's extraction, and placement estimates for changed nets), and it cost setup 10.2 ps of the margin that the last setup repair had left. The slew misses of both runs are on
``port_data`` registers, the bank's input registers behind its port edge, whose nets change most when every signal
net is routed again. P3 stays the better run. What follows from it: a slew step after the route on the new wires,
and a last setup repair that reaches its margin, which P4's stopped short of (11.8 ps against 15).

Its sign-off run (``make signoff-bank-eco``, excerpt in ``runs/signoff_tsn_bank-eco_p4.txt``, which also wrote the
revision's rows of ``runs/signoff.csv``) gives SIGNOFF FAIL with 28 checks passed, among them lock, frozen, equiv
against E7's final netlist, slack (setup +1.6 ps at SS, hold met with 10 ps at every corner), IR, DRC, LVS and the
mutants. Electrical fails on the two pins above, in both modes.

Run P5
------

P5 is ``make -o gds-bank eco-bank views-bank-eco`` with the script of commit 7c73c82 on E7, at 8 threads, in a build
folder of its own that holds copies of E7's stage files. The repairs before the route are P4's, with one change: a
setup repair that stops short of its margin is called again while it gains, up to three times. The last one reached
13.3 ps in its second call instead of P4's 11.8 ps. A third call gained nothing, nor did a second call of the first
setup repair (14.5 ps), since the worst path ends at the enable of the clock gate
``u_scheduler.u_queue.u_skid.g_entry[0].u_gate.u_icg``, whose cell the revision keeps.

After the route, the script extracts the new wires and checks them. A pin over 99 ps (10% under the limit), setup under
5 ps or hold under 5 ps at FF starts a round on the routed wires. The round repairs the nets of those pins alone, with
every other signal net held, to the 25% slew margin and with wires of 35 um at most. It repairs setup to 12 ps and hold
to 8 ps where they missed. It then routes again only the nets whose pins changed or that reach a new, moved or resized
cell, keeps every other wire, and checks again. There are at most three rounds. Trials on P4's route, outside the
build, decided four points:

- Extraction reorders every wire that it reads and drops the router's patches, about 88,700 of them on P4's route. The
  script therefore writes the database and extracts it in a session of its own (``eco/extract.tcl``), and the session
  that routes keeps its wires as the router left them.
- ``repair_timing`` on a routed design takes its parasitics from detailed routing and builds buffers from global
  routes, which the incremental router does not hold. On P4's route it stopped with RSZ-0074. The script counts the
  design as not routed, so that a net that a repair changes is estimated from placement and the others keep the
  extraction.
- The placement estimate put some routed input-register nets at half their extracted slew (``port_data[202]/D`` at
  55.0 ps for 105.6 ps, on 55 um of M6), and slew repair left those nets as they were. The longest wire of 35 um makes
  it buffer them.
- A trial of two rounds on P4's route, before the longest wire, took its seven pins over 99 ps to none (worst 121.2 to
  94.9 ps) and setup from +1.6 to +5.3 ps. Its first round repaired setup to 10.6 ps, and the new wires took 5.3 ps of
  that, hence the 12 ps.

P5's log, from the last repair before the route::

    eco: setup repaired again, setup wns 13.3 ps, hold wns 12.0 ps, 0 pins over the slew limit
    eco: added 2086 cells for slew, 52 for setup, 1631 for hold
    eco: route left 0 router violations after 1 tries
    eco: check 1 on the routed wires: 7 pins over the routed slew margin port_data[155]$_DFF_P_/D 122.2 ps,
      port_data[45]$_DFF_P_/D 111.5 ps, port_data[213]$_DFF_P_/D 104.8 ps, port_data[63]$_DFF_P_/D 104.1 ps,
      setup wns 4.9 ps, hold wns 10.2 ps
    [INFO RSZ-0037] Found 6 long wires.
    [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
    [INFO RSZ-0051] Resized 6 instances: 4 up, 0 up match, 0 down, 2 VT
    eco: Round 1: slew on 6 nets, setup to 12.4 ps; 11 cells added, 19 nets routed again in 1 tries
    eco: check 2 on the routed wires: 0 pins over the routed slew margin, setup wns 12.5 ps, hold wns 10.2 ps
    eco: 3780 cells added, 476 resized, 192 moved and 0 removed of 54900 base cells

The check line is wrapped here. The route after the repairs took 62 minutes (12,933 markers after the first pass,
then 2,253, 1,832, 37, 2, 2 and 0), against P4's 65. It left the same two input registers over the limit as P4's, five
more pins over 99 ps, and setup at +4.9 ps. One round took every pin under 99 ps and setup to +12.5 ps on its new wires. Its route took 23 minutes for
19 nets (215 markers after the first pass, then 6, 6 and 0), because each pass of the router still covers the whole
die. The stage took 100 minutes and peaked at 23.4 GB (the router's own peak was 22.9 GB). Fill, netlist, SPEF and
GDS took 29 s, and the three views 107 s.

=========================================  ==============  ==============  ==============
Figure                                     P3              P4              P5
=========================================  ==============  ==============  ==============
Setup at SS                                +12.1 ps        +1.6 ps         +12.5 ps
Hold at FF (10 ps)                         +9.5 ps         +9.5 ps         +10.2 ps
Pins over 110 ps at SS                     1               2               0
Worst slew at SS                           114.4 ps        121.2 ps        96.7 ps
Cells added                                2,348           3,769           3,780
Base cells moved                           0.053%          0.35%           0.35% (192)
Hold-buffer share of cell area             5.87%           5.81%           5.81%
SLVT share of cells                        6.82%           6.88%           6.90%
Nets routed again after the full route     none            none            19
Time of the ECO stage                      124 min (4)     75 min (8)      100 min (8)
=========================================  ==============  ==============  ==============

The time is at the thread count in parentheses. The worst setup path is the table loop's, from
``u_table_loop.op_length_q[2]`` to the write data of ``u_table_loop.u_ranges_high.u_macro``. The worst hold path at FF
is a scan path, ``u_beat_out.u_skid.entry[430]`` to ``out_data[173]$_DFF_P_/SI``. The worst slew is at
``port_data[65]$_DFF_P_/D``.

Own checks on P5, each run on ``build/tsn_bank_eco``:

==============================  ============================================================  =======
Check                           Result                                                        Verdict
==============================  ============================================================  =======
``make clock-slew``             worst 77.0 ps at SS, 62.9 ps at FF, 66.5 ps at TT, both       PASS
                                modes, 9,798 clock pins, none over 110 ps
``make targets``                utilization 54.1% (53 +/- 3%), SLVT 6.9%, hold buffers 5.8%   PASS
``make scan-shift``             4 chains of 1,629 to 1,631 flops, each on ``core_clk``, 0     PASS
                                wrong bits
==============================  ============================================================  =======

Sign-off of P5
--------------

``make -o gds-bank -o eco-bank -o views-bank-eco signoff-bank-eco SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` on P5
(excerpt in ``runs/signoff_tsn_bank-eco.txt``, which also wrote the revision's rows of ``runs/signoff.csv``) gave::

    PASS  electrical   13 of 13 items passed, 160 s
    PASS  slack        36 of 36 items passed, 161 s
    SIGNOFF PASS tsn_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bank's production revision is signed off. Every check passes: among them lock, frozen (ports, logic, clock tree,
pins, pin order and outline, with no change), equiv (every output, register and macro input proved equal to E7's final
netlist), electrical (no pin over 110 ps in any corner or mode), slack, clocks, IR drop (0.53% VDD, 0.49% VSS), routing,
DRC, LVS, bench, gatesim, mutants and goals. The run took 24 minutes at 6 cores and peaked at 8.9 GB.

=========================  ==============  ==============  ==============
Sign-off figure            P3              P4              P5
=========================  ==============  ==============  ==============
Setup at SS                +12.1 ps        +1.6 ps         +12.5 ps
Hold at SS                 +23.4 ps        +21.1 ps        +21.3 ps
Hold at TT                 +17.0 ps        +17.1 ps        +17.6 ps
Hold at FF                 +9.5 ps         +9.5 ps         +10.2 ps
Pins over 110 ps at SS     1               2               0
Moved cells                0.053%          0.35%           0.35%
Power at TT, workload      44.64 mW        44.67 mW        44.67 mW
Verdict                    FAIL            FAIL            PASS
=========================  ==============  ==============  ==============

Hold is with the revision's 10 ps of uncertainty. Sign-off reads the same setup, FF hold and worst slew as the flow's
extraction.

Open after P5
-------------

- The checks and rounds have run once on the bank, where one round served. A round's route costs 20 to 40 minutes
  however few nets it routes, so three rounds can add two hours.
- The last setup repair before the route stops at 13.3 ps against its 15 ps margin, at the clock gate enable above.
  The round after the route repairs setup on the routed wires instead.
- The top's ECO has not run. It sources the same script with the bank's targets for the rounds.

Sign-off of P5 with the skid stage's RTL
----------------------------------------

The skid stage's select changed in the RTL after P5's sign-off run, so the top's revision could not take P5's report in
its levels check. ``make signoff-bank-eco THREADS=4`` ran sign-off again on P5's layout with the sign-off
configuration and RTL of commit 9134291, in the build folder that holds T18 and P5 (runs/signoff_tsn_bank-eco.txt; the
first run's excerpt is in the history of that file). It gives SIGNOFF PASS with 30 checks passed, 26 minutes at 4
cores. The figures are those of the first run: setup +12.5 ps at SS, hold +10.2 ps at FF, 0.35% of the cells moved.
P5's layout still comes from the ECO scripts of commit 7c73c82. The rounds have since moved into the shared script and
gained steps, and the bank's ECO has not run on them.

The bank's ECO in the clean build C1
------------------------------------

C1's bank is equal to E7 up to its post-route repair (record Repeatability), so its ECO starts where P5 did. Its
repairs repeat P5's (2,086 cells for slew, 52 for setup and 1,631 for hold, 3,769 as in P5), and its first route was clean. Its
first check after the route found 7 pins over 99 ps (worst 122.2 ps at ``port_data[155]``), setup +4.9 ps and hold
+10.2 ps, and its first round's routes failed:

- At commit fd1526a the round's partial route left 7 violations, shorts on M2 and M3, and the full route after it in
  the same session kept the same 7 through 60 iterations. Four of the five new buffers that the round's legalisation
  had put against a neighbour on their left carried all seven; none of the six with a free site beside them had one.
- At commit b8ea962 the round's new and resized cells keep a free site on each side while they are legalised. The
  ECO's first legalisation then moved its cells by up to 15.0 um, and the first route was clean again. The first
  check found 16 pins over 99 ps (worst 125.3 ps) and setup +3.2 ps, and the round's partial route left 12
  violations; its full route in the same session was stopped in its second iteration to free the machine.
- At commit 044c638 the ECO runs one session a round (``eco/eco.sh``), as the top's rounds do (record Top clock tree
  and routing: a detailed route in a session that has run one starts from the router's state of the earlier call).
  That run stopped in its first repair with EST-0104, because the fill came out after the placement estimate; commit
  79d2a1b takes it out first again.
- At commit 79d2a1b (``make eco-bank THREADS=8``, run again from its start at commit 91bc28b, whose changes reach no
  input of the stage) the ECO went through. Its first session repeated the repairs and the clean first route of
  b8ea962 and found the same 16 pins over 99 ps at its first check. Three rounds followed, each routing every signal
  net again in a session of its own, each route clean, and the fourth check met every target of the rounds. The
  stage took 310 minutes at 8 threads, of which each full detailed route of the bank took 60 to 75 minutes.

C1's bank ECO at commit 79d2a1b, from its report (``build/tsn_bank_eco/reports/eco_report.txt``)::

    Base standard cells                          54900
    Cells added                                  3790 (slew 2107, setup 52, hold 1631)
    Base cells resized                           482
    Base cells removed                           0
    Base cells moved                             276 of 54900, 0.50%, limit 3% (1647 cells), PASS
    Hold-buffer share of cell area               5.81% (4338 cells, 442.6 of 7621.0 um2; 1631 added), limit 10%, PASS
    SLVT share of cells                          6.92% (4059 of 58690 cells), limit 25%, PASS
    Nets whose pins or cells changed             7509 (0 clock nets)
    Signal nets routed again                     54123
    Tries of the first detailed route            1, no violation left

    Check 1: 16 pins over the routed slew margin port_data[89]$_DFF_P_/D 125.3 ps, ..., setup wns 3.2 ps, hold wns 10.1 ps
    Round 1: slew on 10 nets, setup to 12.2 ps; 15 cells added, 27 nets changed, every signal net (57845) routed again
    Check 2: 1 pins over the routed slew margin port_data[45]$_DFF_P_/D 100.0 ps, setup wns 9.6 ps, hold wns 10.0 ps
    Round 2: slew on 1 nets; 2 cells added, 1 nets changed, every signal net (57906) routed again
    Check 3: 25 pins over the routed slew margin _56115_/A1 103.7 ps, ..., setup wns 8.5 ps, hold wns 10.3 ps
    Round 3: slew on 2 nets; 4 cells added, 2 nets changed, every signal net (57907) routed again
    Check 4: 0 pins over the routed slew margin, setup wns 7.0 ps, hold wns 9.3 ps, met

                                               before          after
    func slow setup WNS                           5.9            7.0
    func slow hold WNS                           14.6           20.9
    func fast hold WNS                            4.1            9.3
    func pins over the slew limit                 191              0
    func worst slew                             142.6           98.3
    shift fast hold WNS                           7.7           11.4
    shift worst slew                            142.6           98.3

The rounds' lines are cut at the first pins and at "in a session of its own". Against P5 on the same base, C1's ECO
moved 276 cells (0.50%) where P5 moved 192 (0.35%); the free site that each new and resized cell now keeps while it
is legalised is the likely cause, which no run has measured alone. It ends with setup +7.0 ps on the flow's
extraction where P5's sign-off run read +12.5 ps, and the hold-buffer share is the same (5.81% against 5.8%). A full route moves wires that no round touched: check 2 found
one pin, at 100.0 ps, and check 3 after a round that changed one net found 25, up to 103.7 ps, all under the
revision's 110 ps but over the rounds' 99 ps. The bank's views in the revision publish an insertion delay of 265.8 ps
at SS, 162.6 ps at FF and 200.0 ps at TT (``make views-bank-eco``), against the base's 265.3, 162.1 and 199.5 ps.
