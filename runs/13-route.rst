Routing of cdr_channel
======================

``make final-cdr_channel`` on the clock tree of run 12 (second pass): global
route on M2 to M6 at a 0.25 adjustment, repair on the routed estimate, detailed
route, then fill.

Tool lines
----------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              404765         99835           24.66%             0 /  0 /  0
    M3              545923        200276           36.69%             0 /  0 /  0
    M4              415552         60725           14.61%             0 /  0 /  0
    M5              454251         49653           10.93%             0 /  0 /  0
    M6              332985           789            0.24%             0 /  0 /  0
    Total          2153476        411278           19.10%             0 /  0 /  0
    global route, slow: setup -9.6 ps, total -76.4 ps, hold 21.0 ps
    global route, fast: setup 230.4 ps, total 0.0 ps, hold -9.8 ps
    [INFO RSZ-0032] Inserted 278 hold buffers.
    global route, repaired, slow: setup 1.7 ps, total 0.0 ps, hold 12.5 ps
    global route, repaired, fast: setup 232.9 ps, total 0.0 ps, hold 9.1 ps
    [INFO DRT-0199]   Number of violations = 1201.
    [INFO DRT-0199]   Number of violations = 773.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:12:42, elapsed time = 00:10:18, memory = 7577.84 (MB), peak = 8827.14 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [ERROR DPL-0050] No fillers found for RVTN.

Diagnosis
---------

Global routing leaves no overflow, with a fifth of the tracks used and M6 almost
free, so the outline is not limited by routing. The first pass stopped at fill:
filler_placement wants a filler for each threshold implant in the rows, and only
the LVT fillers were listed. FILL_CELLS now names FILLER and FILLERxp5 in all
three flavours, and the routed database is written before fill, so that a fill
failure no longer costs the detailed route. ASAP7's technology LEF has no
antenna rule and its library no diode, so the antenna step is a check only.

Figures
-------

Second pass, with fill in all three flavours (``make final-cdr_channel``)::

    [INFO DRT-0199]   Number of violations = 0.
    router violations: 0
    slow: setup 16.8 ps, total 0.0 ps, hold 19.1 ps
    fast: setup 241.5 ps, total 0.0 ps, hold 5.4 ps
    cells: 40692, 5424 um2; macros 4728 um2; core 19316 um2; utilization 52.6%
    PASS utilization: 52.6% of the core (cells, taps and macros), target 53 +/- 1.5
    PASS scan chains: 4 of 4 stitched, lengths [1302, 1300, 1302, 1300], 5204 of 5204 scan flops

The slacks are from the extracted parasitics, both corners reading the one
SPEF. The cell area grew from 4,641 um2 at synthesis to 5,424 um2 routed, 8.0%
over the synthesised area plus the scan flops' extra, as the floorplan
allowed. The floorplan check first failed every chain on the routed DEF: it
followed the first buffer on a flop's output, and after repair that was as
often a functional inverter as a hold buffer on the way to the next SI. It now
searches through buffers and inverters for the next SI, latch or scan_out, and
the chains it traces equal build/cdr_channel/scan/chains.txt.
