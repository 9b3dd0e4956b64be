Design review
=============

The plan was reviewed before design work, from the statement of work and the
plan alone. Concrete cases were worked through it and its budgets recomputed.
Each fault that could be shown is listed below with its failing case, the fix
that went into the specification and the test or run that covers it. A second
reading of the plan against the statement of work gave cases S1 to S4.

Two faults that the bench later showed (C1 and C2) changed the architecture: a
restart of the delay lines broadcast from the top, and a coherent crossing of
the BIST status pair. Their repair was reviewed the same way, from the
specification and the change alone, with the reset cases simulated and the
bounds on first landings and on the BIST pins recomputed (9, 10 and 7
``clk_ring`` cycles, which held at 7.9, 9.0 and 5.2 worked out). That reading
gave C3.

These budgets were recomputed and held: 4,728 um2 of macros in a partition, a
partition core of 88 x 176 um at 52.5% and exactly 2:1, the row of eight
partitions (774 um) beside the keep-out, about 320 horizontal wires in the top
strip against about 1,090 M4 and M6 tracks, the histogram read-modify-write at
about 643 ps against 862 ps, the 400 ps, 445 ps and 1.6 ns port budgets, the
phase broadcast within 12 cycles and BIST in about 10,240 cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a clock-lane UI of 2.4615 samples the advance is 6.5 UI a cycle,
       and with 0.01 UI of jitter the wrapped residue flips between +0.49 and
       -0.49 UI. A two-tap average gives 0 instead of 0.5 UI, and each flip
       leaves a lasting offset.
     - high
     - The top broadcasts the deviation d of each advance from 16 times the
       reference frequency of the last load. Only d is filtered.
     - Model test over 10^6 cycles; bench vector case r1 (clock lane at k +
       0.5 UI a cycle with jitter, clean data lane against the model).
   * - R2
     - An integrating channel phase drifts by 1 UI every 82,000 cycles with
       taps summing to 32767/32768, counts a 0.3 UI load twice, and keeps the
       error of a coefficient update spread over four writes.
     - high
     - psi = P - sum g[m] d(t - m) with tail sums g: a finite window with DC
       gain one, d = 0 on a load, and coefficients applied together by a
       commit.
     - Model tests of a long run with rounded taps and of a load; bench run
       ``loop`` with a load and a commit in mid-traffic.
   * - R3
     - The loop gain grew with the edge count: 1/8 per edge is 0.5 with four
       edges a block, above the stable limit of a loop with three cycles of
       delay.
     - medium
     - The phase detector averages over the block's valid edges. The
       specification gives the largest stable gain.
     - Model test of the step response with one and four edges a block; bench
       run ``loop`` with a lane change from a slow to a fast lane.
   * - R4
     - After a core reset the delay line returned old words as valid edges;
       BIST reads made false records; the histograms kept the last background
       or random contents.
     - medium
     - Delay-line output valid only for words written since the last restart;
       ``tie_valid`` and histogram writes held low during BIST; a zero sweep
       after reset and BIST.
     - Bench runs ``reset_core`` and ``bist`` (no valid record before D new
       words, bins zero after BIST); four-state simulation after reset.
   * - R5
     - ``smp_valid`` 1, 0, 1 with a kept sample of 0 and s[0] = 180 reported a
       rising edge that never happened.
     - medium
     - A valid flag travels with the kept sample; reset and an invalid block
       clear it.
     - Model test; bench run ``edges`` with valid gaps.
   * - R6
     - Thresholds 140 and 116 with samples 120, 135, 141, 138, 143, 170 gave two
       rising edges for one transition.
     - medium
     - The hysteresis state is carried through the block and across blocks.
     - Model test; bench run ``edges`` with a noisy slow edge across a block
       boundary.
   * - R7
     - A lane whose edges sit near 0.5 UI wraps between +0.45 and -0.45 UI and
       splits its histogram.
     - medium
     - A 24-bit channel offset is added before the TIE and the bin.
     - Bench run ``lanes`` with a lane offset by 0.5 UI and the offset set.
   * - R8
     - An address fault returns a whole word of the opposite background, and an
       XOR fold of 128 failing bits gives zero.
     - medium
     - Each macro's error vector is OR-reduced to an even and an odd bit.
     - Bench runs ``bist_stuck`` and ``bist_addr``.
   * - R9
     - The 34 chains shift together, and the top's chains came out 27% longer
       than a partition's.
     - medium
     - All 34 chains within 10%; per-channel stages move between the levels
       until the counts agree.
     - Chain check over both levels' scan netlists; scan shift simulation.
   * - R10
     - A point feed per bump read 2.3% at the top, above a 2.0% share.
     - medium
     - 0.5% in the partition and 2.5% at the top, each bump fed as its pad's
       area on the M9 straps.
     - ``signoff`` IR check at both levels with the bump model.
   * - S1
     - A 16-bit deviation in units of 2^-24 UI spans only 0.002 UI. A clock 300
       ppm from the loaded frequency at 8 UI a cycle, or a proportional term
       above 1/32 UI, overflows it in normal tracking.
     - high
     - d is broadcast at the full 24-bit phase width (plus or minus 0.5 UI),
       saturated, which covers the proportional term at the smallest legal kp
       (0.125 UI) and a frequency error of 1/32 UI a sample.
     - Model test that drives d to both saturation limits; FIR unit test at
       d = -2^23 and 2^23 - 1.
   * - S2
     - Clock insertion delay was missing from the port budgets: the TIE
       outputs would need the trunk and partition tree inside 417 ps, and the
       sample inputs need hold delay equal to the latency.
     - high
     - Port budgets count from the mean clock arrival at the port registers,
       and the integration notes give that arrival for the neighbours' clocks.
       The TIE registers stay at the mean arrival rather than ahead of it,
       since sign-off holds port registers within 5% of the period of the
       mean; the trunk feeds them directly.
     - Top clock-tree run (run top-cts): ``tie_data`` meets its 445 ps with
       121.5 ps to spare at SS. ``signoff`` timing at the top is not run
       yet.
   * - S3
     - The histogram read port and the capture buffers' single ports are never
       free for a ring readout while the datapath runs.
     - medium
     - Histogram reads only while frozen; a full capture buffer belongs to the
       reader until released, and capture stops while both are full; other
       reads are refused.
     - Bench runs ``edges`` and ``buffers``.
   * - S4
     - After a core reset alone the core's configuration copies return to
       their defaults while the ring keeps the programmed values.
     - medium
     - Every node resends its whole configuration when the core leaves reset,
       a partition's records stay invalid until its own and the top's first
       transfers have landed (C1), and a ring reset sends the reset values.
     - Bench runs ``reset_core``, ``reset_ring`` and ``reset_cut``.
   * - C1
     - A core reset that meets a partition's configuration transfer: the
       request stays up across the reset, the partition lands about two
       cycles after leaving reset and restarts its line and validates its
       records on that alone, ten cycles before the top's first transfer loads
       the NCO. Channel 7's slots were valid from R0 + 25 with tie_valid low
       until R0 + 30.
     - high
     - The top broadcasts its first landing after a core reset with D
       (``bc_restart``), every line restarts on it in the same cycle, and no
       word is fresh after a core reset before it comes.
     - Bench run ``reset_cut`` (four such resets).
   * - C2
     - ``bist_done_core`` and ``bist_fail_core`` change in one core cycle but
       cross through separate synchronizers. With the done path at 300 ps,
       the fail path at 340 ps and a ring edge at 320 ps, a failing run read
       done 1 and fail 0 for one ring cycle, and at a start fail fell a cycle
       before done.
     - high
     - The ring side shows done after three synchronized cycles of it, takes
       fail from the middle one and holds it until done falls.
     - ``scripts/bist_status.py`` (6,420 cases over both skews and the ring
       phase); bench runs ``bist``, ``bist_stuck`` and ``bist_addr``.
   * - C3
     - With the lines restarting on the top's broadcast alone, a partition
       whose own transfer lands after the top's (the top's cut by the reset)
       validates records four cycles after its landing from words found with
       the reset thresholds: 27 slots in channel 0 against 18 before.
     - medium
     - The line also restarts on the partition's own first landing, so
       freshness counts from the later of the two.
     - No bench run. The review's own simulation gave the figures and is not
       kept.
