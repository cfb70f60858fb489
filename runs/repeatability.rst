..
   -----------------------------------------------------------------------------
   repeatability.rst : runs R10 to R12, the flow made again from an empty build
   -----------------------------------------------------------------------------

===============================================================
Runs R10 to R12: a flow that makes the same layout twice
===============================================================

Run R9 (run record *Runs Q7 to R8*, section 7) ran ``make signoff`` from an
empty build at R8's flow and views and did not make R8's layout again: the
tree stage's last mirroring step ended 0.3 um of wire length apart, and the
sign-off command's rebuilt check failed on the three Liberty models. The
runs below find the cause, fix it, and build the block twice more from an
empty folder. All ran on 8 threads (THREADS) from the frozen RTL; probes
ran on the databases of the runs named.

1 Where R8 and R9 parted
========================

Each instance of the two tree-stage databases (master, location,
orientation, placement status) and each net (its pins) was written out and
compared: 107,859 lines each, of which two differ, both in the row at
y = 29.160 um.

.. code-block:: text

   R8  I u_solver.g_hold.dual_hold\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_L 42174 29160 MY PLACED
   R9  I u_solver.g_hold.dual_hold\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_L 42174 29160 R0 PLACED
   R8  I hold10835 BUFx2_ASAP7_75t_R 42984 28620 R0 PLACED
   R9  I hold10835 BUFx2_ASAP7_75t_R 42984 28620 MY PLACED

So the placement before the step was equal, and the step mirrored the
register in R8 and the hold buffer beside it in R9; either one shortens
their shared net, after which the other no longer does. optimize_mirroring
(OpenROAD's detailed placer) collects its candidates from the pins on the
edges of every net's box, taking the nets from a hash table keyed by the
nets' memory addresses and sorting them by length, so that nets of equal
length, and the candidates that they bring, come in the order of their
addresses. In the session that built the tree, those addresses follow what
the session allocated before, which the threads of the repairs can change.

On a database read from its file the order held: R8's tree-stage database,
with each of its 18,944 mirrored cells turned back, gave R8's 18,944 cells
and 409,256.6 um again in six sessions, three with address-space
randomization and three without (``setarch -R``), with equal checksums of
every orientation.

2 The fix: mirroring in a session of its own
============================================

``flow/mirror.tcl`` writes the database, runs optimize_mirroring in a new
session on it (``flow/mirror_session.tcl``), and applies the orientations
that this session writes to the running one, where timing and parasitics
go on. The place and tree stages call it where they called the step. The
procedure stops (FLW-0130 to FLW-0133) on a file without its header, an
unparsed line, an instance that is not in the session, or a count that
differs from the header; it was seen stopping on an unknown instance and on
a line of three words added to the file. On R8's tree-stage database with
the mirrored cells turned back, it gave R8's orientations.

3 The LVT leaf-gate check on fresh estimates
============================================

``ptree::slow_leaf_gates`` read each leaf gate's registers after swapping
its master, which drops the estimated wires of the nets at the gate,
including its input net shared with the other gates of its driver, so a
register read up to 9.3 ps early (run record *Runs Q7 to R8*, section 7).
An estimate after each swap costs about 6 s a gate (five gates in 29.6 s on
R8's tree). The procedure now swaps every gate ahead of the limit, estimates
the wires again, and takes back the gates whose registers then pass the
limit, in rounds until a round takes nothing back.

=================================  ======================  ======================
Tree stage, core_clk               R8 (read after swap)    R10 (fresh estimate)
=================================  ======================  ======================
Leaf gates at LVT                  498 of 527              416 of 527 (500
                                                           tried, 16 rounds)
Latest register after the swaps    339.4 ps (stale)        345.2 ps
Pads added in the three rounds     177 + 92 + 29           179 + 83 + 32
Pad target of the last rounds      342.1 ps                340.2 ps
=================================  ======================  ======================

4 Runs R10 and R11, and the ECO route
=====================================

R10 and R11 ran ``make gds handoff`` side by side, each from a clean clone
of 3e6c48f (sections 2 and 3) with an empty build folder. Their synthesized
netlists and the databases of the scan, floorplan, grid, place, tree,
global-route and route stages are equal byte for byte, as are the mirroring
session's orientation files (16,538 cells at the place stage, as R8; 18,916
at the tree stage).

Both then stopped in the ECO with FLW-0116, after equal logs and equal
reports of 336 markers. The ECO had added two hold buffers (hold13231 at
139.7 / 89.9 um, hold13232 at 98.0 / 126.1 um) for the two endpoints under
its 5 ps hold margin, the worst u_control.word_q[76]$_DFF_P_/SI at +4.2 ps
(+5.4 ps after, at u_stats.u_stat_bank1.u_macro/wd_in[36]), and routed again the 164
nets of the two buffers and of the 80 cells within 1 um of them. Among
these were long nets of the neighbours (net8726, 43 pins over 32 x 5 um;
net8035, 31 pins over 70 x 22 um). Routed again among the fixed wires of
everything else, they left shorts and end-of-line spacing markers in two
clusters around the buffers; the first attempt stopped with DRT-1231 on an
untouched register's SE pin, and the next two, which routed again the
nets that the markers named, stuck at 336 markers from the 3rd to the 64th
iteration. Run Q4's 1,071 stuck markers were of the same kind.

Two probes on R10's routed database, each the ECO with one change:

=====================================  ==============  =====================
Probe                                  Nets routed     Markers after the
                                       again           detailed route
=====================================  ==============  =====================
R10's ECO (neighbours' nets, 1 um)     164             336 (stuck from the
                                                       3rd iteration)
