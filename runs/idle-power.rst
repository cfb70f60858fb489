..
   -----------------------------------------------------------------------------
   idle-power.rst : runs Q7 to R8, idle power at SS
   -----------------------------------------------------------------------------

==========================================================
Runs Q7 to R8: register recovery and LVT leaf gates
==========================================================

Release 1.1 (run R7) met every target but one: the idle power of the
standard cells at SS was 15.46% of their power during a solve, against a
target of 14%. The runs below took R7's flow and changed it where R7's
reports showed the cause. All ran on 8 threads from the frozen RTL. Q7 and
Q9 start from R7's synthesis and placement, which R8 made again from an
empty build, stage for stage equal; Q8 starts from R7's ECO database.

1 Where R7's idle power went
============================

``make power-breakdown STAGE=final WINDOW=idle`` on R7's final layout (SS
views, extracted parasitics, the bench's idle window), in uW:

==================================================  ======  ========  ========
Class (idle window, SS, run R7)                     Cells   Leakage   Total
==================================================  ======  ========  ========
Registers, LVT                                      8,935   236.7     280.0
Logic, SLVT                                         2,124   211.2     211.2
Leaf gates and copies, ICGx5 SLVT                   531     168.2     189.5
SRAM clock buffers, BUFx12f SLVT                    10      2.5       170.0
Top, trunk and branch buffers, BUFx24 SLVT          7       3.1       175.0
Leaf buffers, BUFx16f SLVT                          66      43.8      132.8
Pads, HB1xp67 and HB4xp67 SLVT                      310     8.9       107.2
Balance buffers, BUFx12f SLVT                       8       2.0       99.0
Logic, RVT and LVT                                  40,213  97.3      97.3
Drivers below the unit gates, SLVT                  62      51.0      51.0
Unit gates, ICGx4 SLVT                              22      6.4       20.5
apb_clk tree and test-enable tree                   85      2.0       9.3
All standard cells                                          832.9     1,542.8
==================================================  ======  ========  ========

Leakage at 100 C was more than half of it. The leakage recovery had swapped
8,469 of the 8,935 registers to RVT, but it then undid every register swap
(FLW-0121): the full timing update read +1.9 ps on
u_blend.offset_capture[64] to offset_sum[4][15], against +4.7 ps before,
with no swapped cell on the path, its nets or its capturing register's
clock net.

2 The loss traced
=================

On R7's ECO database, in one STA session at SS with the stage's own
extraction:

==============================================================  ==========
Change                                                          Slack
==============================================================  ==========
None                                                            +4.71 ps
The 19 registers at side inputs of the path's cells to RVT      +1.92 ps
Every register to RVT, the path's own two included              -31.12 ps
==============================================================  ==========

The side inputs of the path's adder cells (MAJx2, OA21, AO21, OAI21, ...)
come from registers such as u_blend.step[4][6], whose output edge is 208.6
ps at SS. The timer passes on at each cell output the slowest edge of any of
its inputs, so an RVT register at a side input slows the output edge, and
every later stage of the path, though the path itself does not pass through
that register. The clock arrival at the two registers moved by less than
0.5 ps. The stage checked each swap on the paths through the swapped cell
and on the drivers of its inputs only, and its rounds looked only at the
nets of a failing path.

3 The fix, and run Q8
=====================

``flow/recover.tcl`` now also keeps, for each swap, the slack of the
outputs of every cell that the swapped cell drives (none may fall below
the lesser of the margin and its slack before), and its rounds take back
the swaps that drive any input
of a cell on a failing path. Run Q8 ran the new stage on R7's ECO database
and R7's final stage after it:

.. code-block:: text

   [INFO FLW-0110] 4275 of 6866 SL logic cells swapped (3319 to R, 956 to L), 8457 of 8935 L registers to R, 15325 candidates in all, standard-cell leakage at SS 0.866 to 0.447 mW
   [INFO FLW-0119] round 1: 72 swapped cells on paths below 4.7 ps took their cells back, setup WNS 4.7 ps
   [INFO FLW-0120] 72 swaps undone, 12660 stand, standard-cell leakage at SS 0.449 mW

