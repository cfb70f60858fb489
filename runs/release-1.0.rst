..
   -----------------------------------------------------------------------------
   release-1.0.rst : run R6, the build of release 1.0
   -----------------------------------------------------------------------------

=========================
Run R6: release 1.0
=========================

Release 1.0 is commit c628521. Run R6 built it from a clean clone of that
commit with an empty build folder, on 8 threads, by ``make signoff``. Its
layout is run R3's: the clock-tree report of the tree stage and the ECO's
timing report are equal to R5's byte for byte, and the leakage recovery
stage then swapped 3,688 SLVT logic cells to their RVT twins.

1 Commands and verdicts
=======================

``make signoff`` built every stage, the hand-off views and ran every project
check. Its sign-off run stopped at once, because the command does not take
``--record`` and ``--release`` in one run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The two runs were then made by hand on R6's build, from the clone, and the
Makefile now has ``make release`` for the second:

.. code-block:: text

   signoff run signoff/pertuis_nuc.toml -j 8 --record  --out build/signoff/pertuis_nuc
   SIGNOFF PASS pertuis_nuc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   signoff run signoff/pertuis_nuc.toml -j 8 --release --out build/signoff/release
   SIGNOFF PASS pertuis_nuc: 30 passed; not applicable: frozen, antenna, levels, faults

The release run compared its figures with R5's record (23 of 23 within
2%), and the recording run wrote the ``runs/signoff.csv`` that is committed
after it. The committed views equal R6's (rebuilt, 4 of 4), since they were
written from R5's layout with the same recovery before the clone was made.
The verdict lines of both runs are in ``runs/excerpts/r6``.

2 Figures
=========

The sign-off figures of R6 are given below with R5's.

==================================  ==============  ==============
Figure                              R5              R6
==================================  ==============  ==============
Setup, func, SS / TT / FF           +5.1 / +166.4   +6.6 / +162.8
                                    / +247.5 ps     / +245.5 ps
Setup, shift, SS                    +718.3 ps       +718.3 ps
Hold, SS / TT / FF                  +6.3 / +7.7     +6.3 / +7.7
                                    / +3.7 ps       / +3.5 ps
Power on the workload (TT)          79.93 mW        79.85 mW
Static IR drop                      1.80%           1.80%
Placed cells (no taps and fill)     53,762          53,762
SLVT share                          14.64%          7.78%
==================================  ==============  ==============

The project's checks on R6's final layout are given below.

=========================================  ==============  =========
Check                                      R6              Verdict
=========================================  ==============  =========
Starting utilization                       53.00%          pass
Four-state reset                           no unknown      pass
Mutant 98, formal                          proved          pass
Insertion delay, SS                        376.5 ps        fail
Skew, SS                                   97.9 ps         fail
Clock-path slew, SS / TT / FF              135.6 / 126.5   fail
                                           / 122.6 ps
Views: GDS fill, LEF pins, three models    within 2.0 ps   pass
SLVT share                                 7.78%           pass
Gated flops                                96.04%          pass
Scan shift, 16 chains                      pass            pass
Idle / solve, SS (TT)                      19.88%          fail
                                           (12.35%)
Streaming / solve, SS (TT)                 49.83%          pass
                                           (44.35%)
=========================================  ==============  =========

Hold at FF in functional mode, read in an STA session of its own on the
extracted layout, is +8.7 ps on paths from the inputs and +43.6 ps on paths
to the outputs. The flow, the views and the project checks took about 80
minutes, and the two sign-off runs about 30 minutes side by side.

3 Open
======

The four failing project checks stand in ``signoff/pending``. The tree by
regions met the clock targets on its routed layout but missed setup and
raised idle power (run record *Clock tree by regions*), and the ungated
flops of u_control wait for an RTL patch (run record *Power ratios at the
targets' corner*). ``make signoff`` as committed in c628521 still asks for
``--record`` and ``--release`` together and therefore ends with SIGNOFF
ERROR; the commit after the release separates them.
