..
   -----------------------------------------------------------------------------
   eco-fix.rst : runs E2 to E6, global routes for the ECO's repair
   -----------------------------------------------------------------------------

==================================================
Runs E2 to E6: global routes for the timing ECO
==================================================

1 Failure of run R4
===================

Run R4 (SRAM clock advance 10 ps) stopped in the ECO stage. Run E2 repeated
it from the clock tree with ``make eco CTS_MACRO_ADVANCE=10`` on the flow of
commit ae3c5ef (8 threads). Every stage up to the ECO gave R4's figures, and
the routed timing before the ECO was R4's to the digit: setup -33.2 ps at SS
(TNS -393.8 ps, 27 endpoints), hold -3.5 ps at SS and -2.5 ps at FF. The
ECO repaired hold with 10 buffers, and its setup repair then stopped the
session, 1 minute 16 seconds after the start, with the line below.

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place8719/Y' and net 'net8698' at grid (65265, 42465): found route to 1
   pins, expected 22

2 Diagnosis
===========

On a routed database repair_timing takes its parasitics from the detailed
routes, and the resizer then builds the tree of each net that it would
buffer, split or size from the net's route in the global router. The setup
repair builds such trees before it chooses a move, which is why repair
without buffering met the error as well. The ECO session reads the routed
database, and ``global_route -start_incremental`` sets up the router's grid
and nets but loads no route. Every net thus has an empty route, and the tree
of a net with an empty route holds only the loads in the driver's gcell.

Net8698, the output of placement buffer place8719, has 22 loads, unchanged
from placement to the routed database. One of them (_48271_) shares the
driver's gcell, and it is the one pin that the message counts. The net's
guides in the routed database are one connected set of 65 boxes that reaches
all 23 pins. Net8698 was therefore simply the first net that the repair
tried. Run R5 passed the same stage: its setup repair closed with two
threshold-voltage swaps, and its log shows no tree that failed (RSZ-0074 or
RSZ-0075).

The nets that change between the global route and the ECO were checked as
well. The clock pads of the global-route stage are followed by a full
global route, and the guides are written once the incremental route after
the repair is closed. Every net of R5's routed database with two or more
pins has guides, and the route stage changes no net.

Five sessions on a copy of R5's routed database separated the causes. They
ran setup repair with a margin of 40 ps, so that it had to buffer (115
endpoints), and the table lists what the resizer had for routes and how the
repair ended.

==============================================  ==========================================
Routes given to the resizer                     Setup repair
==============================================  ==========================================
none, as in the stage                           RSZ-0074 on net _00799_ (1 of 2 loads),
                                                after RSZ-0075 on six drivers
guides read back from the database              EST-0026 on net8793 (its driver pin
(``grt::have_routes``)                          missed), RSZ-0074 on net8815 (50 of
                                                60 loads)
full ``global_route`` in the session            0 nets routed, since the router skips
                                                nets with wires, then RSZ-0074 as
                                                with none
global route of the global-route database,      the read stops with GRT-0263 (the QN pin
read with ``grt::read_segments``                of a register on net _00000_)
global route of the routed database without     the read passes, and the repair
its wires, read with ``grt::read_segments``     completes: 22 buffers, 2 clones, 133
                                                cells resized, WNS -29.4 to +38.2 ps
==============================================  ==========================================

Routes made before the detailed route miss pins because the detailed router
adds pin access points to the database, and the global router then places
the pins of a routed database by those points.

3 Fix
=====

``flow/extract.tcl`` extracts the routed database in a session of its own,
as before. With ``EXTRACT_SEGMENTS`` set it then drops every signal wire in
memory, routes the block globally (ROUTE_GLOBAL_PASSES iterations, 16 s in
run E3) and writes the routes as a segment file. The ECO asks for the file
with its first extraction (``build/eco/routed.segments``) and reads it with
``grt::read_segments`` ahead of ``global_route -start_incremental``.

The incremental route at the end of the ECO then writes these routes as the
guides of every net. The nets beside the changed cells, which lose their
wires, were then routed along other paths, and R4's and R5's results moved
(runs E3 and E4 below). Every net whose pins stayed where they were now
gets its former guides back once the incremental route is closed. Such a
net joins the same instance pins as before the repair, and each of those
instances kept its place and its cell or changed only its threshold
voltage. The other nets, those of new and resized cells, keep the guides of
the incremental route. The detailed router depends on the order of the
guides as well: a first version of E5 restored the same guides in reverse
order and ended at +1.8 ps.

The stage checks what it relies on and stops without a database when a
check fails:

