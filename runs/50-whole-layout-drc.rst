Whole-layout DRC: the clock pin, M3 supply pads and the line-end rules
=====================================================================

The top's GDS of commit 239774b broke M5.W.3 (an M5 width that is an even multiple of
24 nm) at (907.596, 233.280) um, on the north edge next to the PLL keep-out. Sign-off
had passed DRC on it: on a die of over 36 windows of 10 um it runs the platform's
deck on 36 windows or a fifth of them, and that place lay in none. The platform's
deck also misses most spacing rules at short edges. This record covers the fault, the
measurement of those gaps over the whole layout of both levels, and the runs p23 and
t42 that followed. Both were built by ``make`` at eight threads in one build folder
that started empty on this machine.

Causes
------

``flow/top/floorplan.tcl`` drew the ``clk_core`` pin 48 nm wide on M5, two minimum
widths, since the top's first floorplan. Every other pin is one width across.

The platform's deck checks the M1 to M3 spacing rules by edge length as a space check
whose markers are then dropped where they touch an edge of another length class::

    m2.space(25.nm).polygons.not_interacting(m2.edges.with_length(36.nm..100.mm)).output("M2.S.2", ...)

A marker between a tip and a side touches the side, and a marker between two tips
touches the sides next to them at its corners, so M1.S.2 to M1.S.5 (and M2, M3) report
almost nothing; M8.S.2 and M9.S.2 are written the same way. On a drawn case with a tip
20 nm from a side and two 18 nm tips 28 nm apart, as in ``tests/cases/line_end``, the
platform's deck gave no marker.

Measurement
-----------

``signoff/decks/short_edges.drc`` checks each pair of edge classes directly: sides
over 36 nm, tips of 24 to 36 nm and tips under 24 nm on M1 to M3 (DRM rules S.1 to
S.5), and edges under 80 nm on M8 and M9 (S.2 to S.4). Both sign-off configurations
list it under ``[decks] own``, and sign-off runs it over the whole layout. Its drawn
case passes in CI (``make line-end-case``) and failed, as it should, with the
tip-to-side limit set to 20 nm in a scratch copy::

    FAIL M1.S.2: 0 markers at None nm, expected 1 at 20.0 nm
    FAIL M2.S.2: 0 markers at None nm, expected 1 at 20.0 nm

For comparison, the platform's stock gcd block was built here with the installed flow
at its defaults (``make -C $FLOW_HOME DESIGN_CONFIG=.../asap7/gcd/config.mk``) and
both decks were run over its GDS. The RVT library's 212 cells alone, side by side,
give no marker in the new deck.

