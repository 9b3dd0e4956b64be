Top: broadcast copies over their halves
=======================================

The broadcast's first stage has one register copy for ``u_chan0`` to ``u_chan3``
and one for ``u_chan4`` to ``u_chan7`` (``rtl/phase_bcast.sv``). Left to the global
placer, both stood near the middle of the row in every run from t10 to t20
(``side[0]`` at x = 265 to 469 um, ``side[1]`` at 378 to 518 um), next to the loop
that feeds them, so the end partitions got the longest wires.

``flow/top/place.tcl`` now finds the registers that feed each partition's ``bc_*``
pins by fan-in, groups them by the partitions they feed (79 registers a copy), and
holds each group FIRM in a block ten columns wide, on every other row of the
strip's lowest full rows, centred over the mean of its four partitions' centres
(x = 231.1 and 680.4 um) through global placement. Detailed placement then
legalizes them in place. The copies end at x = 220.3 to 239.8 um and 669.6 to
689.0 um.

Trial from t20's grid database with t20's views, slow corner for setup and fast for
hold (ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Placement, before
     - Placement, after
     - After the tree, before
     - After the tree, after
   * - ``bc_*`` into ``u_chan0``, setup
     - +340.1
     - +478.3
     - +112.0
     - +262.9
   * - ``bc_*`` into ``u_chan7``, setup
     - +302.9
     - +498.5
     - +74.7
     - +290.4
   * - ``bc_*`` into ``u_chan0``, hold
     - +308.9
     - +265.4
     - +199.5
     - +170.4
   * - ``bc_*`` into ``u_chan7``, hold
     - +364.2
     - +250.4
     - +266.1
     - +153.2
   * - loop and NCO into the copies, setup
     - +346.0
     - +229.1
     - +269.9
     - +125.2
   * - ``rst_n_reg`` into the ``bc_delay`` copies, setup
     - +220.6
     - +58.7
     - +132.9
     - +25.2
   * - whole top, setup WNS / TNS
     - -0.2 / -0.2
     - +2.4 / 0.0
     - -1.6 / -2.2
     - -1.2 / -2.8

"Before" is the current flow without the change. Its placement equals t20's, and its
tree stage differs from t20's only by the mirroring that the tree stage no longer
does (Top: two outcomes from the same inputs, traced to mirroring after the clock
tree). The placement's wirelength rose 3% (HPWL 365.3k to 376.4k um).

The price is on the copies' input side. The reset of ``bc_delay`` now runs about
230 um from ``rst_n_reg`` and is the worst path into the copies, +25.2 ps after the
tree. The copies stay on ordinary leaves: the clock lead of the broadcast leaf would
take 250 ps from that path.

Routing, the ECO and sign-off were not run in this trial. The release run gives the
routed figures (Port budgets, section Budget table).
