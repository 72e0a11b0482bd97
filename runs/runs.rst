Runs
====

Each row is a run that reached the named stage. Slack is at the slow corner with ideal clocks until the clock tree is
built, and hold is not judged before it. Area is standard-cell area without macros. The record of each run gives its
diagnosis and what changed after it.

=====  ========  =========  ========  ==========  ======  ========  =====  ==========  ===================
Run    Level     Stage      WNS/ps    TNS/ps      Hold    Overflow  DRC    Area/um2    Record
=====  ========  =========  ========  ==========  ======  ========  =====  ==========  ===================
A      tsn_bank  placement  -126.2    -26,588.8   n/a     not read  n/a    not kept    Bank placement
B      tsn_bank  placement  -12.0     -12.0       n/a     not read  n/a    not kept    Bank placement
C      tsn_bank  placement  +2.2      0.0         n/a     not read  n/a    not kept    Bank placement
D      tsn_bank  placement  +2.5      0.0         n/a     not read  n/a    not kept    Bank placement
E      tsn_bank  placement  +2.5      0.0         n/a     none      n/a    6,660.3     Bank placement
T1     tsn_top   placement  +13.4     0.0         n/a     none      n/a    5,605.1     Top placement
T2     tsn_top   placement  -3.9      -7.3        n/a     none      n/a    5,546.4     Top placement
T3     tsn_top   placement  +5.5      0.0         n/a     none      n/a    5,460.5     Top placement
R1     tsn_bank  route      -12.2     -12.2       -0.9    none      0      not read    Bank clock tree and routing
T4     tsn_top   placement  +0.6      0.0         n/a     none      n/a    5,532.3     Top placement
R2     tsn_bank  route      -2.8      -2.8        +0.5    none      0      7,143.1     Bank clock tree and routing
R3     tsn_top   route      -135.9    -158,826.8  -17.6   none      0      6,448.2     Top clock tree and routing
R4     tsn_top   route      -101.7    -25,314.0   -54.6   none      0      6,429.9     Top clock tree and routing
R5     tsn_bank  route      -12.2     -12.2       -0.9    none      0      7,145.5     Bank clock tree and routing
E1     tsn_bank  ECO        -11.0     -47.2       +7.5    none      320    not read    Bank clock tree and routing
E2     tsn_bank  ECO        -4.5      -4.5        +3.3    none      0      not read    Bank clock tree and routing
R7     tsn_top   route      -142.4    -31,746.8   -35.2   none      0      6,418.0     Top clock tree and routing
E3     tsn_bank  ECO        -4.5      -4.5        +3.3    none      0      not read    Bank clock tree and routing
E4     tsn_top   ECO        -199.6    -62,949.2   -49.8   none      0      not read    Top clock tree and routing
E5     tsn_bank  ECO        -8.6      -12.0       +6.2    none      0      not read    Bank clock tree and routing
R8     tsn_bank  route      -2.8      -2.8        +0.5    none      0      not read    Bank clock tree and routing
E6     tsn_bank  ECO        -5.8      -5.8        +6.4    none      0      7,332.0     Bank clock tree and routing
R9     tsn_top   route      -110.0    -25,690.0   -52.2   none      0      6,429.9     Top clock tree and routing
Q1     tsn_bank  placement  +2.5      0.0         n/a     none      n/a    6,660.3     Repeatability
Q2     tsn_bank  placement  +2.5      0.0         n/a     none      n/a    6,660.3     Repeatability
Q3     tsn_bank  placement  +2.5      0.0         n/a     none      n/a    6,660.3     Repeatability
Q4     tsn_bank  tree       -3.7      -8.6        +3.6    n/a       n/a    7,108.6     Repeatability
Q5     tsn_bank  tree       -3.7      -8.6        +3.6    n/a       n/a    7,108.6     Repeatability
Q6     tsn_bank  grt        -28.6     -83.0       +5.0    none      n/a    7,143.1     Repeatability
Q7     tsn_bank  grt        -28.6     -83.0       +5.0    none      n/a    7,143.1     Repeatability
Q8     tsn_bank  route      -2.8      -2.8        +0.5    none      0      7,143.1     Repeatability
Q9     tsn_bank  route      -2.8      -2.8        +0.5    none      0      7,143.1     Repeatability
K1     tsn_bank  tree       -0.7      -0.7        -3.4    n/a       n/a    not read    Bank clock tree and routing
K2     tsn_bank  tree       -19.6     -77.0       -0.5    n/a       n/a    not read    Bank clock tree and routing
K3     tsn_bank  tree       -19.7     -104.4      -0.5    n/a       n/a    not read    Bank clock tree and routing
K4     tsn_bank  tree       -2.3      -5.7        -2.5    n/a       n/a    not read    Bank clock tree and routing
R10    tsn_bank  route      -0.8      -0.8        -1.4    none      0      not read    Bank clock tree and routing
E7     tsn_bank  repair     +5.9      0.0         +10.8   none      0      7,223.8     Bank clock tree and routing
T12    tsn_top   placement  +0.2      0.0         n/a     none      n/a    5,482.1     Top placement
P1     tsn_bank  ECO        not read  not read    n/a     none      n/a    not read    Bank ECO of the production revision
P2     tsn_bank  ECO        -6.2      -9.5        +8.9    none      0      7,518.2     Bank ECO of the production revision
P3     tsn_bank  ECO        +12.1     0.0         +9.5    none      0      7,464.7     Bank ECO of the production revision
P4     tsn_bank  ECO        +1.6      0.0         +9.5    none      0      7,618.7     Bank ECO of the production revision
P5     tsn_bank  ECO        +12.5     0.0         +10.2   none      0      7,619.9     Bank ECO of the production revision
T5     tsn_top   tree       -418.9    -45,241.7   -84.3   n/a       n/a    not read    Top clock tree and routing
T6     tsn_top   tree       -1.4      -3.1        n/a     n/a       n/a    not read    Top clock tree and routing
T7     tsn_top   tree       n/a       n/a         n/a     n/a       n/a    not read    Top clock tree and routing
T8     tsn_top   tree       +0.2      0.0         +5.0    n/a       n/a    not read    Top clock tree and routing
T9     tsn_top   tree       -429.4    -59,211.0   -83.5   n/a       n/a    not read    Top clock tree and routing
T10    tsn_top   tree       +0.1      0.0         +5.0    n/a       n/a    not read    Top clock tree and routing
T11    tsn_top   global     -136.1    -40,468.8   -5.6    none      n/a    not read    Top clock tree and routing
Q10    tsn_bank  tree       -0.7      -0.7        -3.4    n/a       n/a    not read    Repeatability
Q11    tsn_bank  tree       -0.7      -0.7        -3.4    n/a       n/a    not read    Repeatability
Q12    tsn_bank  repair     -5.8      -5.8        +6.4    none      0      7,332.0     Repeatability
Q13    tsn_bank  repair     -5.8      -5.8        +6.4    none      0      7,332.0     Repeatability
T15    tsn_top   global     -136.6    -31,523.6   -2.2    none      n/a    not read    Top clock tree and routing
T13    tsn_top   route      -98.8     -59,692.3   -1.7    none      0      not read    Top clock tree and routing
T14    tsn_top   route      -81.5     -31,770.4   -1.8    none      0      not read    Top clock tree and routing
E8     tsn_top   repair     -130.5    -57,780.4   +6.0    none      0      not read    Top clock tree and routing
T16    tsn_top   repair     -47.6     -379.1      +4.0    none      0      6,280.7     Top clock tree and routing
T17    tsn_top   route      +22.2     0.0         -2.2    none      0      not read    Top clock tree and routing
T18    tsn_top   tree       -487.3    -1,668.9    -78.1   n/a       n/a    not read    Top clock tree and routing
T18    tsn_top   global     -75.9     -1,002.9    -6.6    none      n/a    not read    Top clock tree and routing
T18    tsn_top   route      -8.2      -22.6       -2.5    none      0      not read    Top clock tree and routing
T18    tsn_top   repair     +38.7     0.0         +8.2    none      0      6,220.7     Top clock tree and routing
T18    tsn_top   rounds     +42.4     0.0         +8.6    none      0      6,222.1     Top clock tree and routing
P6     tsn_top   ECO        +20.9     0.0         +6.4    none      0      not read    Top ECO of the production revision
P8     tsn_top   ECO        +36.8     0.0         +5.9    none      0      not read    Top ECO of the production revision
P9     tsn_top   ECO        not read  not read    n/a     n/a       n/a    not read    Top ECO of the production revision
P10    tsn_top   ECO        not read  not read    n/a     n/a       n/a    not read    Top ECO of the production revision
C1     tsn_bank  route      -0.8      -0.8        -1.4    none      0      not read    Repeatability
C1     tsn_bank  repair     +5.9      0.0         +10.8   none      0      7,223.8     Repeatability
C1     tsn_top   global     +16.5     0.0         +14.0   none      n/a    not read    Top clock tree and routing
C1     tsn_top   route      +21.5     0.0         -2.1    none      0      not read    Top clock tree and routing
C1     tsn_top   repair     +31.1     0.0         +12.3   none      0      not read    Top clock tree and routing
C1     tsn_top   rounds     not read  not read    n/a     n/a       496    not read    Top clock tree and routing
C1     tsn_bank  ECO        not read  not read    n/a     n/a       7      not read    Bank ECO of the production revision
C1     tsn_top   rounds     not read  not read    n/a     n/a       577    not read    Top clock tree and routing
C1     tsn_bank  ECO        not read  not read    n/a     n/a       12     not read    Bank ECO of the production revision
Q14    tsn_top   rounds     not read  not read    n/a     n/a       589    not read    Top clock tree and routing
Q15    tsn_top   route      not read  not read    n/a     n/a       0      not read    Top clock tree and routing
C1     tsn_top   rounds     +36.6     0.0         +12.2   n/a       0      not read    Top clock tree and routing
C1     tsn_top   sign-off   +35.8     0.0         +12.2   none      0      6,259.1     Top clock tree and routing
Q16    tsn_top   route      +21.5     0.0         -2.1    none      0      not read    Repeatability
Q16    tsn_top   repair     +31.1     0.0         +12.3   none      0      not read    Repeatability
C1     tsn_bank  ECO        +7.0      0.0         +9.3    none      0      7,621.0     Bank ECO of the production revision
C1     tsn_top   ECO        +15.3     0.0         +6.9    none      0      6,484.2     Top ECO of the production revision
Q17    tsn_top   placement  +67.3     0.0         n/a     not read  n/a    5,467.2     Repeatability
Q17    tsn_top   tree       +4.2      0.0         +5.0    n/a       n/a    not read    Repeatability
C2a    tsn_bank  placement  +0.9      0.0         n/a     not read  n/a    6,721.7     Repeatability
C2a    tsn_bank  tree       +0.4      0.0         -5.6    n/a       n/a    not read    Repeatability
C2a    tsn_bank  grt        -1.2      -1.6        -0.9    none      n/a    not read    Repeatability
C2     tsn_bank  placement  +1.2      0.0         n/a     not read  n/a    6,705.4     Repeatability
C2     tsn_bank  tree       +2.7      0.0         -0.7    n/a       n/a    not read    Repeatability
C2     tsn_bank  grt        -4.8      -4.8        -1.9    none      n/a    not read    Repeatability
C2     tsn_bank  route      +4.1      0.0         +1.6    none      0      not read    Repeatability
C2     tsn_bank  repair     +9.5      0.0         +7.8    none      0      7,343.1     Repeatability
C2     tsn_top   placement  +62.9     0.0         n/a     not read  n/a    5,632.2     Repeatability
C2     tsn_top   tree       +0.9      0.0         +5.0    n/a       n/a    not read    Repeatability
C2     tsn_top   global     +48.0     0.0         +13.0   none      n/a    not read    Repeatability
C2     tsn_top   route      +3.2      0.0         +5.7    none      0      not read    Repeatability
C2     tsn_top   repair     +33.2     0.0         +11.4   none      0      not read    Repeatability
C2     tsn_top   rounds     +41.8     0.0         +10.3   n/a       0      not read    Repeatability
C2     tsn_bank  sign-off   +8.6      0.0         +7.8    none      0      7,343.1     Repeatability
C2     tsn_top   sign-off   +41.8     0.0         +10.3   none      0      6,424.2     Repeatability
C2     tsn_bank  ECO        +9.8      0.0         +9.5    none      0      7,761.7     Bank ECO of the production revision
C3     tsn_bank  placement  +1.2      0.0         n/a     not read  n/a    not read    Repeatability
C3     tsn_bank  tree       +2.7      0.0         -0.7    n/a       n/a    not read    Repeatability
C3     tsn_bank  grt        -4.8      -4.8        -1.9    none      n/a    not read    Repeatability
C3     tsn_bank  route      +4.1      0.0         +1.6    none      0      not read    Repeatability
C3     tsn_bank  repair     +9.5      0.0         +7.8    none      0      not read    Repeatability
C3     tsn_top   placement  +62.9     0.0         n/a     not read  n/a    not read    Repeatability
C3     tsn_top   tree       +0.9      0.0         +5.0    n/a       n/a    not read    Repeatability
C3     tsn_top   global     +48.0     0.0         +13.0   none      n/a    not read    Repeatability
C3     tsn_top   route      +2.9      0.0         +5.5    none      0      not read    Repeatability
C3     tsn_top   repair     +25.1     0.0         +11.5   none      0      not read    Repeatability
C3     tsn_top   rounds     +12.3     0.0         +11.8   n/a       0      not read    Repeatability
C3     tsn_bank  ECO        -10.9     not read    +9.3    n/a       0      not read    Bank ECO of the production revision
C4     tsn_bank  placement  +1.2      0.0         n/a     not read  n/a    not read    Repeatability
C4     tsn_bank  tree       +2.7      0.0         -0.7    n/a       n/a    not read    Repeatability
C4     tsn_bank  grt        -4.8      -4.8        -1.9    none      n/a    not read    Repeatability
C4     tsn_bank  route      +4.1      0.0         +1.6    none      0      not read    Repeatability
C4     tsn_bank  repair     +9.5      0.0         +7.8    none      0      not read    Repeatability
C4     tsn_top   placement  +62.9     0.0         n/a     not read  n/a    not read    Repeatability
C4     tsn_top   tree       +0.9      0.0         +5.0    n/a       n/a    not read    Repeatability
C4     tsn_top   global     +48.0     0.0         +13.0   none      n/a    not read    Repeatability
C4     tsn_top   route      -5.0      -7.7        +7.4    none      0      not read    Repeatability
C4     tsn_top   repair     +26.7     0.0         +9.2    none      0      not read    Repeatability
C4     tsn_bank  ECO        +14.2     not read    +9.4    n/a       0      not read    Bank ECO of the production revision
C4     tsn_top   rounds     +16.5     0.0         +10.0   n/a       0      not read    Repeatability
=====  ========  =========  ========  ==========  ======  ========  =====  ==========  ===================

