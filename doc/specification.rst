groyne-cdr specification
========================

groyne-cdr is the jitter-measurement block of an oscilloscope acquisition ASIC,
built in ASAP7 for a 1.125 GHz core clock (888.89 ps). It takes eight digitizer
channels, each delivering 16 8-bit samples per cycle. One channel, chosen by a
register, carries a forwarded clock. The top recovers a jitter-tracking clock
from that lane with a proportional-integral loop and broadcasts its phase,
frequency and phase deviation to every channel. Every channel, the clock lane
included, finds up to four threshold crossings per cycle, interpolates each to
1/256 sample, filters the broadcast phase through its own jitter-transfer FIR and
emits one 64-bit time interval error (TIE) record per cycle. The top merges the
eight records into one 512-bit word for the memory controller.

The design is one hardened channel partition, ``cdr_channel``, placed eight
times (``u_chan0`` to ``u_chan7``), and the top, ``groyne_cdr``. Ports and
registers are listed in the interface description. This document gives the
behaviour that a testbench or a reference model needs, and the floorplan and
clocking are in the implementation plan.

Number formats
--------------

Every phase is a fraction of one unit interval (UI) of the clock lane.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Quantity
     - Bits
     - Format
   * - sample
     - 8
     - unsigned code, 0 to 255
   * - phase (NCO, broadcast, channel phase, edge phase)
     - 24
     - unsigned fraction of a UI, LSB 2^-24 UI, modulo 1 UI
   * - frequency
     - 24
     - unsigned, UI per sample, LSB 2^-24 UI, held within 0 to 2^23 - 1
       (a UI of at least two samples)
   * - deviation d
     - 24
     - signed, LSB 2^-24 UI, saturated to -2^23 and 2^23 - 1
   * - edge position
     - 12
     - unsigned, ``index * 256 + fraction``, LSB 1/256 sample
   * - FIR coefficient g[m]
     - 16
     - signed Q1.15
   * - channel offset
     - 24
     - unsigned fraction of a UI, added modulo 1 UI
   * - TIE in a record
     - 14
     - signed, LSB 2^-14 UI
   * - histogram count
     - 32
     - unsigned, saturating at 2^32 - 1

Samples within a block are numbered 0 (earliest) to 15, and sample i of channel
c arrives on ``smp_data[128c + 8i + 7 : 128c + 8i]``. Sample -1 is the last
sample of the previous block. A crossing between samples i-1 and i has index i,
and its position ``pos = index * 256 + fraction`` is its time after sample -1 in
1/256 sample. Index 0 is the pair that spans the block boundary.

Cycle numbering and latency
---------------------------

Block n is the sample block presented on ``smp_data`` and ``smp_valid`` before
the rising clock edge E(n) at which the partition's input register loads it.
E(n) + k is the k-th edge after that one. P(t), F(t) and d(t) are the NCO
phase, loop frequency and deviation registers as loaded at edge E(t). The
datapath never stalls: a block with ``smp_valid`` low produces no edges and no
capture write, but every pipeline still advances. Every latency below is exact
and is the same in all eight partitions.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Register
     - Loaded at
   * - partition input register, block n
     - E(n)
   * - edge word of block n (written to the edge-time buffer and the
       delay-match line)
     - E(n) + 9
   * - ``edge_out`` partition output register, block n
     - E(n) + 10
   * - lane gate register at the top
     - E(n) + 11
   * - OR tree, two stages
     - E(n) + 12, E(n) + 13
   * - phase detector, three stages (block n against P(n + 13), F(n + 13))
     - E(n) + 14 to E(n) + 16
   * - loop filter (proportional term, frequency)
     - E(n) + 17
   * - NCO: P(n + 18) is the first phase corrected by block n
     - E(n) + 18
   * - broadcast of P(t), F(t), d(t): the top's register, then the
       partition's pin register
     - E(t) + 1, E(t) + 2
   * - partition phase input register of P(t)
     - E(t) + 3
   * - channel phase psi of block n
     - E(n) + 20
   * - delay-match output register, block n's edge word
     - E(n) + 9 + D
   * - ``tie_rec`` partition output register, block n
     - E(n) + 23
   * - ``tie_data`` and ``tie_valid`` top output registers, block n
     - E(n) + 24

