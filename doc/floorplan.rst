Floorplan and clocking
======================

The floorplan follows the data flow. Samples enter every partition from the
south, TIE records leave the top to the north, and the loop that joins the
channels sits in a strip along the north edge. The figures below come from the
runs named beside them (run records in runs/).

Channel partition
-----------------

The partition is sized from its synthesized netlist. With TAPS = 4 the cells
take 4,650 um2 and the scan flip-flops add 373 um2; placement, the clock tree
and repair add about 8% more, which gives 5,430 um2 of routed cells (5,424 um2
measured in run 13). With the 4,728 um2 of the eight macros at 53% utilization
the core needs 19,170 um2. The taller macro column sets the height, so the core
is 99.36 x 194.40 um (aspect 1.96), placed inside a 2.16 um margin.

.. list-table:: Macros, south to north
   :header-rows: 1

   * - Edge
     - Macros
     - Column height
   * - west, pins facing east
     - ``u_cap0``, ``u_dly``, ``u_hist0``, ``u_hist1``
     - 173.6 um
   * - east, pins facing west
     - ``u_cap1``, ``u_edgebuf``, ``u_hist2``, ``u_hist3``
     - 182.0 um

The capture buffers stand at the south end next to the sample pins and the
input register, and the histogram banks at the north end next to the TIE stage
and the record pins. The macros block M1 to M4, so M5 and M6 route over them.
With both capture buffers on one edge and every other macro on the other, the
second column would be 187.6 um tall, a height that breaks the 2:1 limit at
53%, so the two columns are balanced instead.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``smp_data``, ``smp_valid``
   * - north
     - clocks, resets, ``bc_*``, ``bist_cmd``, ``edge_out``, ``tie_rec*``,
       ``bist_err``, ``scan_*``, ``test_mode``
   * - west, above the column
     - ``ring_in*``
   * - east, above the column
     - ``ring_out*``, so the ring hops straight across the channel to the next
       partition

The partition routes and powers on M1 to M6. Its grid is the M1 and M2 rails
with M5 straps at a 4.32 um pitch and M6 straps at a 2.7 um pitch (run p3), and its supply
pins are the M6 straps. Over each macro the M5 straps stand 1.08 um apart, to
carry the macro's M4 supply bars up to M6. The
four scan chains hold 1,300 to 1,302 flip-flops each (run 11).

Top
---

The eight partitions stand in one row along the south edge in channel order,
west to east, with 8.64 um channels, so each partition sits right above its own
129 sample pins. The top's logic fills a strip along the north edge. Each
channel's record registers and ``tie_data`` pins lie right above its
partition, and the loop lies in the middle of the strip. The broadcast register's
two copies are held over the middle of the four partitions each one feeds
(x = 220 to 240 um and 670 to 689 um) and the BIST command's stage over the middle
of the row, by ``flow/top/place.tcl``, which finds them from the partitions' pins.
The ring node, the reset synchronizers and the BIST status lie next to the
west pins. The 55 x 55 um keep-out takes the northeast corner on every layer,
power included, so the row ends short of the east edge. The top routes signals
on M1 to M7 and carries its power on M8 and M9.

The top's M9 straps stand in VSS and VDD pairs every 12.5 um, a quarter of the
bump pitch, and the bumps sit on every fourth strap of each net. The partition
pitch of 112.32 um is within 0.18 um of nine strap pitches, so every partition's
middle falls between the two straps of one pair. A partition's current enters
its M6 straps at their middle in the abstract that the top is analysed with, and
there an M9 strap of each net takes them up within 1.9 um. M8 straps run over
the partitions only and tie the M9 straps together between the bumps. The rails
of the strip reach M9 through via stacks at most two cuts wide, whose pads stay
within M7's 640 nm width and leave the lower layers' tracks free.

Clocking
--------

``clk_core`` enters on the north edge beside the keep-out, where the sampling
PLL drives it. A trunk along the strip taps each partition's clock pin at its
north edge and the top's own registers. Inside a partition the SRAM clock pins
are taken off the register tree and tapped about 50 ps ahead of their
registers, which covers the macros' 50 ps hold time without buffer chains
(run 12). ``clk_ring`` enters on the west edge with the ring.

Port budgets at both levels count from the mean clock arrival at the port
registers. The partition's budgets follow from the top floorplan: samples 430 ps
(the top's 400 ps plus its input buffer and up to 10 um of wire), broadcast and
BIST command 500 ps (about 515 um from the middle of the strip to the far
partitions), outputs to the top registers right above the north edge 150 ps,
and the ring 2 ns each side of a hop.
