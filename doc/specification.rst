=========================================
Pertuis-NUC block specification
=========================================

Pertuis-NUC estimates and removes the column and row stripes of the two
1024x768 microbolometer sensors of the thermal-camera SoC. Every frame is
read from DRAM twice. The statistics pass accumulates column and row
statistics of the corrected frame. The solver then smooths the column and row
means by weighted 1-D total variation and blends the stripe estimate into the
offset tables. The correction pass applies the offsets and the per-pixel
residuals, updates the residuals and writes the corrected frame back.

The block is one flat level, ``pertuis_nuc``, hardened in ASAP7 at 1.0 GHz
with ten SRAM macros. The requirements are those of the Pertuis-NUC block
implementation specification. Ports and registers are given in the interface
specification (Pertuis-NUC interface specification).

1 Number formats
================

All arithmetic is two's complement and exact. The reference model under
``model/`` gives the same results bit for bit.

The formats below are used throughout.

========================  ======  ========  =======================================
Quantity                  Width   Format    Range
========================  ======  ========  =======================================
Raw pixel                 14      U14.0     0 to 16383
Corrected pixel c         16      U14.2     0 to 65535 codes
Residual, offset          16      S12.4     -32768 to 32767 codes
Solver vectors m, u, q    16      S12.4     -32768 to 32767 codes
Column and row sums S, R  26      U24.2     sum of c over one column or row
Difference sum D          26      S24.2     sum of clipped horizontal differences
Row count N               10      U10.0     0 to 768
========================  ======  ========  =======================================

Three operators are used.

* ``rshift_round(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)`` for k >= 1 and
  ``v`` for k = 0. It rounds half up, also for negative v.
* ``sat16(v)`` clamps v to -32768 .. 32767 and ``sat_u16(v)`` to 0 .. 65535.
* ``recip(n)`` is ``floor((2^28 + floor(n/2)) / n)``, the reciprocal of n
  rounded to nearest, with 28 fraction bits. For the legal sizes it has at
  most 23 bits.

2 Frame geometry
================

The width W is a multiple of 16 from 64 to 1024 and the height H a multiple
of 16 from 48 to 768. A frame is sent as H rows of W/2 beats. Beat k of a row
carries pixels x = 2k and x = 2k + 1. tuser is set on the first beat of the
frame and tlast on the last beat of each row.

Both sensors use the same W and H. Sensor s (0 or 1) is chosen when a frame
is started.

3 Correction
============

For pixel (x, y) of sensor s, with raw value ``raw`` and residual ``res``
from the input beat, and with ``col_off(x)`` and ``row_off(y)`` from the
offset tables of sensor s:

::

   sum = col_off(x) + row_off(y) + res          (18 bits)
   c   = sat_u16(4 * raw - rshift_round(sum, 2))

The statistics pass and the correction pass compute c in the same way.

3.1 Residual update
-------------------

The correction pass updates every residual from its horizontal neighbours
in the same row. The first and last pixel of a row use their own value in
place of the missing neighbour (c(-1) = c(0), c(W) = c(W-1)).

::

   d   = 2 * c(x) - c(x-1) - c(x+1)             (19 bits, signed)
   a   = rshift_round(2 * |d|, k_res)
   upd = a if d >= 0, else -a
   res_new = sat16(res + upd)   if |d| < 2 * T_edge
   res_new = res                otherwise

The quantity d / 2 is the high-pass error of the pixel in corrected-pixel
codes, and 2|d| is that error in residual codes (four fraction bits). The
magnitude is rounded and the sign restored afterwards. This is done because
half-up rounding of the signed value 2d adds 1/2^k_res LSB to every residual
on average each frame (2d is even, so ties are frequent), a bias that no loop
of the block observes: with k_res = 4 at 60 frames a second the image would
darken by about 840 codes an hour. Rounding the magnitude is symmetric about
zero, so the common level of the residuals only takes a random walk of zero
mean.

The output beat carries c (computed with the old residual) and res_new.

4 Statistics
============

The statistics pass accumulates, for sensor s, over the corrected pixels c
of the frame:

::

   S(x) = sum over y of c(x, y)                                 x < W
   h(x, y) = c(x+1, y) - c(x, y)                                x < W - 1
   D(x) = sum over y of h(x, y), where |h(x, y)| < T_clip
   N(x) = number of rows where |h(x, y)| < T_clip
   R(y) = sum over x of c(x, y)                                 y < H

