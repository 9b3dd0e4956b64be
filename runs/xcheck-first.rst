Four-state reset check, first runs
==================================

``scripts/xcheck.py`` elaborates the RTL with Yosys (read_slang, proc), simulates
it in Icarus with the behavioural macro models, releases both resets, and checks
``tie_valid``, ``ring_out_frame``, ``ring_out``, ``bist_done``, ``bist_fail`` and
``scan_out`` for unknown bits on every core cycle: 1,000 cycles after the first
release, 500 after a core reset alone and 500 after a ring reset alone.

The first version sampled once a ring cycle from eight ring cycles after release.
On a copy of the design whose ``tie_valid`` register had no reset and held its
value (``tie_valid <= tie_valid | ...``), it still passed, because the check
started after the first configuration transfer. Checking from the first core
cycle after release fixed that:

.. code-block:: text

   XCHECK FAIL idle at 78000: tie_valid=x ring_out_frame=0 ring_out=0000 bist_done=0 bist_fail=0 scan_out=000000000
   XCHECK 2000 checks, 2000 with an unknown control output
   XCHECK FAIL

On the design as committed:

.. code-block:: text

   XCHECK 2000 checks, 0 with an unknown control output
   XCHECK PASS

The elaboration takes about 15 s, the Icarus compile about 100 s and the run
about 10 s. The check does not drive traffic or ring packets.