==============  =======================================================
Message         Stops the stage when
==============  =======================================================
GRT-0262,       a route of the segment file is broken or misses a pin
GRT-0263        (the check of read_segments)
FLW-0105        a net with two or more pins has no route in the file
FLW-0106        after an extraction, a driver with loads has no parasitics
FLW-0108,       the annotation report has a line it cannot parse, or its
FLW-0109        counts and its list of drivers disagree
FLW-0107        hold or setup repair stops, for RSZ-0074 or any other error
==============  =======================================================

Every net that the ECO times is thus extracted, or is a net of the repair
with a complete global route, and a run whose repair cannot run has no ECO
database and goes no further.

4 Results
=========

Runs E3 and E6 take E2's routed database, and runs E4 and E5 take R5's
(the flow of ae3c5ef and affd55a is the same up to the route). E3 and E4
ran the stage without the guides kept, and E5 and E6 the stage as
committed. The figures are at SS for setup and at both corners for hold, on
the extraction after the ECO, and each stage ran on 8 threads.

================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                            E2           E3           E6           R5           E4           E5
================================  ===========  ===========  ===========  ===========  ===========  ===========
SRAM clock advance                10 ps        10 ps        10 ps        40 ps        40 ps        40 ps
Setup WNS before the ECO          -33.2 ps     -33.2 ps     -33.2 ps     -29.4 ps     -29.4 ps     -29.4 ps
Setup WNS after the ECO           stopped      -15.8 ps     +2.2 ps      +5.1 ps      -0.9 ps      +5.1 ps
Setup TNS after the ECO                        -82.7 ps     0 ps         0 ps         -0.9 ps      0 ps
Hold WNS after, SS                             +5.4 ps      +5.9 ps      +6.3 ps      +6.3 ps      +6.3 ps
Hold WNS after, FF                             +2.5 ps      +5.2 ps      +3.7 ps      +3.7 ps      +3.7 ps
Cells added or resized            10           31           31           8            8            8
Nets routed again                              1,536        1,536        308          308          308
Router markers left                            0            0            0            0            0
Stage time                        1 min 16 s   16 min 58 s  13 min 50 s  10 min 39 s  17 min 48 s  11 min 32 s
================================  ===========  ===========  ===========  ===========  ===========  ===========

With the former guides kept, the ECO closes R4's timing (E6). Its repair
added 10 hold buffers and swapped 21 cells from RVT to SLVT, and the routed
result is +2.2 ps at SS, with hold at +5.9 ps (SS) and +5.2 ps (FF). The
worst path runs from u_solver.pipe_half[3] into the lane adders
(stage1_sum[14] of lane 5). Without them (E3) the same repair ended at
-15.8 ps. Its worst path lost 17.3 ps at net _12853_, one of the 1,536 nets
routed again, a 35-pin net whose wire to place8725 spans about 60 um: the
wire delay rose from 59.7 to 72.2 ps and the buffer's delay, with the
slower slew, from 85.7 to 90.5 ps. On R5's routed database the repair
makes R5's changes, the same 3 hold buffers and the same swaps of
_45567_ and place8835. E5 then writes R5's layout again: its report after
the ECO is R5's byte for byte, and so is its SPEF but for the date line.
E4, with the new guides, ended at -0.9 ps.

The stage takes about 1 minute more than before for the global route in
the extraction session and the guides kept. The machine ran other jobs
during E3 and E4, so their times are longer than those of E5 and E6.

5 Checks seen to fail
=====================

Each check of section 3 was made to fail once on a bad input, in a session
of its own on the routed databases above:

============================================  ===========================================
Bad input                                     Result
============================================  ===========================================
segment file without net8793                  FLW-0105, 1 net without a global route
segments of the global-route database         GRT-0263 in read_segments
routed database without its SPEF              FLW-0106, 55,256 drivers not extracted
annotation report counting 3 drivers and      FLW-0109
listing 2
annotation report with an unknown line        FLW-0108
setup repair of E2 without the segment file   RSZ-0074 on net8698, then FLW-0107 and
                                              exit status 1
============================================  ===========================================

6 Weaknesses
============

A changed net is timed during the repair on a global route made afresh on
the routed database, which can differ from the wires that the detailed
router then lays (E6: +0.1 ps by the repair's estimate, +2.2 ps routed).
The global router of the ECO starts from an empty grid, so the nets that
it routes again see no usage of the other nets, as before. The nets beside
the changed cells are still routed again in full (1,536 in E6), and the
result depends on their guides down to the order. Whether a cell change
moved its pins is judged from the cell names of the kit, where a change of
the Vt suffix alone keeps them. The annotation check reads the text of the
tool's report, so a change of its wording stops the stage (FLW-0108) until
the check follows it.
