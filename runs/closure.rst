..
   -----------------------------------------------------------------------------
   closure.rst : runs S1 to R3, timing closure, grid and clock pads
   -----------------------------------------------------------------------------

=====================================================
Runs S1 to R3: timing closure, grid, clock-tree pads
=====================================================

Run R2 (run record *Runs C2 to R1*) left setup at -124.3 ps in u_blend, hold at
-9.0 ps, IR drop at 6.4%, 16 scan-enable pins over the slew limit, the rtl
check failing, insertion delay at 413.0 ps and both power ratios over their
limits. Each section below takes one cause, the experiment that decided the
change, and the run that carried it. Figures are at SS in the functional
mode unless stated; slack before the clock tree is with ideal clocks.

1 Blend pipeline (commit 20244ec)
=================================

R2's two failing path groups in u_blend were the table word plus the step
with its saturation (``offset_capture`` to ``offset_new``) and the sum of
the eight new entries (``offset_new`` to ``word_sum_q``). The add is now
registered in stage 3 and saturated in stage 4, and the word is summed in two
halves of four entries in stage 5, which the total adds in stage 6. Table
reads and writes must keep alternate cycles, so the write moved two stages,
to stage 6. The product's bit-0 step is taken with its start, so the blend
phase keeps its length: the bench's frame took 23,083 cycles before and
after, and its 16 items pass bit-exact with the model.

2 Synthesis: ABC without dc2 (commits 173e352, eeb3a59)
=======================================================

ABC's built-in script for ``-constr`` starts with ``dc2``, an area rewriting
that turned the prefix adders of the synthesized netlist back into ripple
chains: R2's worst path ran through 19 MAJ and AO cells of one 19-bit add.
ABC's own delay figure (no wires) and the placed slack of each script, on
the RTL of R2:

