Project checks on both routed levels
====================================

Run
---

``make chains flat-timing scan-shift targets`` on the final databases of run 16 (partition)
and of the second pass of ``runs/top-final.rst`` (top), and ``python3 scripts/xcheck.py``
in CI on the same RTL.

Results
-------

::

    PASS balance: 34 chains, longest 1314 (groyne_cdr 0), shortest 1301 (cdr_channel 3), ratio 1.010 (at most 1.10)
    PASS scan shift, both levels
    PASS func, slow: parasitics on every loaded net of 329107
    PASS func, slow: worst setup slack 25.0 ps (setup.slow.rpt)
    FAIL func, slow: worst hold slack -109.6 ps (hold.slow.rpt)
    FAIL func, fast: worst hold slack -77.1 ps (hold.fast.rpt)
    FAIL shift, fast: worst hold slack -77.1 ps (hold.fast.rpt)
    FAIL layers, groyne_cdr: 27339 routed nets on M1 M2 M3 M4 M5 M6 M7, signal pins on -, straps on M5 M6 M8 M9, rails on M1 M2, supply pins on M9; straps also on M5 M6
    PASS phase broadcast: 11 register stages from each partition's edge_out register to every partition's ph_q (top 9, partition 2; 1536 paths; specified 11, at most 12)
    PASS clock insertion, groyne_cdr, slow: clk_core 880.1 ps mean over 521 registers, 542.0 to 927.8; clk_ring 1040.2 ps mean over 197 registers, 827.2 to 1050.3

Flat timing ran for the first time with every net extracted; on the first top layout 853
clock nets had no parasitics (``runs/top-final.rst``). Its worst hold paths run from
partition 7's ``tie_rec`` registers into the top, whose registers the top tree clocks up
to 80 ps later than the partitions' pins expect once routed. Its setup on the phase
detector (+25.0 ps) is better than the top alone (-158.5 ps) by a data path 15% faster;
the cause was not found, so the flat setup figure is not relied on. The scan shift
simulation ran on both final netlists, after the check learnt the R and SL fill cells
that the top's fill now uses.
