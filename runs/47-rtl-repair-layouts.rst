Layouts after the RTL repair: the reset's minimum, a late landing, the top's netlist
=====================================================================================

The repair of the records after a core reset (restart broadcast ``bc_restart``) and
of the BIST status pair changed both levels' RTL, so both were laid out again at
eight threads on a new machine with an empty build folder. Four runs decided
something before the release run: p20, p21 and p22 of the partition and the
exploratory top t34.

Partition p20: hold on the reset pin at SS
------------------------------------------

p20 (commit 3d54ea7's partition) routed clean and its final report read +7.9 ps of
setup at SS and +3.5 ps of hold at FF. Its sign-off, run beside the top's flow,
failed on one endpoint::

    fail hold/func/SS: -0.000425 ns (at least 0), rst_core_sync_n to dl_ren_reg/D; 1 of 11412 endpoints miss, by 0.000425 ns in all

``dl_ren_reg`` is clocked 50 ps after the mean arrival that the port budgets count
from, and its D pin is one buffer from the pin. The stages read the reset's minimum
as 40 ps (``flow/sdc/cdr_channel.impl.sdc``), which for hold is 20 ps looser than the
budget that sign-off holds the partition to, so they saw +19.6 ps on the same path.
A larger minimum is the looser figure for hold, so the stages now take the budget's
own 20 ps (commit 3712280). Placement does not read the minimum, and the rerun's
placement came out as p20's.

Partition p21: stopped for a late own landing
---------------------------------------------

p21 was stopped in its route when the change's review showed case C3 (Design
review): with the delay lines restarting on the top's broadcast alone, a partition
whose own transfer lands after the top's validates records from words found with
the core's reset thresholds, 27 slots in channel 0 against 18 before the change.
The line now restarts on the partition's own first landing too (commit eb459dc), and
the bench's ``reset_cut``, ``reset_core``, ``reset_ring`` and ``bist`` runs pass on it.

Top t34: the loop paths came out 95 ps slower in synthesis
----------------------------------------------------------

t34, on p20's views, reached the ECO stage before it was stopped. Its tree stage read
-130.0 ps of setup at SS and the global route's repair -161.6 ps, against -47.3 ps in
the clean run of 45b72a4::

    slow: setup -130.0 ps, total -3940.7 ps, hold 11.5 ps                       (tree)
    global route, repaired, slow: setup -161.6 ps, total -13839.5 ps, hold 53.5 ps

The worst paths are the loop's (``u_phase_detect.sum_q[24]``, ``nco_step``,
``freq_offset``), which the change did not touch. Timed with ideal clocks at SS
straight after synthesis, the netlist of release 1.1's RTL and the new one differ by
95 ps there:

.. list-table:: Worst clk_core setup slack of the top's synthesized netlist, SS, ideal clocks (ps)
   :header-rows: 1

   * - Netlist
     - Cells
     - Worst endpoint
     - Slack
   * - release 1.1's RTL (708f502), speed script
     - 17,792
     - ``u_phase_detect.sum_q[24]``
     - +86.1
   * - repaired RTL, speed script
     - 17,513
     - ``freq_offset[24]``
     - -8.5
   * - repaired RTL, speed script with a 750 or 650 ps target
     - 17,513
     - ``freq_offset[24]``
     - -8.5
   * - repaired RTL, default script in delay mode, 800 ps
     - 17,059
     - ``freq_offset[25]``
     - -53.4
   * - repaired RTL, default script in delay mode, 650 ps
     - 17,059
     - ``freq_offset[19]``
     - +72.0

The stock speed script passes no delay target to ABC, so the structure of these deep
adders followed from unrelated changes elsewhere in the flat netlist. The top now
maps with Yosys's default ABC script in its delay mode and a 650 ps target, 240 ps
under the period for the wires and the clock tree (commit 3b1fa4c). Two runs of it
wrote the same netlist. The partition keeps the speed script.

Partition p22: setup at the ports
---------------------------------

p22 is the partition of the release. Its synthesis gave 36,054 cells (p20: 35,564),
and its final report missed setup at SS on two port paths::

    slow: setup -9.7 ps, total -12.8 ps, hold 26.9 ps
    bist_cmd[3] to bist_cmd_pin_q[3]_reg through five hold buffers: -9.7 ps
    tie_rec_valid_reg to tie_rec_valid: -3.2 ps

The final stage now gives the cells of every path under 5 ps of setup at SS their
faster Vt twin, capture registers aside, and takes a swap back when hold at either
corner would fall under its floor (``flow/slew.tcl``, commit 1d7d2b7). A twin
has the same footprint and pins, so nothing is routed again::

    setup swap: hold4105 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L
    setup swap: tie_rec_valid_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    setup after: 7 cells swapped, setup 11.2 ps at SS, hold 26.9 ps at SS and 6.5 ps at FF

.. list-table:: Partition runs (final report, ps)
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold SS
     - Hold FF
     - Outcome
   * - p20
     - +7.9
     - +19.6 (sign-off -0.4)
     - +3.5
     - sign-off failed hold at SS
   * - p21
     - not reached
     - not reached
     - not reached
     - stopped in its route
   * - p22 before the swaps
     - -9.7
     - +26.9
     - +6.5
     - not signed off
   * - p22
     - +11.2
     - +26.9
     - +6.5
     - the release's partition
