..
   -----------------------------------------------------------------------------
   eco-route.rst : runs P1 to P4, the ECO's local route traced
   -----------------------------------------------------------------------------

===================================================
Runs P1 to P4: the ECO's local detailed route
===================================================

Run R10's ECO added two hold buffers (hold13231 and hold13232) and routed
again the 164 nets of the buffers and of the 80 cells within 1 um of them
(ECO_ROUTE_ALL = 0). It stopped with FLW-0116 at 336 markers, which no
iteration had moved from the 3rd to the 64th, and the flow has since routed
every net of the block again (ECO_ROUTE_ALL = 1). The runs below trace those
markers in the router, find that they were left over from an attempt that
the router had stopped, and move each attempt of the local route into a
session of its own. All ran on 4 threads on R10's routed database, the ECO
stage alone (``make eco ECO_ROUTE_ALL=0 THREADS=4``, the route stage held
with ``-o``), with probes in sessions of their own on the database written
just before the detailed route.

1 The runs
==========

The runs and their outcome are listed below.

====  ================================================  ==========================================
Run   What ran                                          Outcome
====  ================================================  ==========================================
P1    R10's ECO with ECO_ROUTE_ALL = 0 at 735b96c,      FLW-0116, 336 markers after 3 attempts, as
      writing its database before the detailed route    in R10
P2    P1's database before the detailed route, in a     DRT-1231 at 90% of the first iteration,
      new session (164 nets without wires)              with 336 markers counted at that point
P3    P1's second attempt alone: P2's database with     1,193, then 28 and 0 markers in the 3rd
      the 265 nets around the register removed, in a    iteration; 16 other nets moved
      new session (429 nets)
P4    R10's ECO with ECO_ROUTE_ALL = 0 and the fix      DRT-1231 in the first attempt, clean in
                                                        the second (1,193, 52, 28, 0)
P5    ECO_HOLD_MARGIN = 9 with ECO_ROUTE_ALL = 0 and    clean in one attempt, see section 5
      the fix (55 hold buffers)
====  ================================================  ==========================================

2 What the router reported
==========================

P1 repeated R10's stage to the marker. Its first attempt stopped in the
first iteration, and the second and third went on from the same count.

.. code-block:: text

   [INFO FLW-0101] 164 nets routed again, of 2 changed cells and 80 cells beside them
   [ERROR DRT-1231] Pin u_pixel_path.buffer_memory\[3\]\[46\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0115] attempt 1: ... without access point, 265 nets around them routed again
   attempt 2, violations by iteration: 1529, 388, 364, 336 (62 times)
   [WARNING FLW-0118] attempt 2: 336 violations, 242 nets routed again
   attempt 3, violations by iteration: 1281, 378, 370, 337, 336 (61 times)
   [ERROR FLW-0116] detailed route of the ECO left 336 violations after 3 attempts

The second attempt's first iteration began at 336 before any worker had
finished ("Completing 10% with 336 violations"), and every iteration from
the 4th on took no time at all (``cpu time = 00:00:00``). The DRC reports of
the second and third attempts hold the same 336 markers line for line,
although the third attempt had removed and routed again the 242 nets that
they name.

3 Diagnosis
===========

The 336 markers are those of the first attempt. P2, the first attempt in a
session of its own, counted 336 violations at 90% of its first iteration
when DRT-1231 stopped it. P3, the second attempt in a session of its own,
found 1,193 violations in its first iteration, which is P1's 1,529 less
336, and routed clean in its 3rd iteration. In P1 the real violations were
thus gone from the 3rd iteration on as well, and only the left-over markers
remained.

OpenROAD's detailed router keeps its design between two ``detailed_route``
calls of one session and only brings it up to date with the database on
the second call. An error such as DRT-1231 leaves the call before its
markers are cleared, so the next call counts and reports them. No worker
finds them in its region, so no rip-up can remove them, and the flow then
reads them as violations that no iteration moves. R10's report of 336
markers, by their sources, named 167 nets that had kept their wires and 75
that were routed again, spread along the long nets of the neighbours
(net8726, net8035), which is what made them look like conflicts between new
and fixed wires. Probe E7 (54 markers, then DRT-1231 on the same pin, 54 in
40 iterations of its second attempt) fits the same account, though its log
was not kept.

