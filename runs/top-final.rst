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
The specification puts the top's power on M8 and M9 alone, so the M5 and M6 straps are a
listed miss of the targets check; fewer columns in each rail stack
(``add_pdn_connect -max_columns``) would keep to it and was not tried.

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

These final figures were later found to be wrong: see the second pass below.

The reset path is gone from the worst list. Setup is now bound by the phase detector's
second stage alone, from ``u_phase_detect.error_sum_q`` to ``u_phase_detect.sum_q``: 943 ps
of data path through 30 gates, nearly all SLVT. Its neighbours have no slack to lend by
clock skew (first stage -19 ps, third stage -7 ps, read on the final database), and
``runs/top-pd-stage.rst`` shows the first stage cannot take the pair's add. The miss
stays open; closing it needs a different arithmetic split of the detector within its
three cycles.

Second pass: clock nets without parasitics
------------------------------------------

A sign-off run on this layout and the project's flat timing both found 414 clock nets
without parasitics::

    fail SS: 414 of 27074 loaded nets have no or partial parasitics (unrouted or open?): clk_core_root, clk_core_feed_repeater1, ...
    Warning 1652: .../final.spef line 2538694, pin clk_ring_node3_1:8 not found.

The top's own trunk and delay chains named each new net after the buffer that drives
it, so a reader took the net's SPEF nodes (``clk_ring_node3_1:8``) for pins of that
buffer. The nets now take a ``_net`` suffix (``flow/top/cts.tcl``). The same run failed
the slew limit on long strip nets, worst the reset copies' inputs at 0.95 ns against
0.32 ns, which the global-route estimate had read well inside it; routing repair now
keeps a 30% slew margin and a 10% capacitance margin.

``make -f flow/top.mk final-groyne_cdr NUM_THREADS=8`` from the clock tree then gave
the same tree figures and, with every clock net extracted, the real slack::

    global route, repaired, slow: setup -108.4 ps, total -5677.9 ps, hold 11.8 ps
    global route, repaired, fast: setup 181.1 ps, total 0.0 ps, hold -0.2 ps
    router violations: 0
    func, slow: setup -158.5 ps, total -10758.1 ps, hold -11.0 ps
    func, fast: setup 150.3 ps, total 0.0 ps, hold -17.8 ps
    shift, fast: setup 851.3 ps, total 0.0 ps, hold -89.1 ps

=======================  ===========  ================
Figure (final report)    first pass   second pass
=======================  ===========  ================
setup, func, SS          -109.2 ps    -158.5 ps
hold, func, FF           6.1 ps       -17.8 ps
hold, shift, FF          6.1 ps       -89.1 ps
clock nets extracted     all but 414  all
=======================  ===========  ================

The worst setup path is no longer the phase detector but the broadcast into the far
partition, ``bc_dev[11]_reg`` to ``u_chan7/bc_dev[11]`` (-158.5 ps): 760 ps of data across
the strip through five repeaters of BUFx2 to BUFx6f, launched 336 ps after the partition
pin's clock. The broadcast leaf's 100 ps lead did not survive routing.

The hold misses come from the clock tree: extracted, the top's registers spread further
than the tree's estimate, by up to 80 ps between scan neighbours on different leaves, and
the routing stage repaired hold on the estimate with a 10 ps margin, in the functional
mode only. Repair on the extracted layout is described in ``runs/top-eco.rst``; a
larger margin at routing ran out of buffers at 40 ps (RSZ-0060 after 5,787 hold
buffers) and had not finished after 25 minutes at 25 ps, and was stopped. This layout
is the one signed off.

![routed top](layout-groyne_cdr.png)
