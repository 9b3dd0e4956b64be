Release run of 044b517
======================

How the run was made
--------------------

``make signoff NUM_THREADS=8`` in a fresh clone of commit 044b517 with an empty
build folder, from start to end without a change: 09:17 to 11:57, 2 hours 40 minutes,
exit status 0. ``make handoff`` then ran on the same build. This is the run of
release 1.1. The trial t32 built the same top beside it from the inputs of the
clean run of 45b72a4 (run record "Clean run of 45b72a4: the top's ECO overflowed
under u_chan7").

Partition p19
-------------

Byte for byte p17's database, and SIGNOFF PASS with p17's figures::

    SIGNOFF PASS cdr_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

IR 0.445% on VDD and 0.433% on VSS, DRC 0 markers, LVS clean, 35,501 cells
synthesized and 37,838 placed, 52.3%, 70.79 mW.

Top t33
-------

Every database from the scan stage to the final one came out byte for byte as t32's,
and the final DEF and netlist as t30's. The ECO's route took no retry over the strip,
only 5 more nets for a wire end on a pin at a gcell line. The ECO gave the partitions
1, 2, 1, 1, 4, 3, 4 and 5 clock stages and repaired to its margins (setup 5 ps, hold
10 ps, the samples 0 ps with the views' extra 5 ps)::

    repaired, slow: setup -2.8 ps, total -2.8 ps, hold 19.0 ps
    repaired, fast: setup 218.5 ps, total 0.0 ps, hold 1.9 ps
    eco: 264 new cells, 1383 nets routed again

On the extraction of the routed ECO, the threshold stage took out eight stages ahead
of the broadcast clone (971.9 ps against 810.0 ps before the cut, then 801.7 ps) and
two ahead of ``u_chan1`` (its samples' hold from -24.7 to -5.1 ps), swapped 161
cells, repaired slew on 19 pins and hold to 0 ps with 99 cells, and delayed the
clocks of ``sum_q[24]`` and ``sum_q[23]`` by two cells and one. After its route
and the last swaps on the extraction (aiming at 5 ps of setup and 5 ps of hold)::

    route: 12 slew cells, 2 resized, 99 hold cells, 3 delay cells, 0 hold buffers out, 10 clock stages out; 116 cells placed and 222 nets routed again
    route: router violations: 0
    extracted, functional, slow: setup 4.2 ps, total 0.0 ps, hold 38.0 ps
    extracted, functional, fast: setup 226.7 ps, total 0.0 ps, hold 1.9 ps

Sign-off read +5.8 ps of setup at SS and +6.9 ps of hold at FF, where the last swaps
read +4.2 and +1.9 ps and the final report +4.2 and +6.9 ps::

    SIGNOFF OPEN groyne_cdr (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    fail drop/VDD: 4.0929 % (at most 2.5), 28.6 mV at u_chan4 (511.92, 103.227) [open: tool: ...]
    fail drop/VSS: 4.2116 % (at most 2.5), 29.5 mV at u_chan2 (287.28, 102.843) [open: tool: ...]

The ``tool:`` row was tried again with signoff 1.6d and reads as in t30. Every other
check passed, the record check among them, since ``runs/signoff.csv`` holds t30's
figures, which t33 repeats.

.. list-table:: Sign-off slack of release 1.1 (ps)
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - p19, func and bist
     - +12.9
     - +59.2
     - +84.6
     - +16.5
     - +13.6
     - +7.7
   * - p19, shift
     - +518.3
     - +634.7
     - +697.3
     - +24.8
     - +13.6
     - +7.7
   * - t33, func and bist
     - +5.8
     - +147.1
     - +226.7
     - +38.0
     - +21.3
     - +6.9
   * - t33, shift
     - +818.2
     - +841.8
     - +853.3
     - +38.0
     - +21.3
     - +6.9

The top: die 964.66 x 233.28 um, 75.8%, 17,792 cells synthesized and 29,376
placed, cell area 3741.5 um2, 578.36 mW (566.32 mW in the partitions), DRC 0
markers, LVS clean, clock slew 34.3 ps at TT.

Project checks
--------------

Every step passed (``build/signoff/status``, all 0)::

    PASS balance: 34 chains, longest 1353 (groyne_cdr 0), shortest 1301 (cdr_channel 3), ratio 1.040 (at most 1.10)
    PASS scan shift, groyne_cdr nested (759 s)
    PASS func, slow: worst setup slack 7.0 ps, u_phase_detect.error_sum_q[3][15]_reg/QN to u_phase_detect.sum_q[25]_reg/D (setup.slow.rpt)
    PASS func, fast: worst hold slack 7.7 ps, u_chan1/u_tie.phase_pair[230]_reg/QN to u_chan1/u_tie.phase_pair[231]_reg/SI (hold.fast.rpt)
    PASS shift, slow: worst setup slack 818.2 ps, rst_ring_n to u_ring_reset_sync.u_sync.meta_reg/D (setup.slow.rpt)
    PASS shift, fast: worst hold slack 7.7 ps, u_chan1/u_tie.phase_pair[230]_reg/QN to u_chan1/u_tie.phase_pair[231]_reg/SI (hold.fast.rpt)
    PASS VDD: 1.39% (9.8 mV), at most 2.5%
    PASS VSS: 2.35% (16.5 mV), at most 2.5%
    PASS phase broadcast: 11 register stages from each partition's edge_out register to every partition's ph_q (top 9, partition 2; 1536 paths; specified 11, at most 12)
    PASS port budgets, table in build/checks/budgets/budgets.txt
    XCHECK 2000 checks, 0 with an unknown control output

The budget check passed every group at both ends in all eight copies. Its least
margins, from its worst-per-group table (ps, in the partition's frame)::

    group            end  partition  measured      mean   budget   margin  worst pin
    samples          max  u_chan1       517.6     505.5    520.0      2.4  u_chan1/smp_valid
    ring_out         min  u_chan1         6.9      56.6      0.0      6.9  u_chan1/ring_out[4]
    scan_out         min  u_chan0         8.8      58.7      0.0      8.8  u_chan0/scan_out[1]
    bc_freq          min  u_chan6        48.2     -19.2     30.0     18.2  u_chan6/bc_freq[8]

The whole table is in Port budgets, section Budget table.

Hand-off
--------

``make handoff`` on the same build ran from 11:58 to 12:08 with exit status 0. Each
level's folder in ``build/handoff`` holds its netlist, LEF, GDS, SPEF, pin list,
constraints for func, shift and bist, and Liberty views at SS, TT and FF. The
partition's views carry the transition and capacitance limits on their data pins
(50 ps on 129 inputs, 80 ps on 112 and 320 ps on 4 at SS).

Not run
-------

The top is not signed off, so ``signoff run --release`` was run at neither level.
