Top: threshold swaps on the extraction of the routed repairs
============================================================

The threshold stage (``flow/top/vt.tcl``) repairs slew and hold and swaps
thresholds on the extraction of the ECO's layout, and then routes the cells it
added. Its margins were timed before that routing, so they did not reach sign-off.
In t20 the stage read hold +5.1 ps at FF before routing its cells and sign-off read
+1.1 ps, and setup ended at +4.4 ps against the 5 ps that the repairs aimed at.

Change
------

The threshold stage now writes ``vt.odb``, the ECO recipe extracts it to
``vt.spef`` in a session of its own (extraction drops the router's patches from the
database in memory), and a last pass, ``flow/top/swap.tcl``, times that extraction:

* setup at SS and hold at FF, in the functional mode and in shift (hold), with the
  threshold stage's constraints;
* only swaps of one threshold step (R, L and SL twins), after a check that the twin
  has the same width, height and pins, so that no wire changes;
* a hold miss under 5 ps slows a cell on its path, the one with the most setup room
  first, and a setup miss under ``TOP_ECO_SETUP_MARGIN`` (5 ps) speeds one, the one
  with the most hold room first;
* no slack may end under its margin, or under the worst slack before the pass where
  that is lower already. A round's swaps that break a floor, or raise the count of
  pins over their slew limit, go back. No swap to SLVT is made past 25% of the
  cells, counted as ``scripts/targets.py`` counts them;
* up to ``TOP_VT_ROUNDS`` rounds, ending at the first round without a swap.

It writes ``eco.odb``, extracts it again and fails if any worst slack on the new
extraction moved by more than 0.5 ps. The final stage then extracts what ships.

Trial on t20
------------

From t20's repaired database and its extraction, with t20's views, at four threads
on a shared machine. The threshold stage gave a database identical to t20's
``eco.odb``, and the new pass then swapped 12 cells: ``place8665`` and the flop
``u_lane_select.group_pos_q[0][92]_reg`` from L to R for hold (the flop's own twin,
in its place), and ten cells one step faster for setup, among them ``_25790_`` on
t20's worst path. Nothing went back. The check after it moved no slack (0.0 ps). A
second run wrote the same ``swap.txt`` and ``eco.odb``.

.. list-table:: Aims and results (ps)
   :header-rows: 1

   * - Mode and corner
     - Aim
     - t20, final extraction / sign-off
     - Trial, final extraction / sign-off
   * - func setup at SS
     - 5
     - 4.4 / 4.35
     - 7.0 / 7.03
   * - func hold at FF
     - 5
     - 1.1 / 1.07 (5.1 before routing)
     - 9.2 / 9.20
   * - shift hold at FF
     - 5
     - 1.1 / 1.07
     - 9.2 / 9.20
   * - func hold at SS
     -
     - 23.3 / 23.3
     - 23.3 / 23.3

Sign-off was run with ``--only timing`` on the trial's final database (parasitics,
slack, electrical, corners, clocks, constrained, exceptions and sdc passed). The
bist mode read as func. The SLVT share stayed at 10.2% (3,199 of 31,341 cells).

Under the threshold stage's extra 60 ps of setup uncertainty into the partitions,
17 paths from ``smp_data`` into ``u_chan4``, ``u_chan6`` and ``u_chan7`` still read
-12.3 ps at SS (sign-off's constraints read them positive), and the pass found no
swap for them that kept the hold floor. That uncertainty goes in the same round
(Port budgets, section Partition views). GDS, flat timing, DRC and LVS were not run
on the trial.
