Port budgets
============

Each ``cdr_channel`` partition is timed alone against delays at its pins, and the
top is then timed with the partition's Liberty views in place of its layout. The
budgets below are where the two levels meet. Sign-off checks each level against
its own constraints and does not compare the two, so ``make budgets``, one of the
project's checks in ``make signoff``, measures what the routed top delivers at every
copy's pins in that copy's own frame and fails when any group misses its budget at
either end (section Budget table).

A budget counts from the reference register of the level that owns the
constraint. The constraints take it from the sign-off tool's ``at_mean_arrival``,
which gives the clock alone before the tree is built and a register at the mean
arrival once it is. Sign-off also holds the registers on port paths within 5% of
the period (44.4 ps for ``clk_core``) of that mean.

The figures come from the partition run p11 and the top run t21 of the release
candidate, and from their sign-off runs and project checks (Release candidate run
of d1d55f6), unless a figure names another run. Figures of release 1.0 (p7, t20)
are marked as such.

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

In run t21 the trees came out as follows (tree stage's log, placement
parasitics, SS)::

    cts: clk_core trunk with 24 leaves, 2390 registers, 8 partition pins
    cts: clk_ring trunk with 9 leaves, 317 registers, 8 partition pins
    cts: clk_core pass 2, partitions' registers 905.9 ps, leaves 898.8 to 913.2 ps, broadcast 724.9 ps
    cts: clk_ring pass 2, partitions' registers 898.7 ps, leaves 896.4 to 908.5 ps, broadcast 0.0 ps

The 24 ``clk_core`` leaves are the 14 fourth-level leaves that have registers
near them, the broadcast and loop leaves and the eight record leaves. The
broadcast leaf reached 181 ps of its 250 ps lead in this estimate. Hung on a
third-level node it arrives at 725 ps, and a chain can delay a leaf but not
advance it. The flow does not report how many chain stages each leaf and
partition pin received.

Clock edits on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage balances on placement estimates. On the routed trunk of t21 the
partitions' clock pins arrived 496 to 620 ps late at SS, 125 ps apart with the
east half earliest, where the tree stage had estimated them 66 ps apart, and the
partitions' registers stood up to 140 ps before the top's reference register. The
samples run from the top's south pins straight into the partitions, 400 ps (the
specification's input delay) after that register, so they missed setup into the
earliest copies by up to 68 ps. The ECO (``flow/top/eco.tcl`` with
``flow/top/clock_eco.tcl``) therefore edits the clock on the extracted layout,
after its setup repair and before its hold repair:

* Each partition's clock pin gets BUFx2 stages ahead of its trunk buffer until its
  inputs reach ``TOP_ECO_PARTITION_CLOCK_SETUP`` (15 ps) of setup slack at SS,
  while setup out of it keeps 15 ps. A stage gives about 16 ps at SS and takes
  about 10 ps of hold at FF from every input, which the hold repair pads back at
  about 1.6 times that in setup at SS. Each input pin is therefore judged on its own:
  its setup after the stages, less 1.6 times the hold that it would then lack
  against its repair margin (``TOP_ECO_SAMPLE_HOLD_MARGIN``, 0 ps, on the samples,
  ``TOP_ECO_HOLD_MARGIN``, 10 ps, on the other inputs). The pins with the least
  setup and the least hold are mostly different ones: on t21's route the version
  that compared the two worst figures gave ``u_chan1`` no stage (setup +6.2 ps,
  hold -4.6 ps), and its routed samples then missed setup by up to 8.2 ps with
  41 ps of hold to spare (trial of 9877039 on t23's layout); judged by pin, it took
  three stages and a margin of +21.0 ps (trial e1).
* Each record leaf (``clk_core_portN``) whose earliest register lies more than
  ``TOP_ECO_PORT_SKEW_BAR`` (30 ps) before the mean register arrival at SS gets
  stages ahead of it, while its latest register stays within the same bar after the
  mean. Sign-off's limit is 44.4 ps, and t21 had one leaf's 64 registers 49.1 ps early.
* A clock buffer whose input slew exceeds ``TOP_ECO_CLOCK_INPUT_SLEW`` (200 ps) at SS
  gets a buffer halfway along its input wire, and then stages ahead of its input until
  its output is back within 8 ps of its arrival before the cut. The tree builder
  clones a leaf buffer whose registers lie in two places (``cloneClockGaters`` in
  OpenROAD's tree builder; no option turns it off), and leaves the clone's input on
  the trunk: in t21 the clone of the broadcast leaf that clocks the BIST command
  stage stood 291 um from its trunk buffer and read 485 ps at SS. Without the stages
  the shorter wire made those registers 173 ps earlier, and the BIST command's scan
  links into the self-test's error registers missed hold by 115 ps.

* The threshold stage checks these edits again on the extraction of the routed ECO,
  before its swaps. The ECO times the stages ahead of the cut clone, and those ahead
  of any partition clock buffer on the same trunk net, on the placement estimate of
  that long wire. On t21's route it put the broadcast clone at 760.7 ps at SS, and
  the extraction read 930.9 ps against 767.3 ps before the cut, with setup from the
  BIST command registers under it into ``u_chan0`` at -112.3 ps (trial e1). On t26's
  route the samples into ``u_chan1``, whose clock buffer hangs on that net, read
  -27.3 ps of hold at FF where the ECO had read +6.0 ps (t27). So a clone that
  arrives more than 8 ps late loses the stage next to it, one at a time, and a
  partition whose samples miss their hold margin loses a stage while its inputs keep
  15 ps of setup after it. In t30 eight stages came out ahead of the clone and two
  ahead of ``u_chan1``.

Between its edits the ECO and threshold stages time the layout on the extraction,
read again, with placement estimates for the nets that they create or change. Read
whole, the file gives a changed net its old RC network, in which a new load pin has
no node and sees no wire. After one stage went in ahead of ``clk_core_u_chan1`` on
t21's route, setup into that partition read 41.6 ps less and out of it 44.2 ps more,
as if its clock had come 42 ps earlier where a stage adds about 16 ps, and the ECO's
log of t23 warned of such pins over 1,000 times (STA-1651).
``flow/top/extraction.tcl`` leaves the nets whose connections differ from the
extracted layout's out of the file it reads (``flow/top/spef_except.py``), so that
their estimates stand, except a net that traded one load pin for the same pin of a
cell within 20 um, a stage beside a clock buffer or the buffer again when the stage
comes out: that net keeps its routed network, with the new pin on the old node.

The ECO's report lists every stage it added and the slacks before and after; the
threshold stage's report lists the kept clocks.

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

Sign-off reads these views, and so does the top's final report. The stages from
placement to the ECO read budget views made from them (next section). Timed with
them on the
release 1.0 top, the paths into the partitions read 7 to 29 ps less setup at SS
than flat timing, and up to 4 ps more hold at FF. The top's repairs therefore add
5 ps of hold uncertainty on paths captured in a partition and nothing for setup,
where release 1.0 added 16 and 60 ps to run-time copies of views that had neither
the derates nor a limit. Paths out of the partitions read about 9.5 ps more hold
at FF through the views than flat, because the clock-to-output arcs carry no
early derate. The partition's output budgets ask it to hold its registered
outputs 55 to 95 ps after its edge, which leaves flat timing that margin.

.. list-table:: Clock tree paths in the views of run p11 (rise, ps, no derate)
   :header-rows: 1

   * - Clock pin
     - SS min / max
     - TT min / max
     - FF min / max
   * - ``clk_core``
     - 148.1 / 259.3
     - 117.4 / 204.4
     - 99.1 / 173.5
   * - ``clk_ring``
     - 97.5 / 116.8
     - 74.7 / 89.9
     - 61.4 / 74.6

Budget views
~~~~~~~~~~~~

A top timed against the partition's own arcs repairs only what the partition
needs today, and can deliver outside the budgets that the partition is signed off
against wherever the partition has room. Run t35 did so on five groups, among them
the ring reset into ``u_chan7`` at 359.9 ps against 260, on a path with 3 ns of
slack through the views. The stages therefore time the partition pins against the
budgets. ``flow/top/budget_view.py`` copies each view and gives every budget group's
arcs the stricter of the partition's own figure and the budget's:

* an input's setup arc at SS, T - u - L - max - c, and its hold arc at FF,
  L + min - u - c, where L is the latency from the clock pin to the partition's
  reference register (late at SS, early at FF), u the clock uncertainty, which the
  top's check subtracts again, and c the group's credit (below)
* every entry of an output's clock-to-output tables at least L + T - u - max at SS
  and at most L + u - min at FF, whatever the load, because the budget check reads
  what the top needs at the pin. Tables shifted to the budget at the partition's
  own 5 fF load read 30 to 60 ps beyond the check at SS on the top's longer output
  wires (run t35), and left the ECO no room to delay the far partitions' clocks in
  run t38.

L comes from a session a corner on the routed partition with its own extraction
(``flow/top/budgets.tcl``, the same figures that ``make budgets`` reads).

The budget check counts an input from the clock pin's late arrival at SS and its
early one at FF. The top's setup check reads the pin's early arrival and its hold
check the late one, less the clock path that launch and capture share, so through
plain budget arcs the stages would see every input group tighter than the check
does. A sample is launched from a port and shares no clock path with the pin, so
it reads the whole spread of the pin's arrival, 66 to 69 ps at SS on run t35. Each
input group gets a credit on its arcs for this (``TOP_BUDGET_CREDIT_SLOW`` and
``_FAST`` in ``flow/top.mk``): the least over the eight copies of the budget
check's margin less the slack through the views on t35, less 3 ps.

.. list-table:: Credits on the budget arcs (ps), from run t35
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - samples
     - 63
     - 40
   * - ``bc_phase``, ``bc_freq``, ``bc_dev``, ``bc_delay``
     - 3
     - 2
   * - ``bc_restart``
     - 3
     - 0
   * - ``bist_cmd``
     - 5
     - 2
   * - ``rst_core_sync_n``
     - 2
     - 0
   * - ``rst_ring_sync_n``, ``ring_in``
     - 23
     - 11

The samples' hold at FF is bound by the partition's own arcs, which read 37 to 48 ps
more than the budget there, so their credit at FF does not act. ``ring_out`` keeps
its own arcs, because the ring runs from one partition to the next and the budget
check reads ``ring_in`` with the upstream partition's own arc. A first run with the
samples' credit alone (t36) padded ``ring_in`` with 101 hold buffers at the global
route, against a budget window of 260 ps.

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
   * - partition, ``clk_core`` mean, run p11
     - 294.0
     - 213.4
     - 170.6
   * - partition, ``clk_ring`` mean, run p11
     - 152.0
     - 108.1
     - 83.9
   * - top, ``clk_core`` mean, run t21
     - 817.5
     - 627.7
     - 517.0
   * - top, ``clk_ring`` mean, run t21
     - 952.0
     - 745.4
     - 623.0
   * - top broadcast copy ``side[0]``, run t21
     - 823.3 to 854.6
     - 638.2 to 656.7
     - 530.1 to 541.6
   * - top broadcast copy ``side[1]``, run t21
     - 780.4 to 794.1
     - 594.4 to 608.3
     - 485.8 to 499.4
   * - top BIST command (``bist_cmd``, broadcast leaf), run t21
     - 713.3 to 714.8
     - 585.2 to 586.8
     - 509.0 to 510.8
   * - top records (``tie_data``, ``tie_valid``), run t21
     - 768.4 to 842.7
     - 584.9 to 646.0
     - 477.6 to 531.4

The two levels' means do not add up directly. The partition's means count from
the input of its BUFx2 model, and sign-off reads neither the top's arrivals at the
partitions' clock pins nor the partitions' registers in place. ``make budgets``
joins them for each copy (section The frame).

Budget table
------------

The partition's constraints (``flow/sdc/cdr_channel.func.sdc`` and ``.bist.sdc``,
which differ only in their comments) set the partition's budgets, and
``signoff/cdr_channel.toml`` holds the same figures as ``[[timing.port]]`` entries,
to which sign-off holds the constraints. The flow's stages read
``flow/sdc/cdr_channel.impl.sdc``, the functional constraints with three output
budgets at the tighter figures of run p11 (``edge_out`` 270, ``tie_rec`` 100 and
``bist_err`` 445 ps) and the ring reset's maximum at 200 ps. The layout of p11 was
closed against those, and a run against the looser figures (trial p12) placed
differently from its first stage on and ended at -6.8 ps of setup at SS in its own
final report. A layout that meets the tighter figures meets the looser ones, so
sign-off holds the partition to the budgets and the implementation keeps the
margin. The core reset's minimum is the budget itself (20 ps), because p11's
40 ps was the looser figure for hold: built against it, p20 missed hold by 0.4 ps
at SS from ``rst_core_sync_n`` to ``dl_ren_reg`` at sign-off. The top's own port budgets are the
specification's (``signoff/groyne_cdr.limits.toml``), except the 1.6 ns on
``scan_out`` outside shift, which ``signoff/groyne_cdr.toml`` adds.

Each partition budget is derived from what the routed top of release 1.0 (run
t20) delivered at the partition's pins, or needed from them, counted in the
partition's own frame, with a margin left to the top (Port budgets measured in the
partition's own frame, and derived anew). ``make budgets`` checks the release's top
against them in all eight copies, at SS for the maximum and at FF for the minimum.
Its margin is the budget less the worst delivery over the eight copies (the
worst copy is named where it misses), and the partition's slack is its own
sign-off's worst path through that group. For the top's own ports the table gives
the top's sign-off slack instead. The check failed on five groups in the release
candidate of t21 (section Figures). Both levels' figures are setup at SS and hold
at FF in the functional mode, and the bist mode gives the same figures.

The three output budgets changed since (``edge_out``, ``tie_rec``, ``bist_err``)
and the ring reset's maximum, since raised from 200 to 260 ps after trial t29
delivered 205.4 ps at ``u_chan7``, are met by the partition's layout, which
was built against the former figures (``flow/sdc/cdr_channel.impl.sdc``). The
figures below are from the release run of 044b517: ``make budgets`` on the top t33
against the partition p19, and the top's own ports from t33's sign-off. Every
partition pin group passes at both ends in all eight copies, the least margins
+2.4 ps on the samples' maximum and +6.9 ps on ``ring_out``'s minimum, both at
``u_chan1``. The partition's slack is its own session's worst pin of the group
against the budget (run record "Release run of 044b517"). Trial t30 read the same
figures. On release 1.2 the check fails on five groups of top t35 against partition
p22 (the samples' and ``bc_freq``'s maximum, both resets' maximum and ``bist_err``'s
minimum), which ``signoff/pending`` lists with their figures; flat timing passes
every path across those pins.

.. list-table:: Budgets and both levels against them (ps; release run of 044b517, top t33 and partition p19)
   :header-rows: 1
   :widths: 22 10 10 26 16 16

   * - Ports
     - Direction, clock
     - Max / min
     - Derivation
     - Top: margin, setup / hold
     - Partition: slack, setup / hold
   * - ``smp_data``, ``smp_valid``
     - in, clk_core
     - 520 / -30
     - t20's 586 / 35 less the top's own hold padding; the partition pads instead
     - +2.4 (``u_chan1``) / +33.7
     - +15.8 / +13.1
   * - ``bc_phase``, ``bc_freq``, ``bc_dev``, ``bc_delay``
     - in, clk_core
     - 500 / 30
     - t20's 626 / 76 with the copies in the middle; over their halves about 150 ps earlier at the ends
     - +59.6 (``bc_freq``, ``u_chan0``) / +18.2
     - +68.5 / +40.4
   * - ``bist_cmd``
     - in, clk_core
     - 580 / 0
     - t20's 585 / 9.4, the stage now over the middle of the row
     - +35.0 / +65.1
     - +12.9 / +13.7
   * - ``rst_core_sync_n``
     - in, clk_core
     - 275 / 20
     - t20's 254 / 64 with 20 ps; the minimum from t21's 39.5 at ``u_chan1`` less room for the ECO's clock delays (section Clock edits on the routed top)
     - +80.0 / +20.9
     - +30.9 / +24.7
   * - ``rst_ring_sync_n``
     - in, clk_ring
     - 260 / 35
     - t29's 205.4 at ``u_chan7`` with about 50 ps (t20's 155 with 45 ps before); minimum t20's 56
     - +54.6 / +28.7
     - +3304.4 / +75.3
   * - ``ring_in``, ``ring_in_frame``
     - in, clk_ring
     - 300 / 40
     - t20's 249 / 63 with about 50 ps
     - +35.9 / +22.4
     - +2799.8 / +74.7
   * - ``edge_out``
     - out, clk_core
     - 380 / -75
     - t21's need 230 at ``u_chan7`` and the 96 ps of clock delay ahead of that copy's pin, with about 50 ps; minimum t20's -62 with 10 ps
     - +42.5 / +19.8
     - +201.6 / +16.8
   * - ``tie_rec``
     - out, clk_core
     - 180 / -85
     - t21's need 85 at ``u_chan1`` and up to 96 ps of clock delay ahead of a copy's pin, minimum t20's -73 with 10 ps
     - +99.4 / +20.7
     - +334.0 / +21.0
   * - ``tie_rec_valid``
     - out, clk_core
     - 690 / -45
     - t20's need 677 / -32 with 13 and 10 ps
     - +122.1 / +40.8
     - +15.5 / +22.6
   * - ``bist_err``
     - out, clk_core
     - 480 / -80
     - t21's need 334 at ``u_chan7`` and the 96 ps of clock delay, with about 50 ps; minimum t20's -69 with 10 ps
     - +53.4 / +15.9
     - +107.0 / +16.1
   * - ``ring_out``, ``ring_out_frame``
     - out, clk_ring
     - 2450 / 0
     - t20's need 2384 / 25 with about 50 ps
     - +71.3 / +6.9 (``u_chan1``)
     - +1313.9 / +66.2
   * - ``scan_out`` outside shift
     - out, clk_ring
     - 2350 / 0
     - t20's need 2295 / 18 with about 50 ps
     - +36.5 / +8.8
     - +1433.0 / +72.0
   * - every partition pin in shift
     - both, both clocks
     - 5000 / 0
     - the tester's 4 ns and up to 1 ns across the top
     - not checked
     - +518.3 / +7.7
   * - top ``smp_*``
     - in, clk_core
     - 400 / 0
     - specification (the demultiplexer is adjacent)
     - slack +5.8 / +6.9, through the views
     - 
   * - top ``tie_*``
     - out, clk_core
     - 445 / 0
     - specification (the memory controller sits across the die)
     - slack +235.5 / +20.3
     - 
   * - top ``ring_*``, ``bist_done``, ``bist_fail``, ``scan_out``
     - both, clk_ring
     - 1600 / 0
     - specification (the control processor's ring), ``scan_out`` in ``signoff/groyne_cdr.toml``
     - slack in +1353.3 / +29.5, out +1400.1 / +407.6, ``scan_out`` +1489.5 / +51.4, ``bist_done`` and ``bist_fail`` +2230.8 / +52.0
     - 
   * - top ``rst_core_n``, ``rst_ring_n``
     - in, none
     - 888.89 into the synchronizer
     - asynchronous, bounded to a core period
     - slack +818.2
     - 
   * - top, every port in shift
     - both, both clocks
     - 4000 / 0
     - tester timing at 10 ns
     - not listed here
     - 

Setup is read at SS and hold at FF, from sign-off's list of timed endpoints at
each level (``build/signoff/LEVEL/timing/func/CORNER/sta.tsv``), which gives the
worst path into every endpoint, grouped by the port or partition pin at which
that path starts or ends.

The frame
~~~~~~~~~

A partition's budgets count from its reference register, the register that
``at_mean_arrival`` picks at the mean of its register clock arrivals. OpenSTA
counts a ``-reference_pin`` delay from that register's late arrival in max checks
and its early arrival in min checks. ``make budgets`` therefore takes, for each
copy, the late (SS) or early (FF) arrival at its clock pin in the top's timing, adds
the latency from the partition's clock port to its reference register in the
partition's own session, and takes off that session's arrival at the clock port,
which is the BUFx2 that models the top's driver (about 62 ps at SS) and which the
top's pin arrival already holds. An input budget of 500 ps therefore means that the
data reaches the pin at most 500 ps after the partition's reference register sees
the launching edge. For an output, the top's need is the frame plus the period, less
the partition's 27 ps setup uncertainty and the top's required time at the pin, and
its hold need is the frame plus 8 ps less the top's earliest required time.

Samples
~~~~~~~

The top's budget at its south pins is 400 ps. Each sample pin of the top sits
right under the partition pin it feeds, behind the top's input buffer, so the top
adds little more than that buffer and the difference between its own reference and
the partition's. The partition pads the samples' hold inside, where it has room,
and the minimum of -30 ps lets it. With a positive minimum the top has to pad them
in its 4.32 um band under the row, which in trial t21a took over 2,000 hold buffers
that did not route.

Broadcast and BIST command
~~~~~~~~~~~~~~~~~~~~~~~~~~

P, F, d and D leave the top's first broadcast stage and reach every partition's
pin registers in the next cycle, and the BIST command follows the same two
stages (groyne-cdr specification, sections Phase broadcast and Built-in
self-test). The top's stage of the broadcast has two copies (``side[0]`` and
``side[1]`` in ``rtl/phase_bcast.sv``). The first feeds partitions 0 to 3 and
the second partitions 4 to 7. Both are loaded from the same source in the same
cycle, so all eight partitions see the same values in the same cycle, and the
loop keeps its 11 register stages from every partition to every partition.
Synthesis keeps the two copies apart (``flow/synth.tcl``, with the partitions as
black boxes), since it would otherwise merge equal registers into one.
``flow/top/place.tcl`` holds each copy over the middle of its four partitions and
the BIST command's single stage over the middle of the row, so each reaches its
farthest partition over about 170 um and 450 um of wire. The BIST command's
registers also stand on the broadcast leaf, clocked ahead of the rest (section Top
clock tree), so its minimum is 0 ps rather than the broadcast's 30 ps.

