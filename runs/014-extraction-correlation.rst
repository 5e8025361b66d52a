Run 014: flow timing on sign-off's extraction engine
====================================================

The release layout (commit 778eb9a's flow, whose final DEF is identical to
run 012's) was timed again in the flow, at commit 64d42d3, to close the last
gap between the flow's slack and sign-off's. Run 012 had left setup at slow
23.5 ps (func) and 16.0 ps (shift) worse in the flow than at sign-off, and
had traced the whole difference to the extraction: with sign-off's SPEF
loaded, the flow's own timing read +0.0544 ns against sign-off's +0.0548.

Cause
-----

Sign-off extracts with OpenROAD's extractor, and the flow with the router's
own engine, from the same rules file and the same cut resistances. Over the
235,741 signal nets, the router's engine gives 4.9% more capacitance at the
median net and 1.1% more in all. Resistance agrees within 0.6%. The excess
sits on short local nets. On the router's worst path (``gen_engine[0]
.u_engine.u_search.group_high_q[2][0][1]`` to ``index_word0_q[2][4]``),
each of the 35 data stages is 1 to 4 ps slower than with sign-off's
parasitics, while on sign-off's worst path two long nets read 8 and 9 ps
faster. So the two tools name different worst paths.

Attempts
--------

Three settings of the router's extraction were tried on the same database,
each timed in the flow's session for func at slow. The router's option
names are in the tools' notes (``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - Extraction
     - Net capacitance against sign-off's, median / total
     - Setup, func, slow (ns)
     - Flow minus sign-off (ps)
   * - Router, current engine (run 012)
     - +4.9% / +1.1%
     - +0.0313
     - -23.5
   * - Router, older engine versions (three, equal results)
     - +1.9% / -0.1%
     - +0.0183
     - -36.5
   * - Router, coupling threshold 0.1 fF and neighbour reach of 10 tracks
       and 5 layers, as OpenROAD's extractor has them
     - +4.9% / +1.1%
     - +0.0313
     - -23.5
   * - OpenROAD's extractor on the final DEF
     - equal
     - +0.0544
     - -0.4

None of the router's settings meets the 10 ps goal. OpenROAD's extractor,
run on the final DEF with the flow's rules file and the technology LEF's cut
resistances (``flow/tpd/extract_open.tcl``), wrote a SPEF whose body is
byte for byte the one sign-off wrote for the same layout. ``make
timing-report`` now times each mode and corner on both extractions, and
``make compare-signoff`` (also a step of ``make signoff``) sets the second
set against a sign-off run and fails beyond 10 ps.

Result
------

Flow on OpenROAD's extraction against sign-off (``signoff run
signoff/tpd.toml -D build=exp2 --only slack``, run 012), from
``flow/scripts/compare_signoff.py``:

.. code-block:: text

   mode   corner side     flow ns  sign-off ns  diff ps
   func   slow   setup     0.0544       0.0548     -0.4
   func   slow   hold      0.2623       0.2622      0.1
   func   typ    setup     1.4033       1.4034     -0.1
   func   typ    hold      0.1471       0.1471      0.0
   func   fast   setup     1.9282       1.9282      0.0
   func   fast   hold      0.0792       0.0792     -0.0
   shift  slow   setup     3.2838       3.2847     -0.9
   shift  slow   hold      0.2623       0.2622      0.1
   shift  typ    setup     5.8522       5.8529     -0.7
   shift  typ    hold      0.1471       0.1471      0.0
   shift  fast   setup     7.2628       7.2629     -0.1
   shift  fast   hold      0.0792       0.0792     -0.0
   compare_signoff: 0 figures more than 10 ps apart

The worst paths are the same as sign-off's in every row: setup at slow in
func from ``gen_engine[1].u_engine.u_search.group_high_q[0][1][0]`` to
``mag_high_q[0][1][2]``, setup in shift and at typical and fast from
``rst_n``, and hold from ``u_reset_sync.sync_stage1`` to ``sync_stage2``.
The same comparison on the router's extraction (run 012's reports) fails,
as it should: ``compare_signoff: 2 figures more than 10 ps apart``, exit 1.

Not changed
-----------

The post-route repair still times on the router's extraction, which errs
on the safe side (23.5 ps at slow), and keeps its 0.05 ns of setup margin.
Moving the repair onto OpenROAD's extraction changes the layout, so it is
left to the next layout after release 1.0.
