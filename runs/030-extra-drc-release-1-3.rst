Run 030: the kit's extra DRC rules on release 1.3's layout, alone
=================================================================

Release 1.3's layout (run 026's flow on commit 8501702's RTL, final DEF
``33ddf506``, MD5, the build that CI rebuilt to the same DEF at commit
c48cacb) checked by the sign-off command's design rule check with the
kit's extra rules, with nothing else on the machine but editing:

.. code-block:: text

   signoff run signoff/tpd_extra_rules.toml --only drc --out build/signoff/extra-rules-13

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9504 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The run took 2 h 38 min 31 s from start to end (``/usr/bin/time``). The
extra rules ran in six parts side by side beside the main, well and
front-end tables; each of the six ended with "Number of DRC errors for
maximum rule set: 0", and the longest, the first part, took 9,024 s. The
machine's memory in use (``free -m``, sampled every 20 s) peaked at
39,199 MiB of its 47 GiB while the parts ran together; the largest single
process held 13,882,052 kB at its peak.

No marker was found, so release 1.3's layout passes the extra rules as
release 1.2's did (run 021). Density was not run, since the chip checks
metal density after its own fill, and the SRAMs are the kit's black boxes.
