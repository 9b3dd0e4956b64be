Top: two outcomes from the same inputs, traced to mirroring after the clock tree
================================================================================

The clean runs t17 to t20 built the top from the same inputs at eight threads and
ended two ways: t17 and t19 retried the ECO route over 20,299 nets, t18 and t20 over
20,177, and sign-off read setup +5.6 and +4.4 ps, hold +10.1 and +1.1 ps. The record
of t18 (Clean run of 71f266d (partition p5, top t18), and slew and hold repair on the
extracted wires) put this down to the detailed router, because the global-route
figures agreed to the digit.

Where the runs part
-------------------

We kept the build folders of t19 (commit 1a5dad4) and t20 (commit 032d70b, whose flow
inputs are the same) and compared every stage's database by checksum. The whole
partition flow and the top's synthesis, floorplan, grid, placement and scan stages
wrote identical files. The first difference is the top's ``cts.odb``. Written out as
DEF, the two differ on one line::

    t19:  - hold11884 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 340578 208710 ) S ;
    t20:  - hold11884 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 340578 208710 ) FS ;

The tree stage's logs differ in the mirroring step after the last legalisation and
nowhere else::

    t19:  [INFO DPL-0020] Mirrored 11394 instances    HPWL after 387500.6 u
    t20:  [INFO DPL-0020] Mirrored 11393 instances    HPWL after 387500.3 u

``optimize_mirroring`` flipped one hold buffer in one run and not in the other. From
there global routing, the detailed route, the ECO's repairs and its retry all took
different paths, which is why the figures at global route agreed while the routed
layouts did not.

Fix
---

The tree stage no longer mirrors cells after its legalisation (``flow/top/cts.tcl``).
The placement stage still does, and wrote the same database in all four runs. At
the tree stage the step was worth 0.9% of wirelength (391,149 um to 387,500 um of
HPWL), and without it the estimate after the tree read setup -1.6 ps where t20 read
-0.5 ps.

Two runs of the fixed tree stage from t20's scan database, side by side at eight
threads, wrote byte-identical ``cts.odb`` files (and the placement and scan stages
before them matched t20's). The stages after the tree are checked in the same way
in the run records that follow.

Two routes of the same inputs
-----------------------------

In the release candidate run (Release candidate run of d1d55f6) a second checkout
of the same flow took a copy of the candidate's partition and top databases up to
the tree stage and built the top from routing to the final database at eight
threads, beside the candidate run and at the same time. Every database and report
came out the same (checksums of the first ten characters):

.. list-table::
   :header-rows: 1

   * - File
     - Candidate run t21
     - Second route
   * - ``route/route.odb``
     - 6ac418ce4c
     - 6ac418ce4c
   * - ``eco/repaired.odb``
     - 7b82187b5e
     - 7b82187b5e
   * - ``eco/vt.odb``
     - 2e912a9b7f
     - 2e912a9b7f
   * - ``eco/eco.odb``, ``final/final.odb``
     - 72f5260208
     - 72f5260208
   * - ``final/final.def``
     - 0874e3fc32
     - 0874e3fc32
   * - ``final/report.txt``
     - 0a9c6b7573
     - 0a9c6b7573

The SPEF files differ only in their ``*DATE`` line. The GDS differs because the
second checkout streamed the partition's GDS of before its final slew swap. The
second route's sign-off was not run: with the same final database, netlist and
parasitics, its figures are the candidate's.
