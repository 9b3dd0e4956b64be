Test description
================

groyne-cdr is tested in two ways. Every flip-flop of both levels is a scan flop
on one of 34 chains, and the SRAMs, which scan cannot reach, are tested at speed
by a March C- memory BIST that is started and read over the register ring. In
scan the SRAM collars bypass their macros, so the logic on both sides of every
macro is controllable and observable. The figures below come from the release
run, partition run p7 and top run t20, and from their sign-off runs and project
checks (Release run of 032d70b), unless a section names another source.

Scan
----

Chains
~~~~~~

Scan is inserted on the placed netlist of each level by ``flow/scan.tcl``, with
the level's chain order in ``flow/scan_order.tcl`` for the partition and
``flow/top/scan_order.tcl`` for the top. Every DFFHQN is replaced by its
SDFH twin under the same name, with SE on ``scan_en``, and the chains are
stitched by location. Each chain takes the ``clk_core`` flops first, then one
lock-up latch, then the ``clk_ring`` flops, and ends at its ``scan_out``.

.. list-table:: Chains (scan stage of runs p7 and t20)
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
     - ``clk_core`` + ``clk_ring``
   * - partition c, chain 0
     - ``scan_in[4c]``, ``scan_out[4c]``
     - 1,302
     - 1,193 + 109
   * - partition c, chain 1
     - ``scan_in[4c + 1]``, ``scan_out[4c + 1]``
     - 1,302
     - 1,194 + 108
   * - partition c, chain 2
     - ``scan_in[4c + 2]``, ``scan_out[4c + 2]``
     - 1,302
     - 1,193 + 109
   * - partition c, chain 3
     - ``scan_in[4c + 3]``, ``scan_out[4c + 3]``
     - 1,301
     - 1,193 + 108
   * - top, chain 0
     - ``scan_in[32]``, ``scan_out[32]``
     - 1,353
     - 1,194 + 159
   * - top, chain 1
     - ``scan_in[33]``, ``scan_out[33]``
     - 1,352
     - 1,194 + 158

The 34 chains hold 44,361 flops, 5,207 in each partition and 2,705 at the top.
The longest has 1,353 and the shortest 1,301, a ratio of 1.040 against the
specification's 10%. The counts come from each level's chain list, and the
chain check (``scripts/chains.py``) confirms them on the final databases of p7
and t20. A partition's chains run straight from the top's west pins
to the partition's scan pins on its north edge and back, with no top flop
between them.

SDFH has only a QN output, so each flop inverts the bit it shifts on. A chain
with an even number of flops shifts out upright and one with an odd number
inverted. Chain 3 of every partition (``scan_out[4c + 3]``, 1,301 flops) and the
top's chain 32 (``scan_out[32]``, 1,353 flops) give their patterns back
inverted, and the other 25 chains upright.

Inside the partition each chain takes a quarter of the ``clk_core`` flops,
sliced west to east and snaked south in 2.16 um bands, and its quarter of the
``clk_ring`` flops, snaked back north to its ``scan_out`` pin. At the top each
chain takes half of the strip's ``clk_core`` flops by height, runs east through
one half of its band and back west through the other in 4.32 um columns, then
crosses its latch into its half of the ``clk_ring`` flops. Most of those sit
with the ring node at the west pins, but the ring reset tree's last stages sit
over their partitions, and chain 32 ends on ``rst_ring_sync_n[7]`` over
``u_chan7``, at the far end of the row from its port (Top scan chains and
shift constraints).

The first stage of every two-flop synchronizer stays right ahead of its second
stage, so no chain ends on a first stage and a first stage feeds nothing new.
The partition keeps 7 such pairs and the top 11.

Lock-up latches
~~~~~~~~~~~~~~~

Each chain crosses from ``clk_core`` to ``clk_ring`` through one DLLx1 latch
clocked by ``clk_core`` (``scan_lockup0`` to ``scan_lockup3`` in a partition,
``scan_lockup32`` and ``scan_lockup33`` at the top). The latch holds the last
``clk_core`` bit through the high half of the clock, so the first ``clk_ring``
flop takes the right bit whichever tree arrives first, by up to half a period.
This matters at the top, where ``clk_ring`` reaches its registers later than
``clk_core`` (935.3 ps against 807.0 ps mean at SS, run t20).

Test controls
~~~~~~~~~~~~~

``scan_en`` drives the SE pin of every scan flop and nothing else. ``test_mode``
switches every SRAM collar to its bypass and nothing else. Both are static
through a test: the constraints hold them by case analysis in each mode, so
their own paths are not timed.

