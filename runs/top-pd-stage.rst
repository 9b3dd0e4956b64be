Top: the phase detector's pair add moved into its first stage (rejected)
=========================================================================

Run
---

``make -f flow/top.mk place-groyne_cdr NUM_THREADS=4`` in a scratch build folder, from
synthesis of an RTL in which ``phase_detect`` added each slot's carry-save pair in its
first stage and registered the 24-bit error, instead of registering the pair and adding
it in the second stage. The partition views were those of run 16.

Diagnosis
---------

With the RTL as it stands, the placement of the top run (``make final-groyne_cdr
NUM_THREADS=8``, same day) missed setup in the second stage of the phase detector::

    place: setup wns -72.7 ps, tns -338.9 ps, hold wns 44.0 ps, cells 25989, area 167679 um2, top cells 21661, slvt 10.2%
    Startpoint: u_phase_detect.error_sum_q[1][12]_reg
    Endpoint: u_phase_detect.sum_q[24]_reg
                                 916.5   data arrival time
                                 -72.7   slack (VIOLATED)

The path is 30 gates long, every one SLVT already: the pair's add, the sum of four
errors and the second add in one cycle. Moving the first add one stage earlier keeps the
function and shortens the second stage.

Result
------

The first stage cannot take it: its twelve multiplier rows and compression already fill
the cycle, and with the add it missed by four times as much::

    0* | ... | -517.216 | -41573.5 | -46052.8 | 230 | u_phase_detect.error_q\[1\]\[22\]_reg/D
    place: setup wns -289.6 ps, tns -26998.1 ps, hold wns 42.7 ps, cells 27208, area 167739 um2, top cells 22880, slvt 16.7%

The change was reverted, and the second stage's miss stays open at the top.