=====  ==============================================  ======  =========  ==========  ================
Run    Script                                          -D      ABC gates  ABC delay   Placed WNS, TNS
=====  ==============================================  ======  =========  ==========  ================
S1     built-in (strash, fraig, scorr, dc2, dretime,   750     35,526     798.3 ps    -56.3, -314.5
       dch, nf, buffer, upsize, dnsize)                                               (R1's placement)
S2     S1 at a 650 ps target                           650     35,526     798.3 ps    not placed
S3     S1 with ``&b -d`` after dc2                     750     35,691     748.0 ps    not placed
S4     S3 at 650, 600 and 550 ps                       650     35,691     714.0 ps    -21.1, -108.4
S5     S1 without dc2 and dretime                      750     38,437     747.2 ps    not placed
S6     S5 at 650 ps                                    650     38,437     649.2 ps    -2.5, -4.6
S7     S5 without dch                                  750     47,930     746.6 ps    not placed
S8     S5 with ``&b -d`` ahead of dch                  750     38,113     749.9 ps    not placed
S9     S3 with ``&syn2`` and ``&b -d``                 650     36,103     817.2 ps    not placed
=====  ==============================================  ======  =========  ==========  ================

S6 was taken: 51,320 placed cells with taps against 51,003 for S1, and
0.4% more cell area. With the blend pipeline of section 1 as well, the
worst placed endpoints of R2 (u_blend) left the list; the worst placed path
was then ``u_pixel_path.row_offset`` at -103.5 ps, a buffering miss of the
placement repair that the clock-tree stage repaired (+1.5 ps after it in
run F1).

3 Power grid (commit eeb3a59)
=============================

R2's drop of 6.4% sat at the two north-east SRAMs, 27 um east of the
nearest M9 strap: 2.85 mA crossed a single M6 to M7 via array and 2.66 mA a
single M7 to M8 one on the way. A probe script (not part of the project; it
runs the sign-off's own solver settings and layer resistances on a
database, with R2's SRAM power and the standard-cell power spread evenly)
gave 6.38% on R2's final database, the sign-off's figure, and 6.34% on its
placed one. On the floorplan of the new netlist:

=====  ====================================================  ==========
Run    Grid                                                  Drop
=====  ====================================================  ==========
I1     M7 at 10.8 um, M8 and M9 at 21.6 um (ten M9 pins a    1.74%
       rail, the last over the east column of SRAMs)
I2     M8 and M9 at 21.6 um, M7 at 21.6 um                   3.66%
I3     M7 at 10.8 um, M8 and M9 at 43.2 um                   4.56%
=====  ====================================================  ==========

I1 was taken. The sign-off measured 1.81% (12.7 mV) on run F1.

4 Runs F1 and F2
================

Both run from synthesis with sections 1 to 3, a gate-driver span of 80 um
(experiment X1) and a slew margin of 30% (R2's 16 scan-enable pins over
320 ps).

F1 (commit eeb3a59) repaired hold at a 20 ps margin on the global routes;
F2 (commit 1c84c4d) at 10 ps, with the timing ECO on the extracted routes
and HB4xp67 coarse pads (section 5).

=================================  ======================  ======================
Stage                              F1                      F2
=================================  ======================  ======================
Placement (ideal clocks)           -112.6 ps               -112.6 ps (the same
                                                           netlist and placement)
Clock tree (placement estimate)    +1.5 ps, hold +24.5 ps  +3.1 ps, hold +14.3 ps
Global route, before repair        -45.8 ps                -86.5 ps
Global route, after repair         -1.5 ps, hold +39.1 ps  +0.1 ps, hold +17.9 ps
                                   (SS), +14.2 ps (FF)     (SS), +7.0 ps (FF)
Hold buffers, global-route repair  6,345                   861
Detailed route                     17 min 49 s, 11.0 GB,   0 markers
                                   0 markers
ECO on the extracted routes        off                     -10.7 ps before, 33
                                                           cells changed, 1,250
                                                           nets routed again
                                                           (10 min 15 s), +4.9 ps
                                                           after; hold +4.7 ps FF
Final, extracted (flow)            -0.1 ps, hold +23.6 ps  +4.9 ps, hold +21.2 ps
                                   (SS), +8.1 ps (FF)      (SS), +4.7 ps (FF)
=================================  ======================  ======================

Sign-off of F1 (``signoff run`` whole, without ``--record``): setup -0.07
ps at SS on one endpoint (``u_blend.primal_capture`` to ``u_blend.step``),
every hold check met (SS +21.9 ps, TT +13.9 ps, FF +6.6 ps), IR drop
1.81%, the electrical checks met, and the rtl check still failing (1,088
registers, section 6); everything else passed. Its own checks: insertion
delay 364.3 ps (mean 347.8 ps, skew 74.2 ps), SLVT 14.40%, gated flops
96.04%, scan shift through all 16 chains, power ratios 16.33% idle and
53.21% streaming of 13.41 mW solve power (fail).

F2's sign-off met every setup and hold check and the IR and electrical
checks; its insertion delay was 406.1 ps (skew 71.6 ps), section 5.

5 Clock-tree pads
=================

R2's per-instance power in the workload windows (TT, extracted), by kind of
cell:

=====================  ========  ==========  ========
Cells                  Idle      Streaming   Solve
=====================  ========  ==========  ========
1,170 BUFx4f pads      0.734     2.102       1.222
Registers              0.431     2.227       3.572
Leaf buffers           0.322     0.430       0.922
Other tree buffers     0.457     0.851       0.781
Clock gates            0.039     0.753       0.386
Logic and hold cells   0.133     0.991       6.159
Total (mW)             2.116     7.355       13.042
=====================  ========  ==========  ========

The pads alone put idle power over its limit. By the SS Liberty an
HB1xp67 gives a BUFx4f's 15 to 20 ps for about a fifth of its internal
energy and a third of its input capacitance, and an HB4xp67 about 45 ps.

F2 used HB4xp67 coarse pads at an assumed 45 ps and BUFx4f for the rest. In
place an HB4xp67 gave 63.2 ps, and since each round aimed at the latest
register, the pads that overshot raised the next round's target: 365.8,
397.1 and 395.9 ps over the three rounds, 435.6 ps on the global routes,
406.1 ps on the final layout. The padding was then changed (commit 9635b28)
to aim at the latest register whose clock path has no pad, to take pads off
chains that arrive more than half the window late, and to end the tree
stage with a round that only takes pads off; the fine pads became HB1xp67.
Tree stage alone, placement estimate, on F1's placed netlist (C5, C6) and on
the netlist of section 6 (C7):

=====  ===============================  ==========  ==========  =====================
Run    Pads                             Latest      Mean        Pads in the tree
=====  ===============================  ==========  ==========  =====================
F1     BUFx4f at 18 ps                  368.6 ps    352.2 ps    about 1,000
C8     none (the natural tree)          364.6 ps    315.4 ps    0
C5     HB1xp67 at 22, HB4xp67 at 63 ps  382.9 ps    358.5 ps    790 and 29
C6     HB1xp67 at 30, HB4xp67 at 66 ps  381.3 ps    359.2 ps    575 and 20
C7     C6 with the last trim round      372.0 ps    344.6 ps    461 in all
=====  ===============================  ==========  ==========  =====================

C8 shows the limit of the tree as built: its latest register, in
u_pixel_path below two driver levels and a clone, arrives at 364.6 ps on
the placement estimate, and padding can only add to that. The routed
insertion delay of F1 (364.3 ps) came 4 ps under its tree-stage figure.

6 rtl check: register names (commit 671a5f3)
============================================

The rtl check of F1, on a fresh synthesis, still reported 1,088 registers,
five apb_prdata bits and 268 SRAM inputs as different. Synthesis merged each
unpacked array (``write_even [2]`` of 64 bits, say) into one wide memory
word, so that element e, bit b came out as ``write_even[0][e*64+b]``; the
check paired these with RTL registers of other elements. ``memory_collect``
and ``memory_map`` ahead of ``synth`` keep ``[e][b]``. On a placed database
of that netlist (experiment W1, ``signoff run --only rtl`` on the placed
stage) the rtl check passed: all 103 outputs and 1,512 SRAM inputs and the
clocks and resets of all 8,978 registers proved equal to the RTL, 8,944 of
9,030 register next states proved, and the other 86 compare points
(multiplier registers of u_weight) showed no difference in the check's 64
random runs of 20,000 cycles.

7 Run R3 (commit f20f088's flow, from synthesis)
================================================

R3 is ``make signoff`` from an empty build folder with sections 1 to 6:
the blend pipeline, ABC without dc2, the register names of section 6, the
grid of section 3, HB1xp67 and HB4xp67 pads aimed at the latest unpadded
register, hold repaired at 10 ps on the global routes and the ECO on the
extracted routes. Its stages:

========================  ==================================================
Stage                     Result
========================  ==================================================
Synthesis                 47,282 cells (44,899 logic cells by the sign-off's
                          count)
Outline                   core 219.240 x 156.600 um, die 223.560 x
                          160.920 um (35,975.3 um2), 53.00% starting
                          utilization
Clock tree                the same as experiment C7: latest register 372.0
                          ps, setup +0.6 ps, hold +10.8 ps SS and +6.5 ps FF
                          (placement estimate)
Global route              no overflow, 559,880 um; pads on the global
                          routes: target 385.4 ps, 177 added, 31 taken off;
                          -73.7 ps (TNS -3,743 ps) before repair, +0.1 ps
                          after, hold +12.4 ps SS and +5.7 ps FF, 57 hold
                          buffers; 4 min 25 s
Detailed route            17 min 25 s, 10.8 GB, no marker
ECO                       -29.4 ps (TNS -150 ps) on the extracted routes;
                          8 cells changed (3 hold buffers), 308 nets routed
                          again, no marker; +5.1 ps after; 9 min 48 s
Final, extracted (flow)   setup +5.1 ps SS, hold +6.3 ps SS and +3.7 ps FF
========================  ==================================================

Sign-off (``signoff run`` whole, both modes, every corner, ``--record``):
every check passed except the four rows of the pending list that no
longer failed (slack, electrical, ir, rtl), which the command fails until
they are removed. Setup slack +5.1 ps (func SS), +166.4 ps (TT), +247.5 ps
(FF), shift +718.3 ps (SS); hold +6.3 ps (SS), +7.7 ps (TT), +3.7 ps (FF) in
both modes. IR drop 1.80% (12.6 mV). Power 79.93 mW on the workload, 74.33
mW of it the SRAMs. DRC: no marker on the 258 rules of the deck over the
windows it samples; LVS passes (metal and vias traced to the cells' pins,
SRAMs black boxes); routing: no marker. Coverage 99.6% of lines and 99.0%
of branches; mutants 29 of 30 and 19 of 20 caught, survivors 8 (section 8)
and 98 (``pixel_valid`` stuck at 1 in the load of ``hold_last``, which by
reading of the RTL changes no output). rtl: every output, register and SRAM
input proved equal, 86 points on random runs. Its figures are the
``runs/signoff.csv`` of commit 0a7629b's tree.

The project's checks on R3's final layout:

=========================  ============  ==============================
Check                      Limit         R3
=========================  ============  ==============================
Starting utilization       53%           53.00%, pass
Four-state reset           no X          pass
Insertion delay, max       350 ps        376.5 ps (u_weight), fail
Insertion delay, mean                    339.0 ps
Skew                       80 ps         97.9 ps (SRAM u_row_sum at
                                         278.6 ps), fail
SLVT share                 25%           14.64%, pass
Gated flops                90%           96.04%, pass
Scan shift, 16 chains      no mismatch   pass
Idle / solve power         14%           12.64% (1.530 of 12.102 mW),
                                         pass
Streaming / solve power    50%           44.22% (5.352 mW), pass
=========================  ============  ==============================

The pads took the power ratios under their limits, as section 5 estimated
(about 0.6 mW less idle power and 1.8 mW less streaming power), but the SRAM
clock pins arrived 54 to 60 ps ahead of the mean register, 14 to 20 ps more
than the 40 ps advance, and skew went over its limit. The SRAM inputs had at
least 65.2 ps of hold slack and the SRAM outputs at least 344.5 ps of setup
slack at SS, so run R4 cut the advance to 10 ps (section 9).

8 Bench: a negative table mean (commit 8047372)
===============================================

Survivor 8 of the mutant draw (F2 and R3) inverts bit 5 of the constant in
the negative saturation of one stored table mean: none of the bench's runs
stores a negative mean in that table, since the blend keeps the tables
centred (the extremes and registers runs store one only in the row table of
sensor 0). The smallest run now fills its sensor's tables with -300
(columns) and -200 (rows), runs a frame without iterations, which must store
those means (MEAN_COL and MEAN_ROW), and a second, which must leave the
tables and means at zero. The sign-off's own mutated netlist of R3, built
with this bench and run with mutant 8 on, fails the smallest run on the
column mean (0xffff8000 read, 0xfffffed4 expected), while extremes and
registers still pass with it; with no mutant on, all 16 bench items pass.

9 Run R4 (commit 13189a8's flow, from the clock tree)
=====================================================

R4 is R3 with the outline fixed (its floorplan came out byte for byte
R3's, so the grid and placement stages did not run again) and the SRAM
clock advance cut from 40 to 10 ps. Clock tree: the same pad rounds as R3's
to within a pad. Global route: no overflow; pads on the global routes aimed
at 387.7 ps (170 added, 41 taken off); after repair -8.4 ps (TNS -30.8 ps),
hold -0.7 ps at SS and +4.0 ps at FF. Detailed route: 16 min 54 s, 10.8 GB,
no marker. On the extracted routes: setup -33.2 ps (TNS -393.8 ps, 27
endpoints, u_solver lane adders), hold -3.5 ps (SS) and -2.5 ps (FF).

The ECO repaired hold with 10 buffers, and its setup repair then stopped
the session with RSZ-0074: the resizer built the tree of net8698 (the
output of placement buffer place8719, 22 pins) from the route stage's
global routes, which reached only one of its pins. Six variants of the
stage met the same error at the same net:

======================================================  ==================
ECO variant (commit)                                    Result
======================================================  ==================
as in R3 (f20f088)                                      RSZ-0074
incremental route closed and reopened after hold        RSZ-0074
repair (c83178e)
no global route in the session, placement estimate      RSZ-0074
for changed nets, full global route after (56cdb05)
guides cleared from the database ahead of repair        RSZ-0074
(4faa412)
setup repair without buffering (dd9c97a)                RSZ-0074
Tcl catch, then dont_touch on the net (2509ff4)         RSZ-0074, not
                                                        caught
net and its cells dont_touch from a setting (4068897)   RSZ-0074
======================================================  ==================

R4 therefore has no final layout, and its skew was not measured. The flow
went back to R3's tree and ECO (commit 9231865), with the fixed outline,
which writes R3's floorplan.

10 Run R5 (commit 9231865's flow, at affd55a)
=============================================

R5 is ``make signoff`` on the flow of commit 9231865: R3's, with the
outline fixed at R3's figures. Its floorplan was R3's byte for byte (the
grid and placement stages did not run again), and every stage from the
clock tree on gave R3's figures: pads, repair on the global routes (+0.1
ps, hold +12.4 and +5.7 ps), final timing (+5.1 ps; hold +6.3 ps SS, +3.7 ps
FF), insertion delay 376.5 ps, skew 97.9 ps, power ratios 12.64% and
44.22%, and the same layout picture. Its sign-off run, with the pending
list of affd55a, ended with SIGNOFF PASS: 28 checks passed (mutants 30 of
30 and 19 of 20, survivor 98 alone; rtl 7 of 7; drc, lvs, slack, ir,
electrical and the rest), 6 not applicable. The verdicts are in
``runs/excerpts/r5``.

Excerpts of R3's reports (clock tree, power ratios, final timing, the
verdict of every check, and the paths of least setup and hold slack) are
in ``runs/excerpts/r3``, and its layout picture is
``runs/images/final_r3.png``.
