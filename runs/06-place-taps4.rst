Placement of cdr_channel, TAPS 4
================================

The same flow in a scratch build directory, ``make place-cdr_channel
BUILD=/tmp/build_taps4 TAPS=4``, to give the cell count as placed at the
smallest TAPS.

Tool lines
----------

::

    cells 35615
    floorplan: cells 4650 um2, macros 4728 um2, core 17431 um2
    floorplan: core 108.00 x 162.00 um, aspect 1.50
    [INFO GPL-0042] Number of overflowed tiles: 257 (0.45%)
    setup worst slack, slow: 82.7 ps
    cells: 34967, 4617 um2
    SLVT: 4137 (11.8%)
    PASS utilization: 53.8% of the core (cells, taps and macros), target 53 +/- 1.5

Diagnosis
---------

Four taps remove 7,900 cells as placed, 34,967 against 42,899, and the slack
rises by 13 ps. The outline narrows to 108 um and stays at 1.5:1, since the side
columns set the height.
