Placement of cdr_channel, TAPS 8
================================

``make place-cdr_channel`` after runs 02 to 04: spine floorplan, core sized for
97% of the synthesised cell area, supplies reconnected after each step.

Tool lines
----------

::

    floorplan: cells 5716 um2, macros 4728 um2, core 19383 um2
    floorplan: core 120.96 x 162.00 um, aspect 1.34
    [INFO GPL-0042] Number of overflowed tiles: 516 (0.81%)
    [INFO GPL-1005] Routability final weighted congestion: 1.0370
    setup worst slack, slow: 69.6 ps
    setup total negative slack, slow: 0.0 ps
    hold worst slack, fast, before the tree: -16.9 ps
    cells: 42899, 5651 um2
    LVT: 8453 (19.7%)
    RVT: 29476 (68.7%)
    SLVT: 4970 (11.6%)

Worst paths at the slow corner (ideal clocks)::

    clk_core  69.6  u_hist1.shallow.u_ram.u_mem -> hist_fetch_rdata[0]_reg
    clk_core  85.5  u_hist1.shallow.u_ram.u_mem -> h1_wdata[1]_reg
    clk_ring  1219.4  ring_in_frame -> u_regs.reg_fetch_addr[15]_reg
    crossing  237.0  rst_core_sync_n -> u_regs.u_config.u_core_state.meta[1]_reg

Diagnosis
---------

Setup holds with 70 ps at the slow corner, before the clock tree. The binding
paths start at a histogram bank's read data: 240 ps of macro clock-to-output
with the 10% derate, then the histogram increment or the fetch read mux. The
floorplan check passes on the legalised placement at 53.3%.

Figures
-------

Core 120.96 x 162.00 um (19,596 um2), 8 macros, 42,899 cells of 5,651 um2,
53.3% utilization.
