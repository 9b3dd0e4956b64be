Synthesis of cdr_channel against TAPS
=====================================

Flat synthesis at the slow corner, LVT, RVT and SLVT, no adder map, DFFHQx4
barred. TAPS was set for each run through the flow's TAPS variable, which
rewrites a copy of the package; the RTL was still changing between the runs.

Tool lines
----------

First run, TAPS 8::

    cells 52464
    flops 5778
    macros 8
    lvt 7003
    rvt 34266
    slvt 11195

Same RTL, TAPS 4 and 12::

    cells 41449        cells 64857
    flops 5100         flops 6464

Later RTL, TAPS 8 and 4 (``make synth-cdr_channel``, then with ``TAPS=4``)::

    cells 44080        cells 35615
    flops 5759         flops 5111
    slvt 7564          slvt 6012

Diagnosis
---------

A generic, hierarchical pass on the first RTL put 38% of the gates in
``jtf_fir`` (17,535 of 46,386) and 20% in ``tie_calc``; each tap costs about
2,100 cells on the later RTL. TAPS 4, the smallest value, gives 35,615 cells at
synthesis and 34,967 as placed (run 06), so no TAPS value reaches the planned
26,000 cells. SLVT stays between 15% and 21% of the cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - TAPS
     - cells
     - flops
     - SLVT
   * - first
     - 4
     - 41,449
     - 5,100
     - 8,985
   * - first
     - 8
     - 52,464
     - 5,778
     - 11,195
   * - first
     - 12
     - 64,857
     - 6,464
     - 12,666
   * - later
     - 4
     - 35,615
     - 5,111
     - 6,012
   * - later
     - 8
     - 44,080
     - 5,759
     - 7,564
