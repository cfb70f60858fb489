..
   -----------------------------------------------------------------------------
   tree-route.rst : runs C2 to R1, the planned clock tree and the first route
   -----------------------------------------------------------------------------

==========================================================
Runs C2 to R1: planned clock tree, first detailed route
==========================================================

1 Clock tree built to plan
==========================

Run C1 (run record *Runs P3, C1 and G1*) showed that the stock tree builder cannot
meet the budget of the implementation specification (clocking section): it
put three buffer levels under every gate and balanced the ungated registers
with delay buffers, nine in a row ahead of u_core_reset (insertion 576.6 ps,
skew 143.3 ps).
``flow/clock_tree.tcl`` now builds the tree itself (implementation notes,
section 4.1). The steps that decided its shape were measured on the placed
database of commit 7841434 at SS with estimated wires, before padding, as
the latest arrival at a register:

=======================================================  ===========
Tree                                                     Latest
=======================================================  ===========
Fine gates as sinks, leaf buffers below every gate,      716 ps
ICGx8DC gates (5.7 fF clock pin) on the unit-gate nets
ICGx4 gates driving their loads directly                 538 ps
Each gate driving one BUFx24 beside it                   408 ps
Fine gates cloned at the leaf level, 16 flops a clone    424 ps
Clones of 24 flops, groups cut into whole groups         379 ps
Drivers of up to 20 loads (BUFx16f), clones ICGx5 LVT    367 ps
Gates and clones SLVT (ICGx4 and ICGx5)                  353 ps
=======================================================  ===========

The last two steps are runs C2 (LVT gates) and C3 (SLVT gates) below, which
add the pad buffers, the scan-chain reorder and the repair of the clock-tree
stage. The worst path in every variant runs through u_pixel_path, whose
unit gate drives about 130 clones over the widest area of the block: it
needs two driver levels below the gate, and its drivers' nets are the
longest leaf-side nets.

2 Clock-tree runs
=================

Figures at SS with placement parasitics, from ``scripts/check_clock_tree.tcl``
on the clock-tree database (late arrival of the rising edge, derates
included) and the stage's reports.

=============================  ===========  ===========  ===========  ===========
Figure                         C1           C2           C3           C4
=============================  ===========  ===========  ===========  ===========
Inputs                         d435508,     7841434      0d658a5,     1357a2d,
                               stock tree   placement,   SLVT gates   blend
                                            planned                   change
                                            tree, LVT
                                            gates
Insertion, max                 576.6 ps     358.5 ps     349.4 ps     363.9 ps
Insertion, mean                477 ps       346.5 ps     339.2 ps     353.2 ps
Skew                           143.3 ps     52.5 ps      56.3 ps      55.5 ps
Clock gates after cloning      143          595          595          579
Pad buffers                                              813          760
Hold buffers of the stage      15,556       3,090        2,945        2,926
Setup WNS after repair         -38.3 ps     -5.9 ps      -24.3 ps     -41.0 ps
Hold WNS at FF after repair    -20.4 ps     -1.5 ps      +7.5 ps      +7.2 ps
=============================  ===========  ===========  ===========  ===========

The SRAM clock pins arrive 43 to 56 ps ahead of the latest register (C3), as
intended (implementation notes, section 4.1). An earlier variant of the tree (leaf buffers below
every gate, no clones), with the chains still in placement order, needed
5,075 hold buffers.

3 Global route
==============

Run G2 routed the C2 database with the route stage of 7841434:
no overflow, and setup -173.5 ps at SS before repair and -103.5 ps after
(hold -44.3 ps at FF), so it stopped at its -50 ps gate. On the global
routes the tree is no longer balanced: the latest register moves from 358 ps
to 384 ps and the skew to 87 ps, because the drivers' and balance nets are
longer once routed than the placement estimate. The worst setup path,
u_blend.offset_capture to offset_new, then had its capture clock 87 ps
ahead of its launch clock.

The route stage now pads the tree once more on the global-route
parasitics. An incremental global route after the pads stopped with
EST-0104 (run G3, on C3), and so did a second full global route until the
estimate was reset to placement parasitics first; the stage now does that.

4 First routed pass (R1)
========================

Run R1 is the flow of commit 210052a from synthesis (the blend change of
1357a2d included) to GDS, with the clock tree C4. Its stages:

