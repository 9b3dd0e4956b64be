Port budgets
============

Each ``cdr_channel`` partition is timed alone against delays at its pins, and the
top is then timed with the partition's Liberty views in place of its layout. The
budgets below are where the two levels meet. Sign-off checks each level against
its own constraints and does not compare the two, so each budget is derived here
from the top's floorplan and clock tree and checked against what the routed top
delivers.

Every budget counts from the mean clock arrival over the registers of the level
that owns the constraint. The constraints take that point from the sign-off
tool's ``at_mean_arrival``, which gives the clock alone before the tree is built
and a reference register at the mean arrival once it is. An input delay of
500 ps on a partition pin therefore means that the data reaches the pin 500 ps
after the partition's registers, on average, see the launching edge. Sign-off
also holds the registers on port paths within 5% of the period (44.4 ps for
``clk_core``) of that mean.

The figures come from the release run, partition run p7 (M6 straps at 2.7 um)
and top run t20, and from their sign-off runs and project checks (Release run
of 032d70b), unless a figure names another run.

Clocks and latency
------------------

Top clock tree
~~~~~~~~~~~~~~

``clk_core`` enters on the north edge at (907.60, 233.18), 2 um west of the
PLL keep-out, and ``clk_ring`` enters on the west edge at y = 211.79 um. The top
builds a trunk for each clock itself (``flow/top/cts.tcl``): a root buffer at the
pin, a feed to the middle of the row with a repeater every 120 um, and four
levels of binary branches laid along the strip. The third level stands over each
partition's centre and drives that partition's clock pin through a BUFx12 of its
own, placed right above the pin. The 16 fourth-level leaves sit at the
partitions' quarter points and take the top registers nearest to them, and the
tree builder makes only the local trees below the leaves.

Three kinds of ``clk_core`` register get leaves of their own, each hung on the
third-level node nearest to its registers:

* The broadcast leaf takes the BIST command's first stage (``bist_cmd``) and the
  core-side configuration registers (``cfg_*``). It aims 250 ps
  (``TOP_BROADCAST_LEAD``) ahead of the rest, because the BIST command drives
  across half the die while the configuration registers' own inputs come from
  the configuration handshake with most of a period to spare.
* The loop leaf takes the phase detector, loop filter and NCO registers, whose
  paths use the whole period.
* The record registers (``tie_data``, ``tie_valid``) get one leaf over each
  partition, so that the port registers' arrivals differ only by the leaves'
  balance and their own small trees. Without leaves of their own they missed
  the port skew limit.

The broadcast's first stage has no leaf of its own. Its two copies (section
Broadcast and BIST command) take the leaves nearest to them.

The partitions' registers lie their own insertion delay behind their clock
pins. The top balances against them with delay chains, in two passes at the
slow corner, and counts about 22 ps a stage. A leaf that arrives early gets a
chain behind its trunk buffer until its registers' mean meets the later of the
latest leaf and the partitions' registers, and if the leaves are the later, the
partition pins get the chains instead. The partitions' registers are taken as
the pin arrival plus the view's ``max_clock_tree_path``, which is the latest
register, not the mean. Each chain ends in a BUFx12, and its inner stages are
BUFx2 cells, which drive one buffer input each for about the same delay and a
sixth of the switching current. The stages are strung out 1.08 um apart along
the row, because chains of BUFx12 at one spot were the worst point of the
strip's supply drop. ``clk_ring`` aims no earlier than ``clk_core``, because in
shift both clocks come from one tester clock and a ring tree ahead of the core
tree puts every synchronizer crossing under hold repair.

In run t20 the trees came out as follows (tree stage's log, placement
parasitics, SS)::

    cts: clk_core trunk with 24 leaves, 2390 registers, 8 partition pins
    cts: clk_ring trunk with 9 leaves, 317 registers, 8 partition pins
    cts: clk_core pass 2, partitions' registers 893.1 ps, leaves 882.6 to 902.0 ps, broadcast 701.9 ps
    cts: clk_ring pass 2, partitions' registers 900.6 ps, leaves 887.8 to 898.2 ps, broadcast 0.0 ps

