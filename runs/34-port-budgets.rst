Port budgets measured in the partition's own frame, and derived anew
====================================================================

The partition's port budgets count from its own reference register, which the
sign-off tool's ``at_mean_arrival`` picks at the mean of its register clock
arrivals. ``make pin-arrival`` counted the top's delivery from the top's mean
instead, so the two could not be compared, and neither level could sign off its side
of an interface alone. The release run of 032d70b (p7, t20) is the input here.

The check
---------

``make budgets`` (``flow/top/budgets.tcl`` and ``scripts/budget_check.py``) reads
the final top with its sign-off parasitics and the partition's views, and the final
partition with its own sign-off parasitics, one level and corner a session. For each
of the eight copies it takes the frame that the partition's own sign-off uses: the
late (SS) or early (FF) arrival at the copy's clock pin, plus the latency from the
partition's clock port to its reference register, less the port's own arrival in the
partition session (the BUFx2 that models the top's driver, about 62 ps at SS, which
the top's pin arrival already holds). OpenSTA counts a ``-reference_pin`` delay from
that register's late arrival in max checks and its early one in min checks, so the
frame is not the register mean: at SS the two differ by 13 to 25 ps, at FF by about
63 ps.

Inputs are judged by their latest arrival at SS against the budget's maximum and
their earliest at FF against its minimum. Outputs are judged by the output delay the
top needs, the frame plus the period less the partition's 27 ps setup uncertainty
less the top's required time at the pin at SS, and by the hold requirement at FF
(frame plus 8 ps less the required time). The budgets are read from
``signoff/cdr_channel.toml`` and the check fails unless both partition SDCs state the
same figures. A line of either SDC that it can't parse, a missing file, a group with
no timed pins or a crashed session is a failure.

``make budgets-case`` runs the check on two committed measurement sets against a
fixed copy of the old budgets (``tests/cases/budget_*``). The clean set passes and
the late one, with one ``bc_freq`` arrival at ``u_chan5`` 70 ps later, fails on that
group and copy alone::

    FAIL bc_freq max: worst ... misses on u_chan5
    budgets-case: the late case fails on bc_freq at u_chan5, as it should

CI runs it.

The release's top against the old budgets
-----------------------------------------

On t20 the check failed. Worst figures over the eight copies (ps, partition frame):

.. list-table::
   :header-rows: 1

   * - Group
     - Max at SS
     - Old max
     - Min at FF
     - Old min
   * - samples
     - 585.9 (``u_chan5``)
     - 430
     - 35.3
     - 0
   * - ``bc_phase`` / ``bc_freq`` / ``bc_dev`` / ``bc_delay``
     - 601.6 / 613.0 / 586.8 / 626.3 (ends of the row)
     - 500
     - 89.3 / 75.8 / 85.0 / 99.0
     - 30
   * - ``bist_cmd``
     - 584.8 (``u_chan7``)
     - 500
     - 9.4 (``u_chan3``)
     - 30
   * - ``rst_core_sync_n``
     - 254.4
     - 200
     - 64.3
     - 0
   * - ``rst_ring_sync_n``
     - 154.9
     - 2000
     - 55.6
     - 0
   * - ``ring_in``
     - 249.1
     - 2000
     - 63.1
     - 0
   * - ``edge_out`` (needed)
     - 249.1
     - 150
     - -61.7
     - 0
   * - ``tie_rec``
     - 77.9
     - 150
     - -72.5
     - 0
   * - ``tie_rec_valid``
     - 676.6 (``u_chan5``)
     - 150
     - -32.2
     - 0
   * - ``bist_err``
     - 422.6
     - 150
     - -69.2
     - 0
   * - ``ring_out``
     - 2384.4
     - 2000
     - 24.9
     - 0
   * - ``scan_out``
     - 2295.0
     - 2000
     - 17.9
     - 0

Every interface met end to end, in the top's timing through the views and in flat
timing, because the partition's own slack took up each overrun (its pin registers
kept +94.5 to +179.5 ps at SS against the old maximums). A negative output minimum
means that the top's capture registers, clocked late, need the partition's outputs
to hold that long after the partition's own edge.

