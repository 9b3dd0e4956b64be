Release run of release 1.2
==========================

How the run was made
--------------------

Both levels were built by ``make`` at eight threads in one build folder that
started empty on a new machine, while the RTL repair and the flow changes of the
run record "Layouts after the RTL repair: the reset's minimum, a late landing, the
top's netlist" went in. Each stage ran again only where the content of its inputs
had changed, so the databases are those that ``make`` builds from the release
commit. A clean ``make signoff`` of that commit was not run. Sign-off ran on the
final databases with the committed configuration and ``--record``, the partition's
after the last change to the bench, and the project's checks ran on the same
databases and sign-off folders.

Partition p22
-------------

The final stage's setup swaps took p22 from -9.7 ps to +11.2 ps at SS (seven
cells), and sign-off passed with the bench of the release::

    SIGNOFF PASS cdr_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR 0.461% on VDD and 0.433% on VSS, DRC 0 markers, LVS clean, 36,054 cells
synthesized and 40,656 placed, 52.7%, 70.93 mW. Mutants 30 of 30 and 20 of 20 in
control; two survivors of an earlier bench in ``rtl/tie_calc.sv`` (the enables and
the settle counter) are caught by the BIST runs' zero-slot check and their longer
``tie_valid`` window.

Top t35
-------

The top's netlist from the delay-targeted ABC script (17,059 cells) gave a tree
stage at -35.9 ps of setup at SS, against -130.0 ps for t34's netlist, but the global
route read worse than t31's. The worst path there was new: the east broadcast copy's
``bc_delay[29]`` flop behind a reset gate that ABC shares with the west copy and one
more load, at the end of a 535 ps slew::

    global route, repaired, slow: setup -126.5 ps, total -11430.2 ps, hold -11.9 ps
    repaired, slow: setup -18.2 ps, total -135.7 ps, hold 36.9 ps      (ECO, estimate)
    before, slow: setup -136.5 ps, total -7293.6 ps, hold 10.7 ps      (threshold stage, extracted)
    clock kept: 8 delay stages taken out
    extracted, functional, slow: setup -25.1 ps, total -144.5 ps, hold 33.0 ps

The ECO's slew repair took care of the broadcast copy. What remains is the phase
detector's sum: ``u_phase_detect.sum_q[25]`` at -25.1 ps, ``sum_q[23]`` at -21.4 ps
and ``sum_q[24]`` at -15.1 ps, with 46.5, 49.6 and 32.7 ps of slack after their
outputs. The threshold stage delays the clock of a register only where it misses by
under 20 ps (two delay cells at most) with 20 ps of room a cell after it, so it left
all three::

    skew: u_phase_detect.sum_q[25]_reg D -25.0 ps, after Q 46.5 ps, hold 102.9 ps, shift hold over 30: left
    skew: u_phase_detect.sum_q[24]_reg D -15.1 ps, after Q 32.7 ps, hold 122.2 ps, shift hold over 30: left

Sign-off::

    fail setup/func/SS: -0.025061 ns (at least 0), u_phase_detect.error_sum_q[2][8]_reg/QN to u_phase_detect.sum_q[25]_reg/D; 23 of 7356 endpoints miss, by 0.1385 ns in all

    SIGNOFF FAIL groyne_cdr (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VDD: 4.102 % (at most 2.5), 28.7 mV at u_chan4 (511.92, 103.227) [open: tool: ...]
    fail drop/VSS: 4.2217 % (at most 2.5), 29.6 mV at u_chan2 (287.28, 102.843) [open: tool: ...]

Hold passed at +9.1 ps at FF, clocks (slew 40.0 ps at TT), electrical, DRC (0
markers), LVS, equivalence, crossings, gate-level simulation, coverage (99.9% lines,
99.2% branches), mutants (29 of 30, 20 of 20 in control, the survivor being
``rtl/lane_select.sv``'s known one) and the levels check passed. 579.7 mW on the
workload at TT. The ``tool:`` row was tried again with signoff 1.6d and reads as in
t33.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - chains, scan shift (also nested), targets, four-state reset, BIST status
     - pass
   * - flat timing
     - fail: setup -25.1 ps at SS (4 endpoints, the sum paths); every path across
       the partition pins passes; hold +6.5 ps at FF
   * - budgets
     - fail on five groups: samples max 541.3 ps against 520 (``u_chan2``),
       ``bc_freq`` max 514.7 against 500 (``u_chan0``), ``rst_core_sync_n`` max
       345.4 against 275 (``u_chan1``), ``rst_ring_sync_n`` max 359.9 against 260
       (``u_chan7``), ``bist_err`` min -97.2 against -80 (``u_chan4``)
   * - IR spread
     - pass: 1.45% on VDD and 2.50% on VSS (at most 2.5%)

.. list-table:: Release 1.1 against release 1.2 (sign-off, ps)
   :header-rows: 1

   * - Figure
     - Release 1.1 (p19, t33)
     - Release 1.2 (p22, t35)
   * - partition setup SS / hold FF
     - +12.9 / +7.7
     - +11.2 / +6.5
   * - top setup SS / hold FF
     - +5.8 / +6.9
     - -25.1 / +9.1
   * - flat setup SS / hold FF
     - +7.0 / +7.7
     - -25.1 / +6.5
   * - top cells synthesized / placed
     - 17,792 / 29,376
     - 17,059 / 29,858

``make handoff`` packed both levels from the same databases (exit status 0).

Not done: a second attempt at the sum paths (a third delay cell where the output
has the room, or a changed netlist), new budgets from t35, and ``signoff run
--release``, since the top is not signed off.
