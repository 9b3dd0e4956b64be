groyne-cdr interface
====================

This is what is seen at the ports and registers of ``groyne_cdr`` and of its
channel partition ``cdr_channel``. Behaviour, number formats and latencies are
in the specification. Where two requests can meet on one address or resource,
the outcome is given in the last section.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 25 8 12 55

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 
     - 1.125 GHz core clock, north edge beside the keep-out
   * - ``clk_ring``
     - in
     - 
     - 250 MHz ring clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - async
     - ring reset, active low
   * - ``smp_data[1023:0]``
     - in
     - clk_core
     - samples, channel c in bits [128c + 127 : 128c], sample i of it in
       [128c + 8i + 7 : 128c + 8i]
   * - ``smp_valid[7:0]``
     - in
     - clk_core
     - block valid, one bit a channel
   * - ``tie_data[511:0]``
     - out
     - clk_core
     - TIE records, channel c in bits [64c + 63 : 64c]
   * - ``tie_valid``
     - out
     - clk_core
     - the eight records are valid
   * - ``ring_in[15:0]``, ``ring_in_frame``
     - in
     - clk_ring
     - register ring input
   * - ``ring_out[15:0]``, ``ring_out_frame``
     - out
     - clk_ring
     - register ring output
   * - ``bist_done``, ``bist_fail``
     - out
     - clk_ring
     - BIST status, cleared by a start
   * - ``test_mode``
     - in
     - static
     - collars bypass their macros
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``scan_in[33:0]``, ``scan_out[33:0]``
     - in, out
     - shift
     - chains 4c to 4c + 3 in partition c, chains 32 and 33 at the top

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 12 55

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``, ``clk_ring``
     - in
     - 
     - clocks
   * - ``rst_core_sync_n``, ``rst_ring_sync_n``
     - in
     - own clock
     - synchronous resets from the top's reset tree
   * - ``smp_data[127:0]``, ``smp_valid``
     - in
     - clk_core
     - the channel's samples (south edge)
   * - ``edge_out[64:0]``
     - out
     - clk_core
     - edge word (63:0) and block valid (64), registered
   * - ``bc_phase[23:0]``, ``bc_freq[23:0]``, ``bc_dev[23:0]``, ``bc_delay[6:0]``
     - in
     - clk_core
     - broadcast P(t), F(t), d(t) and D, registered at the pins
   * - ``bc_restart``
     - in
     - clk_core
     - broadcast restart of the delay-match line, high for one cycle when the top's
       first transfer after a core reset lands, registered at the pins
   * - ``tie_rec[63:0]``, ``tie_rec_valid``
     - out
     - clk_core
     - TIE record, registered
   * - ``bist_cmd[13:0]``
     - in
     - clk_core
     - BIST command: 13 active, 12 write, 11 read, 10:3 address, 2:1
       background, 0 complement
   * - ``bist_err[15:0]``
     - out
     - clk_core
     - per macro, even and odd bit errors (macro m in bits 2m + 1 : 2m),
       registered
   * - ``ring_in[15:0]``, ``ring_in_frame``
     - in
     - clk_ring
     - ring from the west neighbour
   * - ``ring_out[15:0]``, ``ring_out_frame``
     - out
     - clk_ring
     - ring to the east neighbour
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - shift
     - the partition's four chains

Macro order in ``bist_err``: 0 ``u_cap0``, 1 ``u_cap1``, 2 ``u_edgebuf``,
3 ``u_dly``, 4 to 7 ``u_hist0`` to ``u_hist3``.

Registers common to every node
------------------------------

Every register is 32 bits. Unlisted bits read 0 and ignore writes. A command
acts only when its bit is written as 1, and a write with the bit at 0 is
acknowledged and does nothing else. While the core is in reset, and until the
node's first configuration transfer after the reset has landed, every write to
``HIST_CTRL``, ``CAPTURE_CTRL``, ``NCO_LOAD`` or ``BIST_CTRL`` is refused
whatever its data, because the node decides on the header, which it forwards
before the data words arrive.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - top 0x47430100; partition 0x43480104 (0x43480100 + TAPS)
   * - 0x001
     - ``STATUS``
     - RO
     - 0 core in reset, 1 configured (the core is out of reset and holds the
       latest bundle), 2 fetch busy, 3 fetch done, 4 fetch refused by the core
   * - 0x002
     - ``FETCH_ADDR``
     - RW
     - 15:0 core address, 31 write; a write starts a fetch
   * - 0x003
     - ``FETCH_WDATA``
     - RW
     - data for a fetch write
   * - 0x004
     - ``FETCH_DATA``
     - RO
     - data of the last completed fetch read

Partition registers
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x010
     - ``THRESH``
     - RW
     - 7:0 rise (144), 15:8 fall (112)
   * - 0x011
     - ``OFFSET``
     - RW
     - 23:0 channel offset (0)
   * - 0x012
     - ``HIST_CTRL``
     - RW
     - 0 freeze (0); 1 clear, a command, reads 0
   * - 0x013
     - ``CAPTURE_CTRL``
     - RW
     - 0 arm (0); 1 release buffer 0 and 2 release buffer 1, commands, read 0
   * - 0x014
     - ``EDGE_CTRL``
     - RW
     - 0 freeze (0)
   * - 0x015
     - ``COEF_COMMIT``
     - WO
     - any write copies every shadow coefficient to the active set; this
       happens in the ring domain, so it is accepted during a core reset and
       the new set reaches the core with the resend
   * - 0x020 + m
     - ``COEF_SHADOW[m]``
     - RW
     - 15:0 g[m] (0), m = 0 to 2
   * - 0x030 + m
     - ``COEF_ACTIVE[m]``
     - RO
     - 15:0 active g[m] (0)

