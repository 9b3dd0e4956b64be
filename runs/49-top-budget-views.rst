Top against the port budgets: budget views, the loop's synthesis, runs t36 to t41
=================================================================================

Release 1.2's top (t35) missed setup by 25.1 ps at SS on the phase detector's sum
and delivered outside five partition budgets that release 1.1's top had met. Six
top runs followed on p22's views, all at eight threads except t37 (six), each in a
build folder of its own beside the others. None changed the partition.

Causes
------

The top's stages timed the partitions through their own views, so nothing in the
flow knew the budgets. Where a partition had room, the top took it: the ring reset
into ``u_chan7`` arrived at 359.9 ps against 260 on a path with 3 ns of slack
through the view, ``bc_freq`` into ``u_chan0`` at 514.7 against 500 behind five weak
buffers, and ``bist_err`` out of ``u_chan4`` was captured 17.2 ps earlier than the
budget lets it change. Release 1.1's top had met them with the margins that the
budgets were derived with, not by design.

The core reset into ``u_chan1`` (345.4 ps against 275) had six hold buffers, which
the stages' shift file asked for: the view carries the ring domain's capture of the
core reset as a ``clk_ring`` hold arc on the pin, and the shift exception into the D
pins of ``clk_ring`` registers does not name it. In shift the partition holds the
pin at 1::

    rst_core_sync_n[1]_reg to u_chan1 (clk_ring), shift, FF: hold slack 41.1 ps
    rst_core_sync_n[1]_reg to u_chan1 (clk_core), func, FF:  hold slack 128.1 ps

The sum paths were +84.4 ps at SS with ideal clocks after synthesis and -0.1 ps
after placement, where the placement's repair stops at zero. Scan flops and the
tree's skew then took them to -14.2 ps (t35) and -20.6 ps (t36) at the tree stage::

    placement, ideal clock:  u_phase_detect.sum_q[25] -0.1 ps (DFFHQNx1, setup 16.1 ps)
    tree stage:              u_phase_detect.sum_q[25] -20.6 ps (SDFHx2, setup 20.4 ps, 19.5 ps of skew)

The phase detector's three stages read +6.9, -25.8 and +12.1 ps at sign-off on t36,
so no clock skew between them can close all three. ABC's default script relaxes
every path up to its critical delay (665.5 ps here), which left the sum with an
eight-deep ripple of OA31 cells at its end.

Fixes
-----

* The stages read budget views (Port budgets, section Budget views, commits
  a16fefe and 5674336, 27b88d5): the partition's views with every budget group's
  arcs at the stricter of its own figure and the budget, input groups credited for
  the clock arrivals that the budget check and the top's checks count from, output
  arcs at every load and before the top's derate. The final report and sign-off
  read the partition's own views.
* The stages' shift file puts no hold check on the partitions' reset pins (commit
  075c1d2).
* Synthesis maps the fan-in of the loop's registers first, after two rounds of SOP
  balancing against 500 ps, and the rest with the default script against 650 ps
  (commit a16fefe).
* The placement's repair aims 40 ps above zero (commit 5674336), and the threshold
  stage gives a missing register one clock delay cell for each 15.5 ps of the miss,
  up to three (commit b43293d), from cells measured on t35's final layout.

.. list-table:: Worst clk_core setup slack at SS after synthesis, ideal clocks (ps)
   :header-rows: 1

   * - Netlist of the repaired RTL
     - Cells
     - Sum paths
     - Loop filter
     - Whole top
   * - default script, 650 ps (t35 to t38)
     - 17,059
     - +84.4
     - +80.9
     - +72.0
   * - ORFS speed script
     - 17,513
     - +2.2
     - +11.3
     - -8.5
   * - default script with SOP balancing on all logic, 500 ps
     - 16,630
     - +116.5
     - +134.8
     - +116.5
   * - loop logic balanced against 500 ps, the rest by the default script (t39 on)
     - 16,737
     - +173.1
     - +175.6
     - +155.0

The same default script against 550 ps wrote the same netlist as against 650 ps,
since ABC's best delay (665.5 ps) lies above both. A balanced script with one
``&syn2`` round in place of the second balancing gave -54.8 ps on the sum.

Runs
----

