Partition budgets for delays ahead of the partitions' clock pins
==================================================================

Runs p12 and p13 (partition) and the analysis of t21 (top), in clones of main on
this machine at eight threads.

Cause of t21's setup miss into the partitions
-----------------------------------------

The samples run from the top's south pins through one input buffer straight into
the partitions, 400 ps (the specification's input delay) after the top's reference
register. Read with sign-off's SS parasitics and the func constraints on t21's final
database, the partitions' clock pins arrived 496 to 620 ps late at SS, 125 ps apart,
the east half earliest (``u_chan7`` 495.6 ps, ``u_chan1`` 620.2 ps), where the tree
stage's placement estimates had them 66 ps apart (632.2 to 698.6 ps). The reference
register ``core_reset_shared_q_reg`` arrived at 869.4 ps, so the partitions'
registers (pin plus about 231 ps) stood 20 to 140 ps before it, and the samples
missed setup into the earliest copies by up to 68.0 ps. The same spread made
``bist_cmd`` late at ``u_chan7`` (622.0 ps against 580) and the BIST errors' hold
need at ``u_chan4`` (-117.8 ps against -80).

Delaying the early partitions' clocks (run record "Top ECO: clock edits on the
extracted layout") takes from their outputs' room: with 96 ps ahead of ``u_chan7``,
the top's need on ``edge_out`` there becomes about 326 ps against the 270 ps budget.
The top's own timing of those paths keeps over 250 ps, because the partition
delivers far ahead of its budget (sign-off slack +307.0 ps on ``edge_out``, +413.7
on ``tie_rec``, +137.8 on ``bist_err``, +48.2 ps of hold on the reset at FF, run p11).

Change
------

* ``edge_out`` 270 -> 380 ps, ``tie_rec`` 100 -> 180 ps and ``bist_err`` 445 -> 480
  ps at most, and the core reset's minimum 40 -> 20 ps, in
  ``flow/sdc/cdr_channel.func.sdc``, ``.bist.sdc`` and ``signoff/cdr_channel.toml``.

Trial p12: the flow with the new figures
------------------------------------------

Clean clone with the new constraints in every stage. The global placement already
differed from p11's (the timing-driven weights follow the output slacks), and the
run ended in sign-off at setup -6.8 ps at SS (``bist_cmd[2]`` to
``bist_cmd_pin_q[2]_reg/D``) and hold -1.5 ps at FF (``smp_valid`` to
``blk_valid_reg/D``): SIGNOFF FAIL, 28 checks passed, slack failed. 40,164 cells.

Run p13: the implementation against p11's figures
-------------------------------------------------

The flow's stages now read ``flow/sdc/cdr_channel.impl.sdc``, which sources the
functional constraints and sets the four budgets back to p11's tighter figures.
Sign-off and ``make budgets`` hold the partition to the looser ones. In a clean
clone the floorplan, placement, tree, route and final databases came out identical
to p11's (same md5 of ``final.odb`` and ``final.def``), and sign-off with the new
budgets gave SIGNOFF PASS, 29 checks passed, record included. Its group slacks on
the changed budgets: ``edge_out`` +197.0 ps, ``tie_rec`` +333.7, ``bist_err``
+102.8 (SS) and the reset's minimum +28.2 ps (FF); the rest as in p11.
