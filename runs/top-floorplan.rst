Top floorplan: rows, keep-out and taps
======================================

Run
---

``make -f flow/top.mk floorplan-groyne_cdr`` with the partition abstract written first
from ``build/cdr_channel/pdn/pdn.odb`` (133.92 x 166.32 um) and last from
``build/cdr_channel/place/place.odb`` (125.28 x 166.32 um).

Result
------

::

    floorplan: die 1219.968 x 200.880 um, partitions 133.92 x 166.32 um at a 144.288 um pitch
    floorplan: die 1150.848 x 200.880 um, partitions 125.28 x 166.32 um at a 135.648 um pitch

The die follows from the partition: 10.8 um west margin, eight partitions at a
pitch of their width plus 10 um rounded up to 0.432 um, a channel and the 55 um
keep-out to the east; 4.32 um of south band, the partition and a 30.24 um strip to
the north. The planned 88 x 176 um partition would give about 850 x 212 um; the
partition as placed is 42% wider than planned, and the die 35% wider.

Detailed placement failures
---------------------------

With placement blockages over the channels and the keep-out, every tap and end cap
in them broke legalisation:

::

    [WARNING DPL-0004] Placed in rows check failed (10200).
    [ERROR DPL-0033] detailed placement checks failed.

Rows now stop half a channel from each partition side (``cut_rows -halo_width_x
5.5``), and the core is a polygon that steps around the keep-out, so neither holds
rows. Three tap cells of the row at 145.8 um still failed, because the keep-out's
lower edge (145.88 um) fell inside that row:

::

    [WARNING DPL-0004] Placed in rows check failed (3).
     PHY_EDGE_ROW_536_9_Right_530
     TAP_TAPCELL_ROW_536_9_5920
     TAP_TAPCELL_ROW_536_9_5921

The keep-out's corner is now rounded out to the next site and row edge, which makes
it 55.08 um tall. Placement then legalised with a largest move of 14.2 um.

Power grid
----------

The first grid stacked M2 to M7 with V6 cuts 66 nm apart (``via6_7_544_36_1_8_66``,
a spacing of 34 nm against the 45 nm rule). With ``-cut_pitch {0.08 0.08}`` on that
connection the stack uses ``via6_7_544_36_1_7_80``. The partition pins take 2,880
V6 arrays per net (``via6_7_544_288_3_7_80``), and no supply shape lies in the
keep-out.

Checks
------

The grid script fails when a supply shape enters the keep-out. Run on a floorplan
whose keep-out kept only its M9 obstruction, it stopped before writing a database:

::

    Error: pdn.tcl, 57 pdn: 84 supply shapes inside the PLL keep-out

The abstract script fails on a partition database without supply pins, such as the
partition's floorplan:

::

    Error: abstract.tcl, 11 abstract: build/cdr_channel/floorplan/floorplan.odb has no VDD pins; read it after its power grid
