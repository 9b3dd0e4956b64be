Supply pins of placement buffers
================================

``make check-cdr_channel`` on the globally placed database, every mode.

Tool lines
----------

::

    supply pins off their nets: 3482
    FAIL supply: place3267/VDD is not on a POWER net
    FAIL supply: place3267/VSS is not on a GROUND net

Diagnosis
---------

The buffers that timing-driven global placement inserts carry no supply
connection until global_connect runs again. place.tcl now runs global_connect
after global placement and after repair_design. The same run showed that
check_setup's return value does not follow its findings, so the check reads its
report instead; a copy of the functional SDC without the sample delays then gave
``Warning: There are 128 unconstrained endpoints``.

Figures
-------

After the change::

    mode func: PASS
    mode shift: PASS
    mode bist: PASS