Every flip-flop has a synchronous reset or none, since the kit's scan flop has
no reset pin. The reset synchronizers and the top's reset tree are scan flops
on the top's chains, so in capture the partitions' ``rst_core_sync_n`` and
``rst_ring_sync_n`` carry whatever was shifted into the tree's last stage.

The design has no clock gates. Synthesis excludes the kit's ICG cells
(``DONT_USE`` in ``flow/config.mk``) and neither final netlist contains one, so
there is no clock-gate test enable to drive.

SRAM bypass
~~~~~~~~~~~

Each macro sits in a collar (``rtl/mem_collar_1rw.sv`` for the capture buffers
and the edge-time buffer, ``rtl/mem_collar_1r1w.sv`` for the delay line and the
histogram banks). While ``test_mode`` is high, a register in the collar captures
the macro's inputs every cycle, and their XOR fold to the read width drives the
read data in place of the macro. Scan thus controls the logic ahead of the macro
through that register and observes it through the fold, and controls the logic
after the macro from the same register.

.. list-table:: Bypass registers
   :header-rows: 1

   * - Collar
     - Macros
     - Inputs captured
     - Folded to
   * - single-port, 128 bits
     - ``u_cap0``, ``u_cap1``
     - 138
     - 128
   * - single-port, 64 bits
     - ``u_edgebuf``
     - 74
     - 64
   * - two-port, 128 words
     - ``u_dly``
     - 144
     - 64
   * - two-port, 64 words
     - ``u_hist0`` to ``u_hist3``
     - 142
     - 64

The bypass registers have no reset and load only while ``test_mode`` is high,
so their first word after ``test_mode`` rises is their power-up state. The
collars do not block the macros' own requests in ``test_mode``: the macros stay
clocked and can be written by scan patterns, so their contents after a scan
test are undefined.

Scan timing
~~~~~~~~~~~

The shift constraints (``flow/sdc/cdr_channel.shift.sdc``,
``flow/sdc/groyne_cdr.shift.sdc``) run both clocks at 100 MHz in phase, as the
tester drives them, and give each top port 4 ns of the 10 ns cycle outside the
chip. They hold ``scan_en`` and ``test_mode`` high. The scan ports' budgets are
derived in Port budgets, section Scan and test controls.

Only the chains shift, so hold between the two clocks is not checked where a path
ends on a flop's D pin: with ``scan_en`` high every scan flop takes its scan input
and nothing captured at D reaches a chain. The partition cuts hold between the clocks
altogether, and the top cuts it only on paths from ``clk_core`` that end on the D pin
of a ``clk_ring`` register, so the top's lock-up latches stay timed. A capture must
therefore pulse one clock at a time (section Tester procedures, Scan). Before the
top took this cut, its shift-mode hold misses in run t10 (36 endpoints, -84.0 ps at
FF) were all such crossings, from ``u_regs.u_fetch.result_rdata_q`` to
``u_regs.reg_fetch_data`` and the fetch handshake, and no SI pin missed.

Both levels meet the shift constraints. The partition (run p7) has setup
+520.9 ps at SS and hold +3.1 ps at FF, and the top (run t20) setup +821.2 ps at
SS and hold +1.1 ps at FF.

Memory BIST
-----------

Algorithm and controller
~~~~~~~~~~~~~~~~~~~~~~~~

One controller at the top (``rtl/bist_ctrl.sv``) runs March C- on all 64 macros
at once, over 256 addresses for each of four data backgrounds (0x0000...,
0x5555..., 0x3333... and 0x0F0F...), one operation a cycle. The elements, run
length and the signature polynomial are given in groyne-cdr specification,
section Built-in self-test. A run is
started by a ring write to the top's ``BIST_CTRL`` and ends 10,273
``clk_core`` cycles after the start reaches the core.

The controller's 14-bit command (groyne-cdr interface, section Partition
ports) passes the top's broadcast register (``bist_cmd``) and each partition's
pin register, the same two stages as the phase broadcast. In the partition,
``rtl/chan_bist.sv`` turns it into one registered request a macro, drops the
addresses that a shallower macro lacks (128 words for the delay line, 64 for the
histogram banks), registers the read data and compares it with the background
that travels beside it. One cycle after the command goes active, the collars
give the macros to BIST, and they hand them back one cycle after it ends.
Two-port
macros are written through their write port with every mask bit set and read
through their read port.

