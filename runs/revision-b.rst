..
   -----------------------------------------------------------------------------
   revision-b.rst : revision B, the functional ECO on release 1.4
   -----------------------------------------------------------------------------

=====================================
Revision B: functional ECO runs
=====================================

1 Method
========

Revision B is release 1.4's final database changed by ``make revb-eco``.
The patch (``eco/revb/rtl.patch``) is applied to a copy of the RTL and
synthesized with the frozen script and settings into ``build/revb/synth``.
``flow/eco_rtl_diff.tcl`` then proves, register by register, which next
states the patch moves: both RTL versions are elaborated as synthesis reads
them, only register outputs, ports and macro inputs keep their names, the
macro outputs become inputs of the same name in both, and Yosys's
``equiv_simple`` leaves unproved exactly the registers whose next state
differs. ``flow/eco_plan.py`` pairs registers, ports and macros of the new
netlist with the layout's by name, clock gates by the registers under
them at the same depth, and gives every net of both netlists a signature
from the same 4,096 random values at the register outputs, inputs and macro
outputs. An endpoint (register input, clock-gate enable, macro input,
output) whose signature differs, or whose register the RTL comparison
names, gets the new netlist's logic, copied down to nets whose signature
the layout already has. Where the RTL comparison names a register whose
signature did not move, the change sits under a rare condition, and its
logic is copied whole down to registers and ports.

The plan is applied to the final database by ``flow/eco_function.tcl``.
New cells start at the centre of the cells they connect to. A release net
that gains inputs of new cells feeds them through a buffer of its own,
placed beside its driver, and an input pin that drives one buffer is read
after the buffer. A new clock gate joins the tree where its peer's branch is
driven by a buffer with four loads or more, above the delay pads, and starts
at the nearest load of that net. Its peer is a paired gate on the same
clock port, and each new register must reach the port that it has in the
new netlist. A new register is built on its scan twin and joins the
nearest flop of a shortest chain of its clock, after it: the flop's next
stage reads the new register, its SI pin reads the flop's QN through a
buffer of its own, and the chain record is written again
(``build/revb/eco/scan_chains.rpt``). An endpoint that reads an input port
through the release's buffers keeps them. Logic that drives nothing is
removed.
Fillers within 3 um of a new cell give way, every start cell is locked
while the new ones are legalized, the fillers that no new cell covers come
back with their names and places, and one-site fillers fill the sites
left. The global router starts from the routes of every net and routes
only the nets whose pins changed; every other net keeps its wires and its
guides, and each detailed-route attempt runs in a session of its own
(``flow/eco_route.tcl``, run record *Runs P1 to P4*). ``flow/eco_repair.tcl``
then times the result on extracted parasitics and repairs slew, load and,
below the margins, timing, with every cell and net of the release that the
ECO does not drive set not to be touched. Since the new wires can slow a
release net through coupling alone, the slowest release cell of each path
that still fails setup takes the next faster threshold voltage of its own
footprint, in up to four rounds; its pins and place stay, so nothing is
routed again for it. The repaired layout is timed again in both modes, and
negative slack in either stops the stage.

2 Targets
=========

The ECO's own targets are set from the plan of the patch before each layout
run, and stand as goals in ``signoff/pertuis_nuc_revb.toml``. The plan of
the mended patch (runs B7 to R16) copies 408 cells from the resynthesized
netlist (the registers ``u_control.hold_q`` and ``u_apb_bridge.stale_q``,
their two clock gates and 404 logic cells) and reads 208 nets of the
release, each of which gets one isolation buffer. Each new register takes
one buffer at its scan input, and twenty cells are allowed for timing
repair. The replaced logic is taken to be no larger than its copy, every
start cell stays in place, and each added cell joins at most three nets
that it did not create. The plans of R14 (349 cells, 164 nets) and R15
(360 cells, 162 nets) gave 533, 349, 1,599 and 542, 360, 1,626.

=================  =======  ===========================================
Figure             Bound    Derivation
=================  =======  ===========================================
cells_added        638      408 copied + 208 isolation buffers + 2 scan
                            buffers + 20 repair
