Run 025: the bench with the frame interval timed from the ninth frame
=====================================================================

The testbench's ``workload`` run sends 13 frames at full input rate (codes
1 and 2, four iterations, early stop off). Its frame-interval figure is now
the mean cycles between the ``in_sop`` beats of accepted frames from the
ninth frame on (``FIRST_TIMED_FRAME = 8``). The first eight frames each find
an empty frame buffer and arrive about 512 cycles apart, so only from the
ninth on does each frame wait for its engine, and the figure is the
sustained interval that the requirements ask for.

RTL of commit 9cbe84d (unchanged since), testbench as committed with this
record, run by the sign-off command's bench check alone:

.. code-block:: text

   signoff run signoff/tpd.toml --only bench --out <own folder>

.. code-block:: text

   signoff 1.6d: tpd (block, ihp-sg13g2)
   PASS  bench        15 of 15 items passed, 33 s
   figures: bench_frame_cycles=612

The sustained interval is 612 cycles against 675 allowed. The recorded
figure in ``runs/signoff.csv`` changes with the next recorded run, which
records every figure of one layout.
