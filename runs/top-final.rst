Top: partition grid under the bump straps, routed to GDS
========================================================

Run
---

``make final-groyne_cdr NUM_THREADS=8`` from floorplan, on the partition views of run 16,
after three changes: the top's core grid takes the partition's M5 and M6 straps (5.4 um)
between the rails and the M9 bump straps, the lane gate registers take their partition's
reset copy, and the fill lists every threshold flavour.

Diagnosis
---------

The first detailed route (``runs/top-route.rst``) stalled at 84 M3 markers where stacks
from the M2 rails straight up to M9 put a 1.6 um pad on M3 over each rail under a strap.
With M5 and M6 straps in between, M9 lands on M6 and the rails reach M5 through the
narrow stacks the partition already routes through. A blockage under each strap was
tried first and stopped the placer (DPL-0033) on the taps and end caps already placed there.

In the same run the worst path at global route started at ``rst_n_reg``, whose single copy
drove the lane gates above all eight partitions. The partition's own reset copy
``rst_core_sync_n[c]`` holds the same value in every cycle and already sits beside that
partition's lane gate, so the gate now takes it.

Figures
-------

::

    place: setup wns -72.7 ps, tns -338.9 ps, hold wns 44.0 ps, cells 25989, area 167679 um2, top cells 21661, slvt 10.2%
    slow: setup -85.7 ps, total -1516.4 ps, hold 13.2 ps                       (clock tree)
    Total          9028367        681877            7.55%             0 /  0 /  0
    global route, repaired, slow: setup -106.7 ps, total -5983.9 ps, hold 11.8 ps
    [INFO DRT-0199]   Number of violations = 5652.   (then 626, 379, 5, 4, 4, 0)
    [INFO DRT-0267] cpu time = 00:56:30, elapsed time = 00:08:25, memory = 6107.61 (MB), peak = 7147.45 (MB)
    func, slow: setup -109.2 ps, total -3432.6 ps, hold 16.9 ps
    func, fast: setup 100.9 ps, total 0.0 ps, hold 6.1 ps
    shift, slow: setup 811.5 ps, total 0.0 ps, hold 16.9 ps

=========================  ==============  ===============
Figure                     first route     this run
=========================  ==============  ===============
router markers             84 (stopped)    0
router peak memory         22 GB           7.1 GB
global-route overflow      0               0
wire length                401,774 um      398,031 um
setup, func, SS            -69.0 ps (GRT)  -109.2 ps
hold, func, FF             1.9 ps (GRT)    6.1 ps
=========================  ==============  ===============

The reset path is gone from the worst list. Setup is now bound by the phase detector's
second stage alone, from ``u_phase_detect.error_sum_q`` to ``u_phase_detect.sum_q``: 943 ps
of data path through 30 gates, nearly all SLVT. Its neighbours have no slack to lend by
clock skew (first stage -19 ps, third stage -7 ps, read on the final database), and
``runs/top-pd-stage.rst`` shows the first stage cannot take the pair's add. The miss
stays open; closing it needs a different arithmetic split of the detector within its
three cycles.

![routed top](layout-groyne_cdr.png)