D(W-1) and N(W-1) are zero. T_clip has 15 bits, so ``|D| < 2^25``. S, D and N
cannot overflow their fields at the legal frame sizes, so they are stored
without saturation.

Column statistics are kept in four 256x64 banks. Column x is word x / 4 of
bank x mod 4, with S in bits 25:0, D in bits 51:26 and N in bits 61:52. Row
sums are kept in one 256x128 macro, four to a word: R(y) is bits
32(y mod 4) + 25 : 32(y mod 4) of word y / 4. The first row of a pass writes
its values in place of the old word, so no clear is needed between frames.

Each bank takes one pixel of every second beat, so it serves one read and
one write every two beats. A write that meets a read is held one cycle. The
read-modify-write latency stays under the 32 beats of the shortest row, so
no column is read before its previous update is written.

5 Weight unit
=============

The weight unit prepares one solve direction. It reads the statistics,
computes the means, fills the solver vectors and derives the edge threshold
tau. The unit processes one column or row a cycle.

5.1 Means
---------

The frame mean M and the means are in S12.4 relative to M:

::

   col_raw(x) = rshift_round(S(x) * recip(H), 26)               (19 bits)
   M          = rshift_round((sum over x of col_raw(x)) * recip(W), 28)
   mc(x)      = sat16(col_raw(x) - M)
   row_raw(y) = rshift_round(R(y) * recip(W), 26)
   mr(y)      = sat16(row_raw(y) - M)

The column phase reads the column statistics twice: the first sweep gives M,
and the second computes mc(x). The row phase reuses M.

5.2 Histogram and threshold
---------------------------

The histogram has 32 bins of 10 bits, held in flip-flops and cleared at the
start of each phase. With the bin shift hs of the direction (HIST.SHIFT_COL
or HIST.SHIFT_ROW):

::

   column edge x < W-1, counted only where 2 * N(x) >= H:
      bin = min(31, floor(4 * |D(x)| / (N(x) * 2^hs)))
   row edge y < H-1, always counted:
      bin = min(31, floor(|mr(y+1) - mr(y)| / 2^hs))

The column bin is the mean clipped difference of the edge in S12.4 codes,
found by a restoring division. Edges with fewer than H/2 unclipped rows are
scene texture and are left out. With n counted edges and the programmed
percentile P (HIST.PERCENTILE, 0 to 255), the threshold bin k is the
smallest bin for which ``256 * (count of bins 0 .. k) >= n * P``, and

::

   tau = (k + 1) * 2^hs                                          (21 bits)

5.3 Vector initialization
-------------------------

The means are written to the solver vectors as 16 elements a word: element
i of the direction is bits 16(i mod 16) + 15 : 16(i mod 16) of word i / 16.
The primal u starts equal to the mean m, and the dual q starts at zero.

6 Solver
========

The solver runs the programmed number of iterations (ITER.COL or ITER.ROW,
0 to 256) over the n = W columns or n = H rows. Edge i joins elements i and
i + 1. Its weight is

::

   w(i) = lambda                            if |m(i+1) - m(i)| <= tau
   w(i) = rshift_round(lambda, k_edge)      otherwise
   w(n-1) = 0

One iteration is a linearized primal-dual step. With q(-1) = 0:

::

   u_new(i) = sat16(u(i) - rshift_round(u(i) - m(i) - (q(i) - q(i-1)), k_tau))
   ubar(i)  = sat16(2 * u_new(i) - u(i))
   q_new(i) = clamp(q(i) + rshift_round(ubar(i+1) - ubar(i), k_sigma), -w(i), w(i))
   q_new(n-1) = 0

Every primal update of an iteration uses the duals of the previous
iteration, and every dual update uses the ubar of the same iteration. The
intermediate sums are wide enough that only the final sat16 and clamp limit
them.

The block is built with NUM_LANES = 8. A full placement gave 59,152
placed cells with 16 lanes and 48,460 with 8, and 8 lanes come nearest the
planned size of 50,000 cells. The solve then takes about 118,100 cycles at
1024x768, within the 128,000 allowed with 8 lanes.

The three 64x256 macros hold m (``u_mean``), u (``u_primal``) and q
(``u_dual``). A sweep updates the primal of word j + 1 and then the dual of
word j, so each macro makes one access a cycle and each word is read and
written once an iteration. ubar is kept in the lanes and never stored.
With 16 lanes a word takes two cycles; with 8 lanes it takes two passes
through the lanes and four cycles.

