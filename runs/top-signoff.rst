First full sign-off run of the top
==================================

Run
---

``signoff run signoff/groyne_cdr.toml --out build/signoff/groyne_cdr --record -j 12`` on
the routed top of ``runs/top-final.rst`` (second pass), with the partition views and GDS
of run 16. A run before it, with the first configuration of the top, failed structure,
equivalence, rtl and crossings on the top's own scan and crossings, which the
configuration did not yet declare; they now pass.

Tool lines
----------

::

    PASS  crossings    10 of 10 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  gatesim      22 of 22 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 584 s
    PASS  parasitics   3 of 3 items passed, 602 s
    FAIL  electrical   13 of 19 items passed, 603 s
            fail slew/func/SS: 4 pins over; worst place8515/A 0.3335 ns (at most 0.32), _19527_/B 0.3334 ns (at most 0.32)
            fail capacitance/shift/SS: 1 pins over; worst scan_in_30_buffer11603/Y 198.4 fF (at most 184.3)
    OPEN  slack        34 of 45 items passed, 603 s
            fail setup/func/SS: -0.15846 ns (at least 0), bc_dev[11]_reg/QN to u_chan7/bc_dev[11]; 272 of 7180 endpoints miss, by 10.76 ns in all
            fail hold/func/FF: -0.017839 ns (at least 0), tie_data[300]_reg/QN to tie_valid_reg/SI; 2 of 7176 endpoints miss, by 0.03448 ns in all
            fail hold/shift/FF: -0.089145 ns (at least 0), u_regs.u_config.ack_q_reg/QN to u_regs.u_config.u_ack.meta_reg/D; 40 of 7212 endpoints miss, by 3.014 ns in all
    PASS  power        4 of 4 items passed, 692 s
    FAIL  ir           0 of 2 items passed, 1279 s
            fail drop/VDD: 14.212 % (at most 2.5), 99.5 mV at u_chan7 (860.976, 101.877)
            fail drop/VSS: 13.631 % (at most 2.5), 95.4 mV at u_chan5 (632.88, 101.493)
    FAIL  clocks       17 of 24 items passed, 1320 s
            fail port_skew/func/SS/clk_core: 0.056627 ns (at most 0.044444), tie_data[457]_reg/CLK at 0.7889, mean 0.8455; 80 of 513 port registers over
            fail slew/func/TT: 65.844 ps (at most 60), bc_phase[17]_reg/CLK; 18 of 2628 pins over
    PASS  routing      6 of 6 items passed, 1384 s
    FAIL  drc          3 of 4 items passed, 1726 s
            fail rule/M7.W.2: 293 of 'Max. horizontal width of M7 : 640nm' at (5.16, 207.18) in groyne_cdr, (286.08, 217.98) in groyne_cdr, (286.08, 223.38) in groyne_cdr and 290 more; stock blocks have none
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL groyne_cdr (not signed off): 23 passed; failed: ir, drc, clocks, electrical; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures: die 228,159 um2, core 225,547 um2, top cells 3,392 um2, 74.6% utilization with
the partitions, 398,191 um of wire, 578.2 mW on the workload at TT (566.0 mW of it the
eight partitions, each counted with its own run).

Open classes
------------

* IR drop, 14.2% on VDD: the worst nodes lie in the middle of the partitions, so the
  path from the bump points down to the partitions' M6 pins carries most of it. It was
  read here for the first time and is not yet diagnosed.
* DRC M7.W.2: each M6-to-M9 stack puts a 1.6 um M7 pad under its M9 strap, wider than
  M7 allows. The stacks need M7 pads at most 640 nm wide, in narrower via arrays.
* Setup on the broadcast into partition 7, and hold in both modes from the top tree's
  spread after routing (``runs/top-final.rst``, ``runs/top-eco.rst``).
* Clock port skew 56.6 ps against 44.4, and clock slew at the broadcast registers.
* Four slew pins at 0.3335 ns against 0.32, and the scan_in[30] input buffer's load.

The electrical, ir, drc and clocks rows were added to the pending list after this run,
so its verdict is FAIL rather than OPEN; the run was not repeated.
