Continuous integration run
==========================

``HOME= .ci/run`` on the work tree, after the synthesis script and the
functional SDC had changed since the last placement.

Tool lines
----------

::

    === make ci-place
    synthesis: cdr_channel
    cells 44080
    global placement: cdr_channel
    design checks: cdr_channel
    mode func: PASS
    mode shift: PASS
    mode bist: PASS
    === make ci-place: passed
    FAIL  bench        11 of 15 items passed, 129 s
            fail macros: 1 macros of the RTL are missing from "macros": cdr_channel
    FAIL  sdc          21 of 33 items passed, 32 s
    FAIL  sdc          29 of 33 items passed, 22 s
    === floorplan check: passed
    4 passed, 4 failed

Diagnosis
---------

The content stamps held: synthesis reran for the new script and gave the same
netlist, so the floorplan and the power grid were kept and only global
placement reran for the SDC. The four failures lie outside the flow: four bench
tests fail in both configurations, the top's ``design.json`` does not list
``cdr_channel`` among its macros, and both early runs want ``[[timing.port]]``
entries for the ports that the SDCs constrain (run 07).