The 24 ``clk_core`` leaves are the 14 fourth-level leaves that have registers
near them, the broadcast and loop leaves and the eight record leaves. The
broadcast leaf reached 191 ps of its 250 ps lead in this estimate. Hung on a
third-level node it arrives at 702 ps, and a chain can delay a leaf but not
advance it. In sign-off the BIST command registers are clocked 122.2 to 177.3 ps
ahead of the top's ``clk_core`` mean at SS (latency table below). The flow does
not report how many chain stages each leaf and partition pin received.

Partition views
~~~~~~~~~~~~~~~

The top reads the partition through the views that ``flow/views.tcl`` writes
from the routed partition into ``build/cdr_channel/views``, one corner a session
and from ``flow/sdc/cdr_channel.view.sdc``. The same files are handed off. That
SDC propagates both clocks through the partition's own tree and gives the clock
pins no driving cell, which ``write_timing_model`` would add to every arc. It
holds ``test_mode`` and ``scan_en`` at 0, so the top times the partitions with
their functional arcs in every mode. The partition's insertion from each clock
pin to its earliest and latest sink is carried on the pin as
``min_clock_tree_path`` and ``max_clock_tree_path``.

The views carry what the top needs to time and repair against them as written:

* Setup and hold arcs with the partition's derates (5% on cells and nets, 10% on
  the SRAMs). ``write_timing_model`` leaves derates out of its constraint arcs,
  so the script times every data input with and without them, from a zero input
  delay, and adds the slack that the derates cost to each arc. At SS the setup
  arcs grew by about 44 ps at the median (64 ps at most) against the release 1.0
  views, and the hold arcs by about 17 ps. The clock-to-output arcs stay as
  written, because one table can't hold both an early and a late figure.
* An 80 ps ``max_transition`` on the 245 data inputs, and setup arcs timed at
  that transition (hold arcs at an ideal edge), so that a scalar arc holds for
  any slew the top may bring within the limit. ``scan_in`` keeps the cells' own
  320 ps, because the top never buffers the chains' links and those arcs only
  serve shift. ``test_mode`` and ``scan_en`` start no arc and carry no limit.
* A ``max_capacitance`` on each of the 167 outputs, the driving cell's limit less
  the partition's own wire and pins (90.3 to 92.0 fF).

The top reads these views in every stage and in sign-off. Timed with them on the
release 1.0 top, the paths into the partitions read 7 to 29 ps less setup at SS
than flat timing, and up to 4 ps more hold at FF. The top's repairs therefore add
5 ps of hold uncertainty on paths captured in a partition and nothing for setup,
where release 1.0 added 16 and 60 ps to run-time copies of views that had neither
the derates nor a limit. Paths out of the partitions read about 9.5 ps more hold
at FF through the views than flat, because the clock-to-output arcs carry no
early derate. The partition's output budgets ask it to hold its registered
outputs 55 to 95 ps after its edge, which leaves flat timing that margin.

.. list-table:: Clock tree paths in the views of run p7 (rise, ps, no derate)
   :header-rows: 1

   * - Clock pin
     - SS min / max
     - TT min / max
     - FF min / max
   * - ``clk_core``
     - 140.7 / 254.3
     - 110.7 / 200.5
     - 92.8 / 170.1
   * - ``clk_ring``
     - 97.5 / 115.9
     - 74.2 / 89.3
     - 60.7 / 74.1

Latency each side assumes
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets count from the mean arrival over its own registers,
which its sign-off measures from an ideal edge at the input of the BUFx2 that
models the top's clock driver (section Clock pins). The top's budgets count
from the mean over the top's own registers. Sign-off takes each register's
arrival midway between its early and late arrival, so the derates of 5% largely
cancel in these means. The table gives sign-off's means for both levels and the
arrivals of the top's register groups that drive the partitions.