DRT-1231 itself stops a worker that takes a pin as a terminal of a net but
finds none of the pin's access points inside its box. The SE pin of
u_pixel_path.buffer_memory[3][46] (an SDFHx1 at 215.244 / 86.130 um, far
from both new buffers) has an M2 shape from x = 215.455 to 216.473 um and
one access point, at x = 215.469 um. The first iteration's workers are 7
gcells of 0.570 um wide, so one border lies at x = 215.460 um (54 x
3.990 um), 9 nm left of the access point and over the pin's M2 shape. The
pin's net (net8744, 42 pins) has, in the routed database, an M2 segment
that ends at x = 215.460 um on that shape. A worker left of the border thus
sees the pin through a wire end on its border and has no access point for
it. When net8744 keeps its wires (E7) that wire is the cause; when it is
routed again (P1, P2) its first-iteration wires end there as well, which
was not traced further.

4 The fix
=========

The local route is a procedure of its own, ``eco_route::route``
(``flow/eco_route.tcl``). It writes the database, and runs each attempt in
a new session (``flow/eco_route_session.tcl``) on a database file, so that
no attempt sees the router's state of another. An attempt stopped by
DRT-1231 is followed by one on the same input with the nets of the cells
within 3 um of the pin's cell routed again too; an attempt that ends with
violations is followed by one on its own result with the nets that its
report names. The last session fills the rows and writes the stage's
database. The procedure stops with FLW-0142 to FLW-0148 where a session
fails, writes a status it does not parse, or where the last attempt is not
clean, and it reports the nets routed again and the other nets that the
router moved (FLW-0149). In P4 and P5 the timing ECO called it with
ECO_ROUTE_ALL at 0, from a copy of the stage on the probes' branch. The
released flow keeps ECO_ROUTE_ALL at 1 and its own retries unchanged, so
that the release's layout stays as it is; revision B's functional ECO routes
with the procedure (run record *Revision B*).

5 Figures
=========

The table compares R10's released ECO (every net routed again) with the
local route of the fix.

==================================  ================  ================  ================
Figure                              R10 (ALL = 1)     P4 (local, fix)   P5 (margin 9)
==================================  ================  ================  ================
Cells added by the ECO              2                 2                 55
Nets routed again                   54,476            429               2,778
Other nets moved by the router      all               16                32
Attempts                            1                 2                 1
Violations at the end               0                 0                 0
Setup, SS, core_clk                 +4.3 ps           +3.4 ps           +3.2 ps
Hold, FF, core_clk                  +3.8 ps           +5.4 ps           +8.7 ps
Stage time (4 / 8 threads)          20 min (8)        34 min (4)        25 min (4)
==================================  ================  ================  ================

P4's figures before the ECO were +3.4 ps of setup at SS and +4.2 ps of hold
at FF, as in R10. The local route leaves setup where it was and gives the
repair's own hold estimate (+5.4 ps at u_stats.u_stat_bank1.u_macro); the
route of every net had moved setup to +4.3 ps and hold to +3.8 ps. P4's
database holds 293,961 fillers, as R10's, and no signal net without wires.
The 16 other nets that P4's router moved are the 16 of P3: six signal nets
and ten trunk and top nets of the clock tree (ctree_core_clk_top_147_net to
_151_, ctree_core_clk_trunk_152_net and _153_, and three of apb_clk). P4's
own FLW-0149 line gave 57, and P5's 442, because the count read net names
with escaped brackets as Tcl lists; the count was corrected after the runs
and recomputed on their own signature files (16 and 32).

6 What was not checked
======================

The cause of DRT-1231 in P1's first attempt, where the pin's net had lost
its wires, was not traced past the worker border; the attempt is still
stopped there and cleared by the second. The stage with ECO_ROUTE_ALL at 1
keeps its in-session retries, which would carry markers in the same way if
its route ever stopped; R10 and R12 did not. Q4's 1,071 markers were not
run again. The kept nets that the router moved were counted by their wire
encoding (entries and a checksum), not compared shape by shape. No
sign-off ran on P4's or P5's databases.