7 Blend
=======

The blend adds the stripe estimate m - u to the offset table of the
direction, for sensor s and i < n:

::

   off_new(i) = sat16(off(i) + rshift_round(m(i) - u(i), k_blend) - mu)
   mu_next    = rshift_round((sum over i of off_new(i)) * recip(n), 28)

mu is the stored mean of this table and sensor after its previous blend.
The block keeps four of them (column and row table, sensors 0 and 1). Each is
updated only by the blend of its own table and sensor, and is set to zero at
core reset and when that sensor's tables are cleared. The solver subtracts M
from the means, so the mean of a table is not observed by the loop, and
half-up rounding would otherwise move it up by up to half a code every frame.

The column table of sensor s holds column x at entry x mod 8 of word
s * 128 + x / 8; the row table holds row y at entry y mod 8 of word
s * 96 + y / 8. Entry e is bits 16e + 15 : 16e. Entries beyond W or H are not
touched.

8 Frame sequence
================

A frame is started by CMD.START with CMD.SENSOR. The sequencer then runs:

=====  ============================  =================================================
Step   Phase (STATUS.PHASE)          Work
=====  ============================  =================================================
1      1 statistics pass             W*H/2 input beats, no output
2      2 column weight               means, histogram, vectors, tau
3      3 column solve                ITER.COL iterations over W columns
4      4 column blend                W/8 table words read and written
5      5 row weight                  means, histogram, vectors, tau
6      6 row solve                   ITER.ROW iterations over H rows
7      7 row blend                   H/8 table words
8      8 correction pass             W*H/2 input and output beats
=====  ============================  =================================================

When the last output beat of the correction pass has been accepted, the
sequencer sets IRQ_STATUS.FRAME_DONE and returns to phase 0 (idle) on the
next core_clk edge.

8.1 Cycle budget
----------------

Steps 2 to 7 must complete in under 64,000 core_clk cycles at 1024x768 with
256 iterations in each direction and 16 lanes, and in under 128,000 with 8
lanes. The phase lengths are given
below with the figures of the reference model's full-size case.

===========================  =====================================  ==========
Phase                        Cycles (n elements, L lanes)           1024x768
===========================  =====================================  ==========
Column weight                2W + 80                                2,128
Column solve                 ITER.COL * max(W/16, 6) * 2 * (16/L)   32,784
                             + 16
Column blend                 2 * (W/8) + 30                         286
Row weight                   H + 80                                 848
Row solve                    ITER.ROW * max(H/16, 6) * 2 * (16/L)   24,592
                             + 16
Row blend                    2 * (H/8) + 30                         222
Total                                                               60,860
===========================  =====================================  ==========

The fixed terms cover pipeline fill and the percentile scan and are upper
bounds on the RTL. With 8 lanes the two solves double and the total is
118,204 cycles, within the 128,000 allowed at 8 lanes. A direction with
fewer than six words is padded to six steps an iteration, because a word is
written back several cycles after it is read and must be written before the
next iteration reads it.

9 Pixel path
============

The pixel path accepts two pixels every cycle and is never throttled by its
own pipeline. s_axis_tready falls only outside a pass, and when the output
buffer has no free entry for every beat in flight. The buffer holds 16
beats, counting the m_axis_tdata register. s_axis_tready rises five cycles
after the pass starts, once the first offset words are loaded. With back-to-back
input and m_axis_tready high, beat k is valid on m_axis at the tenth
core_clk edge after its input handshake at the latest. With m_axis_tready
high and gaps in the input, beat k is valid at the tenth core_clk edge after
the input handshake of beat k + 1 at the latest, or after that of beat k when
it ends a row. The residual of pixel 2k + 1 needs pixel 2k + 2,
so a gap in the input holds beat k until beat k + 1 or the row end arrives.

The path counts beats itself and takes the frame geometry from WIDTH and
HEIGHT. A tuser that is missing on the first beat or set on another, and a
tlast that is missing on the last beat of a row or set on another, set
ERROR.FRAMING on the core_clk edge after the handshake of the beat at fault.
The pass goes on by the count and ends after exactly W*H/2 beats. The output
tlast and tuser follow the count. A frame whose input stops short of W*H/2
beats, or whose output is never accepted, stays BUSY. Only core_rst_n ends
it, and that reset also clears the offset tables and stored means of both
sensors.

