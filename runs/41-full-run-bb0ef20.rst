Full run of bb0ef20: two outcomes of the partition's tree stage, and the top's route
====================================================================================

``make signoff NUM_THREADS=8`` in a clean clone of 52fe8a0 with an empty build
folder, started at 22:16 on a machine that was running two other trials at the same
time. At 23:15, while the top's route stage ran, the clone moved to bb0ef20, which
changes only ``flow/top/vt.tcl``, a script of the ECO stage that had not started.
Partition run p14, top run t24. Nothing of this run is a release.

Partition p14: SIGNOFF FAIL
---------------------------

Its synthesis, floorplan, grid, placement and scan databases were identical to p13's
and p11's. The tree stage was not: ``optimize_mirroring`` after its legalisation
mirrored the same 11,404 cells but ended at 212,689.2 um of wire, where p11 and p13
ended at 212,689.4 um. From there every database
differed. Sign-off failed slack on one endpoint, the output ``tie_rec_valid`` at
-2.5 ps at SS (func and bist), where p11 had +0.9 ps; hold +5.0 ps at FF, 40,143
cells, 70.80 mW. The other 28 checks passed.

This is the cause that the top's tree stage had (run record "Top: two outcomes from
the same inputs, traced to mirroring after the clock tree"): the partition's tree
stage and both levels' placement stages still call ``optimize_mirroring``. It gave
the same result in three runs and another in the fourth, taken under load, so a
release run of this flow can reproduce p11 or not.

Top t24: stopped at global route
--------------------------------

The views of p14 differ from p11's, and the top's stages followed them. Its tree
matched t21's within 2 ps (partitions' registers 904.0 ps, leaves 893.4 to 911.7
ps). The route stage's first global route had no overflow. Its repairs then added
771 hold buffers at a 30 ps margin (t21: 1,645), and the global route after them
stopped with GRT-0116: 37 congested edges, 60 tracks over, all at x = 145.9 to
149.9 um and y = 0 to 5.7 um, in the band under the row at ``u_chan1``, among the
sample nets and hold buffers on them. ``make signoff`` then stopped the top's flow
and every check that needs it.

Next
----

* Take ``optimize_mirroring`` out of the partition's tree stage and of both levels'
  placement stages, and close the partition again on that flow (trial p15, run
  record "Top trial t25 and partition trial p15").
* The route stage pads the samples' hold to the samples' own margin, as the ECO now
  does (``flow/top/route.tcl`` with ``flow/top/hold.tcl``).
