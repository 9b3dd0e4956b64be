Integration notes
=================

groyne-cdr is delivered as one hard macro, ``groyne_cdr``, that contains its
eight ``cdr_channel`` partitions. The section Sign-off gives the figures of
release 1.2, partition run p22 and top run t35 (Release run of release 1.2). The
other figures here come from release 1.1, partition run p19 and top run t33
(Release run of 044b517), and were not measured again on release 1.2, whose
partitions gained one input (``bc_restart``, on the north edge beside the
broadcast). The partition is signed off and the top is not.

Pins and edges
--------------

The macro is 964.66 x 233.28 um. Its signal pins lie on three edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``smp_data[1023:0]`` and ``smp_valid[7:0]`` in the digitizer's channel
       order, channel 0 at the west end, each channel's 129 pins right under
       its own partition
   * - North
     - ``tie_data[511:0]``, each bit right over its partition's record pin,
       ``tie_valid`` at the middle of the row (x = 455.77 um), and ``clk_core``
       at x = 907.60 um beside the keep-out
   * - West
     - ``ring_*``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,
       ``scan_in[33:0]``, ``scan_out[33:0]``, ``scan_en``, ``test_mode``,
       ``bist_done``, ``bist_fail``, within the height of the logic strip
       (y = 203.04 to 231.28 um)

The partitions stand in one row along the south edge at a pitch of 112.32 um,
with 8.64 um channels, and the top's logic fills a 30.24 um strip along the
north edge (Floorplan and clocking, section Top).

Keep-out
--------

The northeast corner holds the sampling PLL's keep-out, from (909.63, 178.20) to
the die corner (964.66, 233.28), 55.03 x 55.08 um. Every routing and cut layer
carries an obstruction there, with a placement blockage, no rows, no supply and
no pins, and the bump model leaves out every bump whose pad would reach into it.
The PLL drives ``clk_core`` into the pin 2 um west of the keep-out.
``scripts/targets.py`` checks that the corner of the final database is free of
cells, rows, pins, supply and wires.

Clocking
--------

``clk_core`` runs at 1.125 GHz in function and BIST and ``clk_ring`` at 250 MHz,
asynchronous to it. In scan shift the tester drives both from one 100 MHz clock,
in phase. ``clk_core`` enters on the north edge beside the keep-out and
``clk_ring`` on the west edge at y = 211.79 um. The top distributes each clock
through a trunk along the strip to every partition's clock pin and to its own
registers (Port budgets, section Clocks and latency).

Port budgets count from the mean clock arrival over the top's registers. The
digitizer's demultiplexer, the memory controller and the ring's master should
therefore be clocked so that their edges arrive at that mean. The constraints
model each clock's driver as a BUFx2, and the arrivals count from an ideal edge
at its input.

.. list-table:: Mean clock arrival over the top's registers, sign-off of run t33 (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 848.9
     - 657.3
     - 544.5
   * - ``clk_ring``
     - 942.8
     - 738.1
     - 617.0

Sign-off also holds the registers on port paths within 5% of the period of the
mean. In run t33 the 513 ``clk_core`` port registers keep within 27.5 ps of it
at SS (``tie_data[364]`` earliest), 25.0 ps at TT and 23.6 ps at FF, against
44.4 ps, because the record registers are clocked from one leaf over each
partition and the ECO delays the early leaves. The 190 ``clk_ring`` port
registers keep within 72.8 ps at SS, against the ring's 200 ps.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the pins and active low.
Each passes a two-flop synchronizer on its own clock and then two register
stages to the partitions, so a change reaches every partition's reset pin four
edges of its clock after the top's pin changes, in the same cycle in all eight.
Assertion is synchronous as well, so each clock must run while its reset is
held. What each reset clears and keeps is given in groyne-cdr specification,
section Clocks and resets.

No order is required between the two. Either can be asserted alone. After a
core reset every ring node sends its configuration to the core again, and after
a ring reset every node sends its reset values. The bench, which is the only
sequence simulated, starts both clocks, holds both resets low for six
``clk_ring`` periods, releases ``rst_ring_n`` and then ``rst_core_n`` 2.3 ns later,
and in its runs holds a core reset alone for 12 to 50 ``clk_core`` cycles.
Shorter pulses were not simulated.

After the release, read ``STATUS`` of each node until it shows the core out of
reset and configured before sending commands, which are refused until then. A
fetch is refused only while the core is in reset. ``ring_out`` carries the
nodes' power-up state until the ring reset has reached them, four ``clk_ring``
edges after its release, and means nothing before that.

``test_mode``, ``scan_en`` and ``scan_in[33:0]`` must be held low in function and
BIST, because the constraints of both modes assume them at 0.

Power
-----

The top's grid has straps on M8 and M9 only. M9 straps stand in VSS and VDD
pairs every 12.5 um, and the integration is assumed to feed each rail from bumps
50 um apart in both directions, each taken as its pad's area (16 um) on the M9
straps. VSS bumps sit on the VSS straps at x = 10.76 um plus multiples of 50 um
and y = 25 um plus multiples of 50 um, VDD bumps on the VDD straps 27.5 um east
of them and 25 um higher. Bumps whose pad would reach into the keep-out are
left out, which leaves 78 VSS and 75 VDD bumps (Port budgets, section Static
IR drop). ``flow/top/pdn.tcl`` writes this model, and the committed copy
is ``signoff/groyne_cdr.power.toml``.