cells_removed      408      replaced logic no larger than its copy
cells_moved        0        every start cell locked
cells_resized      0        no start cell may change
nets_rerouted      1,914    three nets for each added cell
=================  =======  ===========================================

The rule was first derived after the trial runs B1 to B4 had been seen, so
it is not blind to them. The bounds of the mended patch were set from its
plan before its first layout run.

3 Runs
======

Every trial ran on release 1.4's final database (R12's layout, which R13
made again byte for byte). B1 and B2 ran the stage's script by hand on a
plan from an earlier synthesized netlist of the patch, B3 and B4 ran
``make revb-eco`` and the later stages, and B5 ran B4's repair session again
by hand on the routed database of run R14. R14 runs ``make revb-handoff``,
``make revb-signoff`` and ``make revb-release`` in R13's build.

====  =====================================  ==================================================
Run   Change                                 Outcome
====  =====================================  ==================================================
B1    first plan (190 cells copied), new     route clean in 4 iterations, 359 nets; setup SS
      gate on its peer's clock net           -110.9 ps, hold FF -3.4 ps
B2    isolation buffers (128), new gate      route clean, 487 nets; setup SS +4.9 ps, hold FF
      above the delay pads                   +5.2 ps
B3    ``make revb-eco``, route attempts in   frozen passes (320 added, 142 removed, 0 moved,
      sessions of their own, repair session  710 nets); equiv fails on 16 registers, slew on
                                             one ECO cell (361.8 ps)
B4    registers from the RTL comparison,     343 + 163 cells, 175 removed, 722 nets; setup SS
      copied whole where signatures hide     +1.8 ps; equiv fails on 9 registers, slew on 9
      the change, repair of slew             pins; the repair left every net with a release
                                             pin alone
B5    repair: nets that ECO cells drive      8 buffers in 5 nets; stopped first on RSZ-3006,
      open, buffers started at their         then on a filler name, both fixed; stopped by
      drivers, free filler names             hand once R14 reached the same repair
R14   the above, from R13's build            SIGNOFF FAIL, 26 passed: frozen (521 added, 179
      (24735c6)                              removed, 0 moved, 1,003 nets), rebuilt, slack,
                                             electrical, power, IR, DRC, LVS, mutants pass;
                                             equiv, rtl and gatesim fail on u_control.hold_q;
                                             every project check passes
R15   new register and gate enable copied    SIGNOFF PASS, 29 passed: frozen (530 added,
      whole (805c26c), from R13's build      179 removed, 0 moved, 999 nets), equiv, rtl,
                                             gatesim, rebuilt and every other check; setup
                                             SS +1.6 ps, hold FF +5.2 ps
B6    mended patch (APB port, scan of new    stopped by hand after the chain step: the
      registers), in R16's build             bridge's new gate hung on a core_clk gate, and
                                             ``stale_q`` joined core_clk chain 3
B7    gates paired on their own clock port   408 + 208 + 2 cells, 297 removed, 924 nets, route
                                             clean in one attempt; setup SS -3.2 ps
                                             (u_blend.step[4][14], release cells only), hold
                                             FF -15.2 ps (34 APB request-field endpoints)
B8    endpoints keep the buffers of their    hold FF +5.2 ps; setup SS -3.2 ps, the release
      input port; release nets of failing    nets opened but none buffered (RSZ-0075)
      paths opened to buffers
B9    repair alone on B8's routed database:  setup SS -70.5 ps with only the failing load
      longest release net of a failing path  moved, -2.7 ps with every far load moved; the
      split by a buffer beside its driver    launching register's QN alone takes 103 ps
R16   threshold-voltage swaps of the         SIGNOFF PASS, 29 passed: frozen (622 added, 229
      slowest release cell of each failing   removed, 0 moved, 2 resized, 1,239 nets), equiv,
      path; shift bound of the resets to     rtl, gatesim, rebuilt and every other check;
      the handshake outputs (fb946b6), in    setup SS +0.3 ps, hold FF +5.2 ps, shift setup
      a release build made from empty        SS +606.1 ps; every project check passes
R18   ``make signoff`` and ``make release``  every stage of both configurations equal to
      from a clean clone of 173ebda, empty   R16's and R17's byte for byte; both recording
      build                                  runs and both release runs SIGNOFF PASS, every
                                             project check of both configurations passes
====  =====================================  ==================================================

B7's setup miss is a release path with no ECO cell on it. The launching
register's output net (``_07564_``, 33 um) kept its wire, as the router's
signatures show, but the new wires beside it raised its capacitance from
5.92 to 6.74 fF, which cost 5.2 ps at the register and 2.7 ps downstream,
and the new clock gate's load on the branch above the register added
1.3 ps (``runs/excerpts/r16/trial_b7.txt``). B7's hold miss came from the
plan: the APB request-field registers, which the RTL comparison forces,
were reconnected to the net after the first buffer behind their input
pins, which bypassed the release's input and hold buffers (both then
removed as dead). R16's repair swapped ``_47364_`` (OR5x1) and ``_47245_``
(AND4x1) from RVT to LVT. The first repair with the swaps (a17bff0) ended
at shift setup SS -340.5 ps: the reset bound of 5,000 ps also covered the new
test-mode path from apb_rst_n through the APB port block to pready and
pslverr, against their 5,000 ps output budget, so those paths now take the
whole shift period as their bound.