.. list-table:: Clock arrivals in sign-off (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Registers
     - SS
     - TT
     - FF
   * - partition, ``clk_core`` mean, run p7
     - 282.9
     - 206.0
     - 164.9
   * - partition, ``clk_ring`` mean, run p7
     - 145.8
     - 104.9
     - 81.7
   * - top, ``clk_core`` mean, run t20
     - 807.0
     - 620.1
     - 511.1
   * - top, ``clk_ring`` mean, run t20
     - 935.3
     - 729.7
     - 608.1
   * - top broadcast copy ``side[0]``, run t20
     - 808.4 to 832.4
     - 617.4 to 639.4
     - 506.2 to 526.8
   * - top broadcast copy ``side[1]``, run t20
     - 800.7 to 828.6
     - 615.7 to 636.1
     - 507.3 to 523.7
   * - top BIST command (``bist_cmd``, broadcast leaf), run t20
     - 629.7 to 684.8
     - 491.8 to 536.5
     - 412.2 to 450.5
   * - top records (``tie_data``, ``tie_valid``), run t20
     - 773.9 to 820.0
     - 590.1 to 628.9
     - 483.3 to 517.7

The two levels' means do not add up directly. The partition's means count from
the input of its BUFx2 model, and sign-off reads neither the top's arrivals at the
partitions' clock pins nor the partitions' registers in place. In the tree
stage's estimate after its repairs (``build/groyne_cdr/cts/report.txt`` of run
t20, placement parasitics, SS) the partition pins see ``clk_core``
at 628.4 to 640.8 ps and ``clk_ring`` at 783.9 to 793.3 ps, and the balancing
put the partitions' latest ``clk_core`` registers at 893.1 ps against leaf means
of 882.6 to 902.0 ps, so the two levels were aimed at the same point. The
routed top came out differently. In sign-off its ``clk_ring`` mean lies 128.3 ps
after its ``clk_core`` mean at SS, where the tree stage's estimate had them
12.8 ps apart (897.9 and 885.1 ps after repair). On the extracted top at SS
(``make pin-arrival``, section Figures), the partitions' ``clk_core`` pins see
their latest edge at 505.8 to 566.8 ps and their ``clk_ring`` pins at 788.7 to
835.6 ps, 261 to 283 ps later, with ``u_chan7`` the earliest for both clocks.

None of this is part of a budget. A later top clock helps the partitions'
outputs into the top at setup and costs them hold, and it costs the broadcast
into the partitions at setup. Flat timing counts it directly (section
Figures).

Partition budgets
-----------------

The partition's constraints (``flow/sdc/cdr_channel.func.sdc``, ``.bist.sdc``
and ``.shift.sdc``) set these delays, and ``signoff/cdr_channel.toml`` holds the
same figures as ``[[timing.port]]`` entries, to which sign-off holds the
constraints. The functional and BIST constraints differ only in their comments.

.. list-table:: Partition port delays (ps)
   :header-rows: 1
   :widths: 34 10 10 10 10 26

   * - Ports
     - Dir
     - Clock
     - Max
     - Min
     - Modes
   * - ``smp_data``, ``smp_valid``
     - in
     - clk_core
     - 430
     - 0
     - func, bist
   * - ``bc_phase``, ``bc_freq``, ``bc_dev``, ``bc_delay``
     - in
     - clk_core
     - 500
     - 30
     - func, bist
   * - ``bist_cmd``
     - in
     - clk_core
     - 500
     - 30
     - func, bist
   * - ``rst_core_sync_n``
     - in
     - clk_core
     - 200
     - 0
     - func, bist
   * - ``rst_ring_sync_n``, ``ring_in``, ``ring_in_frame``
     - in
     - clk_ring
     - 2000
     - 0
     - func, bist
   * - ``edge_out``, ``tie_rec``, ``tie_rec_valid``, ``bist_err``
     - out
     - clk_core
     - 150
     - 0
     - func, bist
   * - ``ring_out``, ``ring_out_frame``
     - out
     - clk_ring
     - 2000
     - 0
     - func, bist
   * - ``scan_out``
     - out
     - clk_ring
     - 2000
     - 0
     - func, bist
   * - every core input, ``scan_in``, core outputs
     - both
     - clk_core
     - 5000
     - 0
     - shift
   * - ring inputs and outputs, ``scan_out``
     - both
     - clk_ring
     - 5000
     - 0
     - shift

Every input, clock pins included, is driven by a BUFx2 and every output loads
5 fF. ``test_mode`` and ``scan_en`` are held by case analysis (0 in func and
bist, 1 in shift), ``scan_in`` is held at 0 outside shift, and both resets are
held inactive in shift.

Samples
~~~~~~~

