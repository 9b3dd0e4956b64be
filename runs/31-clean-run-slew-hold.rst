Clean run of 71f266d (partition p5, top t18), and slew and hold repair on the extracted wires
=============================================================================================

How the run was made
--------------------

``make signoff`` (``NUM_THREADS=8``) in a fresh clone of commit 71f266d with an empty
build folder, from start to end without a change: 21:51 to 00:19, 2 hours 28 minutes,
of which the last 40 minutes shared the machine with the trials below.

Partition p5
------------

SIGNOFF PASS, 29 checks passed, the figures of p4 to the digit: setup +64.1 ps at SS,
hold +3.1 ps at FF, 35,501 cells synthesized and 37,210 placed, 52.1%, 70.76 mW.

Top t18
-------

Every stage up to global routing gave t17's figures to the digit (global route,
repaired: setup -33.1 ps, total -666.7 ps, hold +7.1 ps at FF). Detailed routing did
not: the ECO stage read setup -18.5 ps at SS on the routed layout where t17 read
-20.4 ps, so the top's detailed route at eight threads does not repeat exactly. The ECO
stage's router stopped on the same pin as in t17 and its retry rerouted 20,177 nets::

    [ERROR DRT-1231] Pin u_bist_ctrl.signature\[4\]\[10\]_reg/SE does not have access point
    route: detailed routing stopped (DRT-1231); 20177 more nets around 20422 cells routed again

The threshold stage then read, on the extraction::

    before, fast: setup 179.4 ps, total 0.0 ps, hold -11.0 ps
    swapped: 895 cells
    skew: u_phase_detect.sum_q[24]_reg D -5.9 ps, after Q 45.9 ps, hold 113.8 ps, shift hold over 30: delayed

Sign-off::

    SIGNOFF FAIL groyne_cdr (not signed off): 27 passed; failed: slack; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults
    hold/func/FF  -0.011043 ns (at least 0), u_lane_select.group_pos_q[0][81]_reg/QN to lane_pos[33]_reg/D; 6 of 7334 endpoints miss
    slew/func/SS  3 pins over; worst place7228/A 0.3737 ns (at most 0.32), wire19271/A 0.3454 ns (at most 0.32)

Hold failed the same way in shift and bist, and flat timing failed on the same path
(-11.0 ps at FF in every mode). Setup passed at +5.9 ps at SS (func and bist) and
+821.1 ps in shift; clocks, DRC, LVS, the record and every other check passed; IR is
the ``tool:`` row as before (the spread check read 1.40% on VDD and 2.23% on VSS).

Diagnosis
---------

The ECO stage repairs slew and hold with the nets that it rebuilds on placement
estimates, and its router's retry then reroutes most of the strip after the repairs
have been timed. The threshold stage after the second extraction read the hold miss
exactly as sign-off did (-11.0 ps) but had no repair for it, and no slew repair at all.

With a transition bar of 320 ps on every pin, the extraction read 44 pins over it at
SS: the three top pins that sign-off flags, and 41 pins of the partitions' test inputs,
up to 3.66 ns::

    u_chan7/test_mode                     320.00 3661.58 -3341.58 (VIOLATED)
    u_chan7/scan_in[1]                    320.00 3628.77 -3308.77 (VIOLATED)
    ...
    place7228/A                           320.00  373.66  -53.66 (VIOLATED)

``test_mode``, ``scan_en`` and ``scan_in`` are constants under case analysis in every
mode of the top's constraints, so no repair of the flow had buffered their nets, and
the partitions' views give their pins no limit, so sign-off does not flag them.

The threshold stage's repairs
-----------------------------

``flow/top/vt.tcl`` now, after the swaps and before the clock delay step, estimates
every net from its placement and reads the extraction over it (as the ECO stage does),
lifts the case analysis on the test inputs, runs ``repair_design`` with 5% margin,
restores the constraints, and runs ``repair_timing -hold`` with 5 ps of margin in the
functional mode and in shift. The new cells are legalised with the rest locked and
routed with the clock delay cell in one pass. Trials on t18's repaired layout, four
threads:

=======  ======================================================================================
Trial    result
=======  ======================================================================================
t18a     slew repair without the test inputs: 3 buffers, 8 nets routed again, 0 router
         violations; stopped before the final stage for t18b
t18b     slew repair with the test inputs free: 125 buffers, none left over the bar on the
         estimates, setup and hold in session unchanged; 157 nets routed again, 0 router
         violations, no retry; the final stage read hold -10.0 ps at FF (the path above),
         and its sign-off was stopped for t18c
t18c     as t18b with the hold repair: 16 hold buffers, hold in session +5.1 ps at FF in
         func and shift (was -11.0), setup unchanged (-14.1 ps at SS with the ECO's extra
         60 ps into the partitions); 189 nets routed again, 0 router violations
=======  ======================================================================================

