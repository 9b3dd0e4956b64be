Top ECO: the detailed route's stop on a pin that the ECO did not touch
======================================================================

In every clean run from t17 to t20 the ECO stage's detailed route stopped in its
second optimization pass::

    [ERROR DRT-1231] Pin u_bist_ctrl.signature\[4\]\[10\]_reg/SE does not have access point
    route: detailed routing stopped (DRT-1231); 20177 more nets around 20422 cells routed again

and its retry then rerouted nearly the whole strip after the repairs had been
timed.

Cause
-----

We stopped a copy of t20's ECO stage right before its detailed route and ran the
router alone on it. It stopped the same way, in the same pass, after 10,089 and 228
violations as in t20.

Neither placement nor pin access changed around the register. It and every cell
within 3 um and one row have the same master, place, orientation and fillers in
``route.odb`` and in the repaired database, and the stored access points and the
pin access summary for the old cells are those of the routing stage.

The cause is a kept wire. The register's SE pin has an M2 bar from x = 503.869 to
504.887 um at y = 208.395 um. Its net, ``net11655``, was not changed by the ECO, so
it keeps its wire, and that wire runs along the bar on M2 and is cut at
x = 503.880 um, gcell line 884 (pitch 0.570 um), by the routing stage's workers.
In a later pass the router takes the wire ends on a worker's edge that touch a pin
as that pin's connection inside the worker. The bar reaches only 11 nm west of the
line, and every access point of the pin lies east of it (the nearest M3 track at
503.901 um, the M1 bar's point at 503.883 um), so the worker west of the line finds
the pin with no access point in its box and the router stops. The routing stage
wrote the two pieces from neighbouring workers and never read them again with that
worker. The ECO's passes run over the finished layout, so the second one does.

Seven kept nets in t20 end on a gcell line on a standard cell's pin: ``_00054_``,
``u_phase_detect.error_pair[287]``, ``u_phase_detect.error_pair[62]``,
``net11577``, ``net11655``, ``net11710`` and ``net16801``, all on the D, SI or SE
bars of scan flops. The partitions' pins are 24 nm wide and centred on gcell lines,
so their access points lie on the line itself.

Fix
---

Before the detailed route, ``route_changed`` (``flow/top/reroute.tcl``) reads every
kept wire and routes again any net with a point on a gcell line inside a shape of
one of its standard-cell pins on the same layer (about 4 s). Those nets keep the
guides of the global route made just before. The retry stays as a guard for a stop
of another kind. The threshold stage routes its changes through the same procedure.

Result
------

Two runs of the ECO stage from t20's routed database at eight threads, with the
machine shared (times approximate):

.. list-table::
   :header-rows: 1

   * -
     - t20
     - Trial, two runs
   * - ECO stage (``eco.tcl``)
     - 28.6 min
     - 14.9 and 15.0 min
   * - detailed route
     - stopped, retry 11 min
     - first call 7 min, clean at pass 4
   * - nets routed
     - 2,082 + 20,177
     - 2,082 + 7
   * - router markers at the end
     - 218
     - 0
   * - extracted after the ECO, setup at SS / total
     - -69.3 / -2,020.0 ps
     - -44.2 / -143.6 ps
   * - extracted after the ECO, hold at FF
     - -11.0 ps
     - +9.8 ps

The two runs wrote identical DEFs (``cmp``) and identical reports. The repairs'
own estimate before routing was -8.1 ps at SS in both, so 36 ps of setup still
separate the ECO's estimate from its extraction, which the threshold stage takes
up. The retry path itself was not exercised.