t36 had budget views with the samples' 60 ps at SS and 40 ps at FF as their only
credit, and the old netlist. Its global route inserted 4,528 hold buffers (t35:
3,084), 101 of them on ``ring_in``, whose budget window is 260 ps, and its ECO ended
at -130.0 ps on the estimates with ``bist_cmd`` into ``u_chan7`` the worst::

    u_chan7/bist_cmd[10]  -163.2 ps (routed, budget view; two hold buffers and 100 to
                                     130 ps a segment on BUFx2 stages along 600 um)

Its final report read -25.8 ps of setup at SS through the partition's own views, on
the sum again (``sum_q[25]``: -25.8 ps at D and +24.9 ps after Q, so no delay cell).
t37 was t36 with a 40 ps margin on the placement's repair and read -24.4 ps on
``sum_q[25]`` at the tree stage, where t36 read -20.6 ps; it was stopped in its
route. t38 had the credits measured on t35 and went from -52.6 ps at global route to
-131.1 ps once routed and extracted, ``bist_cmd`` and the samples into ``u_chan7``
again the worst; it was stopped in its ECO.

t39 had the balanced loop. Its tree stage read the phase detector's three stages at
+1.6, -0.4 and +2.9 ps: the placement had spent the synthesis margin on the
wires of the 26 um strip (the sum's fan-in spans 108 um) and stopped repairing at
zero. Its final report::

    func, slow: setup -31.1 ps, total -877.1 ps, hold 14.9 ps
    func, fast: setup 206.4 ps, total 0.0 ps, hold -7.7 ps
    u_chan6/smp_data[119]: 1322.9 ps against 1291.8 (the partition's own 61.5 ps setup arc)

The samples into ``u_chan6`` needed a later clock pin, which the ECO did not give
because the load-shifted output arcs left 17.0 ps of output setup. An unfinished
sign-off of t39 passed IR for the first time with signoff 1.6d (the ``tool:`` row's
message: nothing fails under it), then was stopped for t40.

t40 added the flat output arcs and the placement's 40 ps margin: +41.6 ps after
placement, +6.3 ps on the sum at the tree stage. Its ECO ended at -8.3 ps on the
estimates and its final report::

    func, slow: setup -19.2 ps, total -395.0 ps, hold 30.9 ps
    func, fast: setup 213.4 ps, total 0.0 ps, hold 5.4 ps
    u_chan7/smp_data[119]: 1319.2 ps against 1300.0 (the partition's own 61.5 ps setup arc)

The budget check on t40 with the flow's own extraction in place of sign-off's
missed one group by 0.7 ps (the samples into ``u_chan7``, 520.7 ps against 520) and
passed the other 31, among them the five that t35 missed. The ECO had added one
clock stage at ``u_chan7`` and stopped at 11.7 ps of output setup, where the budget
check read 74.1 to 102.8 ps of margin on the same outputs. The output arcs had been
derated a second time (``tie_rec[62]`` 970.5 ps for 924.2), which commit 27b88d5
mends.

Sign-off of t40, with ``-D build=`` on t40's own build folder::

    fail setup/func/SS: -0.018507 ns (at least 0), smp_data[1015] to u_chan7/smp_data[119]; 56 of 7356 endpoints miss, by 0.3555 ns in all
    fail slew/func/TT: 60.267 ps (at most 60), cfg_load_phase[16]_reg/CLK; 1 of 2712 pins over
    fail cdr_channel: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL groyne_cdr (not signed off): 26 passed; failed: clocks, levels, record; open: slack

Hold, DRC, LVS, equivalence, crossings, electrical, gate-level simulation,
coverage and mutants passed. The levels check looks for the partition's own
sign-off of the GDS it reads, and that folder held a copy of it, so the partitions
entered power and IR with no current (``macro_power_mw`` 0.0 against t35's 567.5):
the IR pass and the 12.2 mW that the record check compared are not results. The
record check fails on that power figure alone.

t41 is main's flow as committed at 27b88d5, built by ``make final-groyne_cdr`` at
eight threads in the main build folder from the synthesis on. With the output arcs
before the top's derate, the ECO gave ``u_chan7`` three clock stages and
``u_chan6`` three, with 41.9 to 79.2 ps of output setup left::

    routed, slow: setup -51.8 ps, total -5481.7 ps, hold 29.4 ps
    partition clock: u_chan7 round 2, 3 stages, input margin -6.6 ps (setup 8.4 ps, hold 16.2 ps), outputs setup 48.7 ps
    repaired, slow: setup -10.2 ps, total -14.3 ps, hold 23.1 ps            (estimates)
    before, slow: setup -137.7 ps, total -2485.8 ps, hold -55.1 ps         (extracted)
    clock kept, slow: setup -37.9 ps, total -152.3 ps, hold 30.5 ps
    round 1, slow: setup -2.0 ps, total -2.0 ps, hold 16.6 ps              (127 cells swapped)
    functional, slow: setup 5.3 ps, total 0.0 ps, hold 16.6 ps

Its final report, through the partition's own views::

    func, slow: setup 5.3 ps, total 0.0 ps, hold 15.8 ps
    func, fast: setup 231.8 ps, total 0.0 ps, hold 6.8 ps

Flat timing across both levels on the sign-off netlists and parasitics passed
(setup +5.3 ps at SS on ``u_phase_detect.error_carry_q[0][7]`` to ``sum_q[23]``,
hold +6.5 ps at FF inside ``u_chan0``), and so did the budget check on all 32
groups, the samples' maximum with the least margin (503.7 ps on ``u_chan1``
against 520).

The first sign-off of t41 failed hold in shift alone::

    fail hold/shift/FF: -0.001902 ns (at least 0), rst_core_sync_n[5]_reg/QN to u_chan5/rst_core_sync_n; 1 of 7388 endpoints miss

Sign-off times the partitions by their views and read the clk_ring hold arc on the
reset pin, which the stages' shift file no longer asked the layout to meet. The
sign-off shift file now has the same exception with the same reason (commit
ff75d56), and sign-off ran again on the same databases::

    SIGNOFF OPEN groyne_cdr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VDD: 4.1029 % (at most 2.5), 28.7 mV at u_chan4 (511.92, 103.227) [open: tool: ...]
    fail drop/VSS: 4.2194 % (at most 2.5), 29.5 mV at u_chan2 (287.28, 102.843) [open: tool: ...]

Setup +5.3 ps at SS, +150.9 ps at TT and +231.0 ps at FF in func and bist, +822.1
ps at SS in shift; hold +15.8, +11.4 and +7.5 ps at SS, TT and FF in every mode;
clock slew 51.2 ps at TT; DRC, LVS, equivalence, crossings, gate-level simulation,
coverage, mutants and the levels check passed. 579.7 mW at TT, of which 567.5 mW in
the partitions. The ``tool:`` row reads as on t35, and the IR spread check reads
1.37% on VDD and 2.38% on VSS. The targets, chains, scan shift (also nested), the
four-state reset check and the BIST status check passed on t41 and p22.

Not done: ``make handoff`` and ``signoff run --release`` on t41, a clean
``make signoff`` of main, and a new partition sign-off on a GDS streamed in this
session.

Before the top's sign-off, the partition's GDS in the build folder was put back to
the copy that p22's sign-off had judged (the hand-off's, sha256 75be99f7...): after
this session's checkout ``make`` found ``flow/stream.py`` newer than the GDS and
streamed it again from the same database, and the new file differed in 1,074 bytes,
all in the library's and the structures' time stamps. The levels check compares
the file itself and would have found no sign-off of the partition's GDS.

.. list-table:: Top runs (final report, or the stage reached; ps at SS, hold at FF)
   :header-rows: 1

   * - Run
     - Netlist
     - Views
     - Tree stage setup
     - Global route, repaired
     - Final setup / hold
   * - t35
     - default script
     - partition's own
     - -35.9
     - -126.5
     - -25.1 / +9.1 (sign-off)
   * - t36
     - default script
     - budget, samples' credit
     - -45.7
     - -176.3
     - -25.8 / +5.5
   * - t37
     - default script
     - as t36, placement margin
     - -44.0
     - stopped
     - stopped
   * - t38
     - default script
     - budget, credits
     - -39.3
     - -52.6
     - stopped
   * - t39
     - balanced loop
     - budget, credits
     - -44.3
     - -78.9
     - -31.1 / -7.7
   * - t40
     - balanced loop
     - flat outputs, placement margin
     - -42.0
     - -90.3
     - -19.2 / +5.4
   * - t41
     - balanced loop
     - as t40, outputs before the derate
     - -57.2
     - -95.2
     - +5.3 / +6.8
