Repeatability of the build
==========================

Four builds of the bank from the same scripts gave two routings (R1 and R5 at -12.2 ps, R2 and R8 at -2.8 ps), and
three builds of the top read -101.7, -142.4 and -110.0 ps of setup. The cause is one placement command whose choice
changes from run to run on the same input. The flow now takes that choice from a session of its own, and two runs of
each stage from placement to detailed routing write the same database byte for byte. The SPEF and GDS files also
carried the time of writing, which the flow now leaves out.

What was compared
-----------------

The bank was built again stage by stage in a second build folder with the release's variables (``make synth-bank
THREADS=4``, then ``make place-bank THREADS=4``), from scripts, constraints and RTL with the content of commit b405fd8,
and each stage was held against the build of that commit (runs R8 and E6). Every stage hash matched, so each stage ran
the same command on the same inputs:

==============  ================  ==============================================
Stage           Stage hash        Output against the build of b405fd8
==============  ================  ==============================================
1_synth         45e8c5040465      same netlist (sha256 d1dbe4dea108)
2_1_floorplan   80f0eb2b2bf3      same database (8a31f5eca641)
2_2_pdn         70723e6b173e      same database (f736bd754971)
3_place         21bd240032c4      different database (8d5bb5f153b8 against 91422e2ce5fc)
==============  ================  ==============================================

Placement is the first stage whose output differs. Its two logs agree line for line up to the mirroring step::

    [INFO DPL-0020] Mirrored 16093 instances        (second build)
    [INFO DPL-0020] Mirrored 16094 instances        (build of b405fd8)

A sorted dump of every instance and connection of both databases differs in three lines. Three cells have another
orientation at the same place, and no other cell, net or connection differs. The table also gives the two runs of the
next section and the fixed flow:

======================================  =======  ============  =====  ==========
Cell                                    b405fd8  second build  run a  fixed flow
======================================  =======  ============  =====  ==========
``_50208_``                             R0       MY            R0     MY
``_50219_``                             R180     MX            R180   MX
``u_table_loop.u_op_queue.entry[139]``  R180     MX            MX     R180
======================================  =======  ============  =====  ==========

Every later stage hashes the placed database, so each of them then runs on another input. A flipped cell moves its
pins, so global routing starts from another layout, and the repairs and the detailed router follow it. This is why
the routed figures split although synthesis and the tree's figures repeated. The top has the same mirroring step
after its placement and after its tree, and it also sits on whichever bank its build produced.

The command
-----------

The placement stage was run twice more at its own 6 threads, with the database written before and after
``optimize_mirroring``. The legalized databases are equal, and the mirrored ones are not:

======================  ==============  ==============
Database                Run a           Run b
======================  ==============  ==============
after global placement  88e10be2250f    88e10be2250f
before mirroring        910a6575c078    910a6575c078
after mirroring         be8d1ddf5401    8d5bb5f153b8
======================  ==============  ==============

Both runs flipped 16,093 cells. Run b repeated the second build, and run a flipped a third set of cells, so four runs
of the stage gave three results.

The tree stage does the same after its repairs. In its old form, run twice at 6 threads on one placed database, it
logged 18,310 and 18,311 flips and wrote two different databases (6ab8da86a609 and b198d1e144be), with equal figures
in every other log line.

``optimize_mirroring`` alone, in a new session on the database of run a before mirroring, flipped 16,094 cells with
the same orientations in each of 16 sessions: at 1, 2 and 6 threads, with address randomization on and off, with the
GUI, with the libraries, constraints and placement parasitics loaded, and after a second ``detailed_placement``. The
command therefore repeats on a database that was only read, and does not repeat in the session that placed and
repaired the cells. Its source is not installed, so the inner reason was not read. The likely one is that it breaks
ties between flips of equal wire length by the order of the objects in memory, which the multithreaded placement and
repair steps before it leave different in each run.

The fix
-------

``flow/mirror.tcl`` gives the stages ``mirror_cells``. It writes the legalized database, runs ``optimize_mirroring``
in a new single-threaded OpenROAD session on it, and sets each cell that this session flipped to its orientation at the
same place. The placement of both levels (``flow/place.tcl``, ``flow/place_top.tcl``) and the tree stage
(``flow/cts.tcl``) call it where they called ``optimize_mirroring``. In ``flow/cts.tcl`` that one line became two, a
``source`` of the file and the call, and nothing else in the tree stage changed. The file is an input of the three
stages, so their hashes changed and they run again.

