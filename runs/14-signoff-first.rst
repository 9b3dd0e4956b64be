First sign-off run of the routed partition
==========================================

``signoff run signoff/cdr_channel.toml --out build/signoff/cdr_channel.full -j 2``
on the build of run 13 (RTL of commit 6d85506, first chain order, tap buffers
at the tree buffers), then the flow's answers in a scratch build
(``make final-cdr_channel BUILD=/tmp/build_exp``) on the RTL of commit f437c27.

Tool lines
----------

::

    PASS  placement    4 of 4 items passed, 259 s
    PASS  grid         7 of 7 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 828 s
    PASS  electrical   19 of 19 items passed, 1626 s
    FAIL  slack        47 of 54 items passed, 1626 s
            fail setup/shift/SS: -4.758 ns (at least 0), rst_core_sync_n to u_regs.u_config.u_core_state.meta[1]_reg/D
            fail output_setup/shift/SS: -4.3 ns (at least 0), u_regs.u_config.launch_config_q[34]_reg/QN to scan_out[0]
            fail hold/shift/FF: -0.003573 ns (at least 0), bist_cmd[0] to bist_cmd_pin_q[0]_reg/D; 3 of 11406 endpoints miss
    PASS  routing      6 of 6 items passed, 1774 s
    FAIL  ir           0 of 2 items passed, 2107 s
            fail drop/VDD: 1.2344 % (at most 0.5), 8.64 mV at u_hist3.shallow.u_ram.u_mem (97.33, 171.6)
            fail drop/VSS: 1.1843 % (at most 0.5), 8.29 mV at u_hist2.shallow.u_ram.u_mem (97.33, 143.52)
    PASS  clocks       24 of 24 items passed, 2154 s
    PASS  drc          3 of 3 items passed, 2998 s
    SIGNOFF FAIL cdr_channel (not signed off): 19 passed; failed: mutants, gatesim, equiv, rtl, structure, crossings, ir, slack, record

Diagnosis
---------

Three of the slack misses are the flow's. In shift, every input carries the
tester's 5 ns, and the core reset also feeds the clk_ring synchronizer of the
core state, whose crossing is bounded to one core period: the shift SDC now
holds both resets inactive, as the tester does. The chain ends drove scan_out
from clk_ring flops, against a clk_core budget: all three SDCs now time
scan_out against clk_ring (run 11).
The hold misses at the bist_cmd pins, 3.6 ps in shift at the fast corner, were
left by the repair after global routing, which read only the functional SDC,
whose inputs keep 30 ps at the minimum: that repair now also runs under the
shift constraints.

The drop is the grid's: 1.2% at the north-east histogram banks, against 0.5%,
fed from the M6 pins through M5 straps of 0.12 um at a 5.4 um pitch. It is not
mended yet.

The rest lies outside the layout: the lock-up latches and the scan ports need
entries in the sign-off configuration (structure, equiv, rtl), the crossings
check lists the synchronizers, the reset and the held fetch data as unlisted,
gate simulation fails on the synthesised netlist as well (the ID register reads
TAPS 4 where the RTL of that day had 8), and mutants is the bench's.

Figures
-------

Scratch build, after these changes (chains turned round, clk_core last, which
run 11 has since undone)::

    scan: chain lengths 1302 1302 1302 1301
    global route: Total 2153547 409982 19.04% 0 / 0 / 0
    global route, repaired, slow: setup 5.5 ps, total 0.0 ps, hold 30.8 ps
    global route, repaired, fast: setup 240.6 ps, total 0.0 ps, hold 3.6 ps
    [INFO DRT-0267] cpu time = 01:01:39, elapsed time = 00:11:19
    router violations: 0
    slow: setup 55.0 ps, total 0.0 ps, hold 24.9 ps
    fast: setup 234.9 ps, total 0.0 ps, hold 5.0 ps
    cells: 39397, 5328 um2; macros 4728 um2; core 19316 um2; utilization 52.1%
