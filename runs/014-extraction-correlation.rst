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

Worst slack per mode and corner, on the router's extraction (before, run
012's reports) and on OpenROAD's (after), against sign-off's slack group on
the same database (``signoff run signoff/tpd.toml -D build=exp2 --only
slack``, run 012). Differences are flow minus sign-off, from
``flow/scripts/compare_signoff.py``.

.. list-table::
   :header-rows: 1

   * - Mode, corner, side
     - Before (ns)
     - After (ns)
     - Sign-off (ns)
     - Before (ps)
     - After (ps)
   * - func, slow, setup
     - 0.0313
     - 0.0544
     - 0.0548
     - -23.5
     - -0.4
   * - func, slow, hold
     - 0.2635
     - 0.2623
     - 0.2622
     - +1.3
     - +0.1
   * - func, typ, setup
     - 1.4063
     - 1.4033
     - 1.4034
     - +2.9
     - -0.1
   * - func, typ, hold
     - 0.1478
     - 0.1471
     - 0.1471
     - +0.7
     - 0.0
   * - func, fast, setup
     - 1.9307
     - 1.9282
     - 1.9282
     - +2.5
     - 0.0
   * - func, fast, hold
     - 0.0796
     - 0.0792
     - 0.0792
     - +0.4
     - 0.0
   * - shift, slow, setup
     - 3.2687
     - 3.2838
     - 3.2847
     - -16.0
     - -0.9
   * - shift, slow, hold
     - 0.2635
     - 0.2623
     - 0.2622
     - +1.3
     - +0.1
   * - shift, typ, setup
     - 5.8449
     - 5.8522
     - 5.8529
     - -8.0
     - -0.7
   * - shift, typ, hold
     - 0.1478
     - 0.1471
     - 0.1471
     - +0.7
     - 0.0
   * - shift, fast, setup
     - 7.2594
     - 7.2628
     - 7.2629
     - -3.5
     - -0.1
   * - shift, fast, hold
     - 0.0796
     - 0.0792
     - 0.0792
     - +0.4
     - 0.0

.. code-block:: text

   compare_signoff: 0 figures more than 10 ps apart        (after)
   compare_signoff: 2 figures more than 10 ps apart        (before, exit 1)

Worst paths after the change, the same as sign-off's in every row:

.. list-table::
   :header-rows: 1

   * - Rows
     - Worst path, flow and sign-off
   * - Setup, func, slow
     - ``gen_engine[1].u_engine.u_search.group_high_q[0][1][0]`` to
       ``mag_high_q[0][1][2]``
   * - Setup, func, typ and fast
     - ``rst_n`` to ``_192639_/A1``
   * - Setup, shift, slow / typ / fast
     - ``rst_n`` to the reset pin of ``gen_engine[1].u_engine
       .u_tile_in.row_select[4][1]`` / ``u_iter_ctrl.pass_column`` /
       ``u_fht.code_q[0]``
   * - Hold, every mode and corner
     - ``u_reset_sync.sync_stage1`` to ``sync_stage2``

Before the change, the flow's worst setup path at slow in func was
``gen_engine[0].u_engine.u_search.group_high_q[2][0][1]`` to
``index_word0_q[2][4]``, on the other engine from sign-off's.

Not changed
-----------

The post-route repair still times on the router's extraction, which errs
on the safe side (23.5 ps at slow), and keeps its 0.05 ns of setup margin.
Moving the repair onto OpenROAD's extraction changes the layout, so it is
left to the next layout after release 1.0.