From a clock-lane edge leaving its partition (E(n) + 10) to the phase input
register of every partition (E(n) + 21) is 11 cycles, one under the limit of 12,
and equal everywhere because every path has the same register depth. The
delay D that aligns block n's edge word with its channel phase is 20 - 9 = 11,
which is the reset value of the delay register.

Channel datapath
----------------

Input and threshold events
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition registers the 128 sample bits and ``smp_valid`` at its pins,
together with the thresholds in force, so a threshold change applies from one
block to the next. Each
sample s gives one event: *high* if s >= T_hi, else *low* if s <= T_lo, else
none. T_hi and T_lo are the effective thresholds, formed from the registers
``THRESH.rise`` (R) and ``THRESH.fall`` (F) as T_hi = max(R, 1) and
T_lo = min(F, T_hi - 1), so that T_hi > T_lo always holds.

The partition keeps the previous block's sample 15 as sample -1, with a flag
that it was valid. Reset and a block with ``smp_valid`` low clear the flag; a
valid block sets it.

Hysteresis and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

A hysteresis state H (low or high) is carried from sample to sample and from
block to block. H after sample i is the last event at or before sample i, or H
from before the block if there was none. Reset sets H to low. A block with
``smp_valid`` low leaves H unchanged.

In a valid block, sample i (1 to 15) is a rising crossing when H after sample
i-1 is low and sample i is *high*, and a falling crossing when H after sample
i-1 is high and sample i is *low*. Sample 0 is tested the same way against H
from the previous block only while the kept-sample flag is set; otherwise
sample 0 only updates H. A slow, noisy edge therefore gives exactly one
crossing.

The first four crossings in time order go to slots 0 to 3. Further crossings in
the block are dropped and added to a 32-bit saturating count of dropped edges.

Interpolation
~~~~~~~~~~~~~

For a crossing with index i, let a = s[i-1] and b = s[i]. A rising crossing has
numerator N = T_hi - a and denominator M = b - a; a falling one has
N = a - T_lo and M = a - b. The fraction is ``min(255, floor(256 * N / M))``.

The rules above give 1 <= N <= M, except right after a threshold change, when
sample -1 has been judged against the old thresholds. An index-0 crossing can
then have N <= 0, with M of either sign or 0, and its fraction is 0. For
example, with T_hi lowered from 200 to 100, s[-1] = 150 and s[0] = 180 give
N = -50.

Edge word
~~~~~~~~~

Each block gives one 64-bit edge word, slot k in bits [16k + 15 : 16k]:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - valid
   * - 14
     - rising (1) or falling (0)
   * - 13:10
     - index
   * - 9:2
     - fraction
   * - 1:0
     - zero

A slot without a crossing is all zero, and so is every slot of an invalid
block. ``edge_out`` carries the edge word in bits 63:0 and the block's
``smp_valid`` in bit 64.

Channel phase and FIR correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The NCO's per-cycle advance can be up to 8 UI, so its wrapped value can jump by
a whole UI from one cycle to the next, and a filter must never see it. The top
therefore broadcasts, beside P(t) and F(t), the deviation d(t) of the last
advance from 16 times a reference frequency captured at the last NCO load. Each
partition forms its channel phase for block n, with t = n + 13, as

    psi(n) = P(t) - C(t) + OFFSET   (modulo 2^24)

    C(t) = (sum over m = 0 .. TAPS-2 of g[m] * d(t - m) + 2^14) >> 15   (arithmetic shift, modulo 2^24)

where g[m] are the FIR's tail sums g[m] = h[m+1] + ... + h[TAPS-1] of the
jitter-transfer taps h[k]. TAPS is 4, so each partition holds three tail sums:
the filter is most of the partition's logic, about 2,000 cells a tap, and four
taps bring the placed partition nearest its planned size (see the run records). The registers hold g directly, in Q1.15. This equals
the FIR of the unwrapped phase less a constant, its DC gain is exactly one for
every coefficient set, a load passes through in one step because d is zero on
the load cycle, and no rounding error accumulates. With all g[m] zero (the
reset value) the channel phase is the broadcast phase plus the offset.
The d history used by C(t) is kept in the partition and is not cleared by a
load.

A new coefficient set is written to the shadow registers and becomes active in
one cycle when ``COEF_COMMIT`` is written.

Edge phase and TIE
~~~~~~~~~~~~~~~~~~

For each valid slot of block n, with the delayed edge word and F = F(n + 13):

    e = psi(n) + ((pos * F + 128) >> 8)   (modulo 2^24)

