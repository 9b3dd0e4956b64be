Top clock trunks against the partitions' trees
==============================================

Run
---

``make -f flow/top.mk cts-groyne_cdr`` on the scan database, with the partition views
written from the routed partition (``build/cdr_channel/views``). Their clock pins carry
the partition's own tree as ``max_clock_tree_path``: 252.1 ps for clk_core and 109.9 ps
for clk_ring at SS (174.9 and 95.7 ps as ``min_clock_tree_path``).

The tree builder alone
----------------------

``clock_tree_synthesis`` with a BUFx12 tree, the clock wires estimated on M5 and the
partition pins as macro sinks::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 397.4 um.
    [INFO CTS-0101]  Average sink wire length 745.33 um
    [INFO CTS-0036]  inserted 8 delay buffers
     2   81.0  242.6  242.6 ^ clk_core (in)
     4  110.0   55.1 1012.9 ^ clkbuf_4_13_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
    13   19.0  477.7 1490.6 ^ clkbuf_leaf_140_clk_core_regs/Y (BUFx12_ASAP7_75t_L)

On a strip 30 um tall and 900 um long it hung clusters and the partition pins on
unbuffered wires hundreds of microns long: the registers' mean insertion was 1,021 ps
at SS, their spread 966 ps, and setup -395 ps before repair. With a root buffer at
each clock pin, ``-distance_between_buffers 60`` and ``-sink_clustering_max_diameter
40`` it was no better (mean 1,238 ps, registers 1,202 to 1,719 ps, partition pins 1,175
to 1,386 ps, hold -750 ps at FF).

Trunks
------

flow/top/cts.tcl now lays each clock's trunk itself: a root buffer at the clock pin,
repeaters every 120 um to the middle of the row, and four levels of binary branches
along the strip. The third level stands over each partition's centre and feeds its
clock pin through a buffer of its own; the 16 leaves at the partitions' quarter points
take the registers nearest to them, and the tree builder makes only the local trees
below the leaves (``-clk_nets``). The partitions' registers then lie the view's insertion
delay behind their pins, so every leaf that arrives early gets a chain of BUFx12 behind
its trunk buffer until its registers' mean meets the partitions' registers, in two
passes at SS.

First balanced run (run 1)::

    cts: clk_core pass 2, partitions' registers 920.4 ps, leaves 899.9 to 918.9 ps
    cts: clk_ring pass 2, partitions' registers 758.4 ps, leaves 736.9 to 756.5 ps
    cts: before repair, setup -162.8 ps slow, hold -32.7 ps fast
    final |     309 |    1733 |      596 |     10 |   194 |    +0.0% |  -68.960 |    -3773.8 |     -702.1 |     27 | u_chan7/bc_delay[6]
    [INFO RSZ-0046] Found 736 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 969 hold buffers.
    [INFO RSZ-0046] Found 83 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 863 hold buffers.

Diagnosis and changes
---------------------

* The broadcast registers, in the middle of the strip, reach the end partitions across
  450 um through eight partition loads, and lost the setup check there by 69 ps. Their
  inputs are register copies with most of a period to spare, so the broadcast and BIST
  command registers (93) now have a leaf of their own, clocked 100 ps ahead of the rest
  (``TOP_BROADCAST_LEAD``).
* Under the shift constraints the two clocks are timed together, and the clk_ring tree
  (registers at 737 ps) came 170 ps ahead of clk_core (908 ps): 83 synchronizer crossings
  took 863 hold buffers. clk_ring now aims no earlier than clk_core; the shift hold repair
  then needs 233 buffers. A first try delayed the partitions' clk_ring pins twice over,
  since the chain buffers matched the pattern of the pin buffers (partitions' registers
  at 1,134 ps); the pins are now looked up by partition name.
* The loop's paths use the whole period: ``sum_q[19]`` lost 57 ps to the clock, 18 ps of
  it skew and the rest the 5% derates on the 390 ps that its two registers' clocks did not
  share. The detector, loop filter and NCO registers (560) now share one leaf.

Result (run 3)
--------------

::

    cts: clk_core pass 2, partitions' registers 921.8 ps, leaves 899.6 to 917.2 ps, broadcast 818.9 ps
    cts: clk_ring pass 2, partitions' registers 946.0 ps, leaves 936.6 to 956.2 ps, broadcast 0.0 ps
    cts: before repair, setup -109.0 ps slow, hold -70.7 ps fast
    final |      51 |     439 |      167 |      2 |    73 |    +0.0% |  -23.895 |     -581.3 |      -69.2 |      6 | u_phase_detect.sum_q\[19\]_reg/D
    [INFO RSZ-0046] Found 911 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1470 hold buffers.
    [INFO RSZ-0046] Found 90 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 233 hold buffers.

After legalisation::

    slow: setup -23.0 ps, total -93.7 ps, hold 16.3 ps
    fast: setup 197.7 ps, total 0.0 ps, hold 4.9 ps
    shift, before legalisation: hold 17.5 ps slow, 10.0 ps fast

At SS the clk_core registers lie between 880 and 917 ps, the broadcast registers at
about 800 ps and the partitions' pins at 664 to 676 ps (their registers at about 920 ps);
the clk_ring registers lie within 21 ps of 937 ps. The report's spread of 202 ps counts
the broadcast registers and the two lock-up latches, whose falling edge arrives at
1,003 ps. The worst setup path is ``sum_q[19]`` at -23.0 ps, then ``sum_q[22]`` (-17.3 ps)
and ``cfg_ki[3]`` to ``nco_step[23]`` (-14.5 ps). The trunks hold 85 buffers and 400
delay buffers, the local trees 292, and repair added 1,703 hold buffers in all.

``tie_data`` is timed from the registers' mean, and its registers sit at that mean:
``tie_data[299]`` meets its 445 ps output budget with 121.5 ps to spare at SS. Clocking
the TIE registers from the trunk ahead of the partitions' trees, about 250 ps before
the rest, would widen that margin but put the only registers on port paths that far
from the mean, where sign-off allows 5% of the period.

The first report of this run read -4221 ps of setup: after the shift repair the scan
outputs kept their shift output delay on clk_core under the functional constraints. The
script now removes it before its report; the database does not change. The run above is
the one repeated after the functional constraints gave the scan outputs a budget of
their own, with the same figures.
