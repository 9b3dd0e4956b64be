Top ECO: clock edits on the extracted layout
============================================

Trials t22 and t23 ran the ECO, threshold and final stages again on t21's routed
database (copies of the release candidate's build, whose partition p11 is identical
to p13's), at eight threads on a shared machine. The stages before the ECO did not
run again. Test sessions of the ECO's first part ran at four threads and wrote no
database.

Changes
-------

``flow/top/clock_eco.tcl``, sourced by ``flow/top/eco.tcl`` after the setup repair
and before the hold repair, and timed on the extraction with placement estimates for
new nets:

* Partition clock pins: BUFx2 stages ahead of each partition's trunk buffer until
  its inputs reach 15 ps of setup at SS, bounded by hold into its sample pins and
  setup out of it; where both can't be met, a stage is added while it raises the
  lesser margin, hold counted at 1.6 times its FF figure.
* Record leaves: stages ahead of a ``clk_core_portN`` leaf whose earliest register is
  more than 30 ps before the mean register arrival at SS.
* Clock buffer inputs over 200 ps of slew at SS get a buffer halfway along the wire,
  then stages ahead of the buffer until its output is within 8 ps of its arrival
  before the cut (in ``eco.tcl``'s clock section).
* ``repair_design`` runs again under the shift constraints, where the scan inputs
  are not constant.

``flow/top/hold.tcl``: the ECO's and the threshold stage's hold repairs treat the
samples apart, at ``TOP_ECO_SAMPLE_HOLD_MARGIN`` (0 ps) over sign-off's 8 ps and the
views' extra 5 ps, and every other path at the stage's margin (10 and 5 ps).

``flow/top/vt.tcl``: on the extraction, a sample pin that misses 5 ps of setup at SS
loses the hold buffers of its chain back to the port while its hold keeps its margin
without them, before the stage's slew and hold repairs.

Test sessions on t21's route
----------------------------

The clone of the broadcast leaf over the BIST command stage stood 291.0 um from its
trunk buffer. A buffer halfway along that wire alone made its registers 173 ps
earlier (594.4 ps against 767.3 ps at SS), and hold from the BIST command stage into
the self-test's scan links fell to -115.5 ps at SS. With the stages that keep the
arrival, eleven BUFx2 stages brought the output to 799.4 ps in the first try (18.6
ps a stage, against the 16 ps assumed), and with a first round rounded down to 762.6
ps. The record leaves came out at most 23.4 ps before the mean (``clk_core_port4``),
against 50.1 ps before the edit (``clk_core_port6``), in the ECO session's timing.

Trial t22
---------

Partition clock stages 2, 0, 0, 0, 5, 5, 5, 6 (``u_chan0`` to ``u_chan7``), with
the samples' hold bound at the ECO's 10 ps margin. The extraction after the ECO's
route read setup -27.2 ps at SS, all on ``u_chan1``'s samples, which had no stage
and whose hold the repairs had padded: the ECO session read their setup +5.3 ps and
hold -4.3 ps before its hold repair, a window of 1 ps. Sign-off was not run.

Trial t23
---------

With the samples' hold margin at 0 ps: partition clock stages 3, 0, 1, 1, 5, 5, 5, 6.
The ECO added 402 cells and routed 1,625 nets again, with no router violation. The
threshold stage read setup -101.1 ps at SS on the extraction before its swaps and
-12.7 ps after them, again on ``u_chan1``'s samples (``u_chan1/smp_data[49]``), hold
+0.0 ps at FF with its margins, and the last swaps changed neither. Read with
sign-off's SS parasitics, that path ran through a hold buffer and the input buffer,
and the pin's hold at FF read +48.1 ps: the repairs had padded samples that did not
need it, in steps of a whole buffer on estimated wires.

The sample unpadding of ``vt.tcl`` was then run alone on t23's repaired layout: it
took 130 hold buffers out, setup at SS went from -12.7 ps to +5.1 ps (total from
-165.3 ps to 0.0) before its routing, the stage's hold repair added the same 210
cells as without it and none on those pins, and its route ended with no violation.
The full run of this change and its trial are the run records "Full run of bb0ef20: two outcomes of the partition's tree stage, and the top's route" and "Top trial t25 and partition trial p15".
