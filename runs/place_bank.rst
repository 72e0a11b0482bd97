Bank placement
==============

These runs took ``tsn_bank`` from its synthesized netlist through floorplan, power grid and placement with
``make place-bank`` at 6 threads. Timing is read at the slow corner (SS, 0.63 V, 100 C) in mode ``func``, with the
project's SDC (5% OCV on cells and nets, 10% on the SRAMs, 34 ps setup uncertainty) and ideal clocks. Every flop
outside the synchronizers is a scan flop, stitched into four chains. Slack on paths that start or end at an SRAM is an
estimate, because the fakeram macros have a typical view only.

Results
-------

====  ==============  ============  ===========  =======  =========  ======  ==================  ==================
Run   Netlist cells   Placed cells  Utilization  WNS/ps   TNS/ps     SLVT    Slew violations     Table loop slack
====  ==============  ============  ===========  =======  =========  ======  ==================  ==================
A     49,959          52,881        54.8%        -126.2   -26,588.8  5.5%    7,806               -65.0 ps
B     not kept        50,854        55.4%        -12.0    -12.0      4.9%    62                  -12.0 ps
C     48,535          51,126        55.0%        +2.2     0.0        4.3%    3                   +15.9 ps
D     47,987          50,298        55.0%        +2.5     0.0        6.8%    0                   +15.7 ps
E     47,987          50,792        55.1%        +2.5     0.0        6.7%    0                   +15.7 ps
====  ==============  ============  ===========  =======  =========  ======  ==================  ==================

Runs A to D each read a newer synthesis of the bank RTL. Run E is run D's netlist with a buffer at every port. The
outline follows the netlist at 53% (run E: core 172.8 x 137.4 um, die 175.0 x 139.6 um), so it is larger than the plan's
150 x 120 um, because the bank synthesizes to about 48,000 cells against the planned 22,000. Global routing of run E
overflows nowhere, with M3 the fullest layer at 45.6% of its tracks.

First placement and the table loop
----------------------------------

In run A the critical paths ran from the release scheduler's queue read pointer through about 40 cells to
``job_count``, ``in_ready`` and the scheduler's ``pops_left``. Every cell on them was already SLVT, and the wire share
was small, so no placement setting could close them::

    Startpoint: u_scheduler.u_queue.read_pointer[0]$_SDFFE_PN0P_
    Endpoint: job_count[1]$_SDFF_PN0_
                            1183.6   data arrival time
                            -126.2   slack (VIOLATED)

The table loop in run A (an interval-table macro output through the wraparound compares to the decision registers)
missed by 65 ps. The macro read takes 239.8 ps with its derate, and the compare was mapped as a ripple of nine
``MAJx2`` carry cells, 341 ps on its own::

    239.8 v u_table_loop.u_ranges_high.u_macro/rd_out[0] (fakeram_256x128)
    314.9 v _47902_/Y (MAJx2_ASAP7_75t_L)
    620.8 v _47910_/Y (MAJx2_ASAP7_75t_L)
   1122.4 ^ u_table_loop.adjacent_q[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -65.0   slack (VIOLATED)

From run B on, the scheduler paths met and the table loop's compare had no carry ripple. In run E the table loop
reaches ``u_table_loop.range_end_q`` with 15.7 ps to spare, and the worst path of the bank is the SRAM address from
``u_table_loop.op_seq_q`` with 2.5 ps.

Scan enable, tie cells and port slews
-------------------------------------

Run A left 7,788 ``SE`` pins on the ``scan_en`` port's driver, at 58 ns of slew. The SDC holds ``scan_en`` at 0 by case
analysis in ``func``, and the repair skips constant nets. The placement script now lifts the case analysis for the
port buffering and the repair.

Run B showed 931 ps of slew on 59 SRAM data inputs. Synthesis leaves one ``TIELOx1`` for the whole bank, placed at the
north edge, and the repair skips tie nets as well. ``repair_tie_fanout`` now gives every tied pin its own tie cell
before global placement (63 were added in run C).

Runs B and C left up to 170 ps at a few ``out_data`` ports and buffer inputs after timing repair. The repair now runs with 10% slew and
capacitance margin, and once more after timing repair, and every port gets a buffer (run E: 333 inputs, 362 outputs).

Not checked here
----------------

Hold is not judged at placement, and neither is clock skew, since the clocks are ideal. ``signoff run
signoff/tsn_bank.toml --early build/tsn_bank/3_place.odb`` gave SIGNOFF PARTIAL on run E, with lock, placement (taps),
exceptions, constrained and sdc passing. The quick path that stops after global placement (``make
check-floorplan-ci``, 4.8 minutes) gave the same early verdict on ``3_gpl.odb`` and passed the floorplan check at 54.4%
utilization, and the damaged copy failed it on the turned macro, its keep-out and the moved pin.

.. image:: tsn_bank_place.png
   :alt: Placed bank, placement density with the five SRAMs along the south edge