The top's budget at its south pins is 400 ps. Each sample pin of the top sits
right under the partition pin it feeds, on the same layer, so the wire between
them is the 4.32 um south band. The partition adds 30 ps for the top's input
buffer and up to 10 um of wire, which gives 430 ps. The 0 ps minimum follows
the top's own.

Broadcast and BIST command
~~~~~~~~~~~~~~~~~~~~~~~~~~

P, F, d and D leave the top's first broadcast stage and reach every partition's
pin registers in the next cycle, and the BIST command follows the same two
stages (groyne-cdr specification, sections Phase broadcast and Built-in
self-test). The top's stage of the broadcast has two copies (``side[0]`` and
``side[1]`` in ``rtl/phase_bcast.sv``). The first feeds partitions 0 to 3 and
the second partitions 4 to 7. Both are loaded from the same source in the same
cycle, so all eight partitions see the same values in the same cycle, and
the loop keeps its 11 register stages from every partition to every partition.
Synthesis keeps the two copies apart (``flow/synth.tcl``, with the partitions as
black boxes), since it would otherwise merge equal registers into one. The BIST command has a single copy.

The 500 ps was derived for a single stage at the middle of the strip, up to four
partition pitches (449 um) and about 515 um of wire from the farthest partition
pins. A copy placed over the middle of its own four partitions would be at most
two pitches (225 um) from its farthest pin, so the same budget leaves the
broadcast more room, while the BIST command still crosses half the row.

The minimum is 30 ps in func and bist and 0 ps in shift. It assumes a top
register clocked at the top's mean edge, so that at least a flop's
clock-to-output at FF lies between the mean and the data at the pin, and the
partition needs less hold padding on its pins. The routed top does not keep
that assumption. The BIST command registers stand on the broadcast leaf, 61 to
99 ps ahead of the mean at FF (latency table), and the broadcast
copies spread around the mean. The earliest BIST command data reach the
partition pins 48.5 ps before the top's mean at FF, and the earliest broadcast
data 6.5 ps after it (section Figures). The interface
still meets hold end to end, because the partitions' pin registers are clocked
late enough. The top's hold check through the views reads +27.9 ps for the BIST
command and +85.1 ps for the broadcast at FF, and flat timing meets hold on
every path into the partitions.

In run t20 the view-based timing of the top gives these setup slacks at SS
into each partition's pin registers:

.. list-table:: Setup at SS into the partitions' pin registers, run t20 (ps)
   :header-rows: 1

   * - Partition
     - Broadcast
     - BIST command
   * - ``u_chan0``
     - +49.5
     - +237.5
   * - ``u_chan1``
     - +104.9
     - +294.6
   * - ``u_chan2``
     - +228.6
     - +425.6
   * - ``u_chan3``
     - +340.4
     - +540.3
   * - ``u_chan4``
     - +348.5
     - +401.8
   * - ``u_chan5``
     - +213.1
     - +315.1
   * - ``u_chan6``
     - +113.9
     - +163.7
   * - ``u_chan7``
     - +53.7
     - +80.1

Both meet at every partition. The slack is largest at ``u_chan3`` and
``u_chan4`` and smallest at the ends of the row, because the placer kept both
copies near the middle of the row, next to the loop that feeds them, rather than
over their own halves. In t20 the ``side[0]`` registers lie at x = 265 to 469 um
and the ``side[1]`` registers at 378 to 518 um, as in every run since t10.

The broadcast reaches the end partitions' pins up to 600.8 ps after the top's
mean at SS (``u_chan0/bc_freq[14]``), 100.8 ps over the partition's 500 ps, and
the BIST command 522.3 ps (``u_chan7/bist_cmd[11]``). The partition's own slack on these
pins, 94.5 to 141.8 ps at 500 ps, takes up the difference, so the interface
meets setup end to end. Flat timing, which clocks the partitions' own registers
from the top's extracted tree, meets it as well. Its worst setup path, +4.4 ps,
lies in the top's phase detector.

Records, edge stream and BIST errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``edge_out``, ``tie_rec`` and ``bist_err`` leave partition registers on the north
edge and are taken by top registers right above it, so the budget is a short
wire, a buffer and setup, 150 ps. The record registers (``tie_data``,
``tie_valid``) are clocked from one leaf over each partition (section Top clock
tree).

Core reset
~~~~~~~~~~

