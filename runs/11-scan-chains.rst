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
allows both. Each chain held a quarter of the clk_core flops (1,192 or 1,193,
sliced west to east and snaked south in 2.16 um bands), one DLLx1 lock-up latch
on clk_core, and a quarter of the clk_ring flops (108 or 109), snaked back north
to its scan_out pin. The first pass also showed that the scan script took four
and a half minutes with the timing libraries loaded, since the timer follows
every edit; it now reads the database alone and takes a second.

The floorplan check fails on three edited copies of the placed DEF: the delay
line moved into the core (``FAIL macros on the edges``), the last flop of chain 0
renamed as a first stage (``FAIL scan ends``), and the lock-up latch of chain 0
turned into a buffer (``FAIL scan clocks``), each with exit status 1.

Chain order
-----------

The sign-off run on the routed block (run 14) then failed its crossings check
on the chain ends::

    fail unlisted/func: 219 crossings with no [[crossing]] entry: ...
      ring_out[7]_reg (clk_ring) to scan_out[3] (clk_core) ...

scan_out was timed against clk_core, and each chain ends on a clk_ring flop.
A scratch build with the order turned round (clk_ring flops first, a lock-up
latch on clk_ring, clk_core flops last) moved the failure to the other side,
since the functional and BIST SDCs in the work tree had meanwhile been changed
to time scan_out against clk_ring, with half a ring period, as the ring hop::

    fail unlisted/func: ... bist_err[11]_reg (clk_core) to scan_out[0] (clk_ring) ...

The chains therefore keep their first order, clk_core then clk_ring, which
matches those SDCs, and the shift SDC now times scan_out against clk_ring as
well. The scratch build also showed that a lock-up latch placed far from the
other sinks of its clock pulls that clock's tree: clocked by clk_ring and put
by the first clk_core flop, the four latches spread the clk_ring registers
over 74 ps instead of 7 ps.
