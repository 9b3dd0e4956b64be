Early sign-off of the constraints
=================================

``signoff run signoff/groyne_cdr.toml --early build/groyne_cdr/synth/netlist.v``,
and the same for the partition on its globally placed database, each first as
configured and then from a scratch configuration in /tmp that includes the
project's file and adds the port entries proposed for it.

Tool lines
----------

Top, as configured::

    FAIL  sdc          27 of 33 items passed, 33 s
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: no [[timing.port]] gives output_ns
            fail driver/func: clk_core, clk_ring, rst_core_n and 1 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

Without the drivers on the clocks and resets::

            fail driver/func: clk_core, clk_ring, rst_core_n and 1 more: no set_driving_cell for both edges, min and max

With entries for ``clk_*`` and ``rst_*`` (driver) and ``scan_out*`` (load) in
func and bist::

    PASS  exceptions   3 of 3 items passed, 40 s
    PASS  constrained  26 of 26 items passed, 40 s
    PASS  sdc          33 of 33 items passed, 42 s
    SIGNOFF PARTIAL groyne_cdr (not signed off): 4 passed

Partition, with an entry for each port group (TAPS 4 database)::

    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 39 s
    PASS  constrained  26 of 26 items passed, 39 s
    PASS  sdc          33 of 33 items passed, 40 s
    SIGNOFF PARTIAL cdr_channel (not signed off): 5 passed

Diagnosis
---------

Every port property in an SDC needs a ``[[timing.port]]`` entry for its mode,
and a switching input with no driver fails as well, so the clocks and resets
need driver entries in func and bist. The top's scan outputs carry no budget
outside shift and keep only their load. The partition's limits file gives no
port at all, so its budgets must be listed in its configuration. The SDCs keep
a driver on every input and a load on every output.
