Scan chains stitched by location
================================

``make place-cdr_channel`` with flow/scan.tcl between global and detailed
placement, on the netlist that carries the second broadcast and BIST command
stage (5,204 flops).

Tool lines
----------

::

    scan: 5204 flops swapped for their scan twins
    scan: u_regs.u_config.u_ack.meta_reg -> u_regs.u_config.ack_sync_reg
    scan: u_regs.u_config.u_core_state.meta\[0\]_reg -> u_regs.u_config.core_valid_reg
    scan: 7 synchronizer stages kept in pairs
    scan: chain lengths 1302 1300 1302 1300
    setup worst slack, slow: 40.6 ps
    hold worst slack, fast, before the tree: -11.4 ps
    cells: 34861, 4991 um2
    PASS scan chains: 4 of 4 stitched, lengths [1302, 1300, 1302, 1300], 5204 of 5204 scan flops
    PASS scan clocks: a lock-up latch at each change of clock
    PASS scan ends: no chain ends on a synchronizer's first stage

Diagnosis
---------

The first pass found three synchronizer pairs out of seven: the first stages'
names carry escaped brackets in the database (``meta\[0\]_reg``), and the second
stage lies behind the synchronous reset gate, not a buffer. The pairing now
allows both. Each chain holds a quarter of the clk_core flops (1,192 or 1,193,
sliced west to east and snaked south in 2.16 um bands), one DLLx1 lock-up latch
on clk_core, and a quarter of the clk_ring flops (108 or 109), snaked back north
to its scan_out pin. The first pass also showed that the scan script took four
and a half minutes with the timing libraries loaded, since the timer follows
every edit; it now reads the database alone and takes a second.

The floorplan check fails on three edited copies of the placed DEF: the delay
line moved into the core (``FAIL macros on the edges``), the last flop of chain 0
renamed as a first stage (``FAIL scan ends``), and the lock-up latch of chain 0
turned into a buffer (``FAIL scan clocks``), each with exit status 1.