Sign-off of t18c's final layout, with only the timing, electrical and clock checks
(``--only slack,electrical,clocks``): every slack item passes, setup +4.4 ps at SS
(``loop_freq[22]_reg`` to ``u_phase_detect.error_sum_q[2][26]_reg``) and hold +1.1 ps at
FF in every mode (``u_lane_select.group_pos_q[0][92]_reg`` to ``lane_pos[44]_reg``);
every clock item passes; every electrical item passes, and the check fails only on the
pending row, which then had nothing under it::

    fail pending/*: nothing fails under the pending row groyne_cdr:electrical: remove the row

The hold repair's 5 ps margin came out as 1.1 ps: the extraction of the rebuilt nets
read about 4 ps less than their placement estimates.

The release run
---------------

``make signoff`` (``NUM_THREADS=8``) in a fresh clone of commit 1a5dad4 (the slew and
hold repair above) with an empty build folder, from start to end without a change:
00:25 to 02:55, 2 hours 30 minutes, beside the trials' sign-off and one CI run. This
was the run of release 1.0 until its top's sign-off, failed on a stale pending row,
was replaced by the clean run of 032d70b (Release run of 032d70b). A first clean run of c0ce156 (slew repair without the hold
repair) was stopped in the partition's routing once t18's hold miss was understood.

Partition p6: SIGNOFF PASS, 29 checks passed, p4's figures to the digit (setup
+64.1 ps at SS in func and bist, +520.9 ps in shift; hold +3.1 ps at FF in every
mode; IR 0.454% on VDD and 0.451% on VSS; DRC 0; LVS clean; 37,210 placed cells,
52.1%; 70.76 mW).

Top t19 repeated t17's routing to the digit (ECO: 1014 new cells, 2120 nets routed
again, the same DRT-1231 stop, a retry over 20,299 nets, 199 router markers; 860
threshold swaps). The threshold stage then read::

    slew: 45 pins over the limit on the extraction; repair_design: 127 new cells, 1 resized; 0 left on its estimates
    hold, fast: setup 181.2 ps, total 0.0 ps, hold 5.2 ps
    hold: 2 new cells
    skew: u_phase_detect.sum_q[24]_reg D -7.4 ps, after Q 46.6 ps, hold 109.6 ps, shift hold over 30: delayed
    route: 127 slew cells, 1 resized, 2 hold cells, 1 delay cells; 131 cells placed and 167 nets routed again
    route: router violations: 0

Sign-off::

    SIGNOFF FAIL groyne_cdr (not signed off): 28 passed; failed: electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults
    fail pending/*: nothing fails under the pending row groyne_cdr:electrical: remove the row

Every electrical item passed (worst slew 0.3199 ns at ``_18702_/D`` at SS, 0.2948 ns
at TT, 0.2809 ns at FF, against 0.32 ns); the check failed on its pending row alone.
With the row removed, sign-off's electrical check on the same build
(``--only electrical``, a folder of its own) reads::

    PASS  electrical   19 of 19 items passed, 492 s

=========  ==========================  ==========================  =========================
Mode       SS setup / hold (ps)        TT setup / hold (ps)        FF setup / hold (ps)
=========  ==========================  ==========================  =========================
func       +5.6 / +32.3                +165.6 / +25.3              +246.6 / +10.1
bist       +5.6 / +32.3                +165.6 / +25.3              +246.6 / +10.1
shift      +821.4 / +32.3              +843.9 / +25.3              +854.7 / +10.1
=========  ==========================  ==========================  =========================

The worst setup path at SS runs ``u_phase_detect.error_carry_q[3][14]_reg`` to
``u_phase_detect.sum_q[25]_reg``, the worst hold path at FF ``cfg_kp[1]_reg`` to
``nco_step[10]_reg``. Clock slew 51.9 ps at TT (60); port skew 33.4 ps at SS on
``clk_core`` (44.4); DRC 0 markers; LVS clean (0 shorts, 0 of 33,551 nets open);
31,345 placed cells, cell area 3,933.4 um2; 578.3 mW. IR as the tool reads it, the
``tool:`` row, tried again: 4.11% on VDD at ``u_chan4`` and 4.21% on VSS at ``u_chan2``,
unchanged. The record check passed against t17's recorded figures, which
``runs/signoff.csv`` still holds: no ``--record`` run was made of t19.

Project checks, all passed: chains (34 chains, ratio 1.040), scan shift (partition
108 s, top 54 s, the top with the partitions' final netlists inside 634 s), targets,
the four-state reset check, ``ir_spread`` (1.40% on VDD, 2.24% on VSS), and flat
timing across both levels in every mode: setup +5.6 ps at SS (the path above), hold
+3.1 ps at FF (``u_chan1/u_tie.edge_phase[84]_reg`` to ``u_chan1/u_tie.edge_phase[83]_reg``,
inside the partition, as in the partition alone), shift setup +821.4 ps.