e read as a signed 24-bit number is the edge's TIE, in 2^-24 UI. The record
slot holds its top 14 bits (e[23:10]). The histogram bin is
``(e[23:17] + 64) mod 128``, so bin 64 holds TIE from 0 to just under 1/128 UI.

TIE record
~~~~~~~~~~

Each partition gives one 64-bit record a cycle, slot k in bits [16k + 15 : 16k]:
valid in bit 15, rising in bit 14, and TIE in bits 13:0. A slot is valid when
its edge is valid and the record is valid, and a slot that is not valid is all
zero. ``tie_rec_valid`` is high when no BIST run is active and the record's
edge word was written to the delay-match line at or after the last restart of
the line (see below). After a core reset a partition's records stay invalid
until its own and the top's first transfers have landed. Its first valid records
can still hold edges found with the reset thresholds, from at most the nine
blocks that entered its input register before its own first transfer landed. The top drives channel
c's record on ``tie_data[64c + 63 : 64c]`` and ``tie_valid`` as the AND of the
eight record valid bits, the top's own configured flag and no BIST run.

Delay-match line
~~~~~~~~~~~~~~~~

The line writes every cycle's edge word (E(n) + 9) into the two-port 128 x 64
register file and reads it back so that block n's word is in the output register
at E(n) + 9 + D, with D from the top's ``DELAY`` register (4 to 127; values
below 4 act as 4). D is broadcast with the phase so that every partition sees a
change in the same cycle. The line restarts when the top's first transfer after
a core reset lands, which the top broadcasts with D (``bc_restart``), when the
partition's own first transfer after a core reset lands, at the end of a BIST
run, and when the ``DELAY`` register changes, also between values below 4. After
a core reset no word is valid before the top's restart. After a restart, an output word is marked valid only if it was written at or after the
restart, so stale or random contents never reach a record.

Histograms
~~~~~~~~~~

Each slot k has its own bank: 128 bins of 32 bits in a 64 x 64 register file,
bin b in word b >> 1, the low half for even b. Every valid slot of a valid record
adds one to its bin, saturating at 2^32 - 1. The update is a read-modify-write
pipeline with a forward path, so hits on one bin in consecutive cycles all count.

A 64-cycle zero sweep clears all four banks after a core reset, at the end of a
BIST run, and on the ``HIST_CTRL.clear`` command. Hits during a sweep are not
counted. While ``HIST_CTRL.freeze`` is set, hits are not counted and the banks
can be read and written over the ring; otherwise such an access is refused.
A freeze, a clear, a sweep or a BIST run acts on the update pipeline, so whether
the hits of the last few records before it count is not specified.

Edge-time buffer
~~~~~~~~~~~~~~~~

Every valid block's edge word is written into the 256 x 64 edge-time buffer at
a wrapping write pointer. While ``EDGE_CTRL.freeze`` is set, writing stops and
the buffer can be read over the ring (the write pointer, readable as a status
word, points at the oldest entry). Otherwise a read is refused.

Capture buffers
~~~~~~~~~~~~~~~

While ``CAPTURE_CTRL.arm`` is set, every valid block is written, one 128-bit
word, into the capture buffer being filled, from address 0 up. A buffer that
reaches 256 words is full and belongs to the reader until it is released by
``CAPTURE_CTRL.release0`` or ``release1``. Capture then continues in the other
buffer if it is free, and stops while both are full; the first release then
restarts it in the released buffer or, when both are released at once (by one
write, for example), in the buffer after the one filled last. Valid blocks that
arrive while armed and both buffers are full are counted in the capture status
word (missed blocks, 16 bits, saturating). Clearing ``arm`` stops capture; a
partly filled buffer keeps its words and its fill level and restarts from
address 0 at the next arm. A read of a buffer that is not full is refused.
Capture always starts in buffer 0 after a core reset.

Top datapath
------------

Lane select
~~~~~~~~~~~

Above each partition, the top registers the partition's 65-bit edge stream and
gates it with ``LANE.select``. The eight gated streams are ORed in two register
stages, so every lane has the same depth toward the loop.

Phase detector
~~~~~~~~~~~~~~

For each valid rising slot of the selected lane's block n (falling crossings
do not steer the loop), the phase error is

    err_k = P(n + 13) + ((pos_k * F(n + 13) + 128) >> 8)   (modulo 2^24, read as signed)