Offsets are prefetched: a column word serves four beats and a row word eight
rows, so each table makes at most one read every four cycles.

10 Clocks and resets
====================

====================  ===========  ===============================================
Clock                 Period       Use
====================  ===========  ===============================================
core_clk              1.0 ns       every unit but the APB bridge
apb_clk               10.0 ns      APB bridge, interrupt output
====================  ===========  ===============================================

The two clocks are asynchronous. The crossings are the APB request and
acknowledge (two-flop synchronizers), the request fields and the held
response (stable while the handshake that qualifies them is high), the
interrupt level and the raw core reset into the bridge (two-flop
synchronizers).

Each reset is synchronized on both edges by two flip-flops in its own
domain. On the first edge after the synchronizer output asserts, the ports
of the domain close (s_axis_tready and m_axis_tvalid of the core domain,
pready of the APB domain, low), and on the next edge the logic enters its
synchronous reset. The ports
therefore change only on the edges of their own clock, and no transfer
completes while the logic behind the port is in reset. A beat that completes in the two cycles
before the ports close is taken by running logic and is lost with it.
The reset forces the enable of every unit clock gate, so gated state is
clocked throughout the reset. Only control state is reset.

==============  ================================  ==========================
Reset           Clears                            Minimum low time
==============  ================================  ==========================
core_rst_n      sequencer, register file, units,  4 apb_clk cycles (40 ns)
                then both offset tables
apb_rst_n       APB bridge only                   4 apb_clk cycles (40 ns)
==============  ================================  ==========================

Both clocks must run during a reset. apb_clk may stop between APB accesses
outside the resets, and irq_frame_done then holds its value until apb_clk
runs again. core_clk runs always. The core_rst_n length covers the two
synchronizer stages and the port block and reset stages (4 core_clk cycles),
and lets the bridge see the reset through its own two-stage synchronizer of
core_rst_n in apb_clk (at most 3 apb_clk cycles). The apb_rst_n length
covers its synchronizer and reset stages (4 apb_clk cycles) and lets the core
side see the request fall.

After every core reset the sequencer writes zeros to all 256 words of both
offset tables, in parallel, and sets the four stored table means to zero.
STATUS.READY rises when this is done. A core reset alone leaves the bridge
running: accesses complete with one wait state, pslverr = 1 and no effect
until the bridge has seen the reset end. An APB reset alone clears the bridge and drops
its request. The core side carries out a request only after it has seen the
request low since its own reset ended, so a request that met a core reset is
never carried out later.

11 Test
=======

The block uses full scan with 16 chains of SDFH flip-flops. Chains 0 to 14
hold the core_clk flip-flops, balanced, and chain 15 the apb_clk
flip-flops, so no chain crosses clocks. The synchronizer flip-flops are not
in the chains. Every clock gate takes scan_en on its test enable, and
test_mode takes the reset straight from the pin, past the synchronizers.

=========  =========  ==========  ==========================================
Mode       scan_en    test_mode   Clocks
=========  =========  ==========  ==========================================
func       0          0           core_clk 1.0 ns, apb_clk 10.0 ns
shift      1          1           both 10.0 ns
=========  =========  ==========  ==========================================

12 Unit interfaces
==================

Each unit is one module with its own clock gate (``nuc_clock_gate``), whose
enable is the unit's activity or the reset. Operand isolation holds the
inputs of each unit's arithmetic at zero while its enable is low. The
interfaces between units follow the rules below.

* Phases are started by a one-cycle ``start`` pulse from ``nuc_control``
  while the unit is idle, and end with a one-cycle ``done`` pulse from the
  unit. Configuration is static from START to frame done, because writes
  to it are refused while a frame runs.
* The pixel path reports each beat of the statistics pass to ``nuc_stats``
  as ``stat_valid`` with the column of its first pixel (``stat_x``, even),
  the row, both corrected pixels and ``stat_last`` on the last beat. There is
  no backpressure. ``stats_done`` ends the statistics pass after the last
  bank write, and ``pass_done`` ends the correction pass after the last
  output handshake.
* The statistics read port returns S, D and N of column ``rd_index`` (or R of
  row ``rd_index`` when ``rd_row`` is set, with D and N zero) two cycles
  after ``rd_en``, one read a cycle.
