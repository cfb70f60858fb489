..
   -----------------------------------------------------------------------------
   clock-tree-regions.rst : experiments T1 to T11 on the core_clk tree
   -----------------------------------------------------------------------------

=======================
Clock tree by regions
=======================

Run R3's tree met neither clock target on the final layout at SS: insertion
delay 376.5 ps against 350 ps and skew 97.9 ps against 80 ps. Its latest
unpadded register, in u_pixel_path at the east edge, arrived at 364.6 ps on
the placement estimate, so pads could only add to it. The experiments below
rebuilt the tree of core_clk from the placement of run R5 (the same RTL,
floorplan and placement) and judged each tree at the clock-tree stage, on
placement parasitics at SS, before any detailed route. T3 and T11 were also
routed.

1 Cause
=======

The path of R5's latest register, traced by a probe of the arrival at each
stage, showed where the time went. The trunk ran from the pin to a root at
the centre of the core, two top levels fanned out from there, each unit had
one gate at the centre of its registers, and one to three levels of drivers
carried the clock from that gate back out over the unit's area:

.. code-block:: text

   ctree_core_clk_trunk_169/A    BUFx24   in    5.8  at (  9.2, 158.6)
   ctree_core_clk_top_167/A      BUFx24   in   74.2  at ( 94.9,  83.0)
   ctree_core_clk_top_166/A      BUFx24   in  116.2  at (130.9,  97.1)
   u_pixel_path...u_icg/CLK      ICGx4    in  151.6  at (140.2,  88.7)
   ctree_core_clk_driver_52/A    BUFx24   in  173.2  at (139.4,  88.4)
   ctree_core_clk_driver_50/A    BUFx16f  in  216.6  at ( 91.1, 112.7)
   ctree_core_clk_driver_37/A    BUFx16f  in  274.6  at ( 88.3, 118.1)
   u_pixel_path.pixel_valid/CLK           in  368.2  at ( 85.2, 114.1)

The clock reached the centre, then the gate, then went 50 um back west
through two driver levels. Every stage costs 35 to 45 ps at SS, so the
count of stages on the longest branch sets the insertion delay.

2 Experiments
=============

The table below gives the latest register without pads at the last pad
round (the target of the pads) for each tree, with the change that it
made. Figures are at SS on placement parasitics.

=====  ==================================================================  ========
Run    Tree                                                                Target
=====  ==================================================================  ========
R5     trunk to the centre, top levels, one gate per unit, driver levels   359.7 ps
T1     regions of 80 um, a copy of each unit gate in each region, taps     363.5 ps
       below a root at the centre and one top level
T2     a line of repeaters from the pin to each group of taps, the heads   345.0 ps
       of the eight lines on the port net
T3     T2 with one root buffer beside the pin driving the heads            340.3 ps
T4     T3 with a line to every region tap and regions of 100 um            336.1 ps
T5     T3 with leaf gates cloned for 16 flops instead of 24                355.0 ps
T6     T3 with each gate copy driving at most six leaves itself            335.6 ps
T7     T4 and T6 with ICGx5 gate copies                                    328.6 ps
T8     T6 with ICGx5 gate copies                                           333.4 ps
T9     T7 with pads rounded to the nearest whole pad, BUFx12f SRAM         324.3 ps
       buffers and a 20 ps SRAM advance
T10    T9 with leaf gates cloned for 16 flops                              322.2 ps
T11    T9 with a late pad chain trimmed only towards the target            321.4 ps
=====  ==================================================================  ========

In T1 the root at the centre drove five top buffers spread over the core.
That one stage took 61 ps with a 94 to 119 ps slew, and the lines of T2
went round it. In T2 the eight line heads on the port net loaded the port's
driver, which then took 38.6 ps in place of 6.5 ps. The root buffer of T3
took that back. T5 and T10 show that smaller leaf groups give little: more
clones load the stage above them, and T10's 2 ps cost 90 more clock gates,
so it was not taken.

3 Pads
======

T7 left registers up to 94 ps ahead of the target after padding, with a
skew of 96.1 ps after repair. Two rules of the pad rounds caused it. A
subtree early by more than the 15 ps window always got at least one pad,
so a lack of 8 ps got 30 ps and overshot the target. And a late chain
lost pads from its top whatever their size. In T9 the line to
ctree_core_clk_tap_99 had taken a coarse pad of 66 ps, arrived 10 ps late
in the trim round, and lost the pad, which left its 796 sinks 59 ps early:

.. code-block:: text

   ctree_core_clk_trunk_126   BUFx24   slack 59.2   arr  38.4   (line head)
   ctree_core_clk_trunk_125   BUFx24   slack 59.2   arr  73.3
   ctree_core_clk_tap_99      BUFx24   slack 59.2   arr 110.1

Pads are now rounded to the nearest whole pad, and a pad is taken off only
where that brings the chain nearer the target. The rounds then converged
(159, 47 and 31 pads added, none removed in the trim round, against 159,
143 and 132 in T9), and the tree carries 234 pads against 461 in R5.

4 Result at the tree stage
==========================

T11's tree after the repair of the clock-tree stage is measured below by
``make check-clock-tree`` on the placement estimate (SS, functional mode).

=========================  =========  ==========  ==========
Quantity                   Target     R5          T11
=========================  =========  ==========  ==========
Insertion delay, max       350 ps     372.0 ps    334.5 ps
Insertion delay, mean                 346.5 ps    311.9 ps
Skew                       80 ps      65.8 ps     55.2 ps
Clock-tree pin slew, max   100 ps     118.5 ps    94.4 ps
Pads                                  461         234
Unit gate copies                      0           103
=========================  =========  ==========  ==========