Hold is the worse of SS and FF on the extracted wires, as the flow's own extraction reads it. R5 and R7 were built by
``make`` in a fresh clone with an empty build folder; R4 sits on R2's bank, R7 on R5's. E1 and E2 are ECO trials on
R5's detailed route (sign-off read E2 at -4.5 ps of setup and -0.6 ps of hold). E3 and E5 are the bank's ECO in the
build (E5 with its own setup step and a 12 ps hold margin; the build finishes the bank from E5), and E4 the top's ECO on
R7, which the build does not take. R8 and E6 are the bank built again by ``make`` from an empty build folder, after
the build folder of R5 and E5 was lost, and R9 the top built on them in the same build. Q1 is the bank's placement
built again with the scripts of b405fd8, whose database differs from R8's. Q2 to Q9 are the placement, tree, global
route (``grt``) and detailed route with cell mirroring in a session of its own, each run twice on the same input and
each pair equal byte for byte; the stages after placement ran at 6 threads. K1 to K4 are tree trials on the bank's new
outline, R10 the bank routed with K1's tree, and E7 its post-route repair, which the runs before it call the bank's ECO
(E1 to E6). T12 is the top placed on R10's views with the readback stage in the RTL and the floorplan derived for the
taller bank.

P1 and P2 are the production revision's ECO on E6, and P3 to P5 on E7, with 10 ps of hold uncertainty and 110 ps of
maximum transition; P1 stopped in detailed routing. Their hold is at FF with the revision's uncertainty. P5 also
repairs on the routed wires after its route, and its sign-off run gives SIGNOFF PASS.