=================================  ================  ================
Figure                             R7                Q8
=================================  ================  ================
Registers at RVT                   0                 8,386
Standard-cell leakage, idle, SS    832.9 uW          642.4 uW
Idle power, SS                     1.543 mW          1.350 mW
Solve power, SS                    9.980 mW          9.653 mW
Idle / solve, SS (TT)              15.46% (7.88%)    13.98% (7.76%)
Streaming / solve, SS (TT)         46.66% (41.05%)   45.14% (40.61%)
Setup WNS, SS (flow)               +4.7 ps           +4.7 ps
Hold WNS, SS / FF (flow)           +14.4 / +5.5 ps   +27.0 / +7.0 ps
core_clk insertion delay           337.2 ps          337.2 ps
core_clk mean                      310.9 ps          310.6 ps
core_clk skew                      58.4 ps           58.4 ps
=================================  ================  ================

The slower clock-to-output of the RVT registers gave hold 1.5 ps more at FF.
Q8 meets the idle target by 0.02 points, which no layout change could be
trusted to keep, so the leaf gates were taken on next.

4 Leaf gates at LVT: runs Q7 and Q9
===================================

A leaf gate or copy (ICGx5) at SLVT leaked about 317 nW in R7's idle window,
its LVT twin about a sixth of that. Swapping all 553 gates of R7's final
layout to LVT in an STA session cut leakage by 142 uW but raised the latest
register from 337.2 to 350.2 ps and skew from 58.4 to 71.5 ps, and left
setup at -3.5 ps; at RVT, 376.3 ps and 97.8 ps.