``rst_core_sync_n`` comes from the last stage of the top's reset tree, one
register for each partition, so most of the period is left for the fan-out
inside the partition and the budget is 200 ps.

Ring
~~~~

A ring hop joins two partitions across a channel, 8.64 um wide, and each side
of the hop gets half of the 4 ns ``clk_ring`` period. ``ring_in`` sits on the
west edge and ``ring_out`` on the east edge, both at y = 187.9 to 189.4 um in the
partition, so a hop is a straight wire. ``rst_ring_sync_n`` takes the same 2 ns.

Scan and test controls
~~~~~~~~~~~~~~~~~~~~~~

In shift every pin gets 5 ns of the 10 ns period: the tester's 4 ns at the top's
west pins and up to 1 ns across the top, whose farthest partition scan pins lie
about 880 um from the west edge. Outside shift each ``scan_out`` shows the last
flop of its chain, a ``clk_ring`` flop, and runs to the top's west pins, so it
takes half a ring period like a ring hop. ``test_mode`` and ``scan_en`` are static
and have no budget.

Clock pins
~~~~~~~~~~

The partition's constraints model the top's clock driver as a BUFx2 on each
clock pin. The top drives each clock pin from a BUFx12 right above it, so the
pin sees a faster edge than the partition was timed with.

Top budgets
-----------

The top's port budgets are fixed for the chip. The specification's limits
(``signoff/groyne_cdr.limits.toml``) hold every one except the 1.6 ns on
``scan_out`` outside shift, which ``signoff/groyne_cdr.toml`` adds. They count
from the mean arrival over the top's registers, given in the latency table.

.. list-table:: Top port delays (ps)
   :header-rows: 1
   :widths: 34 10 10 10 10 26

   * - Ports
     - Dir
     - Clock
     - Max
     - Min
     - Modes
   * - ``smp_data``, ``smp_valid``
     - in
     - clk_core
     - 400
     - 0
     - func, bist
   * - ``tie_data``, ``tie_valid``
     - out
     - clk_core
     - 445
     - 0
     - func, bist
   * - ``ring_in``, ``ring_in_frame``
     - in
     - clk_ring
     - 1600
     - 0
     - func, bist
   * - ``ring_out``, ``ring_out_frame``, ``bist_done``, ``bist_fail``
     - out
     - clk_ring
     - 1600
     - 0
     - func, bist
   * - ``scan_out``
     - out
     - clk_ring
     - 1600
     - 0
     - func, bist
   * - samples, ``scan_in``, records, ``scan_out``
     - both
     - clk_core
     - 4000
     - 0
     - shift
   * - ring ports, ``bist_done``, ``bist_fail``
     - both
     - clk_ring
     - 4000
     - 0
     - shift

``rst_core_n`` and ``rst_ring_n`` are asynchronous. Each is bounded to one
``clk_core`` period (888.89 ps, ignoring clock latency) into its two-flop
synchronizer, with no hold check. In shift the tester drives ``clk_core`` and
``clk_ring`` from one 100 MHz clock in phase, and the shift constraints time the
two clocks together.

Static IR drop
--------------

The specification allows a static drop of 3% on each rail. The partition takes
0.5% and the top 2.5%, and the split was chosen after a point feed per bump read
2.3% at the top against a 2.0% share (Design review, case R10).

The partition's 0.5% (3.5 mV of 0.7 V) is measured with ideal supplies on its
72 M6 pin shapes of each net, so it covers the partition's own grid from its M6
straps down. The top's 2.5% (17.5 mV) is measured with ideal supplies at the
bumps and each partition drawing its own run's power through its M6 pins, so it
covers the top's grid and the partitions' pins, not their inside. The drop at
any node inside a partition is the top's drop at its pins plus the partition's
own, so if each level meets its share, every node stays within the
specification's 3%, whether or not the two worst nodes coincide.

The top's bump model is generated by ``flow/top/pdn.tcl`` and committed as
``signoff/groyne_cdr.power.toml``. Each net has a bump every 50 um in both
directions on its M9 straps, and each bump is given as its 16 um pad, nine
points 2 um apart along the strap's middle.

