Top routing: global route and the first detailed route
======================================================

Run
---

``make -f flow/top.mk route-groyne_cdr`` with 6 threads on the clock tree database of
run 3 (``runs/top-cts.rst``): signals on M2 to M7, clocks on M4 to M7, a global-route
adjustment of 0.25 on every layer, repair on the global-route estimate, then detailed
route.

Global route
------------

Global routing needed six extra iterations and then left no overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          9136549        690895            7.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 443255 um
    global route, slow: setup -126.8 ps, total -5159.6 ps, hold 4.7 ps
    global route, fast: setup 126.1 ps, total 0.0 ps, hold -4.0 ps

The worst path at the global-route estimate runs from ``rst_n_reg``, the top's own reset
copy, which drives the synchronous resets of the whole strip, to a lane gate register
of partition 1 600 um away (-126.8 ps): 862 ps of data path, with the 5% derates on the
clock branches, delay chains included, that the two ends do not share.

Repair stopped by the incremental router
----------------------------------------

The repair ran under ``global_route -start_incremental`` as at the partition, and
stopped after eight minutes::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (415, 368) usage=65535 limit=3400

The repair now runs on the estimate of the first global route, and the repaired
placement is routed again from the start::

    final |     143 |     758 |      315 |      2 |   148 |    +0.0% |  -30.169 |    -1566.8 |     -153.8 |     13 | u_phase_detect.sum_q\[19\]_reg/D
    [INFO RSZ-0046] Found 418 endpoints with hold violations.
    global route, repaired, slow: setup -69.0 ps, total -1373.4 ps, hold 22.3 ps
    global route, repaired, fast: setup 172.0 ps, total 0.0 ps, hold 1.9 ps

Routed afresh, the repaired placement lost 39 ps of the repair's -30.2 ps.

Detailed route
--------------

Violations by iteration: 7,763, 1,383, 1,241, 255, 157, 131, 118, 108, 102, 96, 84, 84.
From the ninth iteration on, all 84 lay on M3 (78 shorts, 6 metal spacing) and did not
fall, while the router's memory grew from 6 GB to 22 GB in the stubborn-tiles iteration,
with the machine at 43 of 47 GB. The run was stopped there; no routed database was
written.

Wire length after the first iteration: 401,774 um, M2 121,708, M3 63,914, M4 140,955,
M5 13,664, M6 61,498, M7 32 um.

Open points
-----------

The markers' places were not written before the stop. M3 is the first layer above the
rails that the M2 to M9 supply stacks cross: each stack puts a 1.6 um wide M3 pad on every
rail under an M9 strap, 0.27 um apart, so no vertical M3 track runs through a strap's
shadow in the strip, and cells under it reach their pins only sideways on M2. The
routing script now writes the markers after every iteration and stops after 20
(``-drc_report_iter_step 1 -droute_end_iter 20``), so the next run shows them.
Either a placement blockage under each M9 strap in the rows, or fewer columns in each
rail stack (``add_pdn_connect -max_columns``), would open those tracks; both rerun the
flow from the power grid.
