First placement of cdr_channel
==============================

TAPS 8, timing-driven global placement at a target density of 0.62, then
buffer_ports, repair_design and detailed placement; slow corner with the 5%
derates and 10% on the SRAMs, ideal clocks.

Tool lines
----------

::

    [INFO GPL-0106] Timing-driven: worst slack 6.646553e-11
    [INFO GPL-1013] Total timing-driven delta area: -109.89 (-1.75%)
    setup worst slack, slow: 70.3 ps
    cells: 42939, 5655 um2
    FAIL utilization: 49.8% of the core (cells, taps and macros), target 53 +/- 1.5

Diagnosis
---------

Placement ended with less cell area than synthesis gave (5,655 against
5,834 um2): the timing-driven passes remove more synthesis buffers than repair
adds. The outline had been sized for 10% of growth, so the core came out 3
points under target. The floorplan now sizes the core for 97% of the
synthesised cell area (PLACED_CELL_RATIO). The floorplan check also read DEF
orientations as R0 and MY only, and failed every macro on N and FN; it now maps
both spellings.
