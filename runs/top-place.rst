Top placement at the slow corner
================================

Run
---

``make -f flow/top.mk place-groyne_cdr image-groyne_cdr``: timing-driven global
placement at a density of 0.45, port buffers, ``repair_design`` and detailed
placement. Timing is read at SS with ``flow/sdc/groyne_cdr.func.sdc`` (5% derates,
27 ps setup uncertainty, ideal clocks) and the partitions by
``build/cdr_channel/views/cdr_channel_slow.lib``, written from the placed partition
(125.28 x 166.32 um).

Figures
-------

::

    setup wns -770.5 ps, tns -94332.9 ps, hold wns 25.2 ps, cells 33885, area 170262 um2
      411 |   0.0990 |  4.238390e+05 |          |  1.60e-05 |
    max displacement           14.2 u

The top has 28,107 placed cells (3,401 um2, against 2,852 um2 from synthesis) besides
5,770 taps and end caps in a core of 228,267 um2; ``repair_design`` and the port
buffers added 6,071 of them. The summary's cell count and area include the taps and
the eight partitions. The placement check is clean. Global placement ended at a
density overflow of 0.099 and printed no routability figures, so the overflow column
is empty. Port nets that run straight into the partitions (``test_mode``,
``scan_en``, ``scan_in``) have no buffer and keep slew violations (1,344 ps on
``test_mode`` against a 320 ps limit).

Worst paths
-----------

All 240 failing endpoints are in the loop: the phase detector
(``u_phase_detect.error_q`` 96, worst -770 ps; ``sum_q`` 18, -502 ps), the loop
filter (``freq_offset`` 26, -544 ps; ``loop_freq`` 23, -668 ps; ``mean`` 19, -281 ps;
``loop_prop`` 10, -193 ps) and the NCO (``nco_step`` 20, -555 ps; ``nco_dev`` 24,
-166 ps; ``nco_phase`` 4, -60 ps). The worst:

::

    Startpoint: loop_freq[2]_reg
    Endpoint: u_phase_detect.error_q[2][22]_reg
                            1616.6   data arrival time
                            -770.5   slack (VIOLATED)

Of its 42 stages, 1,157 ps are clock-to-output and logic, the product of a 12-bit
edge position and the 24-bit frequency added to the phase in one cycle, and 460 ps
are the buffers that carry ``loop_freq`` to the 48 partial-product rows of the four
slots. The logic alone exceeds the 862 ps left after uncertainty, so placement
cannot close this path; the phase detector needs the product split over two stages.

Trials that were not kept
-------------------------

``repair_timing -setup`` on an earlier placement of the same netlist (partition
133.92 um wide) took the worst slack from -652.8 to -474.9 ps, with 1,866 of its 2,210
resized cells swapped to a faster Vt, which would raise the SLVT share further:

::

    final |     136 |    2210 |      188 |      6 |   128 |    +0.0% | -465.784 |   -57620.0 |   -48763.8 |    204 | u_phase_detect.error_q\[1\]\[22\]_reg/D

Fences above each partition for its own registers, and one at the west end for the
clk_ring registers and the reset synchronizers, stopped global placement: the
keep-out's placement blockage was counted into every fence's fixed area.

::

    [INFO GPL-0019] Utilization:                    -4.578 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

With the blockage lifted during global placement, cells landed over the keep-out and
the loop spread out: ``setup wns -1754.8 ps`` and 44,009 cells. The fences were
dropped.

With the netlist of ``flow/synth.tcl`` (copies merged, 20,996 cells) the same flow
gave ``setup wns -705.9 ps, tns -76170.2 ps``: the loop sets the slack either way.

Placement of the groups
-----------------------

Without fences, each partition's record, broadcast, command and reset registers sit
in the strip above their partition. The lane gate registers do not: those of
partition 0 lie at x 261 to 333 um, above partition 2, drawn toward the OR tree, and
the ring node (``u_regs``) sits at x 409 to 468 um rather than at the west pins. The
reset synchronizers are at the west end. The loop and the broadcast root span x 424
to 759 um, around the middle at 576 um.

Picture: ``build/groyne_cdr/place/place.png``.