Partition core addresses (fetch)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Address
     - Access
     - Content
   * - 0x1000 + bank * 128 + bin
     - RW
     - histogram count; refused unless ``HIST_CTRL.freeze`` is set and no
       sweep is running
   * - 0x2000 + buffer * 1024 + word * 4 + lane
     - RO
     - capture word, 32-bit lane (lane 0 holds samples 0 to 3); refused
       unless that buffer is full
   * - 0x3000 + word * 2 + half
     - RO
     - edge-time buffer entry, half 0 is bits 31:0; refused unless
       ``EDGE_CTRL.freeze`` is set
   * - 0x4000
     - RO
     - dropped-edge count
   * - 0x4001
     - RO
     - capture status: 0 armed, 1 buffer being filled, 2 buffer 0 full,
       3 buffer 1 full, 15:8 words in the buffer being filled, 31:16 missed
       blocks. While both buffers are full, bit 1 shows the buffer filled last
       and bits 15:8 read 0.
   * - 0x4002
     - RO
     - 7:0 edge-time buffer write pointer
   * - 0x4003
     - RO
     - 0 histogram sweep running, 1 histograms frozen

Any other core address, and a write to a read-only one, is refused.

A status word (0x4000 to 0x4003) is read in one cycle between the
``FETCH_ADDR`` write and the fetch turning done. Each word takes a block in at
its own pipeline stage, at most 16 cycles after the block's input register.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x010
     - ``LANE``
     - RW
     - 2:0 clock lane (0)
   * - 0x011
     - ``LOOP_GAIN``
     - RW
     - 3:0 kp (3), 11:8 ki (11)
   * - 0x012
     - ``LOAD_PHASE``
     - RW
     - 23:0 (0)
   * - 0x013
     - ``LOAD_FREQ``
     - RW
     - 22:0 (0x400000, four samples a UI)
   * - 0x014
     - ``DELAY``
     - RW
     - 6:0 D (11)
   * - 0x015
     - ``NCO_LOAD``
     - WO
     - 0: a command that loads the NCO
   * - 0x016
     - ``BIST_CTRL``
     - WO
     - 0: a command that starts a BIST run

Top core addresses (fetch)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Address
     - Access
     - Content
   * - 0x5000 + c
     - RO
     - BIST signature of partition c
   * - 0x5008
     - RO
     - golden signature
   * - 0x5009
     - RO
     - cycles of the last BIST run, start command to done
   * - 0x500A
     - RO
     - 0 running, 1 done, 2 fail
   * - 0x6000
     - RO
     - NCO phase P
   * - 0x6001
     - RO
     - loop frequency F
   * - 0x6002
     - RO
     - deviation d, sign-extended

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ring write to a configuration register while its bundle is in
       transfer
     - The register takes the value at once; one more transfer follows the
       current one, so the core ends with the latest values.
   * - Several shadow coefficient writes, then ``COEF_COMMIT``
     - The core applies the whole active set in one cycle; the shadow
       writes alone change nothing in the core.
   * - Fetch while another fetch is busy
     - Refused.
   * - A write to ``HIST_CTRL``, ``CAPTURE_CTRL``, ``NCO_LOAD`` or
       ``BIST_CTRL`` while the core is in reset or before the node's first
       configuration transfer after a core reset has landed, or a fetch while
       the core is in reset
     - Refused, with the header's refused bit; the whole write has no effect,
       so a freeze or arm bit written with a refused command keeps its value.
   * - Command accepted just before a core reset
     - Lost: the first transfer after a core reset carries no commands.
   * - Histogram hits on one bin in consecutive cycles, or in the same cycle
       from one slot (one hit a slot a cycle)
     - Every hit counts, through the forward path.
   * - Histogram fetch while hits arrive
     - Refused unless frozen; while frozen, hits are not counted.
   * - ``HIST_CTRL.clear`` while frozen
     - The sweep runs; fetches are refused until it ends.
   * - Capture buffer read while it fills
     - Refused; only a full buffer can be read.
   * - Blocks arrive while both capture buffers are full
     - Not captured, counted as missed.
   * - Release of a buffer that is not full
     - Ignored.
   * - BIST run against functional traffic
     - BIST wins: capture, edge-buffer and histogram writes stop,
       ``tie_valid`` is low, and fetches of memory contents are refused
       until the run ends. The histograms are swept and the delay line
       restarts at the end.
   * - BIST start while a run is active
     - Ignored.
   * - ``LANE`` change while the loop runs
     - The loop takes the new lane's edges from the first block whose lane
       gate register (E(n) + 11) loads after the transfer lands. No load
       happens and the loop state is kept.
   * - ``NCO_LOAD`` while edges arrive
     - The load wins for that cycle, and the phase detector is emptied.
   * - ``DELAY`` change while running
     - Every partition restarts its delay line in the same cycle; records
       stay invalid until D new words have been written.
