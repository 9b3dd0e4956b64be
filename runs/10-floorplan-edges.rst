Floorplan with every SRAM on the west and east edges
====================================================

TAPS 4, ``make global-cdr_channel``. The spine of runs 02 to 06 is gone: each
side edge carries four macros, pins facing the logic, with the capture buffers at
the south and the histogram banks at the north. West, south to north: u_cap0,
u_dly, u_hist0, u_hist1 (173.6 um of macros); east: u_cap1, u_edgebuf, u_hist2,
u_hist3 (182 um). The scan, test and clock pins moved to the north edge, and the
ring pins keep the band above the columns.

Tool lines
----------

::

    floorplan: cells 4650 um2, scan 373 um2, macros 4728 um2, core 19156 um2
    floorplan: core 99.36 x 194.40 um, aspect 1.96
    [INFO PPL-0067] Restrict pins [ ring_in[0] ... ] to region 187.84u-196.56u at the LEFT edge.
    [INFO GPL-0106] Timing-driven: worst slack 7.4119155e-11
    [INFO GPL-0042] Number of overflowed tiles: 3 (0.00%)
    [INFO GPL-1005] Routability final weighted congestion: 0.9311

Diagnosis
---------

The east column alone is 182 um tall, so at 53% the outline can reach 2:1 only
if the core is sized for the routed cell area rather than the synthesised one:
sized as in run 06 (97% of 4,650 um2) it would be 17,431 um2 and at least 2.2:1.
The floorplan now adds the scan flops' extra area (373 um2, SDFH against DFFHQN)
and allows 8% for placement, the tree and repair (ROUTED_CELL_RATIO), which is
the low end of what scan netlists have grown by to routing on ASAP7. The
macros stand flush, one on the next (MACRO_GAP 0), and the pin band shrinks from
10.8 to 8.64 um; the 17 ring pins of each side fit in it. Utilization is now a
routed figure, so the floorplan check reads it only on a routed DEF.