5 T11 routed
============

T11 was routed in detail with the flow of commit f5094ad and measured on
the routed database with its extraction, before the ECO (SS, functional
mode). The region taps below, from the same check, give each branch: its
distance from the clock pin, the arrival at the tap and the sinks below
it.

=========================  =========  ==========  ==========
Quantity                   Target     R3 final    T11 routed
=========================  =========  ==========  ==========
Insertion delay, max       350 ps     376.5 ps    324.8 ps
Insertion delay, mean                 339.0 ps    298.4 ps
Earliest sink (an SRAM)               278.6 ps    255.4 ps
Skew                       80 ps      97.9 ps     69.4 ps
Clock-tree pin slew, max   100 ps     135.6 ps    90.3 ps
=========================  =========  ==========  ==========

The repeaters of the lines came out faster on the extracted routes than on
the M5 estimate, since the router put the long nets on M6 and M7 (12 ohm/um
against M5's 19). Setup slack of core_clk after the repair on global routes
was +0.3 ps (R5: +0.1 ps), and the detailed route left no marker.

.. code-block:: text

   region tap                   pin (um) tap (ps)  sinks      min     mean      max
   ctree_core_clk_tap_104           78.7    158.2   1138    282.3    298.0    320.3
   ctree_core_clk_tap_99           129.1    190.0    796    276.6    303.6    324.8
   ctree_core_clk_tap_95           175.6    179.1    828    266.2    296.3    315.2
   ctree_core_clk_tap_97           203.9    188.2    829    281.7    298.4    308.8
   ctree_core_clk_tap_119          240.5    174.8    515    276.2    297.1    314.5
   ctree_core_clk_tap_114          282.0    176.9    284    255.4    280.7    301.9
   ctree_core_clk_tap_115          283.4    170.3   1081    274.0    291.5    314.2

The picture below, drawn by ``scripts/clock_tree_map.py`` from T11's routed
database, shows the tree over the floorplan: line repeaters in red, region
taps in yellow, unit gate copies in green, leaf gates and leaf buffers in
blue, balance and SRAM buffers in purple and pads in grey, over the
standard cells and the SRAM outlines.

.. image:: images/clock_tree_t11.png

The skew is set by the SRAM of u_stats.u_stat_bank0 (255.4 ps), 50 ps
ahead of its aim of 20 ps before the target, below ctree_core_clk_tap_114
at the east edge; the registers alone span 266.2 to 324.8 ps. The tree
carries more hold buffers than R5's (4,330 at the tree stage and 685 on
the global routes, against 3,021 and 57), because the SRAMs are clocked
20 ps ahead instead of 40 ps and need the rest of their 50 ps of hold from
the data paths.

6 Run C1: T11 through the ECO
=============================

C1 took T11's routed database through the ECO stage of commit 25ef1d7 and
its final stage. Two findings kept the regional tree out of the release.

Setup. The routed database, extracted, had -19.5 ps of setup at SS before
the ECO, against +0.3 ps estimated on the global routes. Every failing path
ran from u_solver's pipeline registers to the first stage of the lanes:

.. code-block:: text

   clock network delay (propagated)   323.5   u_solver.pipe_half[3]/CLK  (launch, late)
   clock network delay (propagated)   236.3   u_solver.g_lane[0]...stage1_sum[16]/CLK  (capture, early)
   clock reconvergence pessimism        5.4
   slack (VIOLATED)                   -16.8

The lines part at the root, so launch and capture share only the port and
the root buffer, and the 5% derates on the rest of both clock paths cost
about 28 ps that the common path of R3's tree had given back. The capture
region also sat about 54 ps ahead of the launch region, within the skew
target but against this path. The ECO's repair could not close it: at a
0 ps margin it changed 6 cells and ended at -16.8 ps, and at a 25 ps
margin it changed 69 cells and ended at -46.0 ps, because a clone that the
repair timed on a fresh global route took 195.7 ps once routed. The ECO's
detailed route also stopped once with DRT-1231 on the SE pin of a register
beside the new cells; the stage now clears the wires around such a pin and
routes again, which passed at the second attempt.

Power. The power-ratio check on C1 (ECO at a 0 ps margin, no leakage
recovery) read an idle power of 2.808 mW at TT, against R5's 1.530 mW, and
3.733 mW at SS (31.00% of solve, against R5's 22.14%). A breakdown of the
idle window at TT by cell class gave the cause:

==============================  =====  ==========
Class (idle, TT)                Cells  Power
==============================  =====  ==========
Line repeaters, BUFx24 SLVT        44  0.895 mW
Region taps, BUFx24 SLVT           16  0.397 mW
Ungated flops of u_control        310  0.397 mW
Leaf buffers, BUFx16f SLVT         83  0.346 mW
SRAM clock buffers, BUFx12f        10  0.197 mW
Pads, HB1xp67 and HB4xp67         282  0.179 mW
Balance buffers, BUFx12f           13  0.150 mW
Clock gates, ICGx5 SLVT           620  0.090 mW
==============================  =====  ==========

The 16 lines carry about 3,200 um of clock wire and 44 BUFx24 repeaters
that switch on every cycle, where R3's trunk and top levels gave 0.140 mW
at SS. At the SS Liberty a BUFx12f SLVT drives the 20 fF of a line stage
in 27 ps against the BUFx24's 32 ps, so smaller repeaters, and lines that
share their first stages, are the next steps for this tree, together with
a common clock path for u_solver and its lanes.

7 Open
======

- The regional tree was not signed off. Its final insertion delay and skew
  after the ECO were not measured on a layout with setup met.
- T11 and C1 were judged by the project's checks and the flow's reports
  only, not by the sign-off command.
