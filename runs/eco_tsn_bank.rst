Bank ECO of the production revision
===================================

The production revision takes the foundry's revised margins: 10 ps of hold uncertainty in place of 5 ps, and 110 ps
of maximum transition in place of 150 ps, at SS with 5% OCV and hold also at FF. The constraints' ``eco`` revision
holds both. ``make eco-bank`` runs ``eco/tsn_bank.tcl`` on the bank's final database and its extraction
(``build/tsn_bank/6_final.odb`` and ``.spef``) and writes ``build/tsn_bank_eco``: ``5_eco.odb``, its extraction and
``reports/eco_report.txt``, then fill, netlist, SPEF and GDS as ``6_final.*`` through ``flow/finish.tcl``. ``make
views-bank-eco`` writes the bank's views in the revision, one corner a session. The ECO runs at a fixed 4 threads.

The script takes the fill out and times the base on its own extraction. It repairs slew 15% under the limit, then
setup with resizing and buffers only (no pin swaps, clones or removed buffers), then hold 12 ps over the new
uncertainty, with the clock nets held and registers, clock gates and macros kept in their cells. Cells that kept
their place and footprint are locked through legalisation, so only new and resized cells move. Every signal net is
then routed again on the kept global-route guides, while the clock nets keep their wires.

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

``signoff run signoff/tsn_bank-eco.toml --record`` on P2 (excerpt in ``runs/signoff_tsn_bank-eco.txt``) gave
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
- Sign-off's lock check could not compare, because the ECO's worktree has no ``../shared/lock``.