* The offset tables serve one owner at a time (``table_owner``: 0 control,
  1 pixel path, 2 blend), chosen by the sequencer while no access is in
  flight. Read data is valid in the cycle after a read.
* The weight unit writes each vector word once on the ``init`` port, and
  holds tau and both reciprocals until the next weight phase.
* The blend reads m and u words through the solver, with data in the cycle
  after the read. ``mean_clear`` and ``table_mean`` are ordered column
  sensor 0, column sensor 1, row sensor 0, row sensor 1.

13 Floorplan and clocking
=========================

The core is a 1.4:1 rectangle at 53% starting utilization, where
utilization is standard-cell plus macro area over core area on the
synthesized netlist before scan, the clock tree and repair. core_clk enters
at the north-west corner, and the streams leave on the east edge. The
macro placement, the clock structure and the derivation of the outline are
given in the Pertuis-NUC implementation notes, sections 1 to 4.

14 RTL freeze
=============

The RTL is frozen at commit 20244ec, the blend pipeline that the setup
paths of run R2 called for; no RTL file has changed since. From then on an
RTL change needs a reason from a report, a review finding or a failing
test, and is recorded with that reason. The outline is fixed with the
freeze: core 219.240 x 156.600 um and die 223.560 x 160.920 um (35,975.3
um2), 1.4:1 at 53.00% starting utilization of the frozen RTL's synthesis.

15 Release 1.0
==============

Release 1.0 is commit c628521, built by run R6 from a clean clone with an
empty build folder. The sign-off command's recording run and its release run
on that build both end with SIGNOFF PASS. The block is not signed off
against every target: core_clk insertion delay (376.5 ps against 350 ps),
skew (97.9 ps against 80 ps), clock-path slew (135.6 ps against 100 ps) and
the idle power ratio at SS (19.88% of the solve power against 14%) are
missed and stand open in ``signoff/pending``. The run record *Run R6:
release 1.0* gives the figures, and the README lists the open items.

16 Release 1.1
==============

Release 1.1 is commit 1a05a41, built by run R7 from a clean clone with an
empty build folder (run record *Runs Q1 to Q6*). The RTL is that of the
freeze. Synthesis gates the registers of the control and the APB bridge
whose synchronous reset overrode their load, the core_clk tree has branch
buffers below its root and copies of the unit gates, and the leakage
recovery takes LVT where RVT fails. The sign-off command's recording run
ends with SIGNOFF PASS (29 checks passed, 5 not applicable) and its release run with SIGNOFF PASS (30 checks passed, 4 not applicable). core_clk
insertion delay (337.2 ps), skew (58.4 ps) and clock-path slew (91.0 ps) meet their
targets. The idle power ratio at SS (15.46% of the solve power against 14%)
is missed and stands open in ``signoff/pending``; the README lists the open
items.

17 Release 1.2
==============

Release 1.2 is commit e83767b, built by run R8 from a clean clone with an
empty build folder (run record *Runs Q7 to R8*). The RTL is that of the
freeze. The leakage recovery checks the cells beside each swap, so that the
registers keep their RVT twins, and the leaf gates whose registers arrive
early take the LVT ICGx5 in place of pads. ``make signoff`` ends with every
check passed: the sign-off command's recording run says SIGNOFF PASS (29
checks passed, 5 not applicable), its release run says SIGNOFF PASS (30
checks passed, 4 not applicable), and every project
check passes, among them core_clk insertion delay (332.8 ps), skew
(53.7 ps), clock-path slew (92.7 ps) and both power ratios at SS (idle
12.58% and streaming 43.64% of the solve power). A second build from an
empty folder (run R9) made a slightly different layout, whose models are
not the committed ones, so its sign-off run failed the rebuilt check; that
item stands in ``signoff/pending``, and the README lists the known
weaknesses.

18 Release 1.3
==============

Release 1.3 is commit e2a2fd1, whose committed views come from run R10,
and run R12 made it again from a clean clone with an empty build folder in
one ``make signoff`` (run record *Runs R10 to R12*). The RTL is that of the
freeze. The place and tree stages mirror cells in a session of their own
on the written database, the tree stage's LVT leaf-gate check reads on
fresh estimates, and the ECO routes the whole block again once it changes
a cell. Two empty builds (R10, R11) wrote the same databases and views
byte for byte, and R12 a third time. ``make signoff`` in R12 ends with
every check passed: the sign-off command's recording run says SIGNOFF PASS
(29 checks passed, 5 not applicable, the rebuilt check among the passed),
its release run says SIGNOFF PASS (30 checks passed, 4 not applicable),
and every project check passes, among them core_clk insertion delay
(340.8 ps), skew (58.8 ps), clock-path slew (90.1 ps) and both power ratios
at SS (idle 12.89% and streaming 43.99% of the solve power).
``signoff/pending`` is empty, and the README lists the known weaknesses.

