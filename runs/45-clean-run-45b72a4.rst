Clean run of 45b72a4: the top's ECO overflowed under u_chan7
=============================================================

``make signoff NUM_THREADS=8`` in a fresh clone of 45b72a4 with an empty build folder,
started at 07:37. It was meant as the run of release 1.1 and stopped at 08:49 in the
top's ECO stage, so the top was neither finished nor signed off.

Partition p18
-------------

Every partition database came out byte for byte as p17's (``final.odb`` and the views
alike), and sign-off passed::

    SIGNOFF PASS cdr_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top t31
-------

Synthesis, floorplan, grid and placement gave t26's netlist and layout. The tree stage
did not: 210 lines of its DEF differ from t26's. Commit 7092060 had added a hold
exception from ``clk_ring`` into the D pins of ``clk_core`` registers to the sign-off
shift constraints, on the belief that only the partitions have such crossings, and the
tree, route, ECO and threshold stages read the same file. The top's own configuration
registers take that crossing too: on t31's tree the shift constraints without the
exception time hold on 89 such endpoints, from ``u_regs.u_config.launch_config_q``
into ``cfg_delay[3]`` and its neighbours. The stages therefore repaired less hold in
shift, and the tree and route came out otherwise::

    global route, repaired, slow: setup -47.3 ps, total -2943.6 ps, hold 25.1 ps    (t26: -48.9, -8140.5, 31.2)
    global route, repaired, fast: setup 211.3 ps, total 0.0 ps, hold -0.8 ps        (t26: 205.0, 0.0, 15.1)

On the extraction of that route the samples into ``u_chan7`` needed 85.1 ps more
setup, while their hold left 48.9 ps (t26's route: 63.4 and 68.5 ps). The ECO's
partition clock step gave ``u_chan7`` seven stages, which left its samples 22.5 ps
short of hold. The samples' hold repair then put 194 buffers in, most of them in the
4.32 um band under ``u_chan7``, and the ECO's global route overflowed there by one
to three tracks in 76 gcells at x = 834 to 838 um, y = 0 to 7.4 um::

    partition clock: u_chan7 round 0, 0 stages, input margin -100.1 ps (setup -85.1 ps, hold 48.9 ps), outputs setup 253.7 ps
    partition clock: u_chan7 round 1, 7 stages, input margin 13.5 ps (setup 28.5 ps, hold -22.5 ps), outputs setup 123.6 ps
    eco: 439 new cells, 1429 nets routed again
    [ERROR GRT-0116] Global routing finished with congestion.

Fix
---

The stages read shift constraints of their own (``flow/sdc/groyne_cdr.shift.impl.sdc``,
commit 044b517): the sign-off file without that exception, which is the file that
t26 to t30 were built with. A layout that meets it meets the sign-off file. Sign-off
and flat timing keep the exception, and the sign-off file's comment now names the
top's own crossings (2f5ce71).

Shared scan and route scripts
-----------------------------

The shared scan and route scripts of 49f74a2 ran on t31's inputs at eight threads
in a second clone. The partition's scan and route databases and the top's scan,
global route and route databases came out byte for byte as t31's. The partition's
route database matched only once the top's per-iteration marker reports had become
a top setting (``TOP_DETAILED_ROUTE_ARGS``): with them, the routed DEF was the same
but the database kept the markers.

Trial t32
---------

The same clone then took 044b517's stage constraints and ran the top from its tree
stage to its final database. The tree's and the route's DEF came out as t26's, the
ECO's report as t29's, the threshold stage's as t30's, and the final DEF and netlist
as t30's, byte for byte::

    partition clock: u_chan7 round 1, 5 stages, input margin 3.0 ps (setup 18.0 ps, hold 17.2 ps), outputs setup 132.2 ps
    eco: 264 new cells, 1383 nets routed again
    route: 12 slew cells, 2 resized, 99 hold cells, 3 delay cells, 0 hold buffers out, 10 clock stages out; 116 cells placed and 222 nets routed again
    func, slow: setup 4.2 ps, total 0.0 ps, hold 38.0 ps
    func, fast: setup 226.7 ps, total 0.0 ps, hold 6.9 ps

The two GDS files have the same length and differ in 1,440 bytes, beginning with
the library header's date, and were not compared further. t32 was not signed off:
the release run of 044b517 (t33) built the same top beside it.