Evidence after the fix
----------------------

The fixed placement ran in two build folders, and the tree and global route ran twice each in folders of their own
on the first placement, at 6 threads. Detailed routing ran twice at 6 threads on the first global route, and the
post-route repair (then called the routed ECO, stage ``5_3_eco``) twice at 6 threads on the first detailed route.

=================  ==================  ==================  ===================================================
Stage              First run           Second run          Log
=================  ==================  ==================  ===================================================
3_place            7fbaf717e095        7fbaf717e095        16,094 cells flipped, +2.5 ps, logs equal
4_cts              6ab8da86a609        6ab8da86a609        18,310 cells flipped, -3.7 ps at SS, logs equal
5_1_grt            5439c01e6630        5439c01e6630        -28.6 ps at SS after repair, logs equal
5_route            39f7daecd940        39f7daecd940        no marker, -2.8 ps at SS, logs equal but for times
5_3_eco            4bf6f8b2ecc9        4bf6f8b2ecc9        no marker, -5.8 ps at SS, logs equal but for times
=================  ==================  ==================  ===================================================

The detailed route took 54 minutes at 6 threads (peak 19.7 GB). Its extracted figures equal R8's to the tenth of a
picosecond, although its placement flips two cells otherwise::

    route: 0 router violations
    route: extracted: slow setup wns -2.8 tns -2.8, hold wns 5.7 tns 0.0 ps
    route: extracted: fast setup wns 194.6 tns 0.0, hold wns 0.5 tns 0.0 ps
    route: extracted: slow insertion delay 339.0 ps, registers from 291.5 to 365.4 ps, skew 73.9 ps

The post-route repair on it (runs Q12 and Q13) took 47 to 53 minutes at 6 threads (peak 21.1 GB) and repeated E6,
with the same 1,878 cells added, resized or moved, 56,380 cells of 7,332.0 um2, equal SPEF files (ec8844c83a7c, with
the date blanked) and the same extracted figures::

    eco: 0 router violations
    eco: extracted slow setup wns -5.8 tns -5.8, hold wns 23.2 tns 0.0 ps
    eco: extracted fast setup wns 204.9 tns 0.0, hold wns 6.4 tns 0.0 ps
    eco: extracted 8 slew, 0 capacitance misses

Every cell of the fixed placement has the place and orientation that the 16 fresh sessions above gave on run a's
database, so the call takes the fresh session's choice exactly.

Write times
-----------

The two detailed routes wrote SPEF files that differ in one line, the time of writing::

    < *DATE "13:02:06 Friday December 25, 2026"
    > *DATE "14:37:58 Friday December 25, 2026"

The stream wrote its time into the GDS in the same way. Two streams of the build's final DEF, two seconds apart,
gave files that differ in 300 bytes (sha256 8e5341f26e37 and a70f0d7376cb). Neither changes the layout, but both files are
inputs of later stages (the bank's views and routed ECO read ``5_route.spef``, and the top's finish reads the bank's
GDS), so a second build would run those stages again, and their hashes could not be compared between builds. The route, ECO and finish
stages now blank the SPEF date line after ``write_spef``, and the stream writes the GDS without time stamps. The two
SPEF files with the date blanked are equal (27f97cccf3a1), and OpenSTA reads them with the same annotation as before.
Two streams of the same DEF are now equal (837017cb58f0), and KLayout's layout compare finds the result equal to the
build's GDS.

Thread counts
-------------

The thread count did not change any of these outputs. Synthesis with ``THREADS=8``, as CI runs it, wrote the same
netlist as with 4 (d1dbe4dea108). Its stage hash differs, because the command carries ``THREADS``, so a build with
another count runs synthesis again and gets the same netlist. The fixed placement at 4 threads wrote the same database
as at 6 (7fbaf717e095), and the fixed tree at 4 threads the same as at 6 (6ab8da86a609).

The shared clock-net procedures
-------------------------------

