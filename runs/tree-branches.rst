..
   -----------------------------------------------------------------------------
   tree-branches.rst : runs Q1 to Q6, the core_clk tree and idle power
   -----------------------------------------------------------------------------

==================================================================
Runs Q1 to Q6: tree by branches, gated control, Vt recovery
==================================================================

Release 1.0 (run R6) missed four targets on its final layout at SS: core_clk
insertion delay 376.5 ps (350), skew 97.9 ps (80), clock-tree slew 135.6 ps
(100) and idle power 19.88% of the solve power (14%). The runs below took
the flow of release 1.0 and changed it at the causes that R6's reports
showed. All ran with 8 threads from the same RTL; Q2 to Q6 share Q1's
synthesis and placement.

1 Causes in run R6
==================

Idle power. The breakdown of R6's idle window at SS by cell class (``make
power-breakdown``) gave 2,088 uW of standard-cell power:

==================================================  ==========
Class (idle window, SS, run R6)                     Power
==================================================  ==========
Leakage, SLVT logic (2,884 cells after recovery)    298 uW
Leakage, LVT registers (8,935)                      236 uW
Leakage, clock gates (517, SLVT)                    163 uW
Clock pins of the 310 ungated flops of u_control    334 uW
23 leaf buffers of those flops                      320 uW
Balance, SRAM, pad, top and trunk buffers           530 uW
==================================================  ==========

Of the 310 ungated flops, 282 were registers whose synchronous reset
overrides their load (``if (rst) ... else if (load) ...``), which Yosys maps
to ``$_SDFFE_`` cells. ``clockgate`` gates ``$_DFFE_`` cells only, so these
kept a free-running clock, and so did 11 registers whose load covers their
reset (``$_SDFFCE_``).

Insertion delay. The latest register, u_weight.histogram[21][9], arrived at
329.0 ps at the tree stage and at 376.5 ps on the final layout. A trace of
its clock path (placement estimate against extraction) put every stage of
the extracted path within 14 ps below to 2 ps above the estimate, and the
difference in two pads that the route stage's round on the global routes
had added ahead of its top buffer and its leaf gate (about 73 ps). That
round read the tree 25.7 ps later than the placement estimate (target 385.4
against 359.7 ps) and added 177 pads.

Slew. The 135.6 ps edge was at a pad ahead of a balance buffer: the balance
groups of R6 took up to 20 loads within 300 um, and one BUFx12f drove 15
pads up to 109 um away.

2 Changes
=========

=====  ==================================================================
Run    Change on top of the run before
=====  ==================================================================
Q1     Synthesis folds the reset into the load condition of the registers
       of nuc_control and nuc_apb_bridge (``flow/reset_gate_map.v``,
       293 and 28 registers), so that clockgate gates them; recovery tries
       an LVT twin where the RVT one fails; balance groups within 100 um;
       pads rounded to the nearest pad (``CTS_PAD_NEAREST``); SRAM
       advance 20 ps. R3's tree otherwise.
Q2     A unit gate whose drivers spread beyond 80 um gets a copy for each
       group of them (``CTS_GATE_COPIES``), so that no gate has more than
       one driver level below its own driver; the root drives four branch
       buffers, each over a quarter of the loads (``CTS_ROOT_BRANCHES``);
       BUFx12f SRAM buffers.
Q3     Q2 without the two single balance buffers after each balance group
       (``CTS_BALANCE_SINGLES`` 0) and without the pad round on the global
       routes (``ROUTE_CLOCK_PADS`` 0).
Q4     Q3's routed layout through an ECO with one free site on each side of
       its new cells (``ECO_PADDING``) and a route that is run again on the
       nets of any violation.
Q5     Q2's settings with Q4's ECO, registers recovered to RVT
       (``RECOVER_FLOPS``) and a recovery margin of 5 ps.
Q6     Q3's tree with the pad round on the global routes, and Q5's ECO and
       recovery.
R7     Q6's flow from an empty build, with the fix-up of section 5 and the
       constraints read after the extraction (section 6).
=====  ==================================================================

3 The tree
==========

Q1, at the tree stage (placement estimate, SS), was worse than R6: its
latest unpadded register (u_pixel_path.buffer_memory[3][21]) reached 376.3
ps. Its path showed two slow stages:

.. code-block:: text

   ctree_core_clk_top_161            BUFx24   in   90.5   ( 100,  79)   root
   ctree_core_clk_top_160            BUFx24   in  148.0   ( 131,  93)
   u_pixel_path.u_clock_gate.u_icg   ICGx4    in  190.0   ( 151,  88)
   ctree_core_clk_driver_43          BUFx24   in  211.9   ( 151,  88)
   ctree_core_clk_driver_42          BUFx16f  in  246.3   ( 200,  84)
   ctree_core_clk_driver_38          BUFx16f  in  285.3   ( 202, 100)
   _79589__clone_3                   ICGx5    in  326.8   ( 207, 103)

