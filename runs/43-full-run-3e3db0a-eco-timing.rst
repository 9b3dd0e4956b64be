Full run of 3e3db0a to the top's route, and the ECO's timing of its own edits
==============================================================================

Runs and trials at eight threads unless stated, on a machine that ran up to three of
them at a time. None is a release.

Full run of 3e3db0a: partition p17, top t26
-------------------------------------------

``make signoff NUM_THREADS=8`` in a clean clone of 3e3db0a with an empty build
folder, from 02:32.

* Partition p17: every database and the three views came out identical to trial
  p15's (the tree stage without ``optimize_mirroring``; checksums of
  ``final.odb`` and of the SS, TT and FF views). Sign-off: **SIGNOFF PASS**, 29
  checks passed, setup +12.9 ps at SS, hold +7.7 ps at FF, 70.79 mW.
* Top t26, synthesis to route, 03:03 to 03:56. The route stage's global route read
  setup -48.9 ps at SS after its repairs, hold +15.1 ps at FF, and the detailed
  route ended with no violation.
* Two routes of the same inputs: a second checkout of 3e3db0a took a copy of p17
  and of t26's databases up to the tree stage, the moment the route stage began,
  and ran ``make final-groyne_cdr NUM_THREADS=8`` beside the run. Its
  ``global.odb`` and ``route.odb`` matched t26's byte for byte (md5 ``50e6c34bab``
  and ``cbe8cb2800``, first ten characters).

The run was stopped at the start of the top's ECO stage: the trials below had found
the ECO timing its own edits wrongly, and t26's route was taken through the new ECO
instead (t27 and later).

The ECO's timing of its own edits
---------------------------------

The ECO and threshold stages edit the routed layout, then time it by reading the
extraction again over placement estimates. Read whole, the file gave every net whose
connections had changed its old RC network, in which a new load pin has no node and
sees no wire. The ECO's log of t23 warned of such pins over 1,000 times (STA-1651),
among them the inputs of every partition clock buffer with stages ahead of it. The
effect showed when the trial version of the partition clock rule (below) gave
``u_chan1`` one stage on t21's route: setup into the partition read 41.6 ps less
and out of it 44.2 ps more, as if its clock had come 42 ps earlier, where a stage
adds about 16 ps.

``flow/top/extraction.tcl`` now reads the file without the nets whose connections
differ from the extracted layout's (``flow/top/spef_except.py``), so that their
placement estimates stand. A net that traded one load pin for the same pin of a cell
within 20 um keeps its routed network with the new pin on the old node: a delay
stage beside a clock buffer, or the buffer again when the stage comes out.
``spef_except.py`` fails on a file that ends inside a net's entry and on an unparsed
line of its list; both were tried.

Partition clock stages judged by pin
------------------------------------

The ECO's partition clock rule compared the partition's least input setup with its
least sample hold, which are mostly different pins. On t21's route it gave
``u_chan1`` no stage (setup +6.2 ps, hold -4.6 ps at the ECO), and the routed
samples of 9877039's trial on t23's layout then missed setup by up to 8.2 ps with
41.5 ps of hold. ``partition_clock_pins`` (``flow/top/clock_eco.tcl``) now judges
each input pin on its setup after the stages less 1.6 times the hold it would lack
against its repair margin, and takes the partition's worst pin.

Trials on t21's route and p11's views, with the new rule and the filtered
extraction:

* e1 (the ECO of 9912827, then the threshold stage as it stood before that commit's
  clone check, and the swaps): stages 2, 3, 1, 1,
  4, 4, 5 and 6 on ``u_chan0`` to ``u_chan7``, input margins +1.5 to +21.0 ps. The
  ECO read setup -10.0 ps at SS and hold +0.2 ps at FF; the extraction of its routed
  repairs read -112.3 ps and -62.0 ps. The cause was the broadcast clone that the
  ECO cuts with a buffer halfway along its input wire and then delays back to its
  arrival before the cut (767.3 ps at SS): it arrived at 930.9 ps, where the
  placement estimate of the cut wire had read 760.7 ps, and the BIST command
  registers under it launched 163.6 ps after that into ``u_chan0`` and ``u_chan7``. The
  threshold stage ended at setup -21.9 ps.
* e2 (e1's ECO database through a threshold stage that takes the clone's stages out
  again on the routed extraction, one at a time, while it arrives more than 8 ps
  late): eight stages came out, the most that the trial's version took (779.0 ps), setup at SS read +5.2 ps before the hold
  repair, and the extraction of the routed result +4.9 ps and hold 0.0 ps at FF
  before the last swaps.

Top t27: stopped at the threshold stage's global route
-------------------------------------------------------

9912827 (filtered extraction, the per-pin rule and the clone check) on t26's route
and p17's views, in a clone with copies of t26's databases. The ECO gave the
partitions 2, 2, 2, 2, 5, 3, 5 and 6 stages and read setup -5.4 ps at SS (the
inputs of ``u_chan5``, whose outputs left no room for a fourth stage) and hold +0.6
ps at FF. On the extraction of its routed repairs the threshold stage read the clone
at 963.5 ps against 810.0 ps before the cut and took seven stages out (814.4 ps).
Its hold repair then found the samples into ``u_chan1`` at -27.3 ps at FF, where the
ECO had read +6.0 ps: that partition's clock buffer hangs on the same trunk net as
the clone, the net that the halfway buffer cuts, so its stages too were timed on the
estimate of that long wire. The repair put 273 buffers on the samples in the band
under the row, and the global route after it stopped on congestion (GRT-0116).

Trial t28 took t27's ECO database through a threshold stage that also takes a
partition's ECO stages out where its samples miss their hold margin on the routed
extraction, while its inputs keep 15 ps of setup after the stage. It took two out of
``u_chan1`` and one out of ``u_chan4``; the repair then added 53 hold cells. The
second stage out of ``u_chan1`` sat on the cut trunk net and was timed on its
estimate: it moved that partition's sample hold by +50.8 ps and its input setup by
-66.6 ps, where the first had moved them by +11.9 and -19.2 ps, and setup at SS read
-14.3 ps after the swaps. That trial was stopped while it routed;
the near-pin rule of ``flow/top/extraction.tcl`` above came from it.
