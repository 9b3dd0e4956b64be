Top placement: loop arithmetic and setup repair
===============================================

Run
---

``make -f flow/top.mk place-groyne_cdr`` with 6 threads, read as in the first top
placement: SS, 5% derates, 27 ps setup uncertainty, ideal clocks, partitions by their
slow Liberty view. From the third run on, the views came from a newer partition placement
with the same 125.28 x 166.32 um outline.

Synthesis scripts
-----------------

The top's synthesis script and the partition's run the same ABC speed script with a
delay target of 888 ps, the same Kogge-Stone carry map with no adder map, and the same LVT,
RVT and SLVT libraries; they differ only in the register copies, so nothing there was
changed. The difference lay in the RTL. In the first placement every ``+`` of the loop came
out as a ripple chain of MAJ cells (16 on the worst ``freq_offset`` path, 15 of them in a
row), because ABC judged the chains fast enough against 888 ps without wires,
buffers or derates. The partition writes its carry-save trees and prefix adders out in the
RTL, and they keep their depth through the same script.

RTL
---

* Phase detector: the first stage compresses each slot's twelve AND rows of pos x F and
  the row 256 P + 128 to a sum and a carry (32 bits each). The second adds each pair with a
  prefix adder, sign-extends the valid errors and sums them through one carry-save step and
  one prefix adder. The third forms sum x 21845 + 2^15 as eight shifted copies and the
  constant, compressed and added once; the halves and quarters are incrementers as before.
* Loop filter: prefix adders throughout; the free offset is ``freq_offset`` minus the
  integral term, since that register always holds F - fref; the free step is one
  carry-save row and one adder. F is registered twice, once for the filter's own arithmetic
  and once for the detector, the broadcast and fetches, and the top's synthesis keeps both.
* NCO: prefix adders, and saturation when bits 30:23 of the deviation sum disagree.

Every latency of the specification's table (Cycle numbering and latency) is unchanged.

Equivalence
-----------

A Verilator bench compared each new module with its committed version, alone on random
and corner inputs and the three in a closed loop, over 300,000 cycles: flushes, loads and
resets, blocks with 0 to 4 rising edges (35,165, 65,816, 98,267, 65,610 and 35,142 of them),
pos of 0 and 0xFFF, F of 0, 0x7FFFFF and 0xFFFFFF, P near its wrap, and every kp and ki.
It found no mismatch. With a rounding constant of 0x81, a clamp test and a saturation test
each one bit short, it found 201,464. Lint with ``verilator --lint-only -Wall`` is clean.

RTL alone
---------

::

    cells 18964
    slvt 2198
    setup wns -95.2 ps, tns -5723.1 ps, hold wns 25.2 ps, cells 29228, area 169841 um2

The placement script ran no timing repair. Each stage sat within 100 ps of its budget, and
the misses were buffering: ``cfg_kp[2]`` reached the shifter behind 300 ps of buffers, one
``BUFx2`` of them driving 25 loads (``nco_step`` -95.2 ps), ``cfg_ki[1]`` likewise
(``freq_offset`` -91.2 ps, ``loop_freq`` -82.3 ps), and ``sum_q[15]`` drove 17 fF from an x1
flop, 139 ps clock-to-output (``mean`` -54.2 ps). The second stage missed by 87.9 ps.

Setup repair and test inputs
----------------------------

``repair_timing -setup`` now follows ``repair_design``. The test inputs held by case
analysis, which ``buffer_ports`` skips, each get a buffer at their pin by ``insert_buffer``.
Without a buffer name that command crashed:

::

    Signal 11 received
     3# odb::_dbBlock::makeNewName[abi:cxx11](odb::dbModInst*, char const*, ...

With names given it ran, and the repair gave:

::

    final |       3 |     417 |       42 |      4 |    42 |    +0.0% |   -0.464 |       -0.8 |       -0.5 |      1 | u_phase_detect.sum_q\[23\]_reg/D
    setup wns 1.5 ps, tns 0.0 ps, hold wns 25.2 ps, cells 29305, area 169851 um2, top cells 23528, slvt 7.2%

Of the 417 resized cells, 343 were Vt swaps. Five slew misses remained after legalisation:
``scan_out[1]`` and ``scan_out[3]`` of partition 2 on their way to the west pins (356 ps
against 320) and two ``bc_dev`` copies. A second ``repair_design`` after the timing repair
clears them.

Final run
---------

With the two F copies kept, the second ``repair_design``, and the west group held during
global placement:

::

    register copies kept: 810 cells
    cells 19226, flops 3370, lvt 3641, rvt 13207, slvt 2378
    place: 311 registers held at the west pins
    final |      12 |     345 |       23 |      3 |    27 |    +0.0% |    0.311 |        0.0 |        0.0 |      0 | nco_step\[6\]_reg/D
    setup wns -0.3 ps, tns -0.3 ps, hold wns 25.2 ps, cells 29459, area 169896 um2, top cells 23682, slvt 7.5%

The top has 23,682 cells (3,035 um2) besides 5,769 taps and end caps, against 28,107
(3,401 um2) before; 1,787 of them, 7.5%, are SLVT, against 14.6%. There is no slew,
capacitance or fan-out miss. Repair ends at zero, so about ten endpoints lie within 4 ps:
``cfg_ki[0]`` to ``nco_step[22]`` (-0.3 ps, legalisation took the 0.3 ps that repair left),
the second stage to ``sum_q[19]`` (+0.2 ps) and ``sum_q[21]`` (+3.6 ps), ``cfg_ki`` to
``freq_state``, ``freq_offset`` and ``loop_freq`` (+3.0 to +3.8 ps).

West group
----------

The ring node's ``clk_ring`` registers, the BIST status registers and both reset
synchronizers (311 registers; the per-partition ``rst_ring_sync_n`` copies stay with their
partitions) are set in a grid on every other row of the strip at the west end and held
``FIRM`` through global placement, then released for repair and legalisation. They end at x
1.6 to 29.4 um. The loop filter sits at x 158 to 204 um and the detector at 213 to 365 um,
west of the 424 to 759 um of the first placement.

Figures
-------

=========================  ===========  =========  ==========  =======
Run                        Setup WNS    TNS        Top cells   SLVT
=========================  ===========  =========  ==========  =======
first placement            -770.5 ps    -94333 ps  28,107      14.6%
RTL alone                  -95.2 ps     -5723 ps   23,451
setup repair               +1.5 ps      0          23,528      7.2%
final                      -0.3 ps      -0.3 ps    23,682      7.5%
=========================  ===========  =========  ==========  =======
