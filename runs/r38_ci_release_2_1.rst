r38: CI on the release that ships
=================================

Until now CI ran the flow through global placement, the equivalence of its
netlist and the early sign-off on the 1.0 design, and stopped the 2.0 layout
at its power grid. Release 2.1 is the design that ships, so ``make test`` now
takes 2.1 through global placement into ``build/trogon_psw_2_1``, where the
stages stop on a constraint that names nothing, an unconstrained endpoint,
an illegal macro or a supply pin off its net. It runs the floorplan check on
the 2.1 DEFs, proves ``4_gpl.v`` with its spare cells equal to the 2.1 RTL,
runs ``signoff run signoff/trogon_psw_2_1.toml --early`` on the placed DEF,
and runs the 2.1 bench, coverage and mutants. The 1.0 runs stay beside them.
The rules are in tests/ci.mk.

Each check is seen to fail once on a spoiled input, in the same run:

=================  ==============================================  ==============================================
check              spoiled input                                   how it failed
=================  ==============================================  ==============================================
constraints        ``set_false_path -to [get_ports out_flag]``     the stage stopped while reading the SDC,
                   added to a copy of the SDC                      naming ``out_flag``
unconstrained      the rebuilt outputs' output delays taken out    ``check_setup`` stopped the stage with
                                                                   ``out_valid`` unconstrained
macros             the first macro moved 1.08 um north             "illegal macros: ... leaves the core"
supply pins        one cell's VDD pin moved onto VSS               "1 supply pins off their nets"
floorplan          a turned macro, a pin across its tracks, a      the three items of the 1.0 check
                   taller die
equivalence        the inverter driving ``out_valid`` made a       ``Verdict: NOT-EQUIVALENT (exit 1)``
                   buffer
early sign-off     the placed DEF without its tap cells            SIGNOFF FAIL on ``placement`` alone
=================  ==============================================  ==============================================

The placed netlist itself ended in ``Verdict: EQUIVALENT (exit 0)`` in 26 s,
and the early run in SIGNOFF PARTIAL with 5 passed.

The 1.1 to 1.3 ECO material left CI, because the 2.1 layout needs none of
it: the 1.2 strobe phase, the 1.2 and 1.3 source builds, the 1.1, 1.2 and
1.3 function runs and the 2.0 checks against 1.3. The 1.1 sources are still
built, since the benches read their cases there.

Times
-----

``env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run`` in fresh clones
with no build folder:

=======  ===============================  =========  ============================
commit   contents                         time       result
=======  ===============================  =========  ============================
8d3f35c  before, for comparison           13 min 12  27 passed, 0 failed
e43fa02  the 2.1 checks alone             10 min 14  23 passed, 0 failed
9ba6b8c  with the 2.1 bench checks and    12 min 21  24 passed, 0 failed
         the merged 2.1 bench
=======  ===============================  =========  ============================

CI stays inside its 20-minute aim. The longest jobs run in the background:
the 2.1 and 2.0 function runs (512 and 495 s), the proof of step 2 (454 s)
and the two early runs of 2.1 (420 and 409 s). The spoiled early run costs a
whole early run, because ``--early`` takes no ``--only``. The e43fa02 run
had a load of 9.3 on average from its own jobs; an earlier run of the same
tree took 709 s while a whole sign-off ran beside it.

Not done: the 2.1 early runs and the equivalence targets do not take the
build folder's lock, so they are not refused beside a layout make.