.. list-table:: Line-end markers over the whole layout (smallest gap, nm)
   :header-rows: 1

   * - Rule (kit's limit)
     - Stock gcd
     - Partition, routed (p22's database)
     - Partition p23, pads grown
     - Top t42 (partition cell once, top's own)
   * - M1.S.2 tip to side (25)
     - 84 (18)
     - 6,418 (18)
     - 6,418 (18)
     - 6,418 + 5,270 (18)
   * - M1.S.4 tips under 24 nm (31)
     - 19 (19)
     - 3,822 (19)
     - 3,822 (19)
     - 3,822 + 2,120 (19)
   * - M1.S.5 mixed tips (31)
     - 10 (20)
     - 1,634 (18)
     - 1,634 (18)
     - 1,634 + 602 (18)
   * - M3.S.2 tip to side (25)
     - 8 (21)
     - 2,197 (21)
     - 0
     - 0

Every M1 marker of the partition has a VIA12 pad of the router's pin access on one of
its two edges, but 430, which lie between two shapes of one cell: 6,001 tip-to-side
gaps and 5,443 between tips. In gcd's first marker, for example, the pad stands 1 nm
out of the cell pin under it, 24 nm from the next shape of the cell. The platform's
technology LEF gives the router 18 nm at a line end (``SPACING 0.018 ENDOFLINE 0.025
... ENDTOEND 0.031``), not the kit's 25 and 31 nm. Every M3 marker was a supply
stack's M3 pad beside a signal wire 21 nm away. The pad is the union of a 90 x 28 nm
and an 80 x 34 nm enclosure in the partition (142 and 132 nm wide at the top), so its
34 nm sides count as tips.

Fixes
-----

* The ``clk_core`` pin is 24 nm wide (commit fbf1b35).
* The layout stream grows each M3 supply pad to 37 nm, on the side where no other M3
  comes within 25 nm of the new edge, so that its sides count as sides (commit
  1431945). All 11,647 pads of the partition and 11,038 of the top grew. M3.S.2 went
  from 2,197 markers to none and the line-end deck's other figures stayed the same; in
  a 10 um window of the partition that holds 111 pads, the platform's rules gave the
  same markers before and after. The pads grow in the GDS alone, as fill would; the
  database keeps them as routed.
* ``make drc-full`` runs the platform's metal and via rules in 20 um windows over the
  whole layout of each level and the new deck over the whole layout, and ``make
  signoff`` runs it.

The M1 markers stay, listed with their figures in ``signoff/pending``. They need a
router that keeps the kit's line-end rules at pin access, which this flow does not
have.

Whole-layout platform rules
---------------------------

In the deck's own hierarchical mode the partition's V1 enclosure rules ran for over an
hour without ending. ``scripts/drc_full.py`` therefore cuts the layout into 20 um
windows with a 2 um halo, flattens each, runs the deck's sections from M1 to V9 on one
thread, and counts a marker in the window whose core holds its first point. Windows
inside a partition run the sections from M6 up, since the top's LEF view of the
partition blocks M1 to M6 there and the partition is checked at its own level. Rules
that the stock gcd block breaks are reported as stock. On the partition (60 windows,
about 20 minutes on six threads, beside other runs)::

    FAIL cdr_channel platform M1.S.4-5: 2 markers, first at (54.379, 175.346) um
    FAIL cdr_channel platform M1.S.6: 256 markers, first at (18.540, 113.875) um
    FAIL cdr_channel platform M4.S.3: 33 markers, first at (28.520, 6.738) um
    FAIL cdr_channel platform M4.S.4: 13 markers, first at (28.520, 6.738) um
    FAIL cdr_channel platform M4.S.5: 1276 markers, first at (18.997, 18.312) um
    FAIL cdr_channel platform M5.S.5: 20 markers, first at (10.632, 160.724) um
    STOCK cdr_channel platform V4.M5.AUX.2: 43242 markers, first at (17.789, 18.708) um

The six rules that the gcd block does not break are in sign-off's own windows too
(M4.S.5 650 times and M1.S.6 154 times in the partition's), and sign-off passed them as
classes that stock blocks break. They stand in ``signoff/pending`` under
``drc-full``.

On the top (588 windows, 288 of them inside a partition from M6 up, 45 minutes on 13
threads beside sign-off), the same rules and two more, both from the top's grid::

    FAIL groyne_cdr platform M4.S.5: 4172 markers, first at (13.093, 193.368) um
    FAIL groyne_cdr platform M5.S.5: 806 markers, first at (37.032, 9.446) um
    FAIL groyne_cdr platform M9.S.8: 95 markers, first at (4.436, 1.881) um
    FAIL groyne_cdr platform V7.M8.AUX.2: 77372 markers, first at (13.323, 15.347) um

M9.S.8 asks 1 um between M9 shapes with an edge of 1 um or more, and the top's VDD
and VSS straps stand in pairs 0.9 um apart. M5.W.3 appears nowhere in either level.
The top's counts hold the partition's markers only in the windows on its edges.
``signoff run --only drc --seed 10``, whose windows cover the first place, passed the
platform's rules on t42 and kept the three line-end rows open (``SIGNOFF PARTIAL``).
Sign-off's 466 windows of the top hold V7.M8.AUX.2 22,072 times and M9.S.8 373 times
and pass them the same way.

Hold at the top
---------------

The pin was the only change to the top's inputs. t42's tree stage reported what t41's
had, and from the route on t42 went its own way (global route total -12,958.2 ps
against -12,959.3). The
threshold stage padded the samples into ``u_chan1`` on its estimates to +0.2 ps at FF
and then routed its 41 new cells, after which the extraction read -12.0 ps. The first
sign-off of t42::

    fail hold/func/FF: -0.008242 ns (at least 0), smp_data[182] to u_chan1/smp_data[54]; 34 of 7352 endpoints miss

A new stage after the ECO (``flow/top/last_hold.tcl``, commit dff3b47) times the ECO's
result on its own extraction and gives each pin under 2 ps of hold delay buffers where
its setup at SS allows them. With BUFx2 RVT alone, costed at 1.6 times its FF delay,
it left ``u_chan1/smp_data[121]`` without a buffer (setup 24.2 ps through the budget
view) and sign-off read -1.2 ps there. Measured on that run, a BUFx2 RVT buffer added
11.5 ps of hold at FF and cost 28.5 ps of setup at SS, so the stage now takes those
figures and falls back to the SLVT twin (8.6 and 18.8 ps, scaled by the Liberty
delays). It put 111 buffers on 105 pins (RVT on 93 of them, SLVT on 12) and left 12
pins without one.

With the stage in, the final report read +3.0 ps of hold at FF, and sign-off::

    SIGNOFF OPEN groyne_cdr (not signed off): 26 passed; open: ir, drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top, sign-off (ps; setup at SS, hold at FF, func)
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Hold misses
     - Clock slew at TT
   * - t41 (48 nm pin)
     - +5.3
     - +7.5
     - 0
     - 51.2
   * - t42, before the last hold stage
     - +5.2
     - -8.2
     - 34
     - not run
   * - t42, stage with BUFx2 RVT alone
     - +5.2
     - -1.2
     - 1
     - not run
   * - t42
     - +5.2
     - +1.7
     - 0
     - 51.5

On t42 with p23, flat timing passed (setup +5.2 ps at SS, hold +3.0 ps at FF), the
budget check passed on all 32 groups (the samples' maximum 506.8 ps on ``u_chan1``
against 520), and the targets, chains, scan shift, IR spread (1.37% and 2.38%),
four-state reset and BIST status checks passed. The partition's sign-off::

    SIGNOFF OPEN cdr_channel (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not done
--------

``make handoff``, ``signoff run --release`` and a clean ``make signoff`` were not run.
The first full sign-off of t42 read the pending file before its three line-end rows
were written and ended FAIL on them; the verdict above is from a second run on the
same databases. The deck's front-end rules (WELL to V0) were not run over the whole
layout, only in sign-off's windows, and gcd is the one stock block installed, so a
class that larger stock blocks break may stand in the ``drc-full`` row.
