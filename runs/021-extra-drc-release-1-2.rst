Run 021: the kit's extra DRC rules on release 1.2's layout, alone
=================================================================

Release 1.2's layout (commit e999a4e, final DEF ``307e20ff``, the build of
run 020 kept in its own folder) checked by the sign-off command's design
rule check with the kit's extra rules, with nothing else on the machine but
editing and short simulations:

.. code-block:: text

   signoff run signoff/tpd_extra_rules.toml --only drc --out build/signoff/extra-rules-alone

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10878 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The run took 10,886 s (3 h 01 min) from start to end. The extra rules ran
in six parts side by side, each ending with "Number of DRC errors for
maximum rule set: 0"; the longest took 2 h 52 min. The machine's memory in
use, sampled every 20 s, peaked at 38.9 GB of its 47 GB while four to five
parts ran together; the largest single process, the first part, held
13.4 GB at its peak (``/usr/bin/time``). The two earlier runs of run 020,
which shared the machine with a sign-off run and CI, had been stopped by
the kernel for lack of memory.

No marker was found, so release 1.2's layout passes the extra rules as
release 1.0's did (run 011). Density was not run, since the chip checks
metal density after its own fill, and the SRAMs are the kit's black boxes.
