Top power grid on M8 and M9
===========================

Run
---

``make -f flow/top.mk pdn-groyne_cdr`` on the floorplan of the partition outline of
103.68 x 198.72 um (die 978.048 x 233.280 um, partitions at a 114.048 um pitch). The
M7 straps are gone: signals keep M1 to M7, and the supply runs on M8 and M9 only, with
the rails on M1 and M2.

Tool lines
----------

First grid: M9 straps 1.6 um wide, 50 um apart for each net, M8 straps across the whole
core at a 21.6 um pitch, rails joined to M9 by one stack from M2 and the partitions' M6
pins by one stack from M6::

    [WARNING PDN-0178] Remaining channel (1.0800, 208.1610) - (923.0040, 212.4990) on M2 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (918.3240, 13.7610) - (976.9680, 18.0990) on M2 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (1.0800, 4.3290) - (5.2920, 203.5890) on M2 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (116.5320, 1.8810) - (122.7960, 4.3290) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The channel search and its failed repair took 5.5 minutes of the run.

Diagnosis
---------

Three kinds of channel were reported, 31 in all.

* Bands 4.3 um tall along every M8 strap that crossed rows: the strip, and the column
  east of partition 7 under the keep-out. M8 runs parallel to the rails, so an M8 strap of
  one net lies over rails of the other, and a stack from those rails up to M9 would have
  to pass through it. Those rails had no connection along their whole length.
* The west margin (x 1.08 to 5.29 um) and row pieces 6.3 to 7.7 um wide at the south
  corners of the partitions: no M9 strap crosses them.
* After the first two were fixed, check_power_grid found the last row under the keep-out
  unpowered: its top rail lay on the keep-out's lower edge (178.2 um), where the keep-out's
  obstructions trimmed it, and three taps there were left floating
  (``[WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_655_9_2477/VSS``).

Changes
-------

* M8 moved into the partitions' grid: its straps run only over the partitions, where
  there are no rails, and join M9 there.
* ``cut_rows -row_min_width 10`` drops the west margin's rows, 4.2 um wide. The west
  pins, the scan ports among them, now all face the strip, since the partitions' scan
  pins are on their north edge. The row pieces at the partitions' south and north
  corners stay, and pdngen's channel repair gives each a short M9 strap pair.
* The core's notch under the keep-out starts one row lower (177.93 um).

Result
------

pdngen inserts both grids in 3 seconds with no channel left, and check_power_grid
passes for both nets (``[INFO PSM-0040] All shapes on net VDD are connected.``). No
supply shape lies in the keep-out; the grid script still fails if one does.

=============================  =======  =======
Shapes and stacks              VDD      VSS
=============================  =======  =======
M9 straps (pieces)             33       36
M8 straps, over partitions     72       80
rails to M9, M2 to M9 stacks   1,321    1,421
partition M6 pins to M9        306      324
M8 to M9, over partitions      144      180
=============================  =======  =======

Every cut layer of a stack is at a 0.114 um pitch, the V8 pitch the closing notes give:
a rail stack is 1 x 14 cuts (``via6_7_1600_54_1_14_114_114``) and a partition pin stack
3 x 12 cuts on V6 (``via6_7_1600_288_3_12_114_114``). Cuts at that pitch clear the V6 and
V7 spacing (45 and 46 nm) as well as V8's (57 nm).

Feed model
----------

The grid script writes ``build/groyne_cdr/pdn/power_sources.toml`` for the sign-off
configuration. Each net has a bump every 50 um along each of its full-height M9 straps,
VSS from 25 um above the south edge and VDD from 50 um, so the two nets' bumps
alternate; a bump feeds its strap over a 16 um pad, as nine points 2 um apart along
the strap's middle. A pad must lie on its strap, which leaves out the bumps that would
reach the keep-out: 75 VDD and 79 VSS bumps remain.
