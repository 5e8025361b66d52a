Run 012: the flow against sign-off, and the reset trees
=======================================================

Commit 60920bf's flow (the layout is the same at every later commit up to
the release), built from empty with ``make gds NUM_THREADS=8``, twice, into
two build folders: the two final DEF files were identical. The flow's
timing of each mode and corner came from ``make timing-report`` (a session
for each, one corner loaded) and the reset trees from ``make
reset-report``. Sign-off's timing of the same database came from

.. code-block:: text

   signoff run signoff/tpd.toml -D build=exp2 --only slack -j 1 --out build/signoff-slack-exp2

and was compared with ``flow/scripts/compare_signoff.py``. The "before"
figures are run 010's database, whose sign-off slack group was run again
(``--only slack``) and gave the same figures as run 010.

Port budgets
------------

The port budgets count from the register nearest the mean clock arrival,
which the constraints find when they are read. The flow read them when a
stage was loaded, before the extraction, so the register was chosen on
unextracted clock wires, and with both corners loaded, where the procedure
picks a register near the mean at both. Sign-off reads the constraints
after its parasitics, one corner at a time. The flow now times each corner
in a mode of its own whose constraints are read with that corner alone
visible, and reads them again after every extraction, so the post-route
repair sees sign-off's budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, before
     - Sign-off, before
     - Flow, after
     - Sign-off, after
   * - Setup, func, slow (ns)
     - +0.053
     - +0.0425
     - +0.0313
     - +0.0548
   * - Hold, func, slow (ns)
     - +0.267
     - +0.1958
     - +0.2635
     - +0.2622
   * - Hold, func, fast (ns)
     - +0.063
     - +0.0121
     - +0.0796
     - +0.0792

After the change, per mode and corner (flow minus sign-off):

.. code-block:: text

   mode   corner side     flow ns  sign-off ns  diff ps
   func   slow   setup     0.0313       0.0548    -23.5
   func   slow   hold      0.2635       0.2622      1.3
   func   typ    setup     1.4063       1.4034      2.9
   func   typ    hold      0.1478       0.1471      0.7
   func   fast   setup     1.9307       1.9282      2.5
   func   fast   hold      0.0796       0.0792      0.4
   shift  slow   setup     3.2687       3.2847    -16.0
   shift  slow   hold      0.2635       0.2622      1.3
   shift  typ    setup     5.8449       5.8529     -8.0
   shift  typ    hold      0.1478       0.1471      0.7
   shift  fast   setup     7.2594       7.2629     -3.5
   shift  fast   hold      0.0796       0.0792      0.4

Hold agrees within 1.3 ps in every mode and corner, with the same worst
path (``u_reset_sync.sync_stage1`` to ``sync_stage2``) in both. Setup at
typical and fast agrees within 10 ps. Setup at slow does not: the flow is
23.5 ps pessimistic in functional mode and 16.0 ps in shift. The worst
paths differ, the flow's ``gen_engine[0].u_search.group_high_q[2][0][1]``
to ``index_word0_q[2][4]`` and sign-off's ``gen_engine[1].u_search
.group_high_q[0][1][0]`` to ``mag_high_q[0][1][2]``. Timed in the flow's
session with sign-off's own slow SPEF, the same database reads +0.0544 ns,
0.4 ps from sign-off, so the whole difference is in the extraction: the
router's extraction and sign-off's, from the same rules file and cut
resistances, differ on these nets. Declaring the process corner as sign-off
does made no difference (+0.0313 ns). The flow's error lies on the safe
side, so the slow-corner setup figure stays on the open list with this
cause.

Hold margins: the difference that remains is 1.3 ps at most, at the port
registers and the SRAM inputs too (the worst port hold, ``in_sop``, now
reads the same in both). The post-route repair's 0.03 ns of hold margin and
the SRAMs' 0.1 ns over the constraints' uncertainty cover it, so they stay
as they are.

Reset trees
-----------

The reset report of the earlier flow showed that the placed tree had been
built on the synchronizer's own net, whose three pins are the engines' and
the port side's reset registers. The three nets behind those registers'
gates (627, 627 and 267 reset pins) were left to repair. The flow now
builds a tree on each of them, clusters of 8 pins by halving, bottom up,
to one buffer beside the gate, with ``sg13g2_buf_8`` at the leaves and
``sg13g2_buf_16`` above, and keeps its cells from the repair. A first trial
left each register and gate where placement had put them, next to the
synchronizer south of the middle: recovery missed by 0.78 ns at placement,
the trees came out 46 buffers deep, and setup at slow ended at -0.371 ns.
The register and gate now move to the middle of the pins they reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Trial, roots in place
     - After
   * - Reset buffers, engines and port side
     - 509
     - 500
     - 657 (346 of them the designed trees')
   * - Depth, buffers from gate to pin
     - 35
     - 46
     - 31
   * - Longest chain of single-load buffers
     - 15
     - 16
     - 13
   * - Recovery at slow / fast (ns)
     - +0.417 / +3.902
     - +0.085 / +3.525
     - +0.675 / +3.994
   * - Removal at slow / fast (ns)
     - +1.564 / +0.564
     - +1.297 / +0.503
     - +0.964 / +0.370
   * - Release spread over both engines, slow / fast (ns)
     - 4.114 / 1.682
     - 5.031 / 2.204
     - 3.858 / 1.580

Per tree after the change:

.. code-block:: text

   tree engine_reset_pipe[0]: 627 pins, 360 buffers (147 of the designed tree), depth 31, longest chain 13
   tree engine_reset_pipe[1]: 627 pins, 227 buffers (147 of the designed tree), depth 24, longest chain 10
   tree port_reset_pipe: 267 pins, 70 buffers (52 of the designed tree), depth 5, longest chain 1

Every cell of the designed trees survives to the routed database. The
repair still adds repeaters on the engines' longest branches, so the depth
is set by those repeaters and not by the trees' four levels. The "before"
column is the earlier reset structure timed in a flow run that already had
the per-corner modes (its layout differs from run 010's in detail).

Other changes
-------------

- The tree builder now reaches the clock root through two inverters in
  some placements; the root fix removes a pair of inverters as it removed
  two buffers, and stops on an odd count.
- Where no clock tap is early enough for an SRAM's buffer, the earliest tap
  with room is taken instead of stopping the stage.

Result
------

Flow on the final database: setup +0.031 ns at slow, hold +0.264 /
+0.080 ns, latest register clock 2.709 ns, SRAM clock lead 0.636 ns, 39
overflowing gcells at global route, no router violation, antenna or
unrouted net, 235,251 cells at 68.72%.

Not done: the slow-corner setup agreement (above), and no trial of a
different extraction.
