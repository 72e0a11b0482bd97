Top placement
=============

These runs took ``tsn_top`` through floorplan, power grid and placement with ``make place-top`` at 6 threads, with the
four banks as the abstract and the slow-corner timing model of the placed bank (run E of the bank placement). Timing is
read as for the bank: slow corner, mode ``func``, 5% OCV, 34 ps setup uncertainty, ideal clocks. Paths into and out of
the banks end at the bank model's pins, so the slack inside a bank is not part of these figures, and every figure that
rests on the bank model or on the fakeram views is an estimate.

The die is 734.3 x 226.8 um (plan 640 x 215 um), because each bank is 175.0 x 139.6 um. The banks stand 10.08 um apart
in R0, and the spine above them is 85 um high. The policy table stands at the north edge under the segment pins with its
pins facing east, and the staging pair stands at the north edge under the release pins with its pin edges facing each
other across a 21.6 um channel.

Results
-------

====  ============  ===========  =======  ======  ======  ===============  ================
Run   Placed cells  Utilization  WNS/ps   TNS/ps  SLVT    Slew violations  Routing overflow
====  ============  ===========  =======  ======  ======  ===============  ================
T1    36,511        65.1%        +13.4    0.0     6.9%    4                none
T2    36,226        65.0%        -3.9     -7.3    6.5%    0                none
T3    35,423        65.0%        +5.5     0.0     4.6%    0                none
====  ============  ===========  =======  ======  ======  ===============  ================

The top's own netlist has 26,013 cells at synthesis (plan 15,000), of which 7,984 are flops. Utilization counts the
banks as macros.

Scan outputs of the banks
-------------------------

In run T1 the repair left the four ``scan_out`` ports of bank 2 at up to 222 ps of slew::

    scan_out[9]                           150.00  222.14  -72.14 (VIOLATED)

Each is driven by the bank's pin straight through 300 to 400 um of wire to the register-port end of the north edge, and
``repair_design`` reports the violation but inserts no buffer on a net from a block pin to a port. The placement script
now buffers every port before the repair (338 inputs, 376 outputs in run T2), after which the repair splits those
wires and no slew violation is left.

Worst paths
-----------

The worst path of run T2 runs from ``u_release.u_return0.desc_valid``, where the returns of banks 0 and 1 merge west of
the centre (x = 345 um), through 40 cells, 16 of them repair buffers, to the address of the odd staging macro at
x = 518 um. It misses by 3.9 ps::

    Startpoint: u_release.u_return0.desc_valid$_SDFF_PP0_
    Endpoint: u_release.u_staging.u_odd.u_macro
                              -3.9   slack (VIOLATED)

The logic depth and the 175 um from the west return stage to the staging pair add up here. Moving the staging pair
west toward the centre, or a register stage between the return merge and the staging address, would cover it. Run T1's
worst path was the same, with 13.4 ps to spare on an earlier netlist.

Reset gating removed
--------------------

Run T3 is run T2's flow on the top RTL of commit c12bb85, in which ``seg_ready`` and ``rel_valid`` are no longer ANDed
with the raw ``core_rst_n`` at the pins (the interface now bounds them at four core cycles after the reset's assertion).
Its netlist has 26,021 cells at synthesis. The worst path of T2 met this time, and the worst path of T3 is a register-port
crossing from ``policy_index`` (``reg_clk``) to ``u_reg_core.xfer_rdata``, bounded by the crossing's ``set_max_delay``,
with 5.5 ps to spare. Global routing again overflows nowhere. The pictures below are from run T3.

Bank row on the strap pitch
---------------------------

Run T4 places the top RTL in which every bank has its own reset stage, on the bank views of run R2's placement.
The bank row now steps by whole M7 strap pitches (183.6 um, 17 pitches of 10.8 um), so that the top's straps land on
every bank at the same points, which is where the bank's IR drop is computed. The channels between banks are 8.64 um
(against at most 12 um) and the core is 726.3 x 224.6 um. Placement took 23 minutes at 6 threads::

    place: 0.6 ps worst slack, 36097 cells, 7.2% SLVT

Global routing overflows nowhere, with M2 at 22% and M6 at 20% of their tracks.

Congestion
----------

Global routing with a layer adjustment of 0.25 overflows nowhere. Usage is 21% on M2, 14% on M3, 20% on M4, 6% on M5,
20% on M6 and 1% on M7. The congestion map shows the load concentrated in the rows directly above the banks' port
edges and around the staging channel, while the west and east thirds of the spine carry little logic, so the spine
height can come down once routing confirms it.

Not checked here
----------------

Hold, clock skew and the bank boundary budget are not judged at placement. Paths inside the banks are not in these
figures, and no flat timing was run.

.. image:: tsn_top_place.png
   :alt: Placed top, placement density with the four banks across the south and the spine above

.. image:: tsn_top_congestion.png
   :alt: Routing congestion of the placed top

Run T12: the taller bank and the readback stage
-----------------------------------------------

T12 places the top on the views of bank run R10, whose outline grew to 174.96 x 152.55 um, with the readback stage in
the RTL (26,042 cells synthesized against 26,013). The floorplan script derives the top again from the bank's LEF: a
core of 726.336 x 237.600 um, the bank row at the same 183.6 um pitch and 8.64 um channels, and the spine 85 um above
the banks. The top's grid lands 448 M7 points a rail on each bank instead of 416, and the bumps stay where they were
(``make supply-points``, which now agrees with ``signoff/``).

===========================  ==============  ==============
Placement                    T4              T12
===========================  ==============  ==============
Worst slack before cloning   not read        -12.7 ps
Worst slack after cloning    +0.6 ps         +0.2 ps
Cells                        not read        35,280
Cell area                    5,532.3 um2     5,482.1 um2
SLVT share                   not read        5.8%
Clock gates added            not read        176
===========================  ==============  ==============

Placement now mirrors cells in a session of its own (record Repeatability). T12 was not routed in this record; its
clock tree is the subject of record Top clock tree and routing.
