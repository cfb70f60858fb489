..
   -----------------------------------------------------------------------------
   integration.rst : notes for integrating the block into the SoC
   -----------------------------------------------------------------------------

==================================
Pertuis-NUC integration notes
==================================

``pertuis_nuc`` is a flat hard block for the SoC's first full-chip
floorplan. These notes give what the chip level must provide and what it
receives. Ports, registers and their behaviour are in the interface
specification, and the function in the block specification.

1 Outline and pins
==================

The outline is fixed at the values below, from the floorplan stage of the
flow (run P3 of the run table).

==========================  =====================  ==========================
Item                        Value                  Note
==========================  =====================  ==========================
Die                         221.238 x 159.300 um   core plus 2.16 um margin
Core                        216.918 x 154.980 um   1.4:1, 53% starting
                                                   utilization
core_clk pin                north edge, within     beside the regional clock
                            10 um of the NW        tap
                            corner
Stream pins                 east edge, mid-height  next to the fetch and
                                                   store DMAs
APB, interrupt, resets,     south edge, 0.2 W to
scan, apb_clk               0.6 W
Signal layers               M1 to M7               no signal above M7
Supply pins                 M9 straps              of the M8 and M9 meshes
==========================  =====================  ==========================

2 Clocks and resets
===================

core_clk is the memory-fabric clock at 1.0 GHz and apb_clk the APB clock at
100 MHz; they are asynchronous. Both must run while either reset is low.
Each reset is held low for at least 40 ns (4 apb_clk cycles), and either can
be asserted alone. A core reset closes the stream handshakes on the third
core_clk edge after core_rst_n falls, and the DMAs see both handshakes change
only on core_clk edges. After a core reset the block clears its offset
tables for 256 cycles before STATUS.READY rises.

3 Timing at the boundary
========================

The SDC files ``constraints/pertuis_nuc_func.sdc`` and
``constraints/pertuis_nuc_shift.sdc`` hold the budgets below, counted from
the mean clock arrival at the block's registers. Every input is assumed
driven by BUFx4_ASAP7_75t_R and every output loaded with 4 fF.

===================  =========================  ==========================
Ports                Budget, functional mode    Clock
===================  =========================  ==========================
s_axis_* inputs      0.400 ns                   core_clk
s_axis_tready        0.400 ns                   core_clk
m_axis_* outputs     0.450 ns                   core_clk
m_axis_tready        0.450 ns                   core_clk
APB, irq_frame_done  5.0 ns                     apb_clk
scan ports           as the stream ports        core_clk (chain 15:
                                                apb_clk, 5.0 ns)
===================  =========================  ==========================

4 Power
=======

The block draws from one VDD and one VSS. For IR analysis of the chip
level, each 256x64 or 64x256 macro counts 4 mW and each 256x128 macro 6 mW,
46 mW for the ten macros. The standard-cell power measured on the placed
database from the bench's workload, at TT with estimated wires, was
0.52 mW idle, 3.31 mW while streaming and 9.73 mW during a solve. These
are estimates from the placed netlist without the clock tree and are not
sign-off figures.

5 Hand-off views
================

The flow writes the GDS, LEF, the final netlist with its SDC, and SPEF per
corner under ``build/final/`` once the block is routed. The block is not yet
routed (see the README), so no hand-off view has been produced. The SRAM
macros have a single typical Liberty view, and every timing figure that rests
on them is an estimate.
