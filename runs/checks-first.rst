Project checks, first runs on both levels
=========================================

The checks that ``signoff`` does not make, run on the routed partition (run 13
database) and on the top as far as it goes (clock tree, run top-cts), after the
chain and scan-shift scripts learnt the top's port numbering.

Tool lines
----------

``python3 scripts/chains.py``::

    34 chains at a ratio of 1.011; top chain 0 ends at scan_out[32], chain 1 at scan_out[33]
    all 32 partition chains run straight from scan_in[4c+k] to u_chanc/scan_in[k] and back

``python3 scripts/scan_shift.py``::

    cdr_channel: chains shift 1302, 1300, 1302 and 1300 bits, upright
    groyne_cdr: chains 32 and 33 shift 1314 and 1312 bits; partition stubs 1 bit each

``python3 scripts/targets.py --channel-db build/cdr_channel/final/final.odb --top-db build/groyne_cdr/cts/cts.odb``::

    PASS utilization, cdr_channel: 52.6% (cells 5424 um2, macros 4728 um2, core 19316 um2; target 53 +- 1.5)
    PASS aspect, cdr_channel: 103.68 x 198.72 um, 1.92:1 (at most 2:1)
    PASS SLVT, cdr_channel: 3483 of 38403 cells, 9.1% (at most 25%; LVT 8039, RVT 26881)
    PASS channels, groyne_cdr: 10.37 to 10.37 um between partitions (at most 12)
    PASS keep-out, groyne_cdr: 55.0 x 55.0 um at the northeast corner, free of cells, rows, pins, supply and wires
    PASS SLVT, groyne_cdr: 2486 of 24753 cells, 10.0% (at most 25%; LVT 8673, RVT 13594)
    FAIL layers, groyne_cdr: ... no routed wires in a final database
    PASS phase broadcast: 11 register stages from each partition's edge_out register to every partition's ph_q (top 9, partition 2; 1536 paths; specified 11, at most 12)
    PASS clock insertion, cdr_channel, slow: clk_core 292.4 ps mean over 360 registers, 269.4 to 305.2
    FAIL targets: groyne_cdr: no parasitics build/groyne_cdr/cts/final.spef

``python3 scripts/flat_timing.py --placed`` (placed databases, estimated
parasitics, ideal clocks, both levels linked)::

    PASS func, slow: worst setup slack 80.5 ps
    FAIL func, fast: worst hold slack -15.1 ps
    PASS shift, slow: worst setup slack 852.3 ps
    FAIL shift, fast: worst hold slack -15.1 ps
    PASS bist, slow: worst setup slack 80.5 ps
    FAIL bist, fast: worst hold slack -15.1 ps

Diagnosis
---------

The chain, scan-shift and most target checks pass. The top's layer and
parasitics items fail because the top has no routed database, and the flat
timing ran on placed databases with ideal clocks, where the partition's SRAM
write-mask inputs still miss hold at the fast corner before the tree. Flat
timing on the routed levels, with each partition copy's SPEF, is not run yet.
The shift setup miss of -3454 ps from the first flat run is gone since the
shift constraints time the two clocks together and hold the resets.