.. list-table:: Bump model
   :header-rows: 1

   * - Net
     - Columns (x, um)
     - Rows (y, um)
     - Bumps
   * - VSS
     - 10.76 + 50k, k = 0 to 19
     - 25, 75, 125, 175
     - 78
   * - VDD
     - 38.26 + 50k, k = 0 to 18
     - 50, 100, 150, 200
     - 75

A pad must lie on its strap, so the bumps whose pad would reach into the
keep-out are left out: VSS at x = 910.76 and 960.76 um for y = 175 um, and VDD at
x = 938.26 um for y = 200 um. The M9 straps stand in VSS and VDD pairs every
12.5 um, and the partition pitch of 112.32 um is within 0.18 um of nine strap
pitches, so each partition's middle lies between the two straps of one pair.

The partition's power, and so every IR figure, rests on the SRAMs' models. The
macros have typical-only views, and their power comes only from those views and
the figures that the sign-off configuration gives them, 3 mW for each 256 x 128
capture buffer and 1.5 mW for every other macro. IR drop and power figures are
estimates for that reason.

Figures
-------

Slack figures are the worst path of each group in the functional mode, setup at
SS and hold at FF unless marked. The BIST mode gives the same figures, since
its constraints are the same. They are taken from sign-off's own list of timed
endpoints at each level (``build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv``),
which gives the worst path into every endpoint, grouped by the port or
partition pin at which that path starts or ends. A port path that is not the
worst into its endpoint does not appear in that list, so a group whose
endpoints also take other paths can read better than its own worst path, and
a group whose every endpoint has a worse path elsewhere has no figure (marked
"not listed"). Where a group holds a run's worst path, its figure equals the
sign-off report's.

The partition side times the partition alone against its budget. The top side
times the top with the partition's views, so a top figure at a partition pin
includes the partition's own path to its pin register and is the end-to-end
slack of that interface, as far as the views of run p7 are right. None of the
worst paths in the table passes through an SRAM, whose typical-only views the
partition widens by a 10% derate.

.. list-table:: Budgets against runs p7 and t20
   :header-rows: 1
   :widths: 26 22 22 30

   * - Budget
     - Partition, run p7 (setup / hold, ps)
     - Top, run t20 (setup / hold, ps)
     - Status
   * - samples, 400 ps at the top, 430 ps at the partition
     - +179.5 / +12.9
     - +46.7 at ``u_chan7`` / +25.8
     - met end to end
   * - broadcast, 500 ps
     - +108.1 / +41.2
     - +49.5 at ``u_chan0`` / +85.1
     - met end to end
   * - BIST command, 500 ps
     - +94.5 / +47.4
     - +80.1 at ``u_chan7`` / +27.9
     - met end to end
   * - edge stream, 150 ps
     - +470.1 / +59.5
     - not listed / +33.1
     - hold met, setup not listed
   * - TIE records, 150 ps
     - +487.4 / +57.9
     - +10.5 / +30.6
     - met
   * - BIST errors, 150 ps
     - +482.1 / +50.1
     - +241.2 / +20.5
     - met
   * - core reset, 200 ps
     - +85.0 / +20.7
     - +119.8 / +78.9
     - met
   * - ring reset, 2 ns
     - +1619.2 / +56.6
     - +3389.0 / +106.5
     - met
   * - ring hop, 2 ns each side
     - in +1112.5 / +31.8, out +1752.5 / +64.0
     - +2905.8 / +96.2
     - met
   * - top ring ports, 1.6 ns
     -
     - in +1374.2 / +26.2, out +1421.6 / +414.8
     - met
   * - ``bist_done``, ``bist_fail``, 1.6 ns
     -
     - +2238.0 / +50.3
     - met
   * - ``tie_data``, ``tie_valid``, 445 ps
     -
     - +165.6 / +18.5
     - met
   * - ``scan_out`` outside shift, 2 ns and 1.6 ns
     - +1765.1 / +64.6
     - +1473.8 / +55.5
     - met
   * - resets into their synchronizers, 888.89 ps
     -
     - +821.2 / none
     - met
   * - the whole level, func
     - +64.1 / +3.1
     - +4.4 / +1.1
     - met
   * - shift, ``scan_in``, 5 ns and 4 ns
     - +4759.4 / +10.6
     - +4844.8 / +35.2 (partition pins +35.2 hold)
     - met
   * - shift, ``scan_out``, 5 ns and 4 ns
     - +4765.1 / +64.6
     - +4939.2 / +147.5
     - met
   * - shift, the whole level
     - +520.9 / +3.1
     - +821.2 / +1.1
     - met
   * - clock port skew, 5% of the period or 30 ps
     - 29.2 ps at SS
     - 33.1 ps at SS against 44.4 ps
     - met
   * - clock slew, 60 ps at TT
     - 18.5 ps
     - 45.3 ps (``bist_cmd[2]_reg``)
     - met
   * - static IR drop, 0.5% and 2.5% (estimate)
     - VDD 0.454%, VSS 0.451%
     - VDD 4.11%, VSS 4.21% with each partition's current at one node, and
       VDD 1.40%, VSS 2.23% with it spread along its pins
     - met at the partition, missed at the top as sign-off reads it
   * - flat timing across both levels
     -
     - setup +4.4 at SS, hold +1.1 at FF, shift setup +821.2 at SS
     - met