19 Release 1.4
==============

Release 1.4 is commit 6e95671, and run R13 made it from a clean clone with
an empty build folder in one ``make signoff`` (run record *Release 1.4*).
The RTL and the layout are those of release 1.3: every stage's database of
R13 equals R12's byte for byte. The hand-off views now hold an early timing
model beside each corner's late one, which ``make check-views`` holds
within 2.0 ps of flat timing for the earliest clock to output too, and
``make formal`` asserts the control's one-pass rule on every run of the
bench. ``make signoff`` in R13 ends with every check passed: the sign-off
command's recording run says SIGNOFF PASS (28 checks passed, 6 not
applicable, among them lock, which has no locked copy beside the clone and
passes in the project's own checkout), its release run says SIGNOFF PASS
(29 checks passed, 5 not applicable), and every project check passes with
the figures of release 1.3.
``signoff/pending`` is empty, and the README lists the known weaknesses.
Release 1.4's shift constraints held scan_en at 1, which leaves the
registers behind clock gates unclocked in OpenSTA, and its APB port can
complete an access during an APB reset or carry it out twice (design
review, findings R13 and R14); revision B and the current constraints mend
both.

20 Revision B
=============

A scene-based estimator takes a static scene for fixed-pattern noise. While
the camera stands still, every frame moves the offset tables and the
residuals towards the scene, and the scene burns in. Revision B lets
software hold the estimate while the correction goes on. A frame started
with CMD.START and CMD.HOLD is a held frame. Revision B is otherwise
revision A, the released block of release 1.4. The register changes (ID
0x4E55_4302, CMD.HOLD, STATUS.HOLD) and the command rules are given in the
interface specification, section 5.

20.1 Held frame
---------------

A held frame runs every step of section 8 and both passes, and STATUS.PHASE
shows phases 1 to 8 as for an ordinary frame. Every phase takes exactly as
many cycles as in an ordinary frame of the same size and settings. Only the
blends and the residual update differ, as the table shows.

=====  ============================  ============================================
Step   Phase                         Held frame
=====  ============================  ============================================
1      1 statistics pass             as usual
2, 5   2, 5 weight                   as usual
3, 6   3, 6 solve                    as usual
4, 7   4, 7 blend                    words read and off_new and mu_next formed
                                     as usual, but no table word and no stored
                                     mean is written
8      8 correction pass             c as usual, res_new = res
=====  ============================  ============================================

Both passes of a held frame therefore correct with the tables of sensor s as
they stood at START, and the corrected pixel c of every output beat is that
of section 3 with those tables. Every output residual equals its input
residual (bits 15:0 of the input half), also where the update of section 3.1
would have applied and where the residual is at -32768 or 32767. The output
beat carries c and res. tuser, tlast, the latency bounds of section 9,
ERROR.FRAMING and IRQ_STATUS.FRAME_DONE behave as for an ordinary frame.

A held frame changes none of the state that a later frame reads (the offset
tables of both sensors and the four stored means). An ordinary frame
therefore gives the same output, tables and means whether or not held frames
of either sensor ran before it, given the same input beats. Software that
writes the output residuals of a held frame back to DRAM finds them
unchanged.

The hold is one flip-flop beside the sensor select. It is loaded with
CMD.HOLD at every accepted START, cleared by the core reset, and read as
STATUS.HOLD. It suppresses the table writes of the blend and the load of
the stored means, and keeps the residual update from applying.

20.2 Interactions
-----------------

The rules of revision A hold for held frames unchanged, so a held frame
collides with other requests exactly as an ordinary frame does. The cases
that users meet are listed below.

* Sensor select. A held frame reads the tables of CMD.SENSOR, and neither
  sensor's tables or means change.
* CLEAR. A CLEAR is refused while any frame runs. A CLEAR with HOLD set is
  refused at any time, and clears nothing. A held frame after a CLEAR
  corrects with zero offsets and leaves them zero. A CLEAR leaves
  STATUS.HOLD unchanged.
