..
   -----------------------------------------------------------------------------
   release-1.4.rst : run R13, release 1.4 from a clean clone
   -----------------------------------------------------------------------------

==========================
Release 1.4: run R13
==========================

1 What changed
==============

Release 1.4 keeps the RTL and the layout of release 1.3 and changes three
things around them.

- Each corner's late timing model now has an early one beside it
  (``pertuis_nuc_ss_early.lib`` and so on), written in the same one-corner
  session. Its clock-to-output tables are the late ones moved by the
  difference between the earliest and the latest arrival of each edge at
  the pin, timed as the model is timed (no derate, uncertainty, load or
  port delay). The input checks are the same in both, since the timer
  writes each setup from the latest data against the earliest clock and
  each hold from the earliest data against the latest clock.
  ``make check-views`` reads the late model as the maximum library and the
  early one as the minimum, and judges the early clock to output within
  2.0 ps as well.
- ``make formal`` also runs ``tests/pass_rule``, which binds a checker of
  the control's one-pass rule into the pixel path and runs every plusargs
  entry of the bench under it (run record *Mutant 98*, section 5).
- The clock-tree picture names each of its colours.

2 Run
=====

R13 cloned 6e95671 into an empty folder, with build/ empty, and ran
``make signoff`` and then ``make release`` at 8 threads, beside other work
on the machine (2 h 29 min for ``make signoff``). Every stage's output
equals R12's byte for byte; the late models differ from R12's only in
their title line (``runs/excerpts/r13/build_equality.txt``).

.. code-block:: text

   SIGNOFF PASS pertuis_nuc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   (make release)  PASS  record  23 of 23 items passed
   (make release)  SIGNOFF PASS pertuis_nuc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS RULE PASS (12 bench runs, broken run caught)
   MUTANT 98 PASS (stuck1, hold)
   PASS  timing model at ss within 2.0 ps of the flat block
   PASS  timing model at tt within 2.0 ps of the flat block
   PASS  timing model at ff within 2.0 ps of the flat block

The lock check has nothing to compare in a clone that has no locked copy
beside it. ``signoff run signoff/pertuis_nuc.toml --only lock`` in the
project's own checkout passes (2 of 2 items, 18 locked files unchanged).

3 Early and late models
=======================

The table gives, for each output group, the largest late and the smallest
early clock to output of the models against flat timing of the final
netlist at 4 fF (R13, ``runs/excerpts/r13/check_views.txt``). Setup and
hold of the inputs agree exactly at every corner.

==============  ======  =================  =================  =================
Outputs         Figure  SS model / flat    TT model / flat    FF model / flat
==============  ======  =================  =================  =================
s_axis_tready   late    656.1 / 656.4 ps   479.3 / 479.6 ps   379.9 / 380.1 ps
s_axis_tready   early   522.0 / 522.3 ps   393.4 / 393.7 ps   321.3 / 321.6 ps
m_axis\_*       late    632.7 / 633.0 ps   459.1 / 459.4 ps   363.9 / 364.1 ps
m_axis\_*       early   408.1 / 408.4 ps   309.8 / 310.1 ps   257.0 / 257.3 ps
apb_p*          late    306.4 / 306.7 ps   212.7 / 213.0 ps   161.2 / 161.6 ps
apb_p*          early   225.1 / 225.5 ps   161.0 / 161.4 ps   125.6 / 126.0 ps
irq_frame_done  late    224.9 / 225.2 ps   158.3 / 158.6 ps   122.7 / 122.9 ps
irq_frame_done  early   210.9 / 211.2 ps   150.6 / 150.8 ps   116.6 / 116.9 ps
scan_out        late    677.5 / 677.8 ps   504.5 / 504.7 ps   409.7 / 410.0 ps
scan_out        early   256.9 / 257.2 ps   180.5 / 180.8 ps   138.5 / 138.8 ps
==============  ======  =================  =================  =================

The check was seen to fail once. On R12's layout (the same database), with
the late SS model read in place of the early one, every output group
failed its early figure: s_axis_tready by 118.7 ps, m_axis_tvalid by
84.0 ps, apb_pready by 15.1 ps, irq_frame_done by 11.0 ps and scan_out[12]
by 37.0 ps.

4 Not checked
=============

The early model's slew tables are the late path's, and its clock-to-output
tables follow the late path's driver away from the pin's own load. Only
OpenSTA was tried as the chip timer. The one-pass rule is asserted on the
bench's stimuli on RTL only: the sign-off bench may not carry the bind,
and the flat netlists keep the two signals only as register names that a
bench could reach only from inside the design.