========================  ==================================================
Stage                     Result
========================  ==================================================
Global route              no overflow (21.5% of M2 to M7), 582 mm of wire
Pads on the global        latest register 401.5 ps, 404 pad buffers
routes
Repair on global routes   setup -193.8 ps before and -170.4 ps after at SS,
                          909 hold buffers; hold -46.3 ps at FF after the
                          last legalization
Detailed route            25 min 47 s on 8 threads, 11.6 GB; 6 markers left
                          (Rect Only on M5, all on the double-width top net
                          ctree_core_clk_top_146_net)
ECO (run E1)              on the extracted routes: 333 pads to the latest
                          register (462.3 ps), 887 hold buffers, setup
                          repaired to -48.6 ps on the ECO's estimate; its
                          detailed route stopped with DRT-1231 (SE pin of
                          u_pixel_path.buffer_memory[2][50] without access
                          point), so ECO_ENABLE is 0 and the routed
                          database is only filled
Final                     extracted, SPEF, netlist, LEF, DEF; GDS streamed
                          with the platform's layer map (the fakeram
                          macros stay empty cells)
========================  ==================================================

Final timing in functional mode on the extracted parasitics
(``build/final/timing.rpt``):

=======  ===========  ===========  ===========  ===========
Corner   Setup WNS    Setup TNS    Hold WNS     Hold TNS
=======  ===========  ===========  ===========  ===========
SS       -157.1 ps    -3,729 ps    +0.9 ps      0
FF       +230.4 ps    0            -51.5 ps     -6,602 ps
=======  ===========  ===========  ===========  ===========

The worst setup paths are in u_blend: offset_capture to offset_new (the
two-term add that 1357a2d left, mapped as a ripple of MAJ cells) and
offset_new to word_sum_q, each with its capture clock about 50 ps ahead of
its launch clock. The worst hold paths end in u_pixel_path
(m_tdata, buffer_memory) from u_weight, where the tree reaches the pixel
path late. Seventeen pins exceed the 320 ps Liberty slew limit, among them
the input of ctree_core_clk_driver_22 (347 ps), a driver of the pixel
path's unit gate.

The clock tree on the extracted routes (``scripts/check_clock_tree.tcl``
with the routed SPEF):

=============================  ===========  ===========
Figure                         C4 (placed)  R1 (routed)
=============================  ===========  ===========
Insertion, max                 363.9 ps     462.3 ps
Insertion, mean                353.2 ps     392.8 ps
Skew                           55.5 ps      130.5 ps
Clock-tree pin slew, max       125.3 ps     342.1 ps
=============================  ===========  ===========

The latest registers are those of u_pixel_path, below the drivers of its
unit gate: the driver level there spans most of the east half of the core,
and its routed nets are far slower than their placement estimate. That level
needs groups of a bounded span (CTS_GATE_SPAN, now 300 um), more of them and
another level if need be, so that no leaf-side net is long; the double-width
rule belongs on M6 and M7 only, or on the trunk alone, since it broke the M5
rectangle rule. Neither was run in this pass.

5 Sign-off of R1
================

``signoff run`` whole on R1 (both modes, every corner) ended SIGNOFF FAIL.
Many of its failures were rows of the pending list that no longer failed.
The findings that decided the next run:

=================  ==========================================================
Check              Finding
=================  ==========================================================
equiv, rtl,        131 registers' next states differ from the synthesized
gatesim            netlist, and every bench run fails on the final netlist
                   (first corrected pixel wrong). The chain reorder moved
                   the input of the first buffer behind each chain's last
                   flop to the new last flop; on five chains that buffer,
                   added by placement repair, also drove logic, which then
                   read the wrong flop. Fixed in 19c01be: only
                   the scan_out port's own buffer is moved.
drc                14 M4.W.3 and 4 M5.W.3 markers (a width that is an even
                   multiple of the minimum), from the double-width rule on
                   the trunk and top nets; 36,497 markers in 18 rules that
                   stock blocks break too are not judged
routing            the six Rect Only markers on M5 of the router
lvs                passes (metal and vias traced to the cells' pins; the
                   fakeram macros are black boxes taken as their LEF pins)
slack              setup -157.1 ps (func, SS), hold -51.5 ps (func and
                   shift, FF)
clocks             port skew 64.8 ps at SS against 50 ps (63 of 221 port
                   registers over)
electrical         17 pins over the 320 ps slew limit at SS, 4 at TT and FF
power, ir          not run: the workload fails on the final netlist
sdc, constrained,  pass
exceptions, size,
design, bench,
coverage, mutants
=================  ==========================================================

