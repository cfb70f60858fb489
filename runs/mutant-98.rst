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
level only as far as this reading holds. Section 5 gives how far the rule is
checked in simulation.

5 Pass rule in simulation
=========================

The checker ``nuc_pass_rule`` is bound into ``nuc_pixel_path`` and reads the
pixel path's own ``clk``, ``rst``, ``pass_start`` and ``pass_done``. At the
top level these are the core clock, the synchronized core reset, the
register ``pass_start_q`` of ``nuc_control`` and the register ``pass_done``
of the pixel path. The checker opens and closes a pass as
``pass_contract.sv`` does, and on every rising edge of the core clock it
asserts that no ``pass_start`` comes while a pass is open. Values before the
first reset are random fill and are not judged.

The sign-off command's bench cannot carry the checker. With the checker
file added to the bench files of the design description, the command's
design check failed its item ``bench/inside`` on the ``bind`` line, as the
bench reaching inside the design, while the bench check passed (run
function1). The design description and ``tb/`` are therefore unchanged.
``tests/pass_rule/pass_rule_tb.sv`` instantiates the unchanged top-level
bench and adds the bind. ``tests/pass_rule/run.sh`` builds it with
Verilator, runs it once for each plusargs entry of the design description,
and runs it once more with ``+test=smallest +break_rule``, which forces
``pass_start`` high for one core cycle eight cycles into the first pass,
while the pixel path is active. The script passes only if every bench run
ends in BENCH PASS with the checker present and silent, and the broken run
stops at the checker's assertion. It fails if a tool is missing, the build
fails or the force cannot be placed. ``make formal`` runs it after the
proof, so ``make signoff`` reaches it.

The following table gives the run of ``make formal`` on the RTL of commit
735b96c with Verilator 5.046, the version that the sign-off command uses.
The proof took 4 s, the build of the checker's bench 36 s and its runs
10 s.

============================  ==============  =====================================
Run                           Passes opened   Result
============================  ==============  =====================================
test=workload                 4               BENCH PASS, rule held
test=smallest                 8               BENCH PASS, rule held
test=gaps,seed=1              8               BENCH PASS, rule held
test=framing                  6               BENCH PASS, rule held
test=registers                14              BENCH PASS, rule held
test=stripes                  16              BENCH PASS, rule held
test=sensors                  12              BENCH PASS, rule held
test=extremes                 4               BENCH PASS, rule held
test=core_reset,seed=2        20              BENCH PASS, rule held
test=apb_reset,seed=3         2               BENCH PASS, rule held
test=reset_handshake,seed=4   9               BENCH PASS, rule held
test=sizes                    12              BENCH PASS, rule held
test=smallest, broken         1               assertion failed at 1516 ns, second
                                              ``pass_start`` in pass 1
============================  ==============  =====================================

The script was also seen to fail. With the assertion made always true, the broken run went unseen and the
script failed. With the force moved past the end of the run, the script
failed because the broken run had not forced ``pass_start``. Under the
Debian build of Verilator 5.032, 11 of the 12 bench runs stopped at the
bench's watchdog and the script failed. The cause was not traced.

The gate-level runs of the sign-off command use the bench of the design
description, so they carry no checker. A bench bind could not reach the
rule there either. The command simulates a flat model of each netlist with
generated net names, in which ``pass_start_q`` and ``pass_done`` remain
only in comments, and a bind to ``nuc_pixel_path`` there names a module that
no instance uses. Verilator accepts such a bind without a message, so the
checker would be absent with nothing in the log to say so. The synthesized
and final netlists keep the instance names
``u_control.pass_start_q$_SDFF_PP0_`` and
``u_pixel_path.pass_done$_SDFF_PP0_`` and the net ``pass_start``, but only a
hierarchical reference into the netlist reaches them. No gate-level run
checks the rule.

The following table sums up what carries the proof of mutant 98.

======================================  ============================  ==========================
Claim                                   Check                         Scope
======================================  ============================  ==========================
``hold_fire`` implies ``hold_last``     k-induction, depth 20,        pixel path alone, every
equals the unmutated value, under the   with the invariants           input sequence within
pass rule                                                             the rule
Pass rule at the pixel path's inputs    assertion in simulation       RTL, the stimuli of the
                                                                      12 bench runs, seed 1
Pass rule on the netlists               none                          \-
Pass rule for every top-level input     none (PDR undecided,          \-
sequence                                section 4)
======================================  ============================  ==========================

The rule at the top level is thus checked only on the bench's stimuli. For
other command sequences, reset timings and stream stalls it rests on the
reading of ``nuc_control`` in section 4.

6 Commands
==========

``BUILD`` selects the work folder (default ``build``). Each script exits
nonzero unless its check passes.

.. code-block:: sh

   BUILD=/tmp/work tests/formal/mutant_98/run.sh                # mutant 98, proof
   BUILD=/tmp/work tests/formal/mutant_98/run.sh stuck0         # negative control
   BUILD=/tmp/work tests/formal/mutant_98/run.sh stuck1 free    # miter, free inputs
   BUILD=/tmp/work tests/pass_rule/run.sh                       # pass rule, bench runs and broken run