First budgets and three trials
------------------------------

The first set took each t20 figure with 20 ps left to the top. Three trials moved
it, each for a reason that a report gave.

Trial p8, the partition alone with the first set. Its tree stage read setup
-38.9 ps at SS on ``bist_cmd[1]`` with a -15 ps BIST command minimum, because the
partition's hold repair put six BUFx2 cells on each of those pins (200 ps at SS)::

    bist_cmd[1] (in) ... hold5024 ... hold5027 ... bist_cmd_pin_q[1]_reg/D
    -38.9   slack (VIOLATED)

The BIST command went to 580/0 ps, and the broadcast back to 500 ps, since its
copies now stand over their halves (Top: broadcast copies over their halves).

Trial p9, the partition with those figures, ended at setup +7.1 ps at SS, and its
sign-off (``--only timing``) failed output hold at FF::

    fail output_hold/func/FF: -0.006563 ns (at least 0), bist_err[3]_reg/QN to bist_err[3]; 3 of 159 endpoints miss

The path has no hold buffer: the routing stage's estimate read it above the 10 ps
repair margin, and the final extraction 17 ps lower. The routing stage now repairs
the registered outputs' hold against minimums 20 ps past their budgets
(``flow/sdc/cdr_channel.repair.sdc``), and those minimums leave the top 10 ps rather
than 20. The next partition (built with the top's trial t21a) ended at setup +3.8 ps
and hold +5.2 ps on its own extraction, with the outputs' hold met.

Trial t21a, the top on that partition. With a 15 ps sample minimum the partition
dropped its own hold padding on the sample pins, and the top's tree stage put over
2,000 hold buffers into its 4.32 um band under the row. It read setup -82.6 ps at SS
on ``smp_data[188]``, and global routing stopped on 2,895 overflowing edges along
that band::

    M2   1656698   269112   16.24%   4 / 0 / 1210
    M4   1537298   276711   18.00%   3 / 0 / 1241
    [ERROR GRT-0116] Global routing finished with congestion.

The samples went to 520/-30 ps, so that the partition pads their hold inside, where
there is room. In t20 the top's own three hold buffers and input buffer took 125 ps
at SS on the worst sample pin, which the 586 ps figure above contains.

Budgets of the release
----------------------

.. list-table:: Partition budgets, max / min (ps)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Now
     - Derivation
   * - samples
     - 430 / 0
     - 520 / -30
     - t20's 586 / 35 less the top's own hold padding, about 100 / 45 ps, with the
       partition padding instead
   * - broadcast
     - 500 / 30
     - 500 / 30
     - t20's 626 / 76 with the copies in the middle; over their halves the end
       partitions' broadcast came about 150 ps earlier in the trial
   * - BIST command
     - 500 / 30
     - 580 / 0
     - t20's 585 / 9.4, the stage now over the middle of the row
   * - ``rst_core_sync_n``
     - 200 / 0
     - 275 / 40
     - t20's 254 / 64 with 20 ps
   * - ``rst_ring_sync_n``, ``ring_in``
     - 2000 / 0
     - 200 / 35, 300 / 40
     - t20's 155 / 56 and 249 / 63 with about 50 ps
   * - ``edge_out``, ``tie_rec``, ``tie_rec_valid``, ``bist_err``
     - 150 / 0
     - 270 / -75, 100 / -85, 690 / -45, 445 / -80
     - what the top needs in t20 with 20 ps (13 on ``tie_rec_valid``) for setup and
       10 ps for hold
   * - ``ring_out``, ``scan_out``
     - 2000 / 0
     - 2450 / 0, 2350 / 0
     - t20's 2384 / 25 and 2295 / 18 with 50 ps

The release run's figures against these budgets, at both levels, are in Port
budgets, section Budget table, and in the record of that run.
