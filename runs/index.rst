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
     - 48,470
     - `place-lanes.rst`_

.. _place-lanes.rst: place-lanes.rst
