..
   -----------------------------------------------------------------------------
   power-ss.rst : power ratios at SS, leakage recovery and ungated flops
   -----------------------------------------------------------------------------

=====================================
Power ratios at the targets' corner
=====================================

The two power targets of the block (idle at most 14% and streaming with the
solver idle at most 50% of the power during a solve) are stated at the SS
corner, 0.63 V and 100 C. Run R3's figures were computed with the TT views.
The check now judges both ratios at SS with the SS parasitics and reports
TT beside them. On R5's final layout (the same as R3's) both ratios fail at
SS.

1 R5 at SS
==========

The figures below come from ``make check-power-ratios`` on R5's final
database, with the testbench activity of the three windows.

=======  ==========  ==========  ==========  ===========  ===========
Corner   Idle        Streaming   Solve       Idle/solve   Stream/solve
=======  ==========  ==========  ==========  ===========  ===========
SS       2.432 mW    5.589 mW    10.984 mW   22.14%       50.89%
TT       1.530 mW    5.352 mW    12.102 mW   12.64%       44.22%
=======  ==========  ==========  ==========  ===========  ===========

Dynamic power falls by about 0.83 from TT to SS, while leakage rises about
seven times at 100 C, so the idle window, which is mostly clock and
leakage, grows against the solve. A breakdown of the idle window at SS by
cell class gave the causes below.

============================================  ==========
Class (idle, SS)                              Power
============================================  ==========
Always-on clock tree (leaf 0.363, SRAM        0.898 mW
buffers 0.138, pads 0.140, balance 0.117,
top 0.098, trunk 0.042)
SLVT logic, 6,572 cells, leakage only         0.650 mW
Ungated flops of u_control, 310               0.332 mW
Leakage of the 8,581 gated LVT registers      0.229 mW
Clock gates, 517 SLVT (0.163 leakage)         0.180 mW
RVT logic, 36,870 cells, leakage only         0.076 mW
============================================  ==========

An SLVT logic cell leaks about 99 nW at SS against about 2 nW for its RVT
twin, so the 15% of the logic that repair had made SLVT gave nearly all of
the idle excess over the target's share of leakage.

2 Leakage recovery
==================

The recover stage (``flow/recover.tcl``, between the ECO and the final
stage) swaps SLVT logic cells to their RVT twins where setup at SS keeps
10 ps. On R5's database it swapped 3,688 of 6,521 candidates in 6 minutes.

==========================================  ==========  ==============
Quantity                                    R5          R5 recovered
==========================================  ==========  ==============
Idle / solve at SS                          22.14%      19.88%
Streaming / solve at SS                     50.89%      49.83%
Idle / solve at TT                          12.64%      12.35%
Streaming / solve at TT                     44.22%      44.35%
Standard-cell leakage, idle window, SS      1.249 mW    0.905 mW
SLVT logic cells                            6,572       2,884
SLVT share of cells                         14.64%      7.78%
Setup WNS at SS, func                       +5.1 ps     +6.6 ps
Hold WNS at FF, func                        +3.7 ps     +3.5 ps
==========================================  ==========  ==============

A margin of 0 ps stopped the stage at -0.6 ps, since its check of each swap
is about 0.6 ps optimistic; a copy with every swap forced read -390.4 ps and
was stopped too. The hold at FF fell by 0.2 ps because RVT inputs load a
flop output slightly less. The streaming ratio passes after the recovery;
the idle ratio does not.

3 Ungated flops
===============

Every solver lane, the weight unit and the pixel path are behind their
gates. The flops that the clock reaches in the idle window are 310 in
u_control and four in u_core_reset on core_clk, and 40 in the APB bridge
and its reset on apb_clk. Synthesis gates a group of at least four flops
with a common enable, but not one whose synchronous reset overrides its
enable, because gating its clock would block the reset. ``word_q`` (128
flops, whose clear overrides the capture) and the register file (133
flops, whose reset overrides the write) are built that way; the rest are
control bits loaded on every cycle.

The patch ``runs/patches/nuc_control_gating.patch`` makes the reset and the
clear part of each load condition. Yosys proves the patched module equal to
the original (``equiv_simple -seq 5`` and ``equiv_induct``: 1,231 of 1,231
points), and a copy with one reset value changed fails the same proof. With
it, clockgate converts 335 flops of nuc_control instead of 74, behind ten
more gates, and the estimated saving is about 0.27 mW in every window
(261 flops at about 1.05 uW of clock-pin power each at SS). The patch is
not applied: the RTL is frozen, and the change was not synthesized or run
through the flow in this round.

4 Outlook
=========

The estimates below add the patch and an LVT clock tree to the measured
recovery. They are estimates, not runs.

=========================================  ============  ============
Step                                       Idle/solve    Stream/solve
=========================================  ============  ============
Leakage recovery (measured on R5)          19.88%        49.83%
and the u_control patch (estimate)         about 17.8%   about 48.5%
and the tree and gates at LVT (estimate)   about 15.7%   about 47%
=========================================  ============  ============

About 0.2 mW more of always-on power must go to reach 14%. The always-on
clock tree still draws about 0.82 mW in the idle window at SS after the
recovery. The regional tree of run C1 drew more, not less (run record
*Clock tree by regions*, section 6), so a tree with fewer always-on stages
and smaller repeaters is the lever left.

5 After release 1.0
===================

The patch of section 3 was not applied. Synthesis now does the same for
the registers of nuc_control and nuc_apb_bridge, with the RTL unchanged: a
register whose synchronous reset overrides its load, or sits inside it,
becomes an enable flop with the reset in its load condition before
``clockgate`` runs (``flow/reset_gate_map.v``). In run Q1 this applied to
293 and 28 registers, and the flops on the ungated part of core_clk fell
from 314 to 40. The LVT step of the leakage recovery, the register recovery
and the tree of release 1.1, with their power figures, are in the run
record *Runs Q1 to Q6*.

6 Release 1.2
=============

The register recovery now holds (its loss in R7 came through the side
inputs of the cells that the swapped registers drive), and the early leaf
gates take LVT in place of pads. Run R8's idle power at SS is 12.58% of its
solve power and its streaming power 43.64%; both targets are met. The
causes, the trials and the figures by class are in the run record *Runs Q7
to R8*.
