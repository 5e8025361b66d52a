Run 011: design rules with the kit's extra rules
================================================

The routed block of run 010 (commit 1da3901's flow, rebuilt from empty at
commit 3952e1f with the same database: 236,627 cells and the same slacks),
checked by the sign-off command's design rule check with the kit's extra
rules turned on. A second configuration, ``signoff/tpd_extra_rules.toml``,
includes the same limits and files with ``decks.extra_rules = true``:

.. code-block:: text

   signoff run signoff/tpd_extra_rules.toml --only drc --out build/signoff-extra

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9898 s
         note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: density was not checked

The extra rules ran in six parts, each ending with "Number of DRC errors
for maximum rule set: 0", in 1,095 to 9,383 s, the largest part using about 10 GB.
No marker was found, so nothing in the flow needed a fix. Density was not
run, since the chip checks metal density after its own fill, and the SRAMs
are checked as the kit's black boxes.

The layout of run 012 and of the release differs from run 010's in its
reset trees and repair cells; the extra rules were not run again on it.
The release configuration leaves them out, as the sign-off command does on
a die of over 10,000 cells.
