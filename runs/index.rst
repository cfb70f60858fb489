..
   -----------------------------------------------------------------------------
   index.rst : table of the layout runs of the block
   -----------------------------------------------------------------------------

=========================
Pertuis-NUC layout runs
=========================

Every run that decided something is listed below, failed ones too, with the
stage it reached and its figures at the SS corner in the functional mode.
Slack before the clock tree is with ideal clocks. Overflow is that of the
global route, which the placement stage runs as an estimate. Area is the
core area, and the cell count is of placed cells without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core (um2)
     - Cells
     - Record
   * - P1
     - 8c1edba, NUM_LANES = 16
     - placement
     - -32.1
     - -147.2
     - +15.1
     - 0
     - not run
     - 36,349
     - 59,152
     - `place-lanes.rst`_
   * - P2
     - 8c1edba
     - placement
     - -50.1
     - -293.9
     - +15.1
     - 0
     - not run
     - 33,844
     - 48,460
     - `place-lanes.rst`_

   * - P3
     - d435508
     - placement
     - -16.0
     - -93.2
     - +15.3
     - 0
     - not run
     - 33,618
     - 47,004
     - `cts-route-first.rst`_
   * - C1
     - d435508, clock-tree stage in the working tree
     - clock tree
     - -38.3
     - -537
     - -20.4 (FF)
     - not run
     - not run
     - 33,618
     - 64,412
     - `cts-route-first.rst`_
   * - G1
     - as C1, route stage in the working tree
     - global route, stopped at its -50 ps gate
     - -267.0
     - -3,739
     - -42.6 (FF)
     - 0
     - not run
     - 33,618
     - 68,398
     - `cts-route-first.rst`_

   * - C2
     - 7841434 placement, planned tree with LVT gates in the working tree
     - clock tree
     - -5.9
     - -64.0
     - -1.5 (FF)
     - not run
     - not run
     - 33,618
     - not counted
     - `tree-route.rst`_
   * - G2
     - as C2, route stage of 7841434
     - global route, stopped at its -50 ps gate
     - -103.5
     - -5,836
     - -44.3 (FF)
     - 0
     - not run
     - 33,618
     - not counted
     - `tree-route.rst`_
   * - C3
     - 0d658a5
     - clock tree
     - -24.3
     - -76.8
     - +7.5 (FF)
     - not run
     - not run
     - 33,618
     - 51,740
     - `tree-route.rst`_
   * - G3
     - 0d658a5
     - global route, stopped with EST-0104 after the pads
     - not reached
     -
     -
     - 0
     - not run
     - 33,618
     -
     - `tree-route.rst`_
   * - C4
     - 1357a2d
     - clock tree
     - -41.0
     - -665.0
     - +7.2 (FF)
     - not run
     - not run
     - 33,618
     - 53,087
     - `tree-route.rst`_
   * - G4
     - 1357a2d and 7579eda's route stage
     - global route, repaired
     - -170.4
     - -4,729
     - -46.3 (FF)
     - 0
     - not run
     - 33,618
     - not counted
     - `tree-route.rst`_
   * - R1
     - 210052a, from synthesis, ECO off
     - detailed route, fill, final, GDS
     - -157.1
     - -3,729
     - -51.5 (FF)
     - 0
     - 6 (router)
     - 33,618
     - 54,728
     - `tree-route.rst`_
   * - R2
     - 19c01be, from the clock tree, ECO off
     - detailed route, fill, final, GDS, whole sign-off
     - -124.3
     - -2,506
     - -9.0 (SS), -12.6 (FF)
     - 0
     - 0 (router), deck passes
     - 33,618
     - 55,230
     - `tree-route.rst`_
   * - X1
     - 7632217, clock-tree stage only, CTS_GATE_SPAN 300, 120, 80 um
     - clock tree, measured on a global route
     - not repaired
     -
     -
     - not judged
     - not run
     - 33,618
     - not counted
     - `tree-route.rst`_
   * - E1
     - as R1, ECO on
     - ECO, stopped with DRT-1231 in its detailed route
     - -48.6 (estimate)
     - not reached
     - +5.0 (estimate)
     - not run
     - not run
     - 33,618
     - not counted
     - `tree-route.rst`_

   * - S1 to S9
     - 739a0c9 RTL, synthesis scripts and targets of ABC
     - synthesis; S1, S4 and S6 placed
     - -56.3 (S1), -21.1 (S4), -2.5 (S6)
     - -314.5, -108.4, -4.6
     - not judged
     - 0
     - not run
     - 33,618 (S1); S4 and S6 derived from their own synthesis
     - 48,399 (S1), 49,211 (S4), 51,320 (S6, with taps)
     - `closure.rst`_
   * - I1 to I3
     - 739a0c9, grid variants on the floorplan
     - static drop of a probe script
     - not timed
     -
     -
     - not run
     - not run
     - 33,618
     - not counted
     - `closure.rst`_
   * - F1
     - eeb3a59, from synthesis
     - detailed route, fill, final, GDS, whole sign-off
     - -0.1 (flow), -0.07 (sign-off)
     - -0.1
     - +6.6 (FF, sign-off)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 60,398 (6,345 hold buffers on the global routes)
     - `closure.rst`_
   * - F2
     - 1c84c4d, from synthesis, ECO on
     - ECO, final, GDS, sign-off without the deck and mutant results
     - +4.9 (flow)
     - 0
     - +4.7 (FF, flow)
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `closure.rst`_
   * - C5 to C8
     - F1's placement (C5, C6, C8) and 671a5f3's (C7), tree stage alone
     - clock tree
     - +0.6 (C7)
     - 0
     - +6.5 (FF, C7)
     - not run
     - not run
     - 34,333
     - not counted
     - `closure.rst`_
   * - W1
     - 671a5f3's synthesis, placed
     - placement, rtl check
     - not recorded
     -
     -
     - not judged
     - not run
     - 34,333
     - not counted
     - `closure.rst`_

   * - R3
     - f20f088, from synthesis, ECO on
     - detailed route, ECO, fill, final, GDS, whole sign-off
     - +5.1
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 53,762
     - `closure.rst`_

   * - R4
     - 13189a8 to 4068897, from the clock tree (SRAM advance 10 ps)
     - detailed route; ECO stopped with RSZ-0074 in six variants
     - -33.2 (extracted, before the ECO)
     - -393.8
     - -3.5 (SS), -2.5 (FF)
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `closure.rst`_

   * - R5
     - 9231865 (R3's flow, outline fixed), from the clock tree
     - detailed route, ECO, fill, final, GDS, whole sign-off: SIGNOFF PASS
     - +5.1
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 53,762
     - `closure.rst`_

   * - T3
     - 3c0ee8a (tree by regions, lines to groups of taps), from placement
     - detailed route; ECO stopped with RSZ-0074 (net8698, as in R4)
     - not judged
     - not judged
     - not judged
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `clock-tree-regions.rst`_

   * - T11
     - f5094ad (lines to every region tap, gate copies), from placement
     - detailed route, extracted before the ECO: insertion 324.8 ps, skew 69.4 ps
     - +0.3 (global routes)
     - 0
     - not judged
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `clock-tree-regions.rst`_

   * - E2
     - R4's flow at 8 threads, from the clock tree
     - ECO stopped with RSZ-0074 (R4 reproduced)
     - stopped
     -
     -
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `eco-fix.rst`_

   * - E5
     - 2f8f111 ECO on R5's routed database
     - ECO: timing report equal to R5's byte for byte
     - +5.1
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 34,333
     - not counted
     - `eco-fix.rst`_

   * - E6
     - 2f8f111 ECO on E2's routed database (SRAM advance 10 ps)
     - ECO completed, 31 cells changed
     - +2.2
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 34,333
     - not counted
     - `eco-fix.rst`_

   * - C1
     - 25ef1d7 to 4400c25, T11's routed database through the ECO
     - ECO (DRT-1231 once, routed at the second attempt), final
     - -16.8 (ECO at 0 ps), -46.0 (ECO at 25 ps)
     - not recorded
     - +5.1 (FF, ECO at 0 ps)
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `clock-tree-regions.rst`_

   * - R6
     - c628521 (release 1.0: R3's tree, leakage recovery), from an empty build
     - whole flow, make signoff, sign-off record and release runs: SIGNOFF PASS
     - +6.6
     - 0
     - +3.5 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 53,762
     - `release-1.0.rst`_
   * - Q1
     - 4745ad3 with R3's tree (CTS_GATE_COPIES 0, CTS_ROOT_BRANCHES 0, CTS_BALANCE_SINGLES 2, BUFx6f SRAM buffers)
     - clock tree, power estimate (idle 18.82% of solve at SS)
     - +0.4
     - 0
     - +4.8 (FF)
     - not run
     - not run
     - 34,333
     - 52,310
     - `tree-branches.rst`_
   * - Q2
     - 4745ad3 with CTS_BALANCE_SINGLES 2, no register recovery, margin 10 ps, no ECO padding
     - final; tree met (340.0 ps, 63.0 ps, 88.0 ps); idle 16.33% of solve at SS
     - +10.0
     - 0
     - +4.9 (FF)
     - 0
     - 0 (router)
     - 34,333
     - 53,212
     - `tree-branches.rst`_
   * - Q3
     - Q2 with CTS_BALANCE_SINGLES 0 and ROUTE_CLOCK_PADS 0
     - final; tree met (341.5 ps, 70.5 ps, 90.9 ps); idle 15.33% of solve at SS
     - +2.4
     - 0
     - +4.7 (FF)
     - 0
     - 1,035 (ECO router, passed on)
     - 34,333
     - 52,034
     - `tree-branches.rst`_
   * - Q4
     - Q3's routed layout, ECO with padding and the violation retry
     - ECO: stopped with FLW-0116 (1,071 violations after 3 attempts)
     - not run
     - not run
     - not run
     - not run
     - 1,071
     - 34,333
     - not run
     - `tree-branches.rst`_
   * - Q5
     - Q2's routed layout, ECO and recovery of 4745ad3 (registers to RVT, margin 5 ps)
     - final; idle 14.94% of solve at SS, 8,438 registers to RVT
     - +5.4
     - 0
     - +7.4 (FF)
     - 0
     - 0 (router)
     - 34,333
     - not run
     - `tree-branches.rst`_
   * - Q6
     - 4745ad3's flow (Q3's tree with the pad round on the global routes)
     - recovery: stopped with FLW-0111 (+1.5 ps against +4.7 ps before)
     - +4.7 (ECO)
     - 0
     - +5.5 (FF)
     - 0
     - 0 (router)
     - 34,333
     - not run
     - `tree-branches.rst`_
   * - R7
     - 1a05a41 (release 1.1), from an empty build
     - whole flow, make signoff and make release: sign-off record and release runs SIGNOFF PASS; make signoff fails on the idle power ratio only
     - +4.7
     - 0
     - +5.5 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 52,384
     - `tree-branches.rst`_

   * - Q7
     - R7's placement; every leaf gate at LVT (CTS_CLONE_CELL), recovery of 4a71b21
     - final; insertion 355.8 ps (over 350), skew 60.0 ps; idle 12.89% of solve at SS
     - +0.9
     - 0
     - +7.6 (FF)
     - 0
     - 0 (router)
     - 34,333
     - 53,856
     - `idle-power.rst`_
   * - Q8
     - R7's ECO database, recovery of 4a71b21 (side inputs checked)
     - final; 8,386 registers at RVT; idle 13.98% of solve at SS
     - +4.7
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router)
     - 34,333
     - 52,384
     - `idle-power.rst`_
   * - Q9
     - R7's placement, early leaf gates at LVT (CTS_SLOW_CLONE_CELL)
     - tree stage; 498 of 527 leaf gates at LVT; 354.7 ps, 56.7 ps (placement estimate)
     - +3.6
     - 0
     - +6.2 (FF)
     - not run
     - not run
     - 34,333
     - not counted
     - `idle-power.rst`_
   * - R8
     - e83767b (release 1.2), from an empty build
     - whole flow, make signoff and make release: sign-off record and release runs SIGNOFF PASS, every project check passes; idle 12.58% of solve at SS
     - +6.0
     - 0
     - +7.5 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 52,974
     - `idle-power.rst`_
   * - R9
     - cc12f29 (R8's flow and views), make signoff from an empty build
     - whole flow and make signoff: SIGNOFF FAIL on rebuilt alone (models differ from R8's committed views); every project check passes; idle 12.61% of solve at SS
     - +4.2
     - 0
     - +5.4 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 53,095
     - `idle-power.rst`_

   * - E7
     - R10's routed database, ECO with only the neighbours' nets under 10 um routed again
     - ECO route: 54 markers from the first iteration, DRT-1231; probe stopped in the 2nd attempt
     - not timed
     - not timed
     - not timed
     - 0
     - 54 (router)
     - 34,333
     - not counted
     - `repeatability.rst`_
   * - E8
     - R10's routed database, ECO with every net routed again on its guides
     - ECO: 0 markers; setup +4.3 ps at SS after extraction
     - +4.3
     - 0
     - +3.8 (FF)
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `repeatability.rst`_
   * - R10
     - 3e6c48f from an empty build (mirroring in its own session), ECO again at 4c3ac52; views committed as e2a2fd1
     - whole flow; first ECO stopped with FLW-0116 (336 markers); then make signoff and make release on the build: SIGNOFF PASS, every project check passes; idle 12.89% of solve at SS
     - +5.0
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 52,931
     - `repeatability.rst`_
   * - R11
     - 3e6c48f from an empty build beside R10, ECO again at 4c3ac52
     - to the hand-off views: every database, the LEF and the models equal to R10's byte for byte
     - +5.0
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router)
     - 34,333
     - 52,931
     - `repeatability.rst`_
   * - R12
     - e2a2fd1 (release 1.3), make signoff in one command from an empty build
     - whole flow and make signoff: sign-off record run SIGNOFF PASS (rebuilt passes), every project check passes, every stage equal to R10 byte for byte; make release SIGNOFF PASS (30 passed, record 23 of 23); idle 12.89% of solve at SS
     - +5.0
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 52,931
     - `repeatability.rst`_

   * - R13
     - 6e95671 (release 1.4), make signoff in one command from an empty build, then make release
     - whole flow and make signoff: sign-off record run SIGNOFF PASS (28 passed, lock not applicable in the clone), every project check passes (views late and early, pass rule), every stage equal to R12 byte for byte; make release SIGNOFF PASS
     - +5.0
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 52,931
     - `release-1.4.rst`_

   * - P1
     - R10 routed database, ECO_ROUTE_ALL = 0, 4 threads
     - ECO: FLW-0116, 336 markers after 3 attempts (as R10)
     - not timed
     - 
     - 
     - 
     - 336
     - 34,333
     - 52,931
     - `eco-route.rst`_
   * - P2
     - P1 before the detailed route, new session
     - detailed route: DRT-1231 at 90% of the first iteration, 336 markers counted there
     - not timed
     - 
     - 
     - 
     - 336
     - 34,333
     - 52,931
     - `eco-route.rst`_
   * - P3
     - P1 second attempt alone, new session (429 nets)
     - detailed route clean in the 3rd iteration
     - not timed
     - 
     - 
     - 
     - 0
     - 34,333
     - 52,931
     - `eco-route.rst`_
   * - P4
     - R10 ECO, local route, one session an attempt
     - ECO clean in 2 attempts, 429 nets routed again, 16 others moved
     - +3.4
     - 0
     - +5.4 (FF)
     - 0
     - 0 (router)
     - 34,333
     - 52,931
     - `eco-route.rst`_
   * - P5
     - as P4, ECO_HOLD_MARGIN = 9
     - ECO clean in 1 attempt, 55 buffers, 2,778 nets
     - +3.2
     - 0
     - +8.7 (FF)
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `eco-route.rst`_
   * - B1
     - release 1.4 final database, revision B first plan, by hand
     - functional ECO routed, 359 nets
     - -110.9
     - -1,557.6
     - -3.4 (FF)
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `revision-b.rst`_
   * - B2
     - B1 with isolation buffers and the gate above the pads
     - functional ECO routed, 487 nets
     - +4.9
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `revision-b.rst`_
   * - B3
     - make revb-eco, revb-handoff and the sign-off command
     - frozen passes; equiv (16 registers) and slew (1 pin) fail
     - +4.9
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router)
     - 34,333
     - 53,109
     - `revision-b.rst`_
   * - B4
     - B3 with the RTL comparison and whole copies
     - equiv (9 registers) and slew (9 pins) fail
     - +1.8
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router)
     - 34,333
     - 53,262
     - `revision-b.rst`_
   * - B5
     - repair session again on R14's routed database
     - repair 8 buffers in 5 nets, after two stops
     - +2.1 (before repair)
     - 0
     - +5.2 (FF)
     - 0
     - not finished
     - 34,333
     - not counted
     - `revision-b.rst`_
   * - R14
     - 24735c6, revision B ECO from R13's build, make revb-handoff and revb-signoff
     - functional ECO, final, views; sign-off: rebuilt, frozen, electrical, slack, lvs, routing pass, equiv fails (u_control.hold_q)
     - +2.1
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router)
     - 34,333
     - 53,273
     - `revision-b.rst`_
   * - R15
     - 805c26c, as R14 with the new logic copied whole, from a copy of R13's build
     - functional ECO, final, views; make revb-signoff: SIGNOFF PASS (29 passed), frozen 530 added, 179 removed, 0 moved, 999 nets
     - +1.6
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 53,282
     - `revision-b.rst`_
   * - R16
     - c427396, release stages from an empty build (8 threads); sign-off recording run at fb946b6
     - whole release flow to views (LEF and six models equal to views/ byte for byte); sign-off SIGNOFF PASS (28 passed) with the corrected shift constraints, shift figures as R13's
     - +5.0
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router)
     - 34,333
     - 52,931
     - `revision-b.rst`_
   * - R17
     - a2551ae, make signoff in one command from a clean clone with an empty build (8 threads)
     - release part: every stage equal to R16's byte for byte, recording run SIGNOFF PASS (28 passed), every release project check passes (insertion and slew at every corner and mode, views, SLVT 5.26%, gated 99.41%, scan shift, idle 12.89% and streaming 43.99% of solve at SS, four-state reset, pass rule); revision B: resynthesized netlist, plan, routed and repaired ECO databases, chain record, final database and netlist, views and exception list equal to R16's byte for byte, revision B recording run SIGNOFF PASS (29 passed); its revision B project checks still running at the last landing
     - +5.0
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 52,931
     - `revision-b.rst`_
   * - R18
     - 173ebda, make signoff then make release, each in one command, from a clean clone with an empty build (8 threads)
     - every stage of both configurations equal to R17's (and R16's) byte for byte, from the synthesized netlist to revision B's final database, netlist, LEF and six models; recording runs SIGNOFF PASS (release configuration 28 passed, revision B 29 passed); every project check of both configurations passes; make signoff status 0 in 3 h 51 min; release runs SIGNOFF PASS (29 and 30 passed, record 23 of 23 each); revision B setup SS +0.3 ps, hold FF +5.2 ps
     - +5.0
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 52,931
     - `revision-b.rst`_
   * - B6
     - mended revision B patch (APB port, scan of new registers), in R16's build
     - functional ECO stopped by hand after the chain step (the bridge's new gate on core_clk)
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - 34,333
     - not counted
     - `revision-b.rst`_
   * - B7
     - 9d6cce1, gates paired on their own clock port
     - functional ECO to repair; FLW-0180 (negative slack)
     - -3.2
     - not read
     - -15.2 (FF)
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `revision-b.rst`_
   * - B8
     - 537808c, endpoints keep their input port's buffers, failing release nets open to buffers
     - functional ECO to repair; FLW-0180
     - -3.2
     - not read
     - +5.2 (FF)
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `revision-b.rst`_
   * - B9
     - d2616c4, repair session alone on B8's routed database, far loads of the failing path's longest release net behind a buffer
     - repair; FLW-0180 (-70.5 ps with the path load alone moved, in 658b2a2)
     - -2.7
     - not read
     - +5.2 (FF)
     - 0
     - 0 (router)
     - 34,333
     - not counted
     - `revision-b.rst`_
   * - R16 revision B
     - fb946b6, mended patch, threshold-voltage swaps in repair, in R16's build
     - functional ECO, final, views; revision B sign-off SIGNOFF PASS (29 passed), frozen 622 added, 229 removed, 0 moved, 2 resized, 1,239 nets; every project check passes
     - +0.3
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router), deck passes
     - 34,333
     - 53,324
     - `revision-b.rst`_

.. _place-lanes.rst: place-lanes.rst
.. _closure.rst: closure.rst
.. _cts-route-first.rst: cts-route-first.rst
.. _tree-route.rst: tree-route.rst
.. _clock-tree-regions.rst: clock-tree-regions.rst
.. _eco-fix.rst: eco-fix.rst
.. _release-1.0.rst: release-1.0.rst
.. _tree-branches.rst: tree-branches.rst
.. _idle-power.rst: idle-power.rst
.. _repeatability.rst: repeatability.rst
.. _release-1.4.rst: release-1.4.rst
.. _eco-route.rst: eco-route.rst
.. _revision-b.rst: revision-b.rst
