Partition with denser core straps, and its full sign-off run
============================================================

Run
---

``make final-cdr_channel NUM_THREADS=8`` from synthesis on a new machine, with the core
grid's M5 straps at 4.32 um instead of 5.4 um (``cdr_channel_PDN_M5_PITCH``), then
``signoff run signoff/cdr_channel.toml --out build/signoff/cdr_channel -j 6``. The flow
now runs at eight threads by default, and run 15's figures came from eight as well.

Diagnosis
---------

In run 15 the worst drop sat at a clock buffer in the core, 0.507% on VDD, with the core
supply reaching the rails only through M5 straps 5.4 um apart. A fifth more M5 straps
shortens every rail run between two strap vias.

Flow report
-----------

::

    slow: setup 61.6 ps, total 0.0 ps, hold 26.1 ps
    fast: setup 240.1 ps, total 0.0 ps, hold 3.3 ps
    cells: 39492, 5335 um2; macros 4728 um2; core 19316 um2; utilization 52.1%
    router violations: 0

Sign-off
--------

::

    OPEN  ir           1 of 2 items passed, 803 s
            fail drop/VSS: 0.50543 % (at most 0.5), 3.54 mV at u_hist0.shallow.u_ram.u_mem (6.34, 134.88)
    FAIL  slack        54 of 55 items passed, 263 s
            fail pending/*: nothing fails under the pending row cdr_channel:slack: remove the row
    OPEN  gatesim      0 of 22 items passed, 910 s
    SIGNOFF FAIL cdr_channel (not signed off): 24 passed; failed: slack; open: gatesim, ir, record

Every timing item passes in all three modes, shift included, so the shift constraints and
chain order of run 14 now sign off. The verdict failed only on the stale pending row.

========================  ========  ========
Figure                    run 15    run 16
========================  ========  ========
drop, VDD                 0.507%    0.495%
drop, VSS                 0.506%    0.505%
worst drop at             core      u_hist0
setup, func, SS           67.4 ps   61.6 ps
hold, shift, FF           (no run)  2.6 ps
power, workload, TT       (no run)  70.75 mW
DRC, LVS                  (no run)  0, 0
========================  ========  ========

The core's drop is gone; the worst node is now a histogram bank on VSS, 0.04 mV over.
Its current reaches the M6 pins through M5 straps 1.08 um apart and M6 straps 5.4 um
apart; more M6 over the banks is the next step and was not run.

Gate-level simulation failed in every test under random or all-ones starts, in three
classes: the ring monitor at start-up (known), records that differ between partitions in
the lanes test, and BIST signatures with an injected fault. The last two are new here and
are diagnosed in the gate-level record.