The partition's budgets count from its own mean clock, and the top's figures
from the top's. To see what the top delivers against each partition budget,
``make pin-arrival`` (``flow/top/pin_arrival.tcl``) reads the final top with
sign-off's parasitics and the partition's views, one corner a session with the
functional constraints, and gives the latest data arrival at each group of
partition pins at SS and the earliest at FF, counted from the top's own mean
register arrival (807.0 ps at SS and 511.1 ps at FF for ``clk_core``, as
sign-off reads it). Its figures for run t20:

.. list-table:: Data arrival at the partition pins after the top's mean clock, run t20 (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pins
     - Latest at SS
     - Budget, max
     - Earliest at FF
     - Budget, min
   * - samples
     - 525.4 (``u_chan1/smp_data[107]``)
     - 430
     - 12.4
     - 0
   * - broadcast
     - 600.8 (``u_chan0/bc_freq[14]``)
     - 500
     - 6.5
     - 30
   * - BIST command
     - 522.3 (``u_chan7/bist_cmd[11]``)
     - 500
     - -48.5
     - 30
   * - core reset
     - 191.9
     - 200
     - -16.7
     - 0
   * - ring reset (``clk_ring``)
     - 176.0
     - 2000
     - -25.3
     - 0
   * - ring hop (``clk_ring``)
     - 253.2
     - 2000
     - 1.2
     - 0

Counted this way, the top overruns the partition's maximum on the samples by
95.4 ps, the broadcast by 100.8 ps and the BIST command by 22.3 ps. On the worst
sample pin three hold buffers and the input buffer take 125 ps at SS, where the
budget allows 30 ps, because the top pads the samples for the partition's hold
at FF. The minimums on the broadcast, the BIST command and both resets are not
kept either. Every one of these interfaces still meets end to end, in the top's
timing through the views and in flat timing, because the partition's own slack
takes up the overrun and its pin registers are clocked later than its budgets
assume. Until the top delivers these budgets, or they are set to the figures
above, neither level can sign off its side of these interfaces alone.

The top's IR figure from sign-off comes from a solver that gives each partition
one entry node at its centre, on M1 and joined to its M6 pins by a single via
stack, so the whole partition current enters there. ``scripts/ir_spread.py``
runs the same solver on run t20 with the current fed along the pins in pieces
of 4.32 um, and reads 1.40% on VDD and 2.23% on VSS. With the partition's 0.451%
the spread figure on VSS adds to 2.68%, within the specification's 3%.

Flat timing is ``scripts/flat_timing.py`` on the sign-off netlists and
parasitics of p7 and t20. It reads each corner's top and partition parasitics
into one set and checks that every sampled net carries its level's wire before
it reads any slack (Flat timing: both levels' parasitics in one set a corner),
so its figures can be judged. It meets every mode. In func and bist the worst
setup path at SS is the top's phase detector (+4.4 ps, ``loop_freq[22]_reg`` to
``u_phase_detect.error_sum_q[2][26]_reg``), and the worst hold path at FF is the
top's own as well (+1.1 ps, ``u_lane_select.group_pos_q[0][92]_reg`` to
``lane_pos[44]_reg``), the same paths and figures as the top's sign-off. In shift,
setup at SS is +821.2 ps on ``rst_ring_n`` into its synchronizer and hold is the
same +1.1 ps at FF.