B1's setup miss was an address decode (``_42627_``) that gained the new
logic's inputs: 22 loads, 14.4 fF and 226 ps of slew, where release 1.4
has 12 loads on the path into ``u_control.ack_rdata_q[7]`` with 10.3 ps of
slack. Its hold miss came from the new clock gate, hung on the delay pad
``ctree_core_clk_pad_421``, which had fed its peer ``_79656_`` alone: the
pad grew 40 ps slower at SS, and ``u_control.table_index_q[6]`` under the
peer moved from 311.6 to 363.7 ps of clock latency.

.. code-block:: text

   B1  u_control.ack_rdata_q[7]$_DFF_P_/D   -110.9 (VIOLATED)   _42627_/Y fanout 22, 14.4 fF, 226.3 ps
   B1  u_control.table_index_q[6]$_DFF_P_/SI  -3.4 (VIOLATED)   clock 230.7 ps at FF against 172.7
   B2  core_clk setup SS +4.9 ps, hold FF +5.2 ps
   B3  FAIL equiv registers: 16 of 8936 registers' next states differ: u_control.ack_error_q,
       u_control.clear_active_q, u_control.clear_all_q, u_control.clear_index_q[0] ...
   B4  FAIL equiv registers: 9 of 8936: u_control.clear_index_q[0] to [7] and 1 more
   B4  FAIL slew/func/SS: 9 pins over; worst eco_cell320/Y 0.396 ns (at most 0.32)
   B5  [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_net327

B3's sixteen registers change only when a write to CMD carries HOLD without
START or CLEAR with HOLD, a condition that none of the 4,096 random values
met, so their signatures stayed equal and their logic was taken from the
layout unchanged. The RTL comparison names 98 registers whose next state
moves (the stored means, the edge limit, the read data, the clear
sequencer and the error bits). B4 copied the registers' own inputs whole,
but took the enable of the clock gate over ``u_control.clear_index_q`` from
the layout by its signature; the gate enables of such registers are now
copied whole as well. R14 missed only the new register: its load
condition (START accepted, or reset) had been taken from a layout net by
its signature, although new logic has nothing in the layout to be compared
with, so the inputs of added registers and the enable of a new clock gate
are now copied whole (R15). B4 also read the core_rst_n pin itself through the
copied reset multiplexer, 13.0 fF in the models against 1.8 fF; an input
that drives one buffer is now read after it.

4 Mended patch: APB port, shift mode, scan
==========================================

The patch was mended for three faults of R15's layout (design review,
findings R13 to R15). The APB port now closes pready and pslverr with its
port block, starts no request while the port is closed, and answers an
access that is still on the bus when the port closes with pslverr = 1 once
the reset ends (one flop, ``u_apb_bridge.stale_q``, behind its own clock
gate). The bench run ``test=apb_reset_kept`` fails on the bridge of
revision A (the START completes on the fifth edge during the reset with
pslverr 0; the kept IRQ_STATUS write is carried out again after the reset,
completes with pslverr 0 and loses FRAME_DONE) and passes with the mend. A
mutant that survived the first version of the run (the test-mode branch of
the APB port block stuck low) is caught by its last case.

