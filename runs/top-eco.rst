Top: repair on the extracted layout, and why it was not kept
=============================================================

Run
---

On the routed top of ``runs/top-final.rst`` (second pass, with the clock nets renamed),
a stage between routing and the final database read the routed database, extracted it
with the platform's rules, repaired slew, setup and hold (functional, then shift) on
those parasitics, legalised with every unchanged cell locked, and routed again. Two ways
of routing again were tried, both with ``NUM_THREADS=8``.

Figures
-------

::

    routed, func, slow: setup -158.5 ps, total -10758.1 ps, hold -11.0 ps
    routed, func, fast: setup 150.3 ps, total 0.0 ps, hold -17.8 ps
    routed, shift, fast: setup 851.3 ps, total 0.0 ps, hold -89.1 ps
    repaired, func, slow: setup -59.9 ps, total -1079.0 ps, hold 13.9 ps
    repaired, func, fast: setup 165.3 ps, total 0.0 ps, hold 10.0 ps
    eco: 5202 new or resized cells

First, every signal wire was destroyed and the top routed from the start (0 markers).
Extracted again, it lost the repair::

    func, slow: setup -199.5 ps, total -13188.8 ps, hold -48.1 ps
    func, fast: setup 92.9 ps, total 0.0 ps, hold -40.2 ps
    clk_ring, slow: top registers 987.6 ps mean, within 88.8 ps      (43.8 ps before)

Routed afresh, the clock nets took other paths among the 5,202 new cells, and the
registers' spread grew by up to 45 ps, more than the hold margin of 10 ps.

Second, only the nets whose pins had changed lost their wires, under
``global_route -start_incremental`` and ``-end_incremental``. The detailed router then
assigned tracks to every net again, ran into the kept wires, and stopped::

    Completing 100% with 833365 violations.
    Error: checkConnectivity break, net ring_in[0]

Decision
--------

Neither way was kept, and the stage was removed from the flow. A routing stage that
repaired hold, in both modes, with a margin of 40 ps instead of 10 stopped with
RSZ-0060 after 5,787 hold buffers; with 25 ps and 40% of the cells allowed as buffers
it had not finished hold repair after 25 minutes and was stopped. The hold misses stay
open (``runs/top-final.rst``). The next step is a tree whose balance holds once
routed, for instance with its trunk routed first, rather than more hold buffers.