Run Q7 built the tree with every copy at LVT (``CTS_CLONE_CELL``) and ran to
the final layout with the recovery of section 3. Its pads aimed at 349.7 ps
at the tree stage against R7's 339.2 ps, its setup after the ECO was
+0.4 ps, and on the final layout its latest register was at 355.8 ps
(u_blend.offset_new[0][6]), over the 350 ps target: every branch, the
latest too, took the slower copy, and the tree's mean at the tree stage
moved from 332.6 to 341.3 ps. Its idle power at SS was
1.235 mW, 12.89% of its 9.578 mW solve power (TT 7.62%), with skew 60.0 ps,
setup +0.9 ps at SS and hold +7.6 ps at FF (flow's final timing).

Run Q9 gave the slower gate only where it stands in for pads: at the tree
stage, before the first pad round, a leaf gate takes the LVT ICGx5 where
its latest register, after the swap, stays at least half the pad window
(7.5 ps) ahead of the latest register of core_clk, earliest branches first
(``CTS_SLOW_CLONE_CELL``; ``ptree::slow_leaf_gates``). The latest branches
keep SLVT gates, so the target hardly moves, and the early ones are slowed
by the gate where they were padded before.

.. code-block:: text

   core_clk   slow gates: 498 of 527 leaf gates to ICGx5_ASAP7_75t_L, target 345.2 ps, limit 337.7 ps, latest 339.4 ps after (parasitics -placement)

The figure after the swaps (339.4 ps) is read without part of the wires:
a master swap drops the estimated parasitics of the gate's own nets, and
the stage does not estimate them again, so the check after each swap reads
the gate's registers early. On R8's tree database a leaf gate swapped in a
probe read 0.8 to 9.3 ps earlier after a swap and a swap back, and its own
figure again after a fresh estimate; on fresh estimates the LVT gate was
4.8 to 6.2 ps slower than the SLVT one at the four gates probed. The first
pad round, on a fresh estimate, found the latest register at 345.9 ps,
0.7 ps later than before the swaps, and aimed its pads there; the pad
rounds then even the tree out as before. The check is thus looser than the
rule that it states; it should estimate the parasitics after each swap.

=============================  ==========  ==========  ==========
Tree stage, placement          R7          Q7          Q9
estimate, SS
=============================  ==========  ==========  ==========
Leaf gates at LVT              0           531         498
Pad target (last round)        339.2 ps    349.7 ps    342.1 ps
Pads added (three rounds)      251         364         298
Latest register                353.9 ps    364.2 ps    354.7 ps
Mean                           332.6 ps    341.3 ps    335.5 ps
Skew                           56.5 ps     71.8 ps     56.7 ps
Setup WNS, SS, after repair    +1.2 ps     +1.0 ps     +3.6 ps
Hold WNS, FF, after repair     +6.4 ps     +4.6 ps     +6.2 ps
=============================  ==========  ==========  ==========

The latest register, mean and skew are ``scripts/check_clock_tree.tcl`` on
each tree database; the slack is the stage's own report. Q9 keeps R7's
tree shape within 3 ps; it adds 47 pads, which drew about 0.35 uW each on
average in R7's idle window, against about 0.27 uW less leakage for each of
the 498 gates.

5 Run R8: release 1.2
=====================

R8 ran ``make gds handoff`` on 8 threads from a clean clone of commit
4a71b21 (the recovery of section 3 and the leaf gates of Q9) with an empty
build folder. Its synthesized netlist and placed database came out equal
to R7's byte for byte, and its tree report equal to Q9's. Its views were committed
(e83767b), and ``make signoff`` ran on the same build at that commit
(no stage ran again), then ``make release``:

.. code-block:: text

   signoff run signoff/pertuis_nuc.toml -j 8 --record --out build/signoff/pertuis_nuc
   SIGNOFF PASS pertuis_nuc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff run signoff/pertuis_nuc.toml -j 8 --release --out build/signoff/release
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pertuis_nuc: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` ended with every project check passed. The tree and the
route stages, and the ECO, which changed no cell:

.. code-block:: text

   core_clk   slow gates: 498 of 527 leaf gates to ICGx5_ASAP7_75t_L, target 345.2 ps, limit 337.7 ps, latest 339.4 ps after (parasitics -placement)
   core_clk   pad: target 358.4 ps (latest register without pads), latest 378.8 ps before, 56 pads added, 4 removed (parasitics -global_routing)
   [INFO FLW-0100] 0 cells added or resized by the ECO
   [INFO FLW-0110] 4314 of 6870 SL logic cells swapped (3351 to R, 963 to L), 8484 of 8935 L registers to R, 15300 candidates in all, standard-cell leakage at SS 0.739 to 0.315 mW

The recovery needed no fix-up round: setup at SS after its full update
stayed above the 5 ps margin (+6.0 ps on the final layout).

=================================  ===================  ===================
Figure (sign-off command)          R7 (release 1.1)     R8 (release 1.2)
=================================  ===================  ===================
Setup, func, SS / TT / FF          +4.7 / +161.8 /      +6.0 / +159.1 /
                                   +245.8 ps            +241.8 ps
Setup, shift, SS / TT / FF         +675.4 / +786.3 /    +604.2 / +739.3 /
                                   +847.9 ps            +812.3 ps
Hold, SS / TT / FF                 +14.4 / +12.0 /      +25.6 / +17.0 /
                                   +5.5 ps              +7.5 ps
Power on the workload (TT)         79.25 mW             79.10 mW
Static IR drop                     1.80%                1.80%
Placed cells (no taps and fill)    52,384               52,974
=================================  ===================  ===================

=================================  ===================  ===================
Figure (project checks)            R7                   R8
=================================  ===================  ===================
core_clk insertion delay, SS       337.2 ps             332.8 ps
core_clk mean, SS                  310.9 ps             312.3 ps
core_clk skew, SS                  58.4 ps              53.7 ps
Clock-tree slew, SS / TT / FF      91.0 / 86.9 /        92.7 / 88.7 /
                                   84.7 ps              86.4 ps
Pads on core_clk                   310                  347
SLVT share                         6.00%                4.93%
Flops behind clock gates           99.41%               99.41%
Idle power, SS (TT)                1.543 mW (0.896)     1.190 mW (0.836)
Solve power, SS (TT)               9.980 mW (11.366)    9.459 mW (11.206)
Idle / solve, SS (TT)              15.46% (7.88%)       12.58% (7.46%)
Streaming / solve, SS (TT)         46.66% (41.05%)      43.64% (40.04%)
Hold at FF from inputs / to        +9.2 / +37.0 ps      +7.5 / +43.5 ps
outputs
=================================  ===================  ===================

The hold figures at the ports come from ``make boundary-report`` (R7's from
the same queries in an STA session before the script existed). R8's idle window at
SS by class (``make power-breakdown``), in uW:

==================================================  ======  ========  ========
Class (idle window, SS, run R8)                     Cells   Leakage   Total
==================================================  ======  ========  ========
Registers, RVT                                      8,484   32.6      73.6
Registers, LVT                                      451     11.3      11.3
Logic, SLVT                                         2,051   201.9     201.9
Leaf gates and copies, ICGx5 LVT                    498     24.8      37.1
Leaf gates and copies, ICGx5 SLVT                   33      10.5      10.7
SRAM clock buffers, BUFx12f SLVT                    10      2.5       169.9
Top, trunk and branch buffers, BUFx24 SLVT          7       3.1       176.3
Leaf buffers, BUFx16f SLVT                          66      43.8      132.4
Pads, HB1xp67 and HB4xp67 SLVT                      347     10.2      99.7
Balance buffers, BUFx12f SLVT                       8       2.0       97.7
Logic, RVT and LVT                                  40,839  99.0      99.0
Drivers below the unit gates, SLVT                  62      51.0      51.0
Unit gates, ICGx4 SLVT                              22      6.4       20.5
apb_clk tree and test-enable tree                   85      2.0       9.3
All standard cells                                          501.0     1,190.3
==================================================  ======  ========  ========

Leakage is now 0.50 of the 1.19 mW; the rest is the always-on part of the
tree, which switches on every cycle: the SRAM clock buffers, the top,
trunk and branch buffers, the leaf buffers of the ungated flops, the
balance buffers and the pads ahead of the unit gates.

The clock tree by unit on the final layout at SS (late rising edge,
derates included, ``make boundary-report``), in ps:

======================  =====  =======  =======  =======
Unit                    Sinks  Min      Mean     Max
======================  =====  =======  =======  =======
u_apb_bridge (apb_clk)  72     109.9    112.4    114.3
u_blend                 1,187  292.1    311.7    329.7
u_control               384    293.3    308.0    328.0
u_core_reset            4      309.5    309.6    309.6
u_offset_tables (SRAM)  2      285.5    301.9    318.2
u_pixel_path            2,363  290.6    313.7    332.8
u_solver                1,302  289.9    312.5    327.5
u_solver lanes 0 to 7   1,377  291.8    314.2    330.5
u_stats                 1,000  279.1    313.1    328.9
u_weight                1,250  290.9    308.3    322.8
======================  =====  =======  =======  =======

6 Open
======

- Run Q4's ECO route stopped at 1,071 violations that routing their nets
  again did not move; the cause is not found. R8 needs no ECO change.
- The tree stage's check of each LVT leaf gate reads its registers without
  the parasitics of the gate's nets (section 4); it should estimate them
  again after each swap.
- The idle ratio keeps 1.42 points below its target, with leakage about
  four tenths of the idle power; the always-on tree (about 0.67 mW in the
  idle window) is the next lever, by clock gating of the SRAMs, which is an
  RTL change.

7 Run R9: a second build from an empty folder
=============================================

R9 ran ``make signoff`` on 8 threads from a clean clone of cc12f29 (the
flow of 4a71b21, the views of R8) with an empty build folder, to see the
release made again in one command. Its synthesized netlist, placed
database, tree database before repair, tree report, scan chain record and
tree-stage log came out equal to R8's, but the tree stage's database did
not: the last ``optimize_mirroring`` of the stage ended at 409,256.3 um of
wire length against R8's 409,256.6 um, from logs that are otherwise equal.
From there the two layouts differ: R9's ECO added one cell (R8's none),
and its flow timing after the ECO read +3.9 ps of setup at SS against
+7.5 ps. The same step, run three times in separate sessions on R8's placed
database, gave the same result each time, so the cause of the difference
is not found.

.. code-block:: text

   signoff run signoff/pertuis_nuc.toml -j 8 --record --out build/signoff/pertuis_nuc
   FAIL  rebuilt      1 of 4 items passed, 0 s
   SIGNOFF FAIL pertuis_nuc (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

   views/pertuis_nuc.lef     pass equals build/handoff/pertuis_nuc.lef
   views/pertuis_nuc_ss.lib  fail 370 entries differ (apb_penable rise constraint -47.54 against -49.96 ps, ...)
   views/pertuis_nuc_tt.lib  fail 330 entries differ
   views/pertuis_nuc_ff.lib  fail 309 entries differ

R9's layout passes every check of the sign-off command but ``rebuilt``:
its LEF abstract equals the committed one, and its three Liberty models do
not, since the committed views are R8's; the arcs of the ports moved by up
to a few ps, which near-zero arcs make large in proportion. R9's sign-off
figures: setup +4.2 / +159.7 / +238.2 ps (func, SS / TT / FF), +588.8 ps
(shift, SS), hold +22.2 / +13.3 / +5.4 ps, power 79.11 mW, IR drop 1.80%,
53,095 placed cells. Every project check of R9's ``make signoff`` passed:
insertion delay 334.9 ps, mean 313.7 ps, skew 57.8 ps, clock slew at most
94.3 ps, the views against R9's own block, SLVT share 4.89%, gated flops
99.41%, scan shift, idle/solve at SS 12.61% (TT 7.50%) and streaming/solve
43.73% (TT 40.13%); ``make signoff`` exited with an error on the rebuilt
check alone.

So ``make signoff`` from an empty build does not reproduce the committed
views: the flow is not repeatable from the tree stage on. Release 1.2
stands on R8, whose ``make signoff`` ran on the build that made its
committed views.

The cause was found afterwards: optimize_mirroring orders its candidates by
the nets' memory addresses, and R8 and R9 parted there by two cells (run
record *Runs R10 to R12*, section 1).