The detector sums the valid errors (cnt of them, 0 to 4) and scales the sum by
the edge count, so that the loop gain does not depend on how many edges a block
has:

    mean = (sum * R[cnt] + 2^15) >> 16,   R = {65536, 32768, 21845, 16384} for cnt = 1 .. 4

The mean is valid when cnt > 0.

Loop filter and NCO
~~~~~~~~~~~~~~~~~~~

At each edge, with ``LOOP_GAIN.kp`` and ``LOOP_GAIN.ki`` as right shifts:

* on a load: F <= LOAD_FREQ, prop <= 0, P <= LOAD_PHASE, fref <= LOAD_FREQ,
  d <= 0, and every phase-detector stage is emptied;
* otherwise, when the mean is valid: prop <= -(mean >> kp), and
  F <= F - (mean >> ki), held within 0 to 2^23 - 1;
* otherwise prop <= 0 and F holds;
* and the NCO: P <= P + 16 * F + prop (modulo 2^24), d <= sat(16 * (F - fref) + prop),
  with F and prop as loaded at the previous edge.

The shifts are arithmetic, and kp values below 2 act as 2. A load happens on the ``NCO_LOAD`` command and on the
first configuration transfer after a core reset. The loop has four cycles of delay
beyond the NCO's own. A pure proportional loop is then
x(t+1) = x(t) - g x(t-4), stable for g below 0.347, so kp must be at least 2.
The integral path adds 16 x 2^-ki of phase a cycle for each unit of mean
error, because F is counted per sample, so ki must be large as well. The
reference model finds kp = 2 the largest stable proportional gain, with ki from
10 to 15; kp = 3 needs ki of at least 10 and kp = 4 at least 11. The reset
values, kp = 3 and ki = 11, lock with margin.

Phase broadcast
~~~~~~~~~~~~~~~

P(t), F(t), d(t), D and the restart of the delay lines (80 bits) reach every
partition through two register stages. The top registers them twice, one copy
over each half of the partition row, and each copy drives a buffer tree to its
four partitions, whose pin registers are the second stage. The second stage
sits in the partitions rather than at the top to balance the scan chains of the
two levels (about 1,300 flip-flops a chain).

TIE merge
~~~~~~~~~

The top registers each partition's record next to the north pins and drives
512 bits and one valid.

Clocks and resets
-----------------

``clk_core`` (1.125 GHz) clocks the datapath, the loop, BIST and the memories.
``clk_ring`` (250 MHz) clocks the register ring. The two are unrelated.

``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low. Each passes one
two-flop synchronizer at the top, then a synchronous reset tree of two register
stages to every partition (``rst_core_sync_n``, ``rst_ring_sync_n``), so all
eight partitions leave reset in the same cycle. Every flip-flop has a
synchronous reset or none, because ASAP7's scan flip-flop has no reset pin.

A core reset alone clears the datapath, the loop, the histograms (by the zero
sweep), the delay line's valid state, capture and edge-buffer state and the
core copies of the configuration. The ring keeps its registers. When the core
leaves reset, every ring node sends its whole configuration to the core again,
including the active FIR coefficients, and the core discards any command bits
in that first transfer. The top's first transfer loads the NCO from
``LOAD_PHASE`` and ``LOAD_FREQ`` and restarts every partition's delay line in
the same cycle. A core reset also ends a BIST run and clears ``bist_done`` and
``bist_fail``.

Every node's first transfer after a reset lands within 9 ``clk_ring`` cycles of
the release of ``rst_core_n`` or ``rst_ring_n``, counted from the later of the
two when both were low. This holds also when the reset cut a transfer short.

A ring reset alone returns every ring register to its reset value and abandons
any packet and fetch in progress. When the ring leaves reset, every node sends
its (reset) configuration to the core, so that the ring and the core agree
again. The core's datapath, loop, histograms and buffers keep running. A BIST
run and its result are kept too. ``bist_done`` and ``bist_fail`` read 0 from at
most 5 ``clk_ring`` cycles after ``rst_ring_n`` falls, and show the result again
within 10 ``clk_ring`` cycles after it is released.

While a domain is in reset, no port behind it accepts a transfer. During a core
reset the samples are ignored, ``tie_valid`` is low, and the ring nodes refuse
every access that needs the core (a fetch and every write to a register that
holds a command), reporting it in
the packet's header. During a ring reset the ring drives frame 0 and forwards
nothing.

