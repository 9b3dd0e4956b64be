Clock tree with the SRAMs on the register tree
==============================================

``make cts-cdr_channel``: the macros' clock pins off the net before the tree,
a BUFx12 tree with the clock wire estimated on M5, the pins hung on the
register tree afterwards, the SDC read again with the tree built, then repair
at both corners in the functional mode and hold repair under the shift
constraints.

Tool lines
----------

First run, each macro pin hung straight on the tree net whose driver arrived
nearest 50 ps ahead of the registers::

    [INFO CTS-0099]  Sinks 5115
    [INFO CTS-0100]  Leaf buffers 378
    [INFO CTS-0102]  Path depth 4 - 5
    [INFO RSZ-0046] Found 1258 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2090 hold buffers.
    [INFO RSZ-0046] Found 144 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 337 hold buffers.
    clk_core, slow: insertion 339.3 ps, registers within 153.3 ps
    clk_core, fast: insertion 195.7 ps, registers within 118.1 ps
    clk_ring, slow: insertion 159.1 ps, registers within 6.1 ps
    u_hist1.shallow.u_ram.u_mem/rclk: 417.0 ps, registers 339.3 ps, slow
    slow: setup 4.1 ps, total 0.0 ps, hold 18.9 ps
    fast: setup 235.5 ps, total 0.0 ps, hold 5.9 ps
    [WARNING GRT-0281] Net scan_en_buffered has a large fanout of 5205 terminals.

Diagnosis
---------

The registers' arrivals fell in two groups, 3,400 between 290 and 330 ps and
1,300 between 380 and 440 ps, the late ones in the north half. Tracing one of
each back to the root showed the same first two levels, then 174 ps on a single
BUFx12 stage (clkbuf_5_16_0) whose net had taken the histogram banks' clock
pins: the wire out to the macro edge loaded every register below it. The
histogram banks themselves were clocked 30 to 80 ps late rather than 50 ps
early. Each macro now gets a BUFx12 of its own, placed at the chosen tree buffer
and driving only the macro's clock pins, and the choice allows 30 ps for that
buffer (SRAM_TAP_DELAY). Rebuilding the tree with -balance_levels changed
nothing.

The scan enable reached 5,205 pins through one BUFx2: repair_design leaves a net
alone when case analysis holds it constant. The tree stage now lifts the case
analysis on scan_en and test_mode for repair_design and reads the SDC again
afterwards. Most of the functional hold repair was on SI pins, whose hold check
the library times whatever the enable.

Figures
-------

After the change, same placement::

    clk_core, slow: insertion 309.0 ps, registers within 29.7 ps
    clk_core, fast: insertion 173.6 ps, registers within 21.1 ps
    clk_ring, slow: insertion 159.1 ps, registers within 6.2 ps
    clk_ring, fast: insertion 86.5 ps, registers within 4.3 ps
    u_cap0.wide.u_ram.u_mem/clk: 296.0 ps, registers 309.0 ps, slow
    u_dly.deep.u_ram.u_mem/rclk: 375.2 ps, registers 309.0 ps, slow
    u_hist3.shallow.u_ram.u_mem/rclk: 387.7 ps, registers 309.0 ps, slow
    slow: setup -1.1 ps, total -1.1 ps, hold 23.9 ps
    fast: setup 228.4 ps, total 0.0 ps, hold 7.3 ps

The registers now lie within 30 ps of each other at the slow corner, against
153 ps. The macros are still not where they should be: only u_cap0 and
u_edgebuf come before the registers' mean, and the delay line and the
histogram banks arrive 35 to 80 ps after it, where 50 ps before was the aim.
The chosen tree buffers sit near the middle of the core, and the tap buffer's
run out to the macro edge costs more than the 30 ps allowed for it. Choosing
from the measured arrival at the macro pin after a trial connection, or
placing the tap buffer at the macro, is the next step.

Hold repair inserted 2,128 buffers in the functional mode and 208 more under
the shift constraints, about as many as with the skewed tree. The worst misses
before repair were now at the inputs of the late histogram banks (-77.6 ps at
u_hist3 wmask_in[0], total -19.4 ns) and on the chains' short QN to SI links
(-30.3 ps in shift); clocking the macros early, as intended, should remove most
of the first kind.

Tap buffers by the macros
-------------------------

Tracing the delay line's tap showed where the time went: its tree buffer's
output at 238.8 ps, the tap buffer's output at 272.6 ps, and 100 ps more on the
69 um run from there to the macro's pins. The tap buffer now stands 3 um in
front of the macro's clock pins, and of the six candidates nearest by arrival
and distance each is connected in turn and the arrival at the macro measured;
the closest to 50 ps ahead stays. On the netlist of commit c9f1a5d, in a
scratch build::

    clk_core, slow: insertion 330.1 ps, registers within 48.7 ps
    clk_core, fast: insertion 185.6 ps, registers within 35.9 ps
    clk_ring, slow: insertion 159.7 ps, registers within 7.5 ps
    u_cap0.wide.u_ram.u_mem/clk: 265.9 ps, registers 330.1 ps, slow
    u_dly.deep.u_ram.u_mem/rclk: 311.8 ps, registers 330.1 ps, slow
    u_hist2.shallow.u_ram.u_mem/rclk: 304.7 ps, registers 330.1 ps, slow
    [INFO RSZ-0032] Inserted 916 hold buffers.
    [INFO RSZ-0032] Inserted 250 hold buffers.
    slow: setup 36.3 ps, total 0.0 ps, hold 28.5 ps
    fast: setup 244.5 ps, total 0.0 ps, hold 9.2 ps

Every macro is now clocked ahead of the registers, by 18 to 64 ps, and hold
repair needs half the buffers (1,166 against 2,336). The price is the
registers' spread, 49 ps against 30, since the tree nets now run out to the tap
buffers. That build had its chains turned round (run 11); the tree figures do
not depend on it.