T5 to T11 are trials of the top's planned clock tree on R9's placement, outside the build: T5 and T9 stop before the
tree's timing repair, T6 stopped after its setup repair and T7 in its clock-net routing, and T11 is read after the first
global route of every net on T8's tree, before its repairs. The tree trials read slack with the clock nets on their own
global routes and the signal nets on placement estimates, T11 on the global route of every net.

Q10 and Q11 are the bank's tree stage at 8 threads on R10's placement, with the tree script before and after it took
the shared clock-net procedures. They wrote the same database byte for byte, which is R10's tree. Q12 and Q13 are the
bank's post-route repair (then the routed ECO) run twice at 6 threads on R8's detailed route, equal byte for byte.

T15 is T10's tree globally routed with the clock nets given the tree's routes back, outside the build, read before the
global route's repairs. T13 is the top built by ``make route-top`` on bank R10 with the planned tree, T14 the same from
T13's placement with the staging pair's SRAMs hung without a lead, in a build folder of its own, and E8 the top's
post-route repair on T13, which the build does not take. T16 is the top built again by ``make gds-top`` with the
release arbiter rewritten, finished from its post-route repair; its row reads the repair's extraction. T17 is the
top built again with the skid stage's select and wider setup margins, in a build folder of its own, and T18 the tree
stage's first session on T17's placement with each gate hung on the tap where it stands, read before the tree's
repairs; its second row is the same run carried on through the tree's repairs, read on the kept clock routes before
the global route's repairs. Its route and repair rows are that run carried on through ``make gds-top`` in a build
folder of its own, after its global route was run again with the incremental routes judged by the router's own
congestion warning; the second incremental route was congested, so the global route's repairs ended with the level
routed again in full, without overflow. Its rounds row is the stage on the repaired wires that ``make gds-top`` now
finishes the top from, with its area from the sign-off run. P6 is the top's ECO on T17's final database, a trial outside the build, and P8 the top's ECO on T18 in T18's build
folder. P9 is the same with the bank's early derate in the top's constraints and the rounds' new route steps; it
stopped in its first round with router violations left, and P10, the same at commit fd1526a, was stopped in its
round's full route by the kernel's out-of-memory killer. C1 is ``make -j2 signoff`` from an empty build folder (record
Repeatability); its bank rows are equal to R10's route and E7's repair, and its top rows read the flow's own
extraction with the bank's early derate in the top's constraints. Its rounds stage failed: the first round's partial
route stopped on DRT-1231, and the full route after it ended with 496 violations. Its bank ECO failed the same way:
the first round's partial route left 7 violations, and the full route after it kept those 7, shorts on M2 and M3
on nets that the ECO added, through 60 iterations. The second C1 rows are the same stages at commit b8ea962, with a
free site beside the rounds' new cells and a route that tries again without a net whose pin has no access point: the
top's partial route left 577 violations and the full route after it in the same session kept the same 577 to its 64th
iteration; the bank ECO's partial route left 12, and its full route was stopped in its second iteration to free the
machine. Q14 is that top round again with the M2 adjustment of its incremental global route at 0.8, outside the
build, read after its partial route; Q15 is the top round's database as it stood before its route, routed in full in a
session of its own, outside the build. The third C1 top rounds row is the stage at commit 39c6415, one session a
round, read at its fourth check. The C1 top sign-off row is the top's sign-off run at commit 91bc28b on its GDS
from commit 79d2a1b, which gives SIGNOFF OPEN on the IR check's ``tool:`` row alone. Q16 is the top's global and detailed route stages
and its post-route repair run a second time on C1's tree, in a build folder of their own; they wrote C1's databases byte for byte. The last C1 bank ECO row is the stage at
commit 79d2a1b, met at its fourth check, with setup and hold from its sign-off run (hold with the revision's 10 ps). The C1 top ECO row is
``make eco-top`` at commit e9bd470 on that bank ECO, ended at its fourth check with two pins over 110 ps and no round
left, with setup and hold from its sign-off run (hold with the revision's 10 ps). Q17 is the top's placement and tree built a
second time on C1's inputs: the placed database is C1's byte for byte, and the tree's is not, though its DEF and its
log figures are.

C2 is ``make -j2 signoff THREADS=8`` from an empty build folder at commit a31f9af, on the RTL after the change that the
README's section RTL freeze lists, with the merged round driver and the top tree stage's log of database ids, carried
on at later commits whose changes reach no finished stage's inputs. Its bank's detailed route took 123 minutes at 8
threads and its post-route repair, which routed every signal net again, 130 minutes, against 42 to 55 and about 45 for
R8, R10 and C1's bank on the machine of their time. Its tree stage reads an insertion delay of 305.7 ps at SS and 179.0
ps at FF, against 302.3 and 177.2 ps for K1's tree on R10's placement. The top's first tree session failed at commit
74baca1: the scan restitch found a split clock gate of the release pins (``u_slot0_gate.u_icg_clone3_leaf3``) with no
clock. It stood on the same spot as a split gate of slot 1, and the tree builder, given both as sinks of one tap,
clocked one of them and left the other's clock pin unconnected. From commit 32f0fa0 the stage moves such a gate a site
east before the tap trees are built (one site step on C2) and stops on any gate or head left without a clock; a copy
with the move taken out stops there on C2's placement. The top's rows are that stage and the ones after it. The bank's repair row is its post-route repair's extraction, with the logic-cell area of ``make targets`` on the final bank. Its sign-off run (``make signoff-bank THREADS=8`` at commit 4a28b2d, runs/signoff_tsn_bank_c2.txt) passed 28 checks and failed ``record`` alone, because runs/signoff.csv still held C1's figures: 12 new bench figures were not in it, and the synthesized cells (49,435 against 47,987) and the wire length (436,221 um against 416,810) moved by more than 2%. The run read setup +8.6 ps at SS, hold +7.8 ps at FF and +21.4 ps at SS, a worst slew of 127.6 ps, IR drop of 0.53% VDD and 0.49% VSS, 0 DRC violations, 44.7 mW at TT on the workload, 30 of 30 and 19 of 20 mutants caught. The same run again with ``--record`` (``SIGNOFF_FLAGS=--record``, runs/signoff_tsn_bank_c2_record.txt) read the same figures, wrote them to runs/signoff.csv and gives SIGNOFF PASS with 28 checks passed, ``record`` not applicable in a recording run. The picture of C2's routed bank is runs/tsn_bank_route_c2.png (``flow/picture.tcl`` on its final database). C2a is its first start, at commit 4afa0b0, on the RTL before the bank's early verdict
of a released range and the arbiter's skipped staging addresses; it was stopped in the bank's detailed route when
those changes came. The top's repair row reads its post-route repair's extraction, and its rounds row the stage's fourth check, after three rounds that each routed every signal net again, with three pins over the rounds' margin of 135 ps (worst 137.3 ps) and none over the 150 ps limit. The placement rows read the placement summary after the clock gates are cloned, the tree row the
tree stage's final report and the global route row the stage's final report; hold is the worse of SS and FF there.

The C2 sign-off rows are each level's sign-off run with ``--record``: the bank's at commit 4a28b2d (above), the top's (``make signoff-top THREADS=6 SIGNOFF_FLAGS=--record`` with the bank's run, the layouts and the views taken as made, at commit bc5e53d, runs/signoff_tsn_top_c2_record.txt), which gives SIGNOFF OPEN with 28 checks passed and only the IR check open, on its ``tool:`` row (5.66% VDD in u_bank3 and 5.97% VSS in u_bank1, against 5.64% and 5.96% on C1), and wrote the top's figures to runs/signoff.csv. Their area is the logic-cell area of ``make targets``. The own checks (``make signoff-checks THREADS=6`` at commit 5af986d) pass but ``boundary-clock``, which stays open in the pending list. The picture of C2's routed top is runs/tsn_top_route_c2.png. The C2 bank ECO row is ``make eco-bank THREADS=8`` on C2's final bank, in two sessions: the first ran the ECO's first session, its first full route and rounds 1 and 2 with their full routes (about 2 hours each beside the top's runs), and ended with the session; the second, on the same inputs, resumed at round 3 on round 2's full route, through ``flow/rounds.sh``'s resume, repaired one net, routed every signal net again and met the revision's targets at its fourth check: setup +9.8 ps at SS and hold +9.5 ps at FF with 10 ps of hold uncertainty on the flow's extraction, no pin over 110 ps (worst 97.6 ps), 260 of 56,255 base cells moved and 5.59% of the cell area in hold buffers; its area is the ECO report's cell area. Its sign-off run (``make signoff-bank-eco THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` at commit ada98fa, runs/signoff_tsn_bank-eco_c2_record.txt) gives SIGNOFF PASS with 29 checks passed and read the same setup, hold (+19.8 ps at SS) and worst slew; it wrote the revision bank's figures to runs/signoff.csv. The top's ECO on it had not finished when C2's build folder was lost (below).

C3 is ``make -j2 eco-top THREADS=8`` from an empty build folder at commit 1d9665c, whose stage inputs equal those of C2's finished stages, made because the machine that held C2's build folder was replaced and the folder was lost with it. Its bank repeated C2's figures at every stage through the post-route repair (49,435 synthesized cells), its detailed route in 29 minutes and its post-route repair in 50, where C2 took 123 and 130. Its top repeated C2's placement, tree and global route figures and parted from C2 at the detailed route (setup +2.9 ps and hold +5.5 ps at FF, against +3.2 and +5.7 ps), so C2's top is not repeated from its detailed route on. The top's post-route repair read setup +25.1 ps and hold +25.5 ps at SS and +11.5 ps at FF, with 2 pins over the repair's slew margin. Its rounds row is the second check: the first found 24 pins over the rounds' margin (worst 197.1 ps) and the second 1 (137.5 ps). The bank ECO row is its first check on the first full route after the ECO's first session (2,299 slew, 8 setup and 1,568 hold cells added, no router violation left): setup -10.9 ps and hold +9.3 ps at FF with 10 ps, 62 pins over the rounds' margin (worst 130.2 ps). The machine was replaced again while the top's second round and the bank ECO's first round were in their full routes, and C3's build folder was lost.

C4 is ``make -j2 eco-top THREADS=8`` from an empty build folder at commit 33e01c7, made because C3's build folder was lost with its machine as well. Its bank repeated C2's and C3's figures at every stage through the post-route repair, its detailed route and its post-route repair in 55 minutes each. Its top repeated their placement, tree and global route figures and parted from both at the detailed route: setup -5.0 ps at SS (TNS -7.7 ps) and hold +7.4 ps at FF, against +3.2 and +5.7 ps on C2 and +2.9 and +5.5 ps on C3. Three builds of the top's detailed route on the same inputs at 8 threads have so given three results. The post-route repair read setup +26.7 ps and hold +24.4 ps at SS and +9.2 ps at FF, with 12 pins over the repair's slew margin. Its rounds row is the third check, which met the rounds' margin after two rounds that each routed every signal net again: the first check found 18 pins over the margin (worst 187.9 ps), setup +16.6 ps and hold +10.6 ps, the second 1 pin (135.1 ps), setup +13.6 ps and hold +10.5 ps, and the third none, setup +16.5 ps at SS and hold +10.0 ps at FF, the worst slew 133.1 ps. Its bank ECO repeated C3's first session (2,299 slew, 8 setup and 1,568 hold cells) and C3's first check (62 pins over the rounds' margin, worst 130.2 ps, setup -10.9 ps and hold +9.3 ps at FF with 10 ps). Its row is the second check, after round 1 repaired 11 nets and every signal net was routed again: 26 pins over the rounds' margin, none over the revision's 110 ps (worst 102.2 ps), setup +14.2 ps and hold +9.4 ps at FF with 10 ps. The picture of C4's routed top is runs/tsn_top_route_c4.png, drawn by ``flow/picture.tcl`` on its final database. When these rows were written the bank ECO was in its second round's full route, and the top's ECO, which waits for it, had not started.

The synthesis runs that set ``CMP_BYTES`` are recorded under Synthesis and the compare width.