The root drove 12 loads, most of them pads ahead of early subtrees, spread
up to 115 um from it, and took 57.5 ps; two of those pads had the 111.8 and
109.5 ps edges. The unit gate of u_pixel_path sat at the centre of all its
leaves, and its east leaves hung 50 um away below two driver levels. Q2 took
both at their cause: gate copies at the centre of each group of drivers, and
four branch buffers between the root and the gates. With the gate copies
alone (a trial on Q1's placement, before the branch buffers), the root
stage took 70 ps, since it then drove the copies' top groups too, and the
target stayed at 377.6 ps. The same path in Q2 went
root 90.2 ps, branch 136.3 ps, gate copy 187.1 ps, clone 290.5 ps.

=========================  ======  ========  ========  ========  ========
Tree stage, SS, estimate   Limit   R6        Q1        Q2        Q3
=========================  ======  ========  ========  ========  ========
Target of the pads                 359.7 ps  376.1 ps  339.5 ps  339.2 ps
Insertion delay, max       350 ps  372.0 ps  387.4 ps  352.8 ps  353.9 ps
Insertion delay, mean              346.5 ps  367.4 ps  331.9 ps  332.6 ps
Skew                       80 ps   65.8 ps   47.0 ps   57.9 ps   56.5 ps
Clock-tree slew, max       100 ps            111.8 ps  94.4 ps   (passes)
Pads                               461       385       246       251
=========================  ======  ========  ========  ========  ========

On the routed layouts, extracted, before the ECO:

=========================  ======  ========  ========
Routed, SS, extracted      Limit   Q2        Q3
=========================  ======  ========  ========
Insertion delay, max       350 ps  340.0 ps  341.5 ps
Insertion delay, mean              315.8 ps  314.5 ps
Earliest sink (an SRAM)            277.0 ps  271.1 ps
Skew                       80 ps   63.0 ps   70.4 ps
Clock-tree slew, max       100 ps  94.4 ps   90.9 ps
Setup WNS, SS                      +13.0 ps  -36.6 ps
Hold WNS, FF                       +3.2 ps   -14.7 ps
=========================  ======  ========  ========

Both trees kept about 12 ps below their tree-stage estimate once extracted.
The pad round on the global routes (Q2, 132 pads against a global-route
target of 365.7 ps) did not raise Q2's insertion delay, against R6's case,
and Q2's routed timing was much the better: Q3's worst setup path ran
inside u_blend from a register at 313.9 ps to one at 267.8 ps, and its
hold misses were on the scan inputs at FF.

4 The ECO of Q3 and Q4
======================

Q3's ECO changed 53 cells and routed 1,093 nets again. Its detailed route
stopped with DRT-1231 on u_pixel_path.buffer_memory[12][58]/SE; the second
attempt, with the wires of the 298 nets around that register cleared,
stopped improving at 1,035 violations (shorts and end-of-line spacing on M2
and M3, near the east edge and around (95, 95) um), and the stage passed
the database on. The stage now counts the violations of each attempt,
routes again the nets that they name, and stops with FLW-0116 where the
last attempt leaves any.

Q4 ran Q3's routed layout through that stage with one free site on each
side of the new cells. No cell within 4 um of the register had changed, and
the route stopped with DRT-1231 on the same pin; the second attempt ended
at 1,071 violations, and the third, with the 666 nets that they named
routed again, at 1,071 once more. The stage stopped with FLW-0116:

.. code-block:: text

   [WARNING FLW-0115] attempt 1: {u_pixel_path.buffer_memory\[12\]\[58\]$_DFF_P_} without access point, 298 nets around them routed again
   [WARNING FLW-0118] attempt 2: 1071 violations, 666 nets routed again
   [ERROR FLW-0116] detailed route of the ECO left 1071 violations after 3 attempts (see build/eco/drc.rpt)

The cause of the fixed count was not found; the violations did not move
when the nets that they named were routed again. Q2's layout needed an ECO
of 11 cells, whose route was clean.

5 Leakage recovery
==================

The recovery stage swaps Vt on the database of the ECO, with no change to the
wires. With an LVT step after the RVT one, Q2's recovery swapped 4,423 of
6,972 SLVT logic cells (3,436 to RVT, 987 to LVT), and Q3's 4,409 of 6,802
(3,401 and 1,008); standard-cell leakage at SS fell from 0.875 to 0.642 mW
and from 0.864 to 0.633 mW.

Q5 added the registers: 8,438 of 8,935 LVT scan flops took their RVT twins,
with 4,347 logic cells, and leakage fell from 0.875 to 0.451 mW. Its first
attempt, at a margin of 5 ps with no guard, stopped with FLW-0111 at +4.3
ps, since each swap is judged on an incremental update that reads up to
0.7 ps more slack than a full one; each swap now keeps 1 ps more than the
margin, and Q5 then ended at +5.4 ps. Q6's recovery, with the same rules,
read +1.5 ps after its full update against +4.7 ps before, and the fix-up
that undoes the swaps on the failing paths and on their nets found none
there. A trial on Q6's database that swapped every scan flop with 20 ps of
slack on each pin, with no check, read -29.7 ps: a swapped launching flop
drove 17.1 fF with a 273 ps edge and took 194.8 ps from clock to output,
where its per-swap check had passed. The stage now also looks at the clock
net of the capturing register, writes the failing paths of each round to
``recover/failing_paths.rpt``, and where no swapped cell touches them undoes
every register swap once before it goes on (FLW-0121).

In run R7 (Q6's layout) the stage swapped 4,274 SLVT logic cells (3,318 to
RVT, 956 to LVT) and 8,469 registers; the full update read +1.9 ps after
18 swapped cells on the failing path had been undone, the path from
u_blend.offset_capture[64] to offset_sum[4][15] then had no swapped cell on
it, on its nets or on its capturing register's clock net, and the stage
undid the 8,451 register swaps (FLW-0121), which brought setup back to
+4.7 ps. 4,274 logic swaps stand, and standard-cell leakage at SS went from
0.866 to 0.642 mW. A trial on Q6's database in which each register swap had
to keep 10 ps more slack on all its pins (16 ps) swapped 8,278 registers
and ended the same way: +2.0 ps after the first round, then every register
swap undone. The loss does not come from the data paths of the swapped
registers, which points at the clock paths (the RVT clock pin is 3%
lighter, which moves the leaves that drive it); it was not traced. (The summary line of ``recover/swapped.rpt`` gives the leakage
before the undo, 0.447 mW.)

6 Port budgets on the extracted layout
======================================

R7's first sign-off run failed on setup at SS: -7.0 ps from s_axis_tvalid to
u_pixel_path.col_fetch[6], two endpoints, 11.2 ps in all, where the flow's
final timing read +4.7 ps. The SDC sets the input delays from the mean clock
arrival at the registers (``at_mean_arrival``), whose reference register it
chooses on the parasitics of the session when it is read, and an input
delay with a reference pin cannot be replaced. The ECO, recovery and final
sessions read the SDC before their extraction, so the reference register
was chosen without parasitics: u_control.ack_error_q, which arrives at
297.4 ps on Q6's extraction, against 310.7 ps for the sign-off command's
register. The recovery therefore timed every input 13.3 ps more loosely
than sign-off and swapped an OR chain on this path to RVT down to its
margin. Reading the SDC again after the extraction
changed nothing, since the first input delays stayed. Each of the three
stages now reads the SDC once, after its first extraction; on Q6's routed
layout the reference register is then the sign-off command's
(u_solver.g_lane[6].u_lane.dual_queue[0][5]). The final timing figures of
runs Q2 to Q6 come from sessions with the old order and are optimistic on
port paths by as much; with the fix R7's recovery kept the input paths, and
its first sign-off slack failure did not return (section 9).

7 Power
=======

=======================  ========  ========  ========  ========  ========
Idle window, SS          R6        Q2        Q3        Q5        R7
=======================  ========  ========  ========  ========  ========
Idle power               2.088 mW  1.648 mW  1.521 mW  1.459 mW  1.543 mW
Solve power              10.507    10.090    9.923     9.769     9.980
Idle / solve             19.88%    16.33%    15.33%    14.94%    15.46%
Streaming / solve        49.83%    47.07%    46.55%    45.60%    46.66%
=======================  ========  ========  ========  ========  ========

The breakdown of Q3's idle window at SS gave the classes below; the
balance buffers fell from 24 (Q1, 183 uW at the tree stage) to 8 (98.9 uW)
without the single balance buffers.

==================================================  ==========
Class (idle window, SS, run Q3)                     Power
==================================================  ==========
Leakage, LVT registers (8,935)                      236.7 uW
Leakage, SLVT logic (1,985 after recovery)          196.8 uW
Clock gates (553, SLVT), mostly leakage             210.0 uW
SRAM buffers (10, BUFx12f)                          170.4 uW
Root, branch and trunk buffers (7, BUFx24)          175.2 uW
Leaf buffers (66)                                   132.9 uW
Balance buffers (8)                                 98.9 uW
Pads (250)                                          98.9 uW
Clock pins of the ungated and gated-on flops        43.2 uW
==================================================  ==========

The ratio fell from 19.88% (R6) to 15.46% on R7's layout, and to 14.94% on
Q5's, where the registers kept their RVT twins; none reached 14%. What is
left in the idle window is mostly leakage at 100 C and the always-on part of
the tree. The levers not yet run: clock gates at LVT (about -140 uW of
leakage, about +9 ps on every gated branch; R7 has 12.8 ps of insertion
margin), register recovery that holds on R7's layout (its loss there is not
traced), smaller SRAM and branch buffers within the slew limit, and clock
gating of the SRAMs, which is an RTL change.