The shift-mode constraints held scan_en at 1, which OpenSTA carries to the
SE pin of every clock gate, so no clock edge passed a gate and 8,819 of
8,869 core_clk sinks had no clock arrival in shift mode. They now hold the
scan flops' SE pins at 1 and bound scan_en into the gates. On release 1.4's
layout (R16's release stages, equal to R13's) the sign-off command's shift
figures are unchanged with the corrected constraints (setup SS +593.2 ps,
hold FF +5.2 ps), and the timed endpoints rise from 40,002 to 40,638
(``runs/excerpts/r16``). The design check now reads check_setup in both
modes and fails on 16,285 unconstrained endpoints with the old constraints,
and the clock-tree check fails on every sink without an arrival.

.. code-block:: text

   old shift constraints  FAIL  check_setup: Warning: There are 16285 unconstrained endpoints.
   new shift constraints  PASS  design checks in mode shift on build/place/pertuis_nuc.odb
   old shift constraints  sinks with a clock edge 50, without 8819 (clock-tree check, SS)
   new shift constraints  sinks with a clock edge 8869, without 0; insertion 340.8 ps, skew 58.8 ps

Both new registers are built on their scan twins and join a chain:
``u_control.hold_q`` after ``u_control.width_q[5]`` on chain 6 (590 to 591
flops, the core_clk chains stay within one of each other) and
``u_apb_bridge.stale_q`` after ``u_apb_bridge.wdata_q[21]`` on chain 15 (68
to 69). The first layout trial of the mended patch (B6) hung the bridge's
new gate on a core_clk gate, because gates below a clock port were paired
by depth alone, and the chain step put ``stale_q`` on a core_clk chain; the
pairing now requires the same clock port, and the ECO stops (FLW-0182)
when a new register does not reach the port it has in the new netlist,
which was seen on B6's plan.

5 Not checked
=============

R16's sign-off run passed with an empty pending list, and every project
check passed on its layout (``runs/excerpts/r16``). R16 ran the release
stages from an empty build at c427396 and the revision's stages in that
build as separate make commands, with the repair, the constraints and the
floorplan check changed between trials, not as one ``make signoff`` from a
clean checkout. Run R17 then ran ``make signoff`` in one command from a
clean clone of a2551ae with an empty build: its release stages equal R16's
byte for byte, its recording run says SIGNOFF PASS (28 passed) and every
release project check passes. Its revision B synthesis, plan, routed and
repaired ECO databases, chain record, final database, views and exception
list equal R16's byte for byte, and its revision B recording run says
SIGNOFF PASS (29 passed); its revision B project checks were still running
when R17 was stopped. The release runs on R16's layouts say SIGNOFF PASS:
revision B 30 passed, record 23 of 23; the release configuration 29
passed, record 23 of 23.

Run R18 ran ``make signoff`` and then ``make release`` from a clean clone
of 173ebda (a document change after a2551ae) with an empty build, 8
threads. Every stage of both configurations equals R17's byte for byte,
and so R16's (``runs/excerpts/r18/build_equality.txt``). Both recording
runs say SIGNOFF PASS (release configuration 28 passed, revision B 29
passed) and rewrote ``runs/signoff.csv`` unchanged; every project check of
both configurations passes (``runs/excerpts/r18/checks_release.txt`` and
``checks_revb.txt``: clock tree at every corner and mode, insertion
340.8 / 341.2 ps and skew 58.8 ps at SS, views late and early, SLVT 5.26%
/ 5.40%, gated flops 99.41%, floorplan and chain check, scan shift on each
configuration's chain record, idle 12.89% / 12.97% and streaming 43.99% /
44.02% of solve at SS, four-state reset, mutant-98 proof and pass rule);
``make signoff`` ended with status 0 after 3 hours 51 minutes. Both
release runs say SIGNOFF PASS (release configuration 29 passed, revision B
30 passed, record 23 of 23 each). Setup at SS in the
functional mode is +0.3 ps.