Error reduction and signatures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro's mismatch vector is ORed into two bits, one over the even bit
positions and one over the odd, so that an address fault, which returns a whole
word of the other background, cannot cancel out. The eight macros give the
partition's 16-bit ``bist_err``, registered at its pins (bit order in
groyne-cdr interface, section Partition ports).

The controller registers each partition's ``bist_err`` again and adds it into
that partition's own 32-bit MISR, beside a golden MISR fed with zeros. Both
compact for the 10,240 March cycles and the 32 drain cycles that empty the
pipeline, 10,272 cycles in all, so every good signature is 0xB1BA1967. The
bench checks the golden MISR against the value that the reference model computes
from the polynomial and the seed.
At the end the controller sets ``bist_done_core`` and, if any signature differs
from the golden one, ``bist_fail_core``, in the same cycle. Each passes a
two-flop synchronizer into ``clk_ring``, and the two can resolve a ring cycle
apart. The ring side therefore shows ``bist_done`` once the synchronized done
has been high for three cycles, takes ``bist_fail`` from the middle one and
holds it until done falls, so ``bist_fail`` is valid whenever ``bist_done``
reads 1. A start clears both pins in the same ``clk_ring`` cycle.

The signatures, the golden signature, the cycle count and the run state are
read by fetch at the top node (groyne-cdr interface, section Top core
addresses).

Fault runs
~~~~~~~~~~

The SRAM simulation models (``sim/fakeram_256x128.v``, ``sim/fakeram_256x64.v``,
``sim/fakeregfile_128x64.v``, ``sim/fakeregfile_64x64.v``) take a list of
faults in ``+bist_fault``, separated by commas. Each entry is a kind and an
instance path (``stuck:u_chan3.u_hist1``), and acts on every macro whose path
holds the parts of the name in order, so the same entry also finds the macro in
a flattened netlist.

.. list-table:: Fault kinds
   :header-rows: 1

   * - Kind
     - Fault
   * - ``stuck``
     - bit 0 of every read word held at 1
   * - ``stuck1``
     - bit 1 of every read word held at 1
   * - ``addr``
     - every write to address 1 also lands in address 0

The bench's reference model (``tb/cdr_ref_model.svh``) replays the March
sequence on each macro of a partition with its faults in place, forms the 16
error bits of every cycle and compacts them with the MISR. An operation's error
bits reach the MISR nine cycles after the controller issues it. For every
partition with a fault, the run checks that its signature equals the one
predicted for its faults, and that it differs from the prediction with the same
fault in each of the partition's seven other macros and, for a stuck bit, with
the other bit parity. Every other partition must give the golden signature,
which must equal the model's. Each run carries one fault in each macro type, in
different partitions, and both place one in ``u_chan0``, the instance that the
partition's sign-off judges.

.. list-table:: Fault runs and signatures
   :header-rows: 1

   * - Run
     - Partition
     - Macro (type)
     - Fault
     - Signature
   * - ``bist_stuck``
     - 0
     - ``u_hist0`` (``fakeregfile_64x64``)
     - ``stuck1``
     - 0x21124851
   * -
     - 1
     - ``u_cap1`` (``fakeram_256x128``)
     - ``stuck``
     - 0xE054FDAA
   * -
     - 3
     - ``u_hist1`` (``fakeregfile_64x64``)
     - ``stuck``
     - 0xF03B852F
   * -
     - 4
     - ``u_dly`` (``fakeregfile_128x64``)
     - ``stuck``
     - 0x7BC3C298
   * -
     - 6
     - ``u_edgebuf`` (``fakeram_256x64``)
     - ``stuck1``
     - 0x03379F55
   * - ``bist_addr``
     - 0
     - ``u_hist3`` (``fakeregfile_64x64``)
     - ``addr``
     - 0x765FB4CD
   * -
     - 2
     - ``u_dly`` (``fakeregfile_128x64``)
     - ``addr``
     - 0x3F5E7CC9
   * -
     - 5
     - ``u_cap0`` (``fakeram_256x128``)
     - ``addr``
     - 0x3BA388F2
   * -
     - 7
     - ``u_edgebuf`` (``fakeram_256x64``)
     - ``addr``
     - 0x1223000F

In both runs the partitions without a fault gave 0xB1BA1967, and every
signature matched the model's prediction. The signatures are those that the
bench prints in the top's sign-off of run t20 (``build/signoff/groyne_cdr/bench``,
the logs of the two runs).

The fault runs are RTL bench runs at both levels. The gate-level runs of the
sign-off repeat every bench run on the synthesized and final netlists, so the
same faults are injected there through the same models.

