..
   -----------------------------------------------------------------------------
   place-lanes.rst : runs P1 and P2, lane count and blend paths
   -----------------------------------------------------------------------------

===================================================
Runs P1 and P2: lane count and the blend paths
===================================================

1 Lane count
============

The first full-size synthesis and placement were made at both lane counts
that the specification accepts, on the same RTL and flow. Both were taken to
detailed placement, so the cell counts below are measured, not estimated.

=====================================  ==============  ==============
Figure                                 P1, 16 lanes    P2, 8 lanes
=====================================  ==============  ==============
Synthesized cells (logic cells)        55,571          45,167
Flops                                  9,781           8,686
Standard-cell area before scan         7,561 um2       6,235 um2
Placed cells without taps              59,152          48,460
Core                                   225.5 x 161.2   217.6 x 155.5
Worst setup slack at SS                -32.1 ps        -50.1 ps
SLVT share of cells                    11.8%           10.8%
=====================================  ==============  ==============

The placed layout of P2 is shown below. The lane array fills the south-west
between u_mean, u_dual and u_primal, and the pixel path sits against the east
edge between the statistics and offset-table columns.

.. image:: images/place_8lanes.png
   :width: 480

Eight lanes come nearest the planned 50,000 placed cells, so the block is
built with NUM_LANES = 8. The solve then takes about 118,100 cycles at
1024x768, within the 128,000 that the specification allows at 8 lanes.

2 Blend paths
=============

At 8 lanes the five worst endpoints were all in the blend. The placement
report gave:

::

   Startpoint: u_blend.multiplier[2]$_SDFF_PP0_
   Endpoint: u_blend.partial[33]$_DFF_P_
   ...
       2    2.3   16.0   25.3  729.0 v _50541_/Y (AO211x2_ASAP7_75t_SL)
       1   11.7   68.3   57.0  967.4 ^ _50610_/Y (XOR2x2_ASAP7_75t_SL)
                  76.5   12.9  980.3 ^ u_blend.partial[33]$_DFF_P_/D
                               -50.1   slack (VIOLATED)

   u_blend.partial[34]  -44.9      u_blend.total[25]    -35.1
   u_blend.partial[35]  -44.9      u_blend.partial[32]  -31.8

The first is the 27 x 8 partial product of the table mean, 33 cells deep
in one cycle. The second is the sum of the eight new offsets of a word added
into the running total in the same cycle. Both are RTL structure that
repair cannot remove, so the RTL was changed (commit "Blend: shift-and-add
table-mean multiply"): the mean is now multiplied by shift and add, one
reciprocal bit a cycle, and the word sum is registered before the add. Each
blend takes 22 cycles more, which the budget of the block specification
(section 8.1) now carries. The bench passes with the tables and means
bit-exact. The placement after the change is recorded with the clock-tree
run.

3 Not checked
=============

Hold at placement is an estimate with ideal clocks. DRC and the other layout
checks were not run at this stage.
