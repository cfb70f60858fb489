..
   -----------------------------------------------------------------------------
   cts-route-first.rst : runs P3, C1 and G1, the first clock tree and route
   -----------------------------------------------------------------------------

===================================================
Runs P3, C1 and G1: first clock tree and global route
===================================================

1 Placement after the blend change (P3)
=======================================

With the blend's shift-and-add multiply and registered word sum, the
placement at 8 lanes gave a worst setup slack of -16.0 ps at SS (TNS
-93.2 ps) with ideal clocks. The worst endpoints were the registered word sum
of the blend (-16.0 ps) and the middle partial product of the weight unit's
multiplier (-14.3 ps). The core is 216.9 x 155.0 um at 52.98% starting
utilization, with 47,004 placed cells and 9.4% SLVT.

2 Clock tree (C1)
=================

The clock-tree stage swaps the unit and synthesis gates from ICGx1 RVT to
ICGx4 LVT, takes the SRAM clock pins off the net, builds the tree with the
stock builder (BUFx12 and BUFx16f, a BUFx24 root, clusters of 30 sinks within
60 um), and hangs each SRAM on a BUFx16f driven from the parent of the
nearest register leaf. The project's tree check then read, at SS with
estimated parasitics:

=====================================  ===========  ==========
Figure                                 C1           Target
=====================================  ===========  ==========
core_clk insertion, maximum            576.6 ps     350 ps
core_clk insertion, mean               477 ps
core_clk skew, registers and SRAMs     143.3 ps     80 ps
SRAM clock pins                        434 to 577   
Worst clock-tree pin slew              248 ps
Setup WNS / TNS at SS                  -38.3 / -537
Hold WNS at FF                         -20.4 ps
=====================================  ===========  ==========

The cause is the structure that the stock builder gives. It puts three
buffer levels under every gate output whatever its fanout, so a path behind
two gates is port 56 ps, root tree 181 ps, gate, 124 ps, gate and 105 ps.
It then delays the ungated branches to match, with up to 18 delay buffers in
a row while the gates were ICGx1. The worst SRAM pin, u_row_sum, hangs on a
leaf net 72 um away, and u_dual on one 128 um away, which also gives the
248 ps slew.

3 Global route (G1)
===================

Global routing found no overflow (23.9% of M2 to M7). Timing on the global
routes was much worse than on the placement estimate:

=====================================  ===========  ==========
Figure at SS, functional mode          Before       After repair
                                       repair
=====================================  ===========  ==========
Setup WNS                              -318.3 ps    -267.0 ps
Setup TNS                              -31,645 ps   -3,739 ps
Hold WNS at SS                         -88.8 ps     -16.4 ps
Hold WNS at FF                         -105.1 ps    -42.6 ps
=====================================  ===========  ==========

The skew of the tree becomes hold repair. The scan chains join flops of
every branch, and the SI hold check applies in the functional mode too, so
the tree stage added 15,556 hold buffers (19,224 at global route), many of
them ahead of the SRAM write data (832 ps of buffers before u_primal). The
weight unit's multiplier path (u_weight.multiplier[13] to
product_middle[33], 28 levels) fails because its capture clock is 71 ps
earlier than its launch clock; without that skew it would pass by about
33 ps. The stage stops at its -50 ps gate, so detailed routing was not run.

4 Fix for the next run
======================

The tree must be built to the plan's budget rather than by the stock
builder: a trunk from the north-west corner to the core centre, an H-tree to
the unit gates with their fanout in mind, and the SRAM clock pins on leaves
beside them. Skew then stops turning into hold buffers. The chains should be
ordered by clock branch, so that SI hold paths stay within one branch. None
of this was run in this pass.

5 Not checked
=============

No detailed route, DRC, final database, GDS or whole sign-off run exists
from this pass. Shift-mode timing was not repaired.

.. image:: images/cts_first.png
   :width: 480
