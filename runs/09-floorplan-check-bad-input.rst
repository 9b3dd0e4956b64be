Floorplan check on a bad layout
===============================

The placed DEF of run 05 with one macro turned: u_cap0, on the west edge, from
FN (pins east, onto the logic) to N (pins west, onto the core's edge). Also a
missing file and a DEF cut after 20,000 bytes.

Tool lines
----------

::

    $ sed -E 's/^(\s*- u_cap0\.wide\.u_ram\.u_mem fakeram_256x128 .*\) )FN( ;)/\1N\2/' place.def > turned.def
    $ python3 scripts/check_floorplan.py turned.def
    FAIL macro u_cap0.wide.u_ram.u_mem: N, pins face west onto 0 cells, into a wall or a macro
    FAIL: 1 failed
    exit 1
    $ python3 scripts/check_floorplan.py /nonexistent.def
    FAIL input: /nonexistent.def not found
    exit 1
    FAIL input: the DEF has no die area, rows or components
    exit 1

Diagnosis
---------

Each bad input fails with exit status 1, and the unchanged DEF passes
(``PASS: 0 failed``).