Records, edge stream and BIST errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``edge_out``, ``tie_rec`` and ``bist_err`` leave partition registers on the north
edge and are taken by top registers above it, clocked from one leaf over each
partition (section Top clock tree). Those leaves run late against the partition's
reference, so the top needs the partition's outputs to hold 62 to 73 ps after the
partition's own edge, and the minimums are negative. ``tie_rec_valid`` feeds the
top's merged valid, whose register stands at the middle of the row, so the top
needs most of the period for it.

Resets, ring and scan
~~~~~~~~~~~~~~~~~~~~~

``rst_core_sync_n`` comes from the last stage of the top's reset tree, one register
for each partition, right above it. A ring hop joins two partitions across a
channel 8.64 um wide, ``ring_out`` on the east edge and ``ring_in`` on the west, both
at y = 187.9 to 189.4 um, and ``rst_ring_sync_n`` comes from the top's ring reset
tree. These groups have most of a 4 ns period, so their budgets leave 50 ps to the
top rather than 20. Outside shift each ``scan_out`` shows the last flop of its chain,
a ``clk_ring`` flop, which runs to the top's west pins.

In shift every pin gets 5 ns of the 10 ns period: the tester's 4 ns at the top's
west pins and up to 1 ns across the top, whose farthest partition scan pins lie
about 880 um from the west edge. ``test_mode`` and ``scan_en`` are static and have
no budget. Every partition input, clock pins included, is driven by a BUFx2 and every
output loads 5 fF. ``test_mode`` and ``scan_en`` are held by case analysis (0 in func
and bist, 1 in shift), ``scan_in`` is held at 0 outside shift, and both resets are
held inactive in shift.

