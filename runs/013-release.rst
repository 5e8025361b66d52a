Run 013: release 1.0
====================

The release commit, cloned into a clean folder whose ``build/`` is an empty
link under ``/var/cache``, then ``make signoff NUM_THREADS=8``: synthesis,
the flow to the GDS, the views, the timing and reset reports, the sign-off
command with ``--release -j 2``, and every own check.

The first attempt passed ``--record`` with ``--release``, which the
sign-off command refuses ("CI and releases compare figures with the
record; write it in a run of your own"); every own check of that attempt
passed. The figures that the layout of run 012 had moved were then
recorded on the same build with

.. code-block:: text

   signoff run signoff/tpd.toml --only slack,clocks,power,ir,placement,routing,constrained,exceptions,sdc,size -j 2 --record

which passed all ten groups in 3,344 s (setup +0.0548 ns, hold +0.0792 ns,
mean clock arrival 2.406 ns at slow, port register skew 0.110 ns, clock
slew 56.6 ps, power 376.2 mW, static drop 0.134%, 17.02 m of wire, no
router violation), and ``runs/signoff.csv`` was committed (5ab2574). The
release run then ran again on the same build folder, whose flow stages and
views were up to date.

Views
-----

The rebuilt views equalled the committed ones (``PASS rebuilt 3 of 3``),
and the view check passed all 21 items. ``make model-timing`` timed the
slow and fast models in a one-instance wrapper with the hand-off functional
constraints and compared their port slacks with the flat routed block at
the same corner (ns):

.. code-block:: text

   corner  ports            check  flat   model  model - flat     model, flat insertion  model - flat
   slow    insertion (early, late) 2.104, 2.325  2.285, 2.526
   slow    stream inputs    setup  0.810  0.629  -0.182           0.830                  +0.020
   slow    stream inputs    hold   0.379  0.540  +0.162           0.359                  -0.021
   slow    stream outputs   setup  1.941  2.047  +0.106           1.865                  -0.076
   slow    stream outputs   hold   0.437  0.204  -0.234 to -0.232 0.404                  -0.033 to -0.031
   slow    scan outputs     setup  0.992  1.026  +0.033 to +0.080 0.844                  -0.148 to -0.101
   slow    scan outputs     hold   0.488  0.231  -0.304 to -0.257 0.432                  -0.103 to -0.056
   fast    insertion (early, late) 0.903, 0.998  1.009, 1.115
   fast    stream inputs    setup  2.598  2.496  -0.102           2.613                  +0.016
   fast    stream inputs    hold   0.097  0.187  +0.091           0.081                  -0.016
   fast    stream outputs   setup  2.603  2.670  +0.068           2.564                  -0.039
   fast    stream outputs   hold   0.130  0.008  -0.123           0.125                  -0.006
   fast    scan outputs     setup  2.254  2.290  +0.035 to +0.056 2.184                  -0.071 to -0.050
   fast    scan outputs     hold   0.171  0.036  -0.153 to -0.134 0.154                  -0.036 to -0.017

The differences over 20 ps have two causes, neither in how the models are
written. The model carries one insertion delay, that of the latest
register without derating, while the port budgets count from the register
nearest the mean arrival; a chip balanced on the model's insertion gives
the inputs less time and the outputs more hold than the budgets assume.
With the flat block's insertion of the budgets' register put into the
wrapper (last two columns), inputs agree within 21 ps. The outputs then
remain 6 to 148 ps pessimistic in the model, because flat timing credits
the clock tree that the budgets' register shares with the launching
register (reconvergence pessimism), which a chip register does not share;
the model's figure is the one the chip sees.

Verdict
-------

The release run did not end within the session: it was stopped after 70
minutes, with the design rule check and the mutants still running. The
groups that had ended all passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 110 s
   PASS  crossings    4 of 4 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 1122 s
   PASS  placement    3 of 3 items passed, 1250 s
   PASS  lvs          10 of 10 items passed, 2226 s

With the record run above and an ``--only electrical`` run on a bit-equal
build of the same layout (``PASS electrical 19 of 19 items passed``), every
group of the sign-off command has passed on the release layout except drc,
antenna, grid, macros, corners, parasitics, bench, coverage, gatesim, rtl,
mutants, goals, faults and record, which were not reached. The planted
clock gate fault passed alone (``--only faults``, 3 s). There is no
SIGNOFF PASS for release 1.0 yet: the next step is the same release run
given its full two to three hours.