The bank's tree script now takes the clock ports, the clock-net walk and the clock slew repair from
``flow/clock_nets.tcl``, which routing and the top's scripts already used, and drops its own copies. To show that the
tree stays the same, the stage ran twice at the build's 8 threads on R10's placed database, once with the script of
commit 0e65acf and once with the new one, each with the stage's environment and command (``LEVEL=tsn_bank
TOP_LAYER=M6 BANK_VIEWS=``, ``openroad -no_init -threads 8 -exit flow/cts.tcl``):

==============  ==============  =========  =========  ======================================
Run             4_cts.odb       Time       Peak       ``cts:`` lines against the other run
==============  ==============  =========  =========  ======================================
Q10, old copy   fb76e2b2109c    3.4 min    1.5 GB     equal but for the first
Q11, shared     fb76e2b2109c    3.4 min    1.5 GB     equal but for the first
==============  ==============  =========  =========  ======================================

``cmp`` finds the two databases equal byte for byte, and both are equal to R10's tree database. The only line that
differs is the count of pins taken off the tree, because the bank-pin branch went with the unused top-level file that
it sourced::

    < cts: 5 SRAM and 0 bank clock pins taken off the tree
    > cts: 5 SRAM clock pins taken off the tree

Both logs then read the same figures, among them::

    cts: clock slew pass 1 resized 0 drivers
    cts: final: slow setup wns -0.7 tns -0.7, hold wns -1.2 tns -1.2 ps
    cts: final: fast setup wns 188.8 tns 0.0, hold wns -3.4 tns -3.4 ps
    cts: insertion delay slow 302.3 ps
    cts: clock pin slew slow 86.3 ps at clkbuf_0_u_table_loop.compare_clk_clone1/A

The shared slew repair differs from the old copy in ways that this bank does not reach. It leaves a driver that is
fixed in place at its size, and its clock-gate sizes go on from ``ICGx5`` to the kit's ``ICGx5p33DC``,
``ICGx6p67DC`` and ``ICGx8DC``, where the old list named ``ICGx6`` and ``ICGx8``, which the kit does not have. A
session that walked the clock nets with the shared procedures found every driver placed and not fixed: 168 ``ICGx1``
on the placement, and 854 ``BUFx12``, 109 ``BUFx8`` and the 168 gates on the tree. The repair resized nothing in
either run, and its four passes could take an ``ICGx1`` no further than ``ICGx5``, where both lists agree. The bank
has one clock, so the sorted list of clock ports is the old list.

What was not checked
--------------------

- The tree and routing stages of the build run at a fixed 8 threads. The repeats above ran at 6, because the machine
  was loaded by other runs. Only the bank's tree has since run twice at 8 threads (Q10 and Q11), and the routing
  stages have not. The detailed route at 6 threads gave R8's figures, which R8 had at 8.
- The top was not rebuilt. ``mirror_cells`` was run once on the top's placed database of b405fd8, where the fresh
  session flipped 1,217 cells and the placement stayed legal.
- The finish stage was not run twice; only its stream was, on the build's final DEF. The post-route repair ran twice
  before its rename and before E7's setup step, on R8's bank.
- The fixed flow takes the fresh session's choice, which differs from R8's placement in two cells. Its detailed
  route read R8's figures, but the ECO, the top and the sign-off were not run on it, so the README's figures are
  repeated exactly only once the next build from an empty build folder has set them.

The bank from an empty build folder (run C1)
--------------------------------------------

Run C1 is ``make -j2 signoff THREADS=8`` from an empty build folder, started on commit 9134291 and carried on at
commits 6d578ee and fd1526a, whose changes reach only the top's stages and the rounds; none of the bank's stages
changed its inputs between them. It built the bank from synthesis to its final database at 8 threads beside the top's
synthesis and, later, its own ECO and the top's flow. Each of its bank databases up to the post-route repair is equal
byte for byte to the one that the build folder of runs E7 and T18 holds, and so is the final netlist:

==================  ===============================
Bank file           C1 against E7's build folder
==================  ===============================
3_place.odb         equal
5_route.odb         equal
5_3_repair.odb      equal
6_final.v           equal
6_final.spef        differs in its ``*DATE`` line only
6_final.gds         differs in its time fields only
==================  ===============================

