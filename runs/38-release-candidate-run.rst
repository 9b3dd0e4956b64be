Release candidate run of d1d55f6
================================

How the run was made
--------------------

``make signoff`` (``NUM_THREADS=8``) in a fresh clone of commit 7d3b00b with an empty
build folder, from 17:05. The partition's sign-off in that run failed electrical,
five pins of one net 0.3 ps over the 320 ps slew limit at SS, and record, whose
figures had changed. The partition's final stage then gained its slew swap (commit
d1d55f6, which changes nothing else), and while the top was routing, the same clone
was moved to d1d55f6 and ``make final-cdr_channel views-cdr_channel`` reran the
partition's final stage, its GDS and its views, and ``signoff run
signoff/cdr_channel.toml --record`` signed it off again. The views came out identical
to the first ones, so no top stage reran. The top's stages and sign-off and the
project's checks ran in the first ``make signoff``, which exits 1 because its
partition step had failed. So this is not a clean ``make signoff`` of one commit, and
release 1.1 is not declared.

A second checkout of the same flow took a copy of the partition and of the top's
databases up to the tree stage and built the top from routing to its final database
beside the run, for the route's repeatability (Top: two outcomes from the same
inputs, traced to mirroring after the clock tree, section Two routes of the same
inputs). Every database came out the same.

Partition p11
-------------

SIGNOFF PASS, 28 checks passed (record written by ``--record``)::

    SIGNOFF PASS cdr_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +0.9 ps at SS on ``tie_rec_valid`` (budget 690 ps), hold +5.6 ps at FF,
35,501 cells synthesized and 40,144 in the final database, 52.3%, 70.80 mW. The
final stage swapped one INVx1 from R to L and cleared the five slew misses. Against
p7 the partition holds 2,934 more cells, most of them hold padding on its sample
pins and its registered outputs for the new budgets, and its setup fell from
+64.1 ps to +0.9 ps on the port paths that the budgets tightened.

Top t21
-------

SIGNOFF FAIL::

    fail setup/func/SS: -0.06798 ns (at least 0), smp_data[1015] to u_chan7/smp_data[119]; 452 of 7338 endpoints miss, by 9.62 ns in all
    fail slew/func/SS: 3 pins over; worst clone_1_clk_core_broadcast/A 0.4855 ns (at most 0.32), u_chan1/scan_in[2] 0.3835 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.04912 ns (at most 0.044444), tie_data[348]_reg/CLK at 0.7684, mean 0.8175; 64 of 513 port registers over
    fail drop/VDD: 4.093 % (at most 2.5), 28.7 mV at u_chan4 [open: tool: ...]
    fail drop/VSS: 4.2116 % (at most 2.5), 29.5 mV at u_chan2 [open: tool: ...]

The same misses stood through the flow. The tree stage read -31.2 ps on
``smp_data[1015]``, global routing -54.4 ps (total -7,928 ps), the routed layout
-67.3 ps, and neither the ECO, the threshold stage nor the swap pass could move it:
the path is the port, the top's SLVT input buffer and the partition pin::

    400.0 1356.6 v input external delay
     18.0 1379.8 v input12991/Y (BUFx6f_ASAP7_75t_SL)
                  1380.2 v u_chan7/smp_data[119] (cdr_channel)
    -76.2 1349.0   library setup time
    -31.2   slack (VIOLATED)        (tree stage's estimate)

601 of the routed layout's about 620 failing endpoints at SS were sample pins of the
partitions.

Diagnosis
---------

The sample budget of 520/-30 ps was meant to move the samples' hold padding from the
top's band under the row, which could not hold it (trial t21a, Port budgets measured
in the partition's own frame, and derived anew), into the partition. It did, and the
top no longer pads the samples, but the partition padded for a -30 ps minimum where
the top now delivers 6.4 ps at FF, and its views time that padded path with the
derates and a 50 ps transition at the pin, where the top delivers under 20 ps. The
view's setup arc on ``u_chan7/smp_data[119]`` is 76.2 ps. The samples' window was
thin already in release 1.0 (flat setup +26.5 ps on those paths), and the two changes
together take more than it held.

Flat timing, which has no view in the path, reads -52.4 ps on the same path into
``u_chan7/blk_data[119]_reg`` (292 endpoints), so the miss is real and the views add
about 16 ps. The budget check puts the samples at 574.9 ps against 520 ps: the top's
reference register sits later than the partitions', which the budget's derivation
from t20 did not separate from the top's own padding.

The other misses are smaller. The ECO left a clone of the broadcast leaf's buffer
at 0.4855 ns of input slew, and two ``scan_in`` pins of ``u_chan1`` over the 320 ps
that the views now give them. The record registers' port skew came out at 49.1 ps,
with ``tie_data[348]_reg`` 49 ps ahead of the mean, against 33.1 ps in t20.

The project's checks of the run: chains, the scan shift in all three runs, targets,
the four-state check and the IR spread check (1.44% on VDD, 2.30% on VSS) passed.
Flat timing failed setup in func and bist (-52.4 ps) and passed shift and every
hold (+5.6 ps at FF). ``make budgets`` failed five of 30 group ends:

.. list-table::
   :header-rows: 1

   * - Group and end
     - Worst
     - Budget
   * - samples, max
     - 574.9 (``u_chan5``)
     - 520
   * - ``bist_cmd``, max
     - 622.0 (``u_chan7``)
     - 580
   * - ``bc_freq``, max
     - 504.8 (``u_chan0``)
     - 500
   * - ``rst_core_sync_n``, min
     - 39.5 (``u_chan1``)
     - 40
   * - ``bist_err``, min
     - -117.8 (``u_chan4``)
     - -80

The broadcast copies over their halves brought the end partitions' broadcast from
613 to 505 ps (``bc_freq``) and from 626 to 444 ps (``bc_delay``) after the
reference, against t20.

Next
----

The samples' split between the levels is to be derived again from the top's
delivery without its own padding, with a minimum that the top delivers (about 6 ps at FF), and the views' transition on the sample pins from the top's
measured 20 ps. The ECO's slew repair must cover clock clones and the test inputs.

Layouts
-------

The final layouts of this run, written by the flow's picture stage:

.. image:: layout-groyne_cdr-t21.png
   :width: 720

.. image:: layout-cdr_channel-p11.png
   :width: 240