Configuration and fetch transfers
---------------------------------

Configuration registers live in the ``clk_ring`` domain. Each node sends them to
the core as one bundle with a four-phase request and acknowledge handshake over
two-flop synchronizers, so the core sees every update whole. Every field of a
bundle changes in the same core cycle but acts from its own pipeline stage, and
the first block that a field affects can differ between fields by a few cycles.
A write to any configuration register, an accepted command, a core reset's end
and a ring reset's end each start a transfer; writes during a transfer start
one more when it completes. A transfer lands in the core within two
``clk_ring`` cycles of the write that starts it and completes within nine, and
a write made during a transfer completes within nine cycles after the one in
progress. Shadow coefficient and fetch register writes start no transfer.

A ring read of core state is posted. A write to ``FETCH_ADDR`` starts a fetch
(a read, or a write with the data in ``FETCH_WDATA``), and ``STATUS`` then
shows it busy, done or refused. While the core runs, ``STATUS`` shows a fetch
done or refused within 12 ``clk_ring`` cycles of its ``FETCH_ADDR`` write.
``FETCH_DATA`` returns the read data. A fetch started while another is busy is
refused.

Ring protocol
-------------

The ring carries 16 data bits and a frame bit from ``ring_in`` through the top
node and then partitions 0 to 7 back to ``ring_out``. A packet is a header word
(frame 1) followed by two data words (frame 0), the low half of the 32-bit data
first. Each node registers every word once.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - hop count: 0 for the top node, 1 + c for partition c
   * - 11
     - write (1) or read (0)
   * - 10
     - ack: set by the node that executed the packet
   * - 9
     - refused: set with ack when the node refused the access
   * - 8:0
     - register address

Each node decrements the hop count of every header it forwards. A node that
receives a header with hop count 0 executes it: a read replaces the two data
words with the register's value, and a write takes effect when the second data
word arrives. A packet leaves the ring with its hop count reduced by nine.
Words with frame 0 that follow no header pass unchanged. A read of an unused
address returns 0, and a write to it is acknowledged and ignored.

Built-in self-test
------------------

One controller at the top runs March C- at speed on all 64 macros at once:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), over 256
addresses, once for each of the four data backgrounds 0x0000..., 0x5555...,
0x3333... and 0x0F0F... (each repeated to the word width; "1" is the
complement). Every operation takes one cycle, so a run takes 4 x 10 x 256 =
10,240 cycles, and with a drain of 32 cycles it ends 10,273 cycles after the
start command. A macro with fewer words skips the
addresses it lacks. Two-port macros write through the write port and read
through the read port.

The command is broadcast through two register stages like the phase, the
second one at each partition's pins. Each partition compares read data with the expected background and
OR-reduces each macro's error vector to two bits (even and odd bit positions),
16 bits for its eight macros, returned registered. The controller compacts each
partition's stream in its own 32-bit MISR (x^32 + x^22 + x^2 + x + 1, seed
0xFFFFFFFF), and a golden MISR fed with zeros runs beside them. At the end it
sets ``bist_done`` and, if any signature differs from the golden one,
``bist_fail``, both registered on ``clk_ring``. ``bist_done`` rises within 7
``clk_ring`` cycles of the end of the run, and ``bist_fail`` is valid in every
cycle in which ``bist_done`` reads 1. A start clears both in the same
``clk_ring`` cycle. A start that lands within 3 ``clk_ring`` cycles of the end of
a run can keep that run's result from reaching the pins. The eight
signatures, the golden one and the cycle count are readable by fetch at the top.

During a run the collars give every macro to the controller, so capture,
edge-buffer and histogram writes stop and ``tie_valid`` is low. When the run
ends, the histograms are swept to zero and the delay line restarts.
A run overwrites both capture buffers and the edge-time buffer, which keep their
fill state and write pointer, so a buffer that was full holds the last
background. The cycles at which each unit stops and resumes around the run are
not specified.

Test modes
----------

In ``test_mode`` each collar's output mux bypasses its macro with the registered
macro inputs, folded by XOR to the output width, so logic on both sides of the
macro is controllable and observable by scan. ``scan_en`` shifts the chains:
four in each partition and two at the top, 34 with ports on the west edge,
balanced within 10% of each other.
