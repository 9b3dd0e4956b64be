Top trial t25 and partition trial p15
=====================================

Trials in copies of earlier builds at eight threads, on a machine shared with other
runs. Neither is a full run of one commit.

Top t25
-------

t23's database after the ECO stage (t21's route, partition p11), taken through the
threshold stage with the sample unpadding of bb0ef20, its extraction, the last
swaps and the final stage, then signed off (``signoff run signoff/groyne_cdr.toml``).
The threshold stage took 130 buffers off the sample paths; the last swaps' extraction
read setup +5.2 ps at SS and hold +1.2 ps at FF with the stage's margins.

Sign-off: **SIGNOFF FAIL**, 27 checks passed.

* slack passed in every mode and corner: setup +5.17 ps at SS (func and bist,
  ``u_phase_detect.error_sum_q[3][10]_reg`` to ``u_phase_detect.sum_q``), hold
  +2.0 ps at FF. The samples into the partitions no longer miss (t21: -68.0 ps).
* clocks passed, port skew included (t21: 49.1 ps against 44.4 ps).
* electrical failed on one item, ``port_buffers``: 46 sample ports met logic with no
  buffer between, because the unpadding had also taken out the buffer that the port
  drives. The slews of t21 (the clone of the broadcast leaf, ``u_chan1/scan_in``)
  passed.
* record failed on cell area (3767.3 um2 against release 1.0's 3932.5 um2); the
  other figures were within 2%. Power 578.4 mW.
* ir stays open on its ``tool:`` row: 4.093% on VDD at ``u_chan4`` and 4.212% on VSS
  at ``u_chan2``, read again with signoff 1.6d, unchanged.

The fix keeps the port's own buffer (9877039). Run alone on t23's repaired layout,
that version took out 84 buffers and left setup at -9.6 ps at SS before its routing
(total -21.0 ps), on ``u_chan1``'s samples, whose only hold buffer is the one the
port drives. Sign-off was not run on it. The samples into ``u_chan1`` are the
narrowest window of the eight; the ECO gave that copy no clock stage, because its
samples' hold before the hold repair read -4.3 ps.

Partition p15
-------------

p13's database after placement (identical to p11's), through a tree stage without
``optimize_mirroring``, route and final. Sign-off against the budgets of eb2d459:
**SIGNOFF PASS**, 29 checks passed, setup +12.9 ps at SS and hold +7.7 ps at FF,
40,127 cells, 70.79 mW. Its layout differs from p11's, so its views differ, and the
top has not been run against them.

Pictures: ``runs/layout-groyne_cdr-t25.png`` and ``runs/layout-cdr_channel-p15.png``,
written by each final stage (``flow/top/image.tcl``, ``flow/image.tcl``).
