Floorplan: two side columns against a spine
===========================================

The first floorplan stacked all eight SRAMs in two columns against the west and
east edges, pins facing in: capture buffer 0, edge buffer and two histogram
banks on the west, capture buffer 1, delay line and the other two banks on the
east.

Tool lines
----------

::

    floorplan: cells 6192 um2, macros 4728 um2, core 21772 um2
    floorplan: core 105.84 x 207.36 um, aspect 1.96

Diagnosis
---------

The taller column (196 um of macros) sets the height, so the outline sat at
1.96:1 with 26% of the cells still to lose, and any smaller netlist (a lower
TAPS) would break the 2:1 limit. The edge buffer and the delay line both take
the edge word from the middle of the datapath, so they moved into a spine at the
middle of the core, back to back with their pins facing out: the edge buffer
west (R0), the delay line east (MY). The side columns keep the capture buffers
at the south, next to the sample pins and the input register, and the histogram
banks at the north, next to the TIE stage.

Figures
-------

::

    floorplan: cells 5834 um2, macros 4728 um2, core 21029 um2
    floorplan: core 131.76 x 162.00 um, aspect 1.23
