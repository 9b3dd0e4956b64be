Partition rebuilt from synthesis with dense M5 straps over the SRAMs
====================================================================

Run
---

``make final-cdr_channel NUM_THREADS=8`` from synthesis of the RTL at the freeze
commit, with the macro grid of ``flow/pdn.tcl`` adding M5 straps at 1.08 um over each
SRAM, joined to the macros' M4 bars and to the M6 straps. Then
``signoff run signoff/cdr_channel.toml --only ir,rtl``.

Diagnosis
---------

In run 14 the worst drop sat on the histogram banks' own supply nodes (1.23%). The
sign-off current file showed each bank's 7.7 mW leaving through only two M5 straps and
four M5-to-M6 vias of about 1.1 mA each.

Figures (flow report)
---------------------

::

    scan: chain lengths 1302 1302 1302 1301
    global route, repaired, slow: setup 43.6 ps, total 0.0 ps, hold 26.4 ps
    router violations: 0
    slow: setup 67.4 ps, total 0.0 ps, hold 26.6 ps
    fast: setup 241.1 ps, total 0.0 ps, hold 3.5 ps
    cells: 39561, 5340 um2; macros 4728 um2; core 19316 um2; utilization 52.1%

Sign-off, ir and rtl only
-------------------------

::

    PASS  rtl
    fail drop/VDD: 0.50671 % (at most 0.5), 3.55 mV at u_edgebuf_clock_buffer (82.08, 128.25)
    fail drop/VSS: 0.50557 % (at most 0.5), 3.54 mV at u_edgebuf_clock_buffer (82.08, 127.98)

The drop fell from 1.23% to 0.507%; the worst point moved from the banks into the core,
where the M5 and M6 straps of the core grid still carry it. The other checks of the full
sign-off were not run on this database.