Of the 3% static drop allowed per rail, 2.5% is the top's and 0.5% the
partitions'. The partition's share is measured from its M6 supply pins, the
top's from the bumps with each partition's current drawn through those pins.

.. list-table:: Power on the workload at TT (estimates)
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - one partition
     - 70.79 mW
     - p19
   * - top, whole macro
     - 578.4 mW, of which 566.3 mW in the eight partitions (about 0.83 A at
       0.7 V)
     - t33

These are estimates. The activity comes from a simulation without cell delays,
so glitch power is left out, and the SRAMs' power comes only from their
typical-only views and the assumption of 3 mW for each 256 x 128 capture buffer
and 1.5 mW for every other macro.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (from the mean clock arrival)
     - Reason
     - Run t33, setup / hold
   * - ``smp_*``
     - input delay 400 ps, hold 0 ps
     - the demultiplexer is adjacent
     - +5.8 / +6.9 ps
   * - ``tie_*``
     - output delay 445 ps, hold 0 ps
     - the memory controller sits across the die
     - +235.5 / +20.3 ps
   * - ``ring_*``
     - 1.6 ns on ``clk_ring``
     - the control processor's register ring
     - in +1353.3 / +29.5 ps, out +1400.1 / +407.6 ps
   * - ``bist_done``, ``bist_fail``
     - 1.6 ns on ``clk_ring``
     - registered on ``clk_ring`` like the ring
     - +2230.8 / +52.0 ps
   * - ``scan_out`` outside shift
     - 1.6 ns on ``clk_ring``
     - each shows a ring-domain flop
     - +1489.5 / +51.4 ps
   * - ``rst_core_n``, ``rst_ring_n``
     - one ``clk_core`` period into the synchronizer
     - asynchronous
     - +818.2 ps
   * - every port in scan shift
     - 4 ns at 10 ns
     - tester timing
     - ``scan_in`` +4884.3 / +11.5 ps, ``scan_out`` +4991.2 / +119.2 ps

Setup is read at SS and hold at FF, in the functional mode, from sign-off's
list of timed endpoints. The samples are timed through to the partitions' pin
registers, and their worst setup path ends in ``u_chan5``. The partitions' own
budgets are derived from the top floorplan in Port budgets, which also gives
the figures at every partition pin.

Test access
-----------

Scan uses 34 chains shifted together, four in each partition and two at the
top, 1,301 to 1,353 flops long, with SRAMs bypassed by their collars while
``test_mode`` is high. Memory BIST is started over the register ring (top
register ``BIST_CTRL``), runs 10,273 ``clk_core`` cycles and reports on
``bist_done`` and ``bist_fail``. The eight partition signatures are readable
over the ring, and each equals 0xB1BA1967 on good macros. The chains, the BIST
and the tester's procedures are in the Test description. No scan patterns
exist yet.

Sign-off
--------

The figures here are from release 1.2 (runs p22 and t35).

The partition is signed off. The sign-off of run p22 ends SIGNOFF PASS, with
28 checks passed and the rest not applicable. Its IR drop meets the share of
0.5% (0.461% on VDD and 0.433% on VSS), and its timing meets every mode and
corner (setup +11.2 ps at SS, hold +6.5 ps at FF).

The top is not signed off. Its sign-off misses setup by 25.1 ps at SS in func
and bist, on the phase detector's sum, and keeps the IR share's ``tool:`` row.
The open items stand with their figures in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State in run t35
   * - top setup
     - -25.1 ps at SS in func and bist, 23 of 7,356 endpoints
       (``u_phase_detect.error_sum_q[2][8]`` to ``sum_q[25]``)
   * - top IR drop
     - 4.10% on VDD at ``u_chan4`` and 4.22% on VSS at ``u_chan2`` against
       2.5%, with each partition's whole current entering at one node at its
       centre, a limit of the sign-off tool's solver. With the current spread
       along the pins, 1.45% on VDD and 2.50% on VSS, which passes at the limit
       (``scripts/ir_spread.py``).
   * - port budgets
     - t35 delivers outside five of the partition's budgets (``make budgets``)

Sign-off's DRC runs the platform's deck on windows of the die (on a die of over 36
windows of 10 um, 36 of them or a fifth, whichever is more) and the project's
line-end deck (``signoff/decks/short_edges.drc``) over the whole layout. ``make
drc-full`` runs the platform's metal and via rules in windows over the whole layout
of each level. The GDS's M3 supply pads are 37 nm tall, while the database and the
DEF keep them as routed (28 to 34 nm), so a GDS written from the DEF elsewhere must
grow them the same way (``flow/stream.py``). The figures of runs p23 and t42 are in
the README and in the run record "Whole-layout DRC: the clock pin, M3 supply pads
and the line-end rules". Release 1.2's sign-offs judged DRC in windows alone, and
neither level of main is signed off: both keep the M1 line-end rows open.

Flat timing, a project check, misses setup by 25.1 ps at SS in func and bist on
the same sum paths and passes every path across the partition pins, with hold
+6.5 ps at FF; shift passes with setup +811.5 ps and hold +6.5 ps (run t35).
Sign-off does not judge flat timing, the partition's Liberty views against its
layout, or whether the two levels' budgets match. The budget check, another
project check, finds five partition pin groups outside their budgets on t35 (Port
budgets, section Budget table, gives release 1.1's figures). The SRAMs are
the platform's fakeram macros, with typical-only timing views that the
constraints widen by a 10% derate, so every timing figure at or inside a
partition that passes through a macro is an estimate, as is every power and IR
figure.
