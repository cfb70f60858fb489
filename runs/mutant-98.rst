..
   -----------------------------------------------------------------------------
   mutant-98.rst : formal check of surviving mutant 98 in the pixel path
   -----------------------------------------------------------------------------

=====================================
Mutant 98: hold_last load condition
=====================================

1 Mutant
========

The neighbour hold of ``nuc_pixel_path`` keeps a beat until the next beat of
its row arrives. Its frame-last flag ``hold_last`` is loaded with the other
hold registers when ``pixel_valid`` is high, and it is read only by the
``error_tag`` load when ``hold_fire`` is high. The mutation check of run R5
drew the following mutant, which survived every bench run:

==================  ==========================================================
Field               Value
==================  ==========================================================
Number, draw        98, control logic
Place               ``rtl/nuc_pixel_path.sv`` line 444, ``if (pixel_valid)``
Change              ``pixel_valid`` stuck at 1 for ``hold_last`` only, so
                    ``hold_last`` loads ``pixel_tag.last`` on every edge of the
                    gated clock
Netlist form        the enable of ``hold_last`` is ``pixel_valid`` ORed with
                    the mutant select bit, and no other register uses it
R5 verdict          survived, with the check's own proof undecided
==================  ==========================================================

2 Method
========

The proof copies are generated from the RTL by ``tests/formal/mutant_98``
and are never committed. ``mutate.py`` moves the ``hold_last`` load into its
own register block under the changed condition. It stops unless line 444
and the load at line 451 read as drawn and unless ``hold_last`` has no
reader other than the ``error_tag`` load. ``ungate.py`` turns the clock gate
into an enable on each register block. The kit cell latches ``enable |
scan_en`` while the clock is low, so this is the same edge set, and the
proof then runs on one clock. All registers start at zero.

The mutated copy also carries ``reference_last``, which loads as the
unmutated ``hold_last`` does. The claim is that ``hold_fire`` implies
``hold_last == reference_last``. If it holds in every reachable state, the
mutant and the RTL load the same ``error_tag`` on every edge, every other
register follows the same equations, and every output is equal in every
cycle. The claim is proved by k-induction (depth 20, yices) together with
the invariants in ``invariants.svh``. These state that a stage holding the
last beat of a frame has nothing upstream of it, that the hold and the
output side are empty outside a corrected pass, and that the input count
matches the beats in flight.

The proof assumes one pass at a time (``pass_contract.sv``). A pass opens
with ``pass_start``, closes with ``pass_done`` or reset, and no
``pass_start`` comes while one is open. Without this rule the mutant is not
equivalent as a module. The miter of the two copies with free inputs gives a
counterexample in which a statistics pass starts while a corrected beat
waits in the hold. The mutated ``hold_last`` then takes the statistics
beat's flag, and ``pass_done`` of the next corrected pass moves.

3 Results
=========

The following runs were made on the RTL of commit ae3c5ef. Times are wall
clock, with one solver thread each.

=============  =========  ==================================  ================  ======
Change         Task       Check                               Result            Time
=============  =========  ==================================  ================  ======
stuck at 1     hold       claim, k-induction                  proved            2 s
(mutant 98)
none           hold       claim, k-induction                  proved            3 s
stuck at 0     hold       claim, k-induction                  fails at step 9   1 s
inverted       hold       claim, k-induction                  fails at step 9   1 s
stuck at 1     free       miter, all outputs, free inputs,    fails at step 17  437 s
(mutant 98)               bounded to 30 steps (ABC bmc3)
=============  =========  ==================================  ================  ======

The stuck-at-0 and inverted conditions are the negative controls on the
same line. Both give a trace in which a frame's last beat fires from the
hold with the wrong flag. A PDR run on the miter under the pass rule was
stopped undecided after about 5 minutes and is not a result.

4 Open point
============

The pass rule is proved here only as an assumption. At the top level it
rests on ``nuc_control``. A statistics pass is started only from the idle
phase, which is entered at reset or on ``pass_done`` of the corrected pass.
The corrected pass is started only after ``stats_done``, which
``nuc_stats`` raises after writing the frame's last beat and therefore
after ``pass_done`` of the statistics pass. A PDR run of this rule on the
top level was stopped undecided after about 20 minutes. Its model kept the
control, the statistics and the pixel path, with the other blocks and the
macros cut out as free inputs. Mutant 98 is therefore equivalent at the top
level only as far as this reading holds.

5 Commands
==========

``BUILD`` selects the work folder (default ``build``). The script exits
nonzero unless the proof passes.

.. code-block:: sh

   BUILD=/tmp/work tests/formal/mutant_98/run.sh                # mutant 98, proof
   BUILD=/tmp/work tests/formal/mutant_98/run.sh stuck0         # negative control
   BUILD=/tmp/work tests/formal/mutant_98/run.sh stuck1 free    # miter, free inputs