9 Run R7: release 1.1
=====================

R7 ran ``make gds handoff`` on 8 threads from a clean clone of commit
4745ad3 with an empty build folder. Its recovery stage stopped with
FLW-0111 (+1.5 ps, as in Q6); the clone was moved to 9083e63 and d484d1e
(``flow/recover.tcl`` only), and make ran again from the recovery stage,
whose fallback then held. Its first sign-off run failed on the input path
of section 6; the clone was moved to 38583c3 and 4c1ccb8 (``flow/eco.tcl``,
``flow/recover.tcl``, ``flow/final.tcl``), and make ran again from the ECO,
which changed no cell, as in Q6. Every stage before the one that changed
kept its content stamp, so the build is the one that an empty build of
4c1ccb8 makes, stage by stage; it was not rebuilt from empty at that commit.
The views of R7 were committed (1a05a41), and ``make signoff`` and ``make
release`` ran on the same build at 1a05a41:

.. code-block:: text

   signoff run signoff/pertuis_nuc.toml -j 8 --record --out build/signoff/pertuis_nuc
   SIGNOFF PASS pertuis_nuc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   signoff run signoff/pertuis_nuc.toml -j 8 --release --out build/signoff/release
   SIGNOFF PASS pertuis_nuc: 30 passed; not applicable: frozen, antenna, levels, faults

