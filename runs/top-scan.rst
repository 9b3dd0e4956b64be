Top scan chains and shift constraints
=====================================

Run
---

``make -f flow/top.mk scan-groyne_cdr`` on the placed top, synthesised from the RTL that
moved the second broadcast and BIST command stage into the partitions, with the
partition views from the routed partition (103.68 x 198.72 um). flow/top/scan.tcl
follows the partition's scan script: DFFHQN to SDFH swaps under the same names,
synchronizer stages kept in pairs, one DLLx1 lock-up latch on clk_core where a chain
passes into clk_ring. The top's chains are numbered 0 and 1 in
``build/groyne_cdr/scan/chains.txt`` and use the ports ``scan_in[33:32]`` and
``scan_out[33:32]``; the partitions' 32 chains run straight between their ports and the
partition pins, as in the RTL.

Synthesis and placement
-----------------------

::

    cells 17586
    flops 2626
    lvt 2909
    rvt 12118
    slvt 2559
    register copies kept: 66 cells
    place: setup wns -4.1 ps, tns -4.1 ps, hold wns 43.7 ps, cells 25990, area 167678 um2, top cells 21662, slvt 9.5%

The top has 2,626 flops against 3,370 before. The synthesis script no longer keeps
copies of the broadcast and BIST command registers, which now exist once at the top.

Chains
------

::

    scan: 2626 flops swapped for their scan twins
    scan: 11 synchronizer stages kept in pairs
    scan: chain lengths 1314 1312

The strip is 30 um tall and 900 um long with the scan ports at its west end, so each
chain takes half of the clk_core flops by height and runs east through the lower half
of its band and back west through the upper half, in 4.32 um columns. Its lock-up
latch then leads into half of the 317 clk_ring flops (1,155 and 1,154 clk_core flops,
159 and 158 clk_ring flops). The buffer and tie cell that held each scan output low are
removed once the chain drives it. Legalisation after the swap moved cells by 1.9 um at
most.

Checks
------

``python3 scripts/chains.py --level groyne_cdr``::

    PASS groyne_cdr: chains 0 1 (expected 2, numbered from 0)
    FAIL groyne_cdr: 11 synchronizer first stages on the chains from 48 cdc_sync instances; none found for u_chan0.u_regs.u_config.u_ack ...
    FAIL groyne_cdr chain 0: ends on rst_ring_sync_n[7]_reg; scan_out[0] driven by u_chan0, not by rst_ring_sync_n[7]_reg
    FAIL groyne_cdr chain 1: ends on u_regs.u_fetch.launch_addr_q[6]_reg; scan_out[1] driven by u_chan0, not by u_regs.u_fetch.launch_addr_q[6]_reg
    PASS groyne_cdr chain 0: 1314 flops, clk_core to clk_ring at 1155, lock-up latch in place
    PASS groyne_cdr chain 1: 1312 flops, clk_core to clk_ring at 1154, lock-up latch in place
    PASS balance: 2 chains, longest 1314 (groyne_cdr 0), shortest 1312 (groyne_cdr 1), ratio 1.002 (at most 1.10)

The three failures are in the check's reading of the top, not in the chains. It counts
the 37 cdc_sync instances inside the eight partitions among the top's, and it looks for
chain k's end at ``scan_out[k]``, where the top's chains leave at ``scan_out[32 + k]``.
Its own trace shows the right cells there::

    output 32 rst_ring_sync_n[7]_reg
    output 33 u_regs.u_fetch.launch_addr_q[6]_reg

All 11 first stages of the top's own synchronizers lie on the chains, and neither chain
ends on one.

``python3 scripts/scan_shift.py --level groyne_cdr``::

    PASS groyne_cdr chain 32: 1314 shifts for 1314 flops listed, pattern upright
    PASS groyne_cdr chain 33: 1312 shifts for 1312 flops listed, pattern upright
    FAIL groyne_cdr chain 0: 1 shifts for 1 flops listed, pattern upright, expected inverted for 1 QN flops

The 32 partition chains fail alike: each shifts through its partition's stand-in in one
cycle, which shows the port-to-pin connections, but the stand-in's flop does not invert
while the check expects a QN flop.

Shift constraints
-----------------

scripts/flat_timing.py had found shift setup at -3454 ps: every chain ends on a
clk_ring flop, and its path to ``scan_out`` (4 ns output delay on clk_core) met the
888.89 ps clk_ring to clk_core bound of the functional constraints. In shift the tester
drives both clocks at 100 MHz in phase, so flow/sdc/groyne_cdr.shift.sdc now times the
two clocks together, with no crossing bound and no hold exception between them; the
lock-up latches' hold is checked too. The clock tree stage removes the functional
crossing exceptions before it reads the shift constraints, since a later read_sdc does
not remove an exception.

The partition's shift constraints have the same fault. On its clock tree database
(``build/cdr_channel/cts/cts.odb``) at SS::

    scan_out[0] (output)                 -4111.1  217.1 -4328.2 (VIOLATED)
     888.9  888.9   max_delay
    -5000.0 -4111.1   output external delay
    wns slow -4.814423526511291e-9

On the top's clock tree database (run 3 of ``runs/top-cts.rst``, placement
parasitics, both corners) the shift constraints now give::

    SHIFT slow setup 814.7 hold 16.3
    SHIFT fast setup 851.9 hold 4.9
    scan_out[32] (output)                6926.9 1793.3 5133.6 (MET)

The worst shift setup is now the asynchronous resets' 888.89 ps bound into their
synchronizers; the chain into ``scan_out[32]`` has 5.1 ns to spare.

Chain 0 ends on ``rst_ring_sync_n[7]_reg`` over partition 7, 900 um from its port: the
clk_ring half of each chain runs west to east, while the chain should end at the west
pins. It costs a buffered wire across the strip, not timing.