The top's ``rst_core_n`` and ``rst_ring_n`` are asynchronous. Each is bounded to one
``clk_core`` period (888.89 ps, ignoring clock latency) into its two-flop
synchronizer, with no hold check. In shift the tester drives ``clk_core`` and
``clk_ring`` from one 100 MHz clock in phase, and the shift constraints time the two
clocks together.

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

The release candidate (p11, t21) does not meet every budget. ``make budgets``
failed on five groups:

.. list-table:: Budget misses in the release candidate (ps, partition frame)
   :header-rows: 1

   * - Group and end
     - Worst delivery or need
     - Budget
     - Copies that miss
   * - samples, max at SS
     - 574.9
     - 520
     - ``u_chan0``, 1, 4, 5, 6, 7
   * - BIST command, max at SS
     - 622.0
     - 580
     - ``u_chan7``
   * - ``bc_freq``, max at SS
     - 504.8
     - 500
     - ``u_chan0``, ``u_chan4``
   * - ``rst_core_sync_n``, min at FF
     - 39.5
     - 40
     - ``u_chan1``
   * - ``bist_err``, min at FF
     - -117.8
     - -80
     - ``u_chan4``

The samples miss end to end as well. Sign-off of t21 reads setup -68.0 ps at SS
from ``smp_data[1015]`` into ``u_chan7/smp_data[119]`` through the views (452
endpoints), and flat timing, which has no view in the path, -52.4 ps into
``u_chan7/blk_data[119]_reg`` (292 endpoints). The top's path is the port and one
SLVT input buffer. The rest of the samples' delivery is the top's reference
register, which the tree puts later than the partitions' own: in t20 the top's own
hold buffers took most of what the budget had assumed, and without them the
samples still arrive 55 ps after the 520 ps that the budget allowed. The BIST
command's stage, held over the middle of the row, still reaches ``u_chan7`` 42 ps
late. The other three misses are under 38 ps. In every other mode and corner flat
timing meets (hold +5.6 ps at FF inside a partition).

The top's IR figure from sign-off comes from a solver that gives each partition
one entry node at its centre, on M1 and joined to its M6 pins by a single via
stack, so the whole partition current enters there (4.09% on VDD and 4.21% on VSS
in t21). ``scripts/ir_spread.py`` runs the same solver on t21 with the current fed
along the pins in pieces of 4.32 um, and reads 1.44% on VDD and 2.30% on VSS. With
the partition's own share the spread figure on VSS adds to about 2.75%, within the
specification's 3%.