=================================  ===================  ===================
Figure (sign-off command)          R6 (release 1.0)     R7 (release 1.1)
=================================  ===================  ===================
Setup, func, SS / TT / FF          +6.6 / +162.8 /      +4.7 / +161.8 /
                                   +245.5 ps            +245.8 ps
Setup, shift, SS / TT / FF         +718.3 / +808.6 /    +675.4 / +786.3 /
                                   +858.6 ps            +847.9 ps
Hold, SS / TT / FF                 +6.3 / +7.7 /        +14.4 / +12.0 /
                                   +3.5 ps              +5.5 ps
Power on the workload (TT)         79.85 mW             79.25 mW
Static IR drop                     1.80%                1.80%
Synthesized cells                  47,282               46,705
Placed cells (no taps and fill)    53,762               52,384
=================================  ===================  ===================

The project's checks of R7's ``make signoff``:

=================================  ===================  ===================
Figure (project checks)            R6                   R7
=================================  ===================  ===================
core_clk insertion delay, SS       376.5 ps             337.2 ps
core_clk skew, SS                  97.9 ps              58.4 ps
Clock-tree slew, SS / TT / FF      135.6 / 126.5 /      91.0 / 86.9 / 84.7 ps
                                   122.6 ps
SLVT share                         7.78%                6.00%
Flops behind clock gates           96.04%               99.41%
Idle / solve power, SS (TT)        19.88% (12.35%)      15.46% (7.88%)
Streaming / solve power, SS (TT)   49.83% (44.35%)      46.66% (41.05%)
Hold at FF from inputs / to        +8.7 / +43.6 ps      +9.2 / +37.0 ps
outputs (own STA session)
=================================  ===================  ===================

Every project check of R7's ``make signoff`` passed except the idle power
ratio: starting utilization, four-state reset, the proof of mutant 98, the
clock tree in both modes at SS, TT and FF, the views (GDS fill, LEF pins,
models within 2.0 ps of flat timing at each corner), SLVT share, gated-flop
share and scan shift through all 16 chains. The excerpts are in
``runs/excerpts/r7``.

10 Open
=======

- The idle power ratio at SS is missed (15.46% in R7, best 14.94% in Q5).
- The register recovery lost 2.7 ps on a path with no swapped cell on it,
  its nets or its capturing register's clock net (R7), and the stage undid
  the register swaps as a whole there. The cause was traced after release
  1.1: the swapped registers drove side inputs of the path's cells (run
  record *Runs Q7 to R8*, section 2).
- Run Q4's ECO route stopped at 1,071 violations that routing their nets
  again did not move; the cause is not found. R7 needs no ECO change.
- R7 was not rebuilt from an empty build at its last flow commit; its
  stages are those that such a build makes by make's content stamps
  (section 9).
- The final timing figures of Q2 to Q6 are optimistic on port paths
  (section 6); their tree and power figures are not affected.