The double-width rule is replaced by double spacing alone, and the flow was
run again from the clock tree (run R2).

6 Second routed pass (R2)
=========================

Run R2 is the flow of commit 19c01be from the clock tree on (the placement
of R1 is unchanged), with the ECO off:

========================  ==================================================
Stage                     Result
========================  ==================================================
Clock tree                as C4, with double-spacing trunk and top nets
Global route              no overflow; pads on the global routes: latest
                          register 446.8 ps, 407 pad buffers; setup
                          -247.9 ps before and -128.5 ps after repair at SS,
                          1,261 hold buffers; 9 min 13 s
Detailed route            17 min 57 s on 8 threads, 10.8 GB; no marker left
Final                     55,230 cells without taps and fill, 58% of the
                          core with macros
========================  ==================================================

Final timing in functional mode on the extracted parasitics
(``build/final/timing.rpt``):

=======  ===========  ===========  ===========  ===========
Corner   Setup WNS    Setup TNS    Hold WNS     Hold TNS
=======  ===========  ===========  ===========  ===========
SS       -124.3 ps    -2,506 ps    -9.0 ps      -21.1 ps
FF       +243.1 ps    0            -12.6 ps     -23.3 ps
=======  ===========  ===========  ===========  ===========

The worst setup paths are still in u_blend (offset_capture and offset_new to
offset_new and word_sum_q). Sixteen pins exceed the 320 ps slew limit at SS
by at most 9 ps, all on the scan-enable distribution of the pixel path.

Sign-off of R2 (``make signoff``; ``signoff run`` whole, both modes, every
corner; figures in ``runs/signoff.csv``) ended SIGNOFF FAIL:

=================  ==========================================================
Check              Result
=================  ==========================================================
equiv              passes: the final netlist matches the synthesized one
gatesim            passes: every bench run on both netlists, four starts
                   each
drc                passes on the 74 of 368 windows that the command samples;
                   36,299 markers in 18 rules that stock blocks break too
                   are not judged
routing, lvs       pass
clocks             pass (port skew within its bar)
power              passes; its workload gives the activity
slack              setup -124.3 ps (func, SS, 73 endpoints); hold -9.0 ps at
                   SS, -1.9 ps at TT and -6.2 ps at FF, in func and shift
electrical         16 pins over 320 ps at SS by at most 9 ps, all on the
                   scan-enable distribution of u_pixel_path
ir                 6.38% on VDD and 6.29% on VSS against 3%, at
                   u_stats.u_stat_bank1 in the north-east corner
rtl                1,018 of 8,490 registers, 5 outputs and 262 SRAM inputs
                   differ from the RTL; not analysed yet
=================  ==========================================================

The other checks pass, apart from rows of the old pending list that no
longer failed. The project's own checks on R2's final layout: insertion
delay 413.0 ps (fails), skew 64.3 ps, SLVT share 17.11%, gated flops
95.96%, scan shift through all 16 chains (the chain record of the clock-tree
stage against the final netlist), four-state reset and starting utilization
pass. The power ratios fail: idle 16.23% and streaming 56.40% of solve
(2.12, 7.35 and 13.04 mW at TT on the final netlist and its extraction),
against 14% and 50%; at placement, without the tree, they were 5.4% and
34.0% (run P3). The tree above the unit gates, its pad buffers and the
balance and leaf buffers of the ungated registers toggle in every window.

7 Driver span at global route (X1)
==================================

After R2, the clock-tree stage of 7632217 was run on R1's placement with the
driver groups' span (CTS_GATE_SPAN) at 300 um (as in R2), 120 um and 80 um,
up to the pads and before the chain reorder and repair, and each tree was
routed globally and measured on the global-route parasitics at SS (no pads
on the global routes, no repair). Latest register arrival and skew, SRAM
pins included:

=======================  ===========  ===========  ===========
Figure                   300 um       120 um       80 um
=======================  ===========  ===========  ===========
Latest, placement        362.6 ps     360.0 ps     368.9 ps
Latest, global route     437.8 ps     426.5 ps     407.2 ps
Mean, global route       396.7 ps     379.5 ps     385.3 ps
Skew, global route       105.0 ps     111.9 ps     75.7 ps
=======================  ===========  ===========  ===========

A span of 80 um halves the growth from the placement estimate to the global
routes (75 ps to 38 ps) and brings the skew within its target there, but
insertion stays over 350 ps. It has not been taken into the flow or routed
in detail.

.. image:: images/final_r2.png
   :width: 480
