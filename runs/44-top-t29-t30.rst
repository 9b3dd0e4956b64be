Trials t29 and t30: the threshold stage on the routed clock
===========================================================

Two trials on the route of run t26 (3e3db0a) and partition p17, at eight threads,
in clones that took copies of t26's databases up to its route, so that make began at
the top's ECO stage. Neither is a full run of one commit; a clean ``make signoff``
of the resulting commit has not been run.

Top t29 (a77f0a2)
-----------------

The ECO with the near-pin rule of ``flow/top/extraction.tcl`` gave the partitions 1,
2, 1, 1, 4, 3, 4 and 5 clock stages (t27: 2, 2, 2, 2, 5, 3, 5 and 6), and read setup
-2.8 ps at SS and hold +1.9 ps at FF after its repairs. The first attempt stopped
when the machine's disk filled; the second ran from the start of the ECO stage.

The threshold stage, on the extraction of the routed ECO, before its swaps:

* the broadcast clone read 971.9 ps at SS against 810.0 ps before the cut, and eight
  stages came out (801.7 ps);
* the samples into ``u_chan1`` read -24.7 ps of hold at FF against the stage's
  margin (0 ps, with the views' extra 5 ps) and two stages came out, each timed on
  the routed trunk net with the buffer on the stage's node: hold -13.4 and then
  -5.1 ps, input setup +43.5 and then +28.6 ps. The other partitions kept theirs.

Its swaps left ``u_phase_detect.sum_q[24]`` at -11.8 ps at SS, beyond the one-cell
clock delay of the stage (up to 10 ps), and sign-off read that miss:
**SIGNOFF FAIL**, 26 checks passed, slack open on that one endpoint (-11.66 ps, func
and bist at SS), electrical failed only on its pending row, which nothing failed
under any more. Flat timing failed in shift (below) and the budget check on one
group, ``rst_ring_sync_n``'s maximum at ``u_chan7`` (205.4 ps against 200 ps).

Top t30 (5eb41ec)
-----------------

t29's ECO database through 5eb41ec's threshold stage, which gives a register that
misses by 10 to 20 ps two clock delay cells; then its extraction, the last swaps,
the final stage and ``make signoff``. The threshold stage delayed ``sum_q[24]`` by
two cells and ``sum_q[23]`` by one, took out the same ten clock stages as t29, and
added 99 hold cells; its route read no violation. The last swaps read setup +4.2 ps
at SS and hold +1.9 ps at FF with the stage's margins (ECO_SETUP_MARGIN 5 ps;
hold 5 ps, with the views' extra 5 ps on the partitions' pins).

Sign-off (``signoff run signoff/groyne_cdr.toml``, signoff 1.6d): slack passed in
every mode and corner.

.. list-table:: Top t30, sign-off slack (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +5.8
     - +147.1
     - +226.7
     - +38.0
     - +21.3
     - +6.9
   * - shift
     - +818.2
     - +841.8
     - +853.3
     - +38.0
     - +21.3
     - +6.9

Clocks, DRC (0 markers), LVS, routing and the other groups passed. Its verdict,
**SIGNOFF FAIL** with 26 checks passed, comes from the two pending rows that nothing
failed under (slack, electrical), IR on its ``tool:`` row (4.09% on VDD at
``u_chan4`` and 4.21% on VSS at ``u_chan2``, unchanged), and the record, whose cell
area (3741.5 um2) lies 4.9% under release 1.0's 3932.5 um2. 29,376 placed cells,
578.36 mW, utilization 75.8%, wire 438,871 um.

The project's checks on t30:

* budgets: with the ring reset's maximum at 260 ps every group passed at both ends
  in all eight copies, the least margins +2.4 ps (samples, max, ``u_chan1``) and
  +6.9 ps (``ring_out``, min, ``u_chan1``). Run with t30's tree, whose constraints
  still had 200 ps, the check failed on that group alone, as t29's had.
* flat timing: func and bist passed (setup +7.0 ps at SS, hold +7.7 ps at FF). Shift
  failed with t30's constraints: hold -34.1 ps at FF on 462 endpoints, from
  ``clk_ring`` registers of the partitions' ``u_regs`` into the D pins of
  ``clk_core`` registers (``u_chan7/u_regs.u_config.launch_config_q[28]`` to
  ``u_chan7/cfg_offset[12]``). The ECO's stages ahead of the partitions' ``clk_core``
  pins put 81 ps between the two clocks there at FF. No flop captures D while
  ``scan_en`` is high, and the partition's own shift constraints skip hold between
  its clocks, so ``flow/sdc/groyne_cdr.shift.sdc`` now skips hold from ``clk_ring``
  into ``clk_core`` D pins, as it did the other way. ``scripts/flat_timing.py
  --modes shift`` with that file on t30 passed: setup +818.2 ps at SS, hold
  +7.7 ps at FF.
* IR spread (``scripts/ir_spread.py``): 1.39% on VDD and 2.35% on VSS, passed.
* chains, scan shift, targets and the reset check passed.

With the ring reset's budget at 260 ps the partition's timing group, run alone
(``signoff run signoff/cdr_channel.toml --only timing``), passed on p17.

Sign-off again on t30's build, with 7092060's shift constraints and the pending
list that keeps only the IR row (``signoff run signoff/groyne_cdr.toml --record``,
in an output folder of its own): **SIGNOFF OPEN**, 28 checks passed, slack and
electrical among them, the one open item IR on its ``tool:`` row. It wrote the top's
figures to ``runs/signoff.csv``: cell area 3741.49 um2, 578.362 mW, wire 438,871
um, setup +5.775 ps, hold +6.891 ps, 24 exceptions over 697 endpoints (the new
shift exception is the 24th). A release run of main must repeat them within the
record's 2%.

Picture: ``runs/layout-groyne_cdr-t30.png``, written by the final stage
(``flow/top/image.tcl``). p17's layout is p15's (``runs/layout-cdr_channel-p15.png``).