During a run, capture, edge-buffer and histogram writes stop, ``tie_valid`` is
low and memory fetches are refused. At the end the histograms are swept to zero
and the delay line restarts (groyne-cdr specification, section Built-in
self-test), so the records stay invalid until D new words have been written.

Tester procedures
-----------------

Ring packets follow groyne-cdr specification, section Ring protocol. A packet
for the top node carries hop count 0 and leaves ``ring_out`` with its hop count
reduced by nine, so the answer to a write to ``BIST_CTRL`` (header 0x0816) comes
back as 0x7C16, with the ack bit set and the refused bit clear. A fetch is a
write of the core address to ``FETCH_ADDR``, reads of ``STATUS`` until bit 2
(busy) is clear, and a read of ``FETCH_DATA`` once bit 3 (done) is set
(groyne-cdr specification, section Configuration and fetch transfers).

Memory BIST
~~~~~~~~~~~

#. Run ``clk_core`` at 1.125 GHz and ``clk_ring`` at 250 MHz, with ``test_mode``
   and ``scan_en`` low and ``scan_in`` at 0.
#. Hold ``rst_core_n`` and ``rst_ring_n`` low with both clocks running, then
   release them. The bench holds them for six ``clk_ring`` periods.
#. Read ``STATUS`` (0x001) of each node, hops 0 to 8, until bit 0 (core in
   reset) is clear and bit 1 (configured) is set.
#. Write 0x00000001 to ``BIST_CTRL`` (0x016) at hop 0: header 0x0816, then the
   data words 0x0001 and 0x0000. A refused answer means that the core was in
   reset or not yet configured. ``bist_done`` and ``bist_fail`` fall.
#. Wait for ``bist_done`` to rise, or poll the run state by fetch of 0x500A
   (bit 0 running, bit 1 done, bit 2 fail). In the bench ``bist_done`` rose
   10,318 ``clk_core`` cycles (9.17 us) after the write began, as the ``bist``
   run prints it.
#. Read ``bist_fail``. Fetch 0x5009 for the cycle count (10,273), 0x5008 for the
   golden signature and 0x5000 to 0x5007 for the eight partitions' signatures,
   each of which should be 0xB1BA1967. A signature that differs names the
   failing partition.

A second start during a run is ignored. Functional traffic may continue during
the run, since BIST takes the macros and holds ``tie_valid`` low.

Scan
~~~~

#. Hold ``rst_core_n`` and ``rst_ring_n`` high and set ``test_mode`` high for the
   whole test.
#. Drive ``clk_core`` and ``clk_ring`` from one 100 MHz tester clock, in phase.
#. Shift with ``scan_en`` high for 1,353 cycles, the longest chain, applying all
   34 ``scan_in`` pins and sampling all 34 ``scan_out`` pins together. The
   constraints give each pin 4 ns of the 10 ns cycle outside the chip. The
   project's shift simulation changes inputs and samples outputs at the falling
   edge. Chains shorter than 1,353 take their bits in the last cycles of the
   load, and chain 3 of each partition and the top's chain 32 return their
   patterns inverted.
#. Capture: set ``scan_en`` low, pulse one of the two clocks, and set ``scan_en``
   high again. The shift constraints do not check hold on the crossings from
   ``clk_core`` to ``clk_ring`` (section Scan timing), so a capture must never
   pulse both clocks together. ``scan_en`` is not timed, so how long it needs to
   settle around the capture edge is not known.
#. Unload the captured bits while shifting in the next pattern.
#. Before functional use, set ``test_mode`` low and apply both resets. The SRAM
   contents are undefined after a scan test.

No pattern set exists yet: no ATPG was run, so fault coverage is not known.

What was simulated
------------------