E7: neighbours' nets only under        96              54, then DRT-1231 on
10 um of half-perimeter                                the same SE pin; 54 in
                                                       40 iterations of the
                                                       2nd attempt (probe
                                                       stopped there)
E8: every net of the block again, on   54,476          18,489, 2,059, 1,368,
its guides                                             39, 2, 1, 1, 0
=====================================  ==============  =====================

E8 routed clean in about 16 minutes with the same two buffers (called
"probe T2" in the message of commit 4c3ac52), and its extracted timing
after the ECO read +4.3 ps of setup at SS and +3.8 ps of hold at FF, against
+3.4 and +4.2 ps before the ECO. The stage now routes every signal and
clock net again on its guides once it changes a cell (ECO_ROUTE_ALL); the
nets whose pins stayed keep their former guides in their former order,
and the nets of the changed cells get new ones. An ECO that changes no
cell routes nothing, as before.

5 Runs R10 and R11 from the ECO on
==================================

With the ECO of 4c3ac52, R10 and R11 went on with ``make gds handoff`` from
the ECO stage (the content stamps kept every stage before it). Their ECO,
recovery and final databases, the netlists, the LEF abstract and the SS,
TT and FF models are equal byte for byte; the SPEF files differ in their
``*DATE`` line alone, and the GDS files in the date fields of their
library and structure headers alone (190 of 9,889,877 records, all of
type BGNLIB or BGNSTR). R10's views were committed (e2a2fd1), and
``make signoff`` and ``make release`` then ran on R10's build at e2a2fd1
with no stage run again (the sign-off command on 6 cores).

.. code-block:: text

   R10 eco      [INFO RSZ-0032] Inserted 2 hold buffers.
                [INFO FLW-0101] 54476 nets routed again, of 2 changed cells and 80 cells beside them
                Number of violations: 18489, 2059, 1368, 39, 2, 1, 1, 0
                timing after the ECO (extracted): setup SS +4.3 ps, hold FF +3.8 ps
   R10 recover  4348 of 6997 SL logic cells swapped (3353 to R, 995 to L),
                8452 of 8935 L registers to R, leakage at SS 0.765 to 0.341 mW
   R10 final    setup SS +5.0 ps, FF +240.8 ps; hold SS +23.9 ps, FF +5.2 ps
   R10 sign-off SIGNOFF PASS pertuis_nuc: 29 passed; not applicable: frozen, antenna, levels, faults, record

6 Run R12: make signoff from an empty build
===========================================

R12 ran ``make signoff`` in one command, on 8 threads, from a clean clone of
e2a2fd1 (release 1.3: the flow of 4c3ac52 and R10's views) with an empty
build folder, while R10's sign-off and release runs used 6 cores beside
it. Its synthesized netlist, every stage's database and the LEF and three
models equal R10's and R11's byte for byte (``runs/excerpts/r12``,
``build_equality.txt``). The flow to the views took about 63 minutes, the
recording sign-off run 22 and the project checks 18.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   SIGNOFF PASS pertuis_nuc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check of R12's ``make signoff`` passes, and it exits without
an error:

=================================  ===================  ===================
Figure (SS unless named)           R8 (release 1.2)     R12 (release 1.3)
=================================  ===================  ===================
Setup, func, SS / TT / FF          +6.0 / +159.1 /      +5.0 / +159.5 /
                                   +241.8 ps            +240.4 ps
Hold, both modes, SS / TT / FF     +25.6 / +17.0 /      +23.4 / +14.1 /
                                   +7.5 ps              +5.2 ps
Port hold at FF, from inputs /     +7.5 / +43.5 ps      +6.0 / +43.6 ps
to outputs
core_clk insertion delay, max      332.8 ps             340.8 ps
core_clk insertion delay, mean     312.3 ps             314.1 ps
core_clk skew                      53.7 ps              58.8 ps
Clock-path slew, SS / TT / FF      92.7 / 88.7 /        90.1 / 86.1 /
                                   86.4 ps              83.9 ps
Idle / solve, SS (TT)              12.58% (7.46%)       12.89% (7.54%)
Streaming / solve, SS (TT)         43.64% (40.04%)      43.99% (40.09%)
SLVT share                         4.93%                5.26%
Gated flops                        99.41%               99.41%
Power, workload, TT                79.10 mW             79.12 mW
IR drop                            1.80%                1.80%
Placed cells                       52,974               52,931
Leaf gates at LVT                  498 of 527           416 of 527
=================================  ===================  ===================

The tree's latest register is 8.0 ps later and its skew 5.1 ps wider than
R8's; 82 fewer leaf gates keep the LVT cell once the check reads on fresh
estimates, and the pad rounds added 294 pads against R8's 298. Which
branch moved the latest register (u_pixel_path.row_word[47] in R12,
row_word[29] in R8) was not traced. The 82 gates at SLVT leak about 22 uW
more in the idle window at SS (about 317 nW each against a sixth of that,
run record *Runs Q7 to R8*), about two thirds of the 34 uW by which the
idle power rose (1.190 to 1.224 mW). Hold at FF lost 2.3 ps inside the
block and 1.5 ps from the inputs. The layout picture is
``runs/images/final_r12.png`` and the clock-tree map
``runs/images/clock_tree_r12.png``.

``make release`` on R12's build then said SIGNOFF PASS (30 passed, 4 not
applicable; the record 23 of 23 figures within their tolerance of R12's
own record), as it did on R10's build with R10's record.
