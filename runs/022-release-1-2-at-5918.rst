Run 022: release 1.2's layout timed at 5.918 ns
================================================

Release 1.2's placed and final layouts (commit e999a4e's build of run 020,
final DEF ``307e20ff``) timed with commit 9db943b's constraints: ``clk`` at
5.918 ns and the stream ports at 2.37 ns in and 3.0 ns out. Each mode at
each corner is timed in a session of its own, as sign-off times them, with
the constraints read after the parasitics (``make speed-report``,
``flow/tpd/speed_report.tcl`` and ``flow/scripts/speed_summary.py``):

.. code-block:: text

   make speed-report SPEED_BUILD=<release 1.2 build>/tpd SPEED_STAGE=6_final
   make speed-report SPEED_BUILD=<release 1.2 build>/tpd SPEED_STAGE=3_place SPEED_ARRIVALS=0
   make speed-report SPEED_BUILD=<release 1.2 build>/tpd SPEED_STAGE=3_place SPEED_ARRIVALS=1

The final layout is timed on OpenROAD's extraction of the final DEF, which
read within 1 ps of sign-off's at 6.51 ns (run 020). The placed layout is
timed with ideal clocks, without and with the plan's clock arrivals (SRAM
clock pins 0.6 ns early, each clock gate's clock pin early by 0.3 ns for
each level of fanout 8 below it, the flops at 0).

Final layout
------------

=============  ===========  ===========  =======  =========
Mode, corner   Setup WNS    Setup TNS    Failing  Hold WNS
=============  ===========  ===========  =======  =========
func, slow     -0.535       -225.24      1,527    +0.247
func, fast     +1.851       0            0        +0.075
shift, slow    +5.668       0            0        +0.247
shift, fast    +8.134       0            0        +0.075
=============  ===========  ===========  =======  =========

Only setup at slow in functional mode fails; hold does not depend on the
period and stays as in run 020. The failing endpoints by unit and by stage
of the pipeline (both engines together):

==================================================  ======  =======  =====
Endpoint bank (stage)                               Worst   TNS      Count
==================================================  ======  =======  =====
search output: index, magnitude, sign (search 2)    -0.535  -89.7    273
transform output ``f_high_q`` (transform 2)         -0.394  -32.7    274
search ``group_high_q``, ``group_tag_q`` (search 1) -0.349  -78.1    642
corner turn ``nibble_q`` (write store)              -0.285  -5.2     76
soft output ``margin_q``, ``out_disagree``          -0.277  -3.0     32
extrinsic SRAM ``A_DIN`` (live first write)         -0.221  -0.6     11
transform ``stage2_high_q``, ``out_y`` (transform   -0.190  -12.6    176
1)
transform A store ``slot_f``                        -0.168  -2.2     27
input sum ``slot_y``                                -0.080  -0.7     16
==================================================  ======  =======  =====

The ten worst paths all run from ``u_search.group_high_q`` to the search's
output registers (-0.535 to -0.507 ns): 26 to 35 cells with 5.68 to
5.79 ns of cell delay and under 0.1 ns of wire delay, the launch clock at
2.74 to 2.78 ns and the capture clock at 2.51 to 2.58 ns (both late
arrivals with 5%, before pessimism removal). The merge of eight lists of
four (``tpd_top4`` with its rank adders) is the logic; the wires are
short, so the stage is limited by its depth, not by placement.

Interfaces at slow, final layout:

==========================  ======  =========  =======
Interface                   Timed   WNS (ns)   Failing
==========================  ======  =========  =======
SRAM read captures          448     +0.012     0
SRAM inputs, setup          920     -0.221     11
SRAM inputs, hold           920     +0.622     0
Clock gate enables          379     +1.479     0
Port inputs                 104     +0.116     0
Port outputs                37      +1.449     0
Reset recovery              1,582   +3.068     0
Reset removal               1,582   +0.964     0
==========================  ======  =========  =======

The SRAM reads close only by the macro clocks' lead of 0.684 ns: with
ideal clocks they fail by up to 0.69 ns (placed layout below). The 11
failing SRAM inputs are the live first write of a group, from the soft
output stage's ``out_hard`` and ``y_term_q`` to ``A_DIN``, which the lead
shortens. At fast every interface passes: SRAM input hold +0.243 ns, gate
enables +0.271 ns hold, port inputs +0.182 and outputs +0.171 ns hold,
reset removal +0.373 ns. The port inputs' worst path is ``out_ready`` to
the packer's output register (+0.116 ns).

Placed layout
-------------

================================  ===========  ===========  =======
Clocks                            Setup WNS    Setup TNS    Failing
================================  ===========  ===========  =======
ideal                             -0.778       -651.08      2,491
ideal, plan's arrivals            -0.890       -561.95      2,126
================================  ===========  ===========  =======

With ideal clocks every SRAM read capture fails (``ext_capture`` -0.692,
``ch_capture`` -0.532 ns), which the lead closes; the worst is the raw
reset's bound from ``rst_n`` (-0.778 ns), which the repair after the tree
met (run 020). With the plan's arrivals the reads pass but three, and the
SRAM inputs fail instead (-0.890 ns on 91 pins), since this placement was
repaired at 6.51 ns without them. The engines' stages with the arrivals:
transform 1 ``stage2_high_q`` -0.615, search 2 -0.599, transform 2
``f_high_q`` -0.570, search 1 ``group_high_q`` -0.533, soft output -0.394,
and the port input ``out_ready`` to the packer's skid register -0.609 ns.
Gate enables have +3.11 ns, since they are short paths once the subtree
is planned.

So every stage of the engine pipeline is 0.35 to 0.62 ns short, the search
and the transform most, and no stage has time to give to its neighbour.
