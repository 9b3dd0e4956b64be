Release run of 032d70b
======================

How the run was made
--------------------

``make signoff`` (``NUM_THREADS=8``) in a fresh clone of commit 032d70b with an empty
build folder, from start to end without a change: 03:47 to 06:31, 2 hours 44 minutes,
exit status 0. Commit 032d70b has the flow of 1a5dad4 and differs from it only in
documents and in ``signoff/pending``, where the electrical row that failed the last
run's top sign-off is gone. This is the run of release 1.0.

Partition p7
------------

SIGNOFF PASS, 29 checks passed, p6's figures to the digit::

    SIGNOFF PASS cdr_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +64.1 ps at SS in func and bist and +520.9 ps in shift, hold +3.1 ps at FF in
every mode, IR 0.454% on VDD and 0.451% on VSS, DRC 0 markers, LVS clean, 35,501 cells
synthesized and 37,210 placed, 52.1%, 70.76 mW.

Top t20
-------

Every stage up to global routing gave t19's figures to the digit. Detailed routing
then took the other of the two outcomes seen at eight threads, the one of t18: the
routed layout read setup -18.5 ps at SS, the ECO stage's router stopped on the same
pin and its retry rerouted 20,177 nets::

    routed, slow: setup -18.5 ps, total -139.2 ps, hold 34.6 ps
    eco: 1014 new cells, 2082 nets routed again
    route: detailed routing stopped (DRT-1231); 20177 more nets around 20422 cells routed again

The threshold stage read t18's hold miss on the extraction and repaired it, as in
the trial t18c::

    before, fast: setup 179.4 ps, total 0.0 ps, hold -11.0 ps
    swapped: 895 cells
    slew: 44 pins over the limit on the extraction; repair_design: 125 new cells, 0 resized; 0 left on its estimates
    hold, fast: setup 184.4 ps, total 0.0 ps, hold 5.1 ps
    hold: 16 new cells
    route: 125 slew cells, 0 resized, 16 hold cells, 1 delay cells; 142 cells placed and 189 nets routed again
    route: router violations: 0

Sign-off::

    SIGNOFF OPEN groyne_cdr (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    fail drop/VDD: 4.1136 % (at most 2.5), 28.8 mV at u_chan4 (511.92, 103.227) [open: tool: ...]
    fail drop/VSS: 4.2056 % (at most 2.5), 29.4 mV at u_chan2 (287.28, 102.843) [open: tool: ...]

The ``tool:`` row was tried again with signoff 1.6d and reads as before. Every other
check passed. The hold repair's 5 ps margin came out as 1.1 ps, as in t18c.

.. list-table:: The top in the two release runs
   :header-rows: 1

   * - Figure
     - t19 (commit 1a5dad4)
     - t20 (commit 032d70b)
   * - verdict
     - FAIL (stale row)
     - OPEN (ir)
   * - setup at SS, func and bist
     - +5.6 ps
     - +4.4 ps
   * - setup at SS, shift
     - +821.4 ps
     - +821.2 ps
   * - setup at TT / FF
     - +165.6 / +246.6 ps
     - +166.2 / +245.2 ps
   * - hold at SS / TT / FF
     - +32.3 / +25.3 / +10.1 ps
     - +23.3 / +16.4 / +1.1 ps
   * - clock slew at TT
     - 51.9 ps
     - 45.3 ps
   * - port skew at SS (clk_core)
     - 33.4 ps
     - 33.1 ps
   * - worst data slew at SS
     - 0.3199 ns
     - 0.3005 ns
   * - IR as the tool reads it (VDD, VSS)
     - 4.11%, 4.21%
     - 4.11%, 4.21%
   * - IR spread (VDD, VSS)
     - 1.40%, 2.24%
     - 1.40%, 2.23%
   * - placed cells, cell area
     - 31,345, 3933.4 um2
     - 31,341, 3932.5 um2
   * - power on the workload at TT
     - 578.3 mW
     - 578.3 mW
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Project checks
--------------

Every step passed (``build/signoff/status``, all 0)::

    PASS balance: 34 chains, longest 1353 (groyne_cdr 0), shortest 1301 (cdr_channel 3), ratio 1.040 (at most 1.10)
    PASS scan shift, groyne_cdr nested (675 s)
    PASS scan shift, all three runs
    PASS func, slow: worst setup slack 4.3 ps, loop_freq[22]_reg/QN to u_phase_detect.error_sum_q[2][26]_reg/D (setup.slow.rpt)
    PASS func, fast: worst hold slack 1.1 ps, u_lane_select.group_pos_q[0][92]_reg/QN to lane_pos[44]_reg/D (hold.fast.rpt)
    PASS shift, slow: worst setup slack 821.2 ps, rst_ring_n to u_ring_reset_sync.u_sync.meta_reg/D (setup.slow.rpt)
    PASS VDD: 1.40% (9.8 mV), at most 2.5%
    PASS VSS: 2.23% (15.6 mV), at most 2.5%
    PASS phase broadcast: 11 register stages from each partition's edge_out register to every partition's ph_q (top 9, partition 2; 1536 paths; specified 11, at most 12)
    XCHECK 2000 checks, 0 with an unknown control output

Flat timing reads the same worst paths as the top's sign-off, both the top's own. Its
setup slack of 4.35 ps prints as 4.3 ps in the line above and as 4.4 ps in its own
report, as in sign-off. The
acceptance runs are part of this run. The gate-level runs of sign-off pass every bench
test, ``bist``, ``bist_stuck`` and ``bist_addr`` included, on the synthesized and final
netlists at both levels from three random starts and from all ones, and the nested
scan shift takes all 34 chains through the final top netlist with the final partition
netlist in all eight places.

After the run
-------------

``make handoff`` on the same build wrote the hand-off views of both levels into
``build/handoff`` without rerunning a stage. ``signoff run signoff/groyne_cdr.toml
--record`` on the same build renewed the top's figures in ``runs/signoff.csv``.

``make pin-arrival`` (``flow/top/pin_arrival.tcl``, written after the run) reads the
final top with sign-off's parasitics, one corner a session, and counts the data
arrival at the partitions' input pins from the top's mean clock arrival::

    mean clk_core 2388 registers 807.0
    max samples clk_core 525.4 u_chan1/smp_data[107]
    max broadcast clk_core 600.8 u_chan0/bc_freq[14]
    max bist_command clk_core 522.3 u_chan7/bist_cmd[11]
    mean clk_core 2388 registers 511.1
    min broadcast clk_core 6.5 u_chan4/bc_freq[19]
    min bist_command clk_core -48.5 u_chan2/bist_cmd[7]

Its means equal sign-off's. Against the partition's budgets (430 ps for the samples,
500 ps for the broadcast and BIST command, 30 ps minimum on both) the top is late on
three and early on two, while the top's timing through the views and flat timing meet
every one of these interfaces. Port budgets, section Figures, gives the whole table.
Run on a build folder without sign-off's parasitics, the target stops with its error
(``pin-arrival: .../SS.spef is missing; run make signoff first``).

Not done
--------

The top is not signed off, so ``signoff run --release`` was not run at either level.
The top's routing outcome at eight threads was not pinned down (README, Known
weaknesses), and the thin hold margin of this outcome (+1.1 ps) was not widened,
since any change to the flow would need another release run.
