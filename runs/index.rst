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

.. _place-lanes.rst: place-lanes.rst
.. _cts-route-first.rst: cts-route-first.rst