The bench (``tb/groyne_cdr_tb.sv``) runs twelve tests at both levels. The top's
sign-off runs it on the RTL of the whole block (``design.json``), and the
partition's sign-off runs the same bench with the eight partitions as its
design (``designs/cdr_channel.json``). The gate-level runs repeat it on each
level's synthesized and final netlists, from three random starts and from all
ones, without cell delays and with ``scan_en`` held at 0. At the top the
partitions stay RTL in those runs.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Run
     - Level and netlist
     - What it shows for test
     - Result
   * - ``bist`` (bench)
     - RTL, both levels
     - a run against traffic ends in 10,273 cycles, a second start is
       ignored, every signature equals the golden one, every ``tie_data`` slot
       is zero and ``tie_valid`` low during the run, ``bist_done`` rises within
       7 ``clk_ring`` cycles of its latest possible end, bins read 0 after the
       run and records are valid again. Then, with ``test_mode`` high, every
       edge-time buffer read returns the parity of its address, the histogram
       banks of all partitions read back the same words, and a BIST run gives
       one signature in all eight partitions that is not the golden one, since
       the collars bypass the macros
     - pass, sign-off of p7 and t20
   * - ``bist_stuck``, ``bist_addr`` (bench)
     - RTL and gate level, both levels
     - ``bist_fail`` rises, each faulty partition gives the signature predicted
       for its faulty macro and no other, and the rest give the golden one
     - pass at RTL and on the synthesized and final netlists, sign-off of
       p7 and t20
   * - ``lanes`` (bench)
     - RTL, both levels
     - with ``test_mode`` high for 240 cycles, every partition gives the same
       records in the 224 cycles from the 17th on, and a core reset recovers
     - pass, sign-off of p7 and t20
   * - ``reset_cut`` (bench)
     - RTL, both levels
     - four core resets cut into partition 7's configuration transfer and two
       into the top's: no slot is valid in any channel before ``tie_valid``
       rises, with D = 11 every channel's first valid slot comes with it, and
       when every partition lands after the top, each channel shows edges found
       with the reset thresholds in at most nine blocks
     - pass, sign-off of p22 and t35
   * - ``scripts/bist_status.py``
     - ``top_regs`` alone, Verilator
     - the BIST status crossing with the done and fail paths 300 and 340 ps
       after their core edge and the other way round, over the ring phase in
       5 ps steps (6,420 cases): ``bist_fail`` valid whenever ``bist_done``
       reads 1 at the end of a run and at the next start, and the result shown
       again 5 ring edges after a ring reset
     - pass
   * - the other seven bench runs
     - RTL, both levels
     - function, with ``test_mode`` and ``scan_en`` low
     - pass, sign-off of p7 and t20
   * - all twelve runs, gate level
     - synthesized and final netlists of p7 and of t20
     - the BIST pipeline and the collars in the netlists, without delays
     - 22 of 22 at each level
   * - ``scripts/scan_shift.py``
     - final netlists of p7 and t20, Icarus, flops and latches 10 ps
     - a marked random pattern shifted through all chains at once with both
       clocks from one 100 MHz clock: 1,302, 1,302, 1,302 and 1,301 shifts in
       the partition (the last inverted), 1,353 (inverted) and 1,352 at the top
     - pass, all three runs
   * - ``scripts/chains.py``
     - final databases of p7 and t20
     - chain count and balance, a lock-up latch at each change of clock, no
       chain ending on a synchronizer's first stage, every top scan port
       traced to its partition pin
     - pass (Release run of 032d70b)

The shift simulation runs three times. The four partition chains are shifted on
the partition netlist, and the 34 top chains twice, once with each partition
replaced by a stand-in with one flop a chain (``tests/scan/cdr_channel_stub.v``),
which checks the wiring between the top pins and the partition pins, and once on
the final top netlist with the final partition netlist in all eight places and
the multi-input gates left as empty modules. In that last run every chain must
take one shift for each flop between its ``scan_in`` and ``scan_out`` pins, and
return its pattern inverted when an odd number of those flops shift through QN.
Flop and latch outputs switch 10 ps after their clock and every other cell has
no delay, because a flop clocked several buffers later than its neighbour would
otherwise take the bit just launched. Without that delay chains 32 and 33 lose
shifts on the final top netlist (Scan shift through the nested top, section
Race in the top's chains). On the final netlists of p7 and t20 all three runs
pass, the nested one with 1,353 and 1,352 shifts on chains 32 and 33.

Two things were not simulated: a capture cycle, since there are no patterns,
and any run with timing annotated. The ``lanes`` run does not compare the first
16 cycles after ``test_mode`` rises, because of the bypass registers' power-up
state (Partition gate-level simulation: three bench faults, section
Diagnosis and fixes). With the fault runs
above, the RTL mutant runs catch 30 of 30 in the partition, the OR of the odd
error bits stuck at 0 (``rtl/chan_bist.sv``) included, and 29 of 30 at the top.
The top's survivor is lane 0's gate register in ``rtl/lane_select.sv`` without
its reset, which no input can show at the outputs. The partition clears
``edge_out`` with the same reset copy, so after the first reset cycle the gate
only loads zeros, and the OR tree's first stage clears the one stale word in
the same cycle. A reset of a single cycle does let that word through, but the
loop then holds its reset state (F = 0, P = 0), in which every slot's phase
error is 0, so the extra mean changes nothing.