* Refused command. A START, CLEAR or HOLD command while BUSY is refused
  with ERROR.COMMAND, and the running frame keeps its own hold.
* Core reset. A core reset in a held frame ends it as it ends an ordinary
  frame. The reset clear zeroes both tables and the four stored means, and
  STATUS.HOLD reads 0 afterwards.
* APB reset. The core side and the frame go on, and the frame stays held.
  pready closes with the APB port block of section 10, and one flip-flop in
  the bridge marks an access still on the bus when the port closes, so that
  it is answered with pslverr = 1 once the reset ends and never reaches the
  core. Revision A closes pready only with the bridge's reset.

20.3 Verification
-----------------

The reference model takes the hold as a frame option (``hold``), off by
default, and its ``holdtest`` command checks held frames against the
per-element loops and checks the ordinary frames between them against the
same frames run without the held ones. The revision B bench is the
revision A bench with ID 0x4E55_4302 read wherever ID was read and with the
additions below.

The run ``test=hold`` runs the six frames of the sensors case with every
check of ``test=sensors``. Before each ordinary frame it runs a held frame of
that frame's sensor on that frame's input and, from the second on, a held
frame of the other sensor on the previous frame's input, and one more held
frame follows the last. Each of the twelve held frames is checked as listed
below.

* Every output beat equals c of section 3, computed by the bench from the
  tables read back before the frame, with the input residual.
* Both tables of both sensors and the four MEAN registers read back as
  before the frame.
* Without input gaps, the time from the statistics pass to the correction
  pass equals that of the last ordinary frame.
* START, START with HOLD, CLEAR and CLEAR with HOLD, a CLIP write and a
  TABLE_DATA read are refused while the frame runs, and STATUS shows BUSY,
  the sensor and HOLD before and after them.
* After frame done, STATUS.HOLD stays set through a refused HOLD command.

Four held frames run with random input gaps and output stalls, and one meets
an APB reset in its statistics pass. Every ordinary frame is compared bit
for bit with the case, so the held frames before it must have left the
tables and means as the case expects, and it meets the same refusals with
STATUS.HOLD clear. The run ends with a core reset in the correction pass of
a held frame, after which STATUS.HOLD reads 0, the tables and means read
zero and the first frame matches the case again.

The run ``test=registers`` adds the refusal of CMD 0x04, 0x06, 0x07, 0x14,
0x16 and 0x17, a held frame of the extremes case after its first frame,
a refused CLEAR with HOLD after it, STATUS.HOLD through a CLEAR and the
accesses refused during it, and a held frame from cleared tables before the
core resets, after which STATUS reads READY alone.

The run ``test=apb_reset_kept`` runs every check of ``test=apb_reset`` and
then keeps writes on the bus through APB resets alone, as a master that is
not reset must (interface specification, section 4). The bench drives the
APB pins itself there and counts apb_clk edges from the fall of apb_rst_n.

* A START set up before the fall and kept through a 10-cycle reset: pready
  low on every edge from the fourth while apb_rst_n is low, the completion
  after the reset with pslverr = 1, ERROR unchanged, and a frame started at
  most once, which then runs with every frame check.
* A START set up on the sixth edge of a 10-cycle reset: carried out once
  after the reset, with pslverr = 0.
* A write of 1 to IRQ_STATUS kept through a 20-cycle reset, over a frame
  whose last output beat is held back until the fifth edge and so ends
  during the reset: the completion with pslverr = 1, ERROR unchanged,
  IRQ_STATUS reading 1 and irq_frame_done high.
* With test_mode = 1 and scan_en = 0, apb_rst_n falling 1 ns after the edge
  on which an unmapped read completes: pready and pslverr low before the next
  edge, since test_mode takes the reset and the port block straight from the
  pin. The rules of section 4 for an access kept through the reset hold in
  the functional mode only.

The bench's port monitor holds pready low from the fourth edge after the
fall in revision B, against the fifth in revision A. With the bridge of
revision A, the run fails on the first case and the third.

The sign-off command allows twelve bench runs, and revision A uses twelve.
``test=hold`` keeps every check of ``test=sensors`` on the same ordinary
frames, and ``test=apb_reset_kept`` every check of ``test=apb_reset``, so
each takes that run's place in the revision B run list, and the tests
``sensors`` and ``apb_reset`` stay in the bench for single runs.