E7's final stage ran before the finish script stopped writing the time into the SPEF and the GDS. A comparison of
the two GDS files record by record finds differences only in the library's BGNLIB record and in 149 BGNSTR records,
the records that carry the time of writing. The published insertion
delays of C1's final views are E7's: 265.3 ps at SS, 162.1 ps at FF and 199.5 ps at TT. C1's sign-off run of the bank
gives SIGNOFF PASS with 29 checks passed and E7's figures: setup +5.9 ps at SS, hold +9.0 ps at FF, 7,223.8 um² of
cells.

The top's routing and repair stages run twice (run Q16)
-------------------------------------------------------

Run Q16 built the top's routing stages and its post-route repair a second time at 8 threads, at commit 91bc28b, in a checkout and build folder
of its own that held copies of C1's bank and of C1's top up to its tree (``make route-top`` and ``make repair-top``,
``THREADS=8``, at the lowest scheduling priority beside C1's bank ECO). The two tree stages found their inputs unchanged and were not run again.
The stages that ran give files equal byte for byte to C1's:

==================  ===============================
Top file            Q16 against C1
==================  ===============================
5_0_grt.odb         equal
5_1_grt.odb         equal
5_route.odb         equal
5_route.spef        equal
5_3_repair.odb      equal
5_3_repair.spef     equal
==================  ===============================

The detailed route took 54 minutes (0 violations after its iterations, the same figures as C1's: setup +21.5 ps at SS,
hold -2.1 ps at FF on the flow's extraction before the post-route repair). The post-route repair took 45 minutes and read C1's figures
too (setup +31.1 ps at SS, hold +12.3 ps at FF, 24 slew misses counted on its extraction). The rounds were not run
a second time. With the bank's stages of C1 against E7
above, every routing stage and post-route repair of both levels has now written the same database twice. The top's placement and tree
stages have not been run twice there; the bank's ran twice at 6 threads (above), and the top's in run Q17 (below).

The top's placement and tree run twice (run Q17)
------------------------------------------------

Run Q17 built the top's placement and its two tree sessions a second time, at commit 91bc28b, in Q16's checkout and
build folder, whose copies of C1's files up to the tree were equal to C1's byte for byte. The stage hashes of
``3_place``, ``4_1_cts`` and ``4_cts`` were taken out of the folder, and ``make route-top THREADS=8`` ran at the
lowest scheduling priority beside C1's own checks. Placement runs at 6 threads and the tree at 8, as in C1.

==================  ============================================================================================
Top file            Q17 against C1
==================  ============================================================================================
3_place.hash        equal (the same command on the same inputs)
3_place.odb         equal, in 629 s
4_1_cts.hash        equal
4_1_cts.odb         **differs** in 17,514 bytes between byte 1,115,598 and byte 37,004,852 of 69,834,620, the
                    size the same; its DEF, written by ``write_def`` from each database, is equal, and the stage's
                    log is equal but for its times
4_cts.odb           differs (its input differs); its log is equal but for its times, among them the same
                    register spread of 28.6 ps at SS and the same bank clock arrivals
==================  ============================================================================================

So the first session of the top's tree writes a database that its DEF and its log cannot tell from C1's, but which is
not the same file. A session of OpenROAD then read each database and wrote, in the database's own order, every net
with its type, wire type, guides and non-default rule, and every instance with its placement status and flags. The
two lists hold the same lines: sorted, they are equal. In the database's order they differ only in the 121 balancing
buffers that the tree stage adds at the early gates and heads (``clkpad_*``) and their 121 nets (``clknet_pad_*``),
which stand in another order in each database (in the first place where they differ, ``clknet_pad_417`` against
``clknet_pad_380``). So both runs built the same buffers with the same names, places and connections, and the
database keeps them in a different order. Which step orders them differently was not found; the buffers are added in
passes over the gates and heads whose arrivals the stage measures, and some are taken off again. The run was stopped when the
global route began, because ``5_0_grt`` then no longer found its input unchanged, so whether those bytes change the
route was not read. Later stages walk nets and instances in the database's order, so the order can reach the route;
until it is fixed, a clean build repeats the top's placement but is not shown to repeat its tree database, and every
top stage after it takes the tree database's hash among its inputs.
