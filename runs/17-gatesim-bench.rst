Partition gate-level simulation: three bench faults
===================================================

Run
---

``signoff run signoff/cdr_channel.toml --only gatesim,bench`` on the synthesized and final
netlists of run 16, before and after the bench changes below. The gate runs start from
random (three seeds) and all-ones register states.

Failures
--------

Run 16 passed none of the 22 gate-level items, in three classes::

    fail synth/test=workload: fails from seed3, ones: ... error: ring header 0bb7 inside a packet (edge 5, 4000)
    fail synth/test=lanes: fails from seed1, seed2, seed3, ones: ... channel 1 record 0000de520000a6b3 differs from channel 0 record 0000e9130000c134 (edge 2165, 1922000)
    fail synth/test=bist_stuck,bist_fault=stuck_u_chan3.u_hist1: fails from seed1, seed2, seed3, ones: ... bist: bist_fail rises with a fault in partition 3 (edge 11067, 9827000)

Diagnosis and fixes
-------------------

Ring monitor. The ring reset reaches the nodes four ``clk_ring`` edges after its release,
two in the synchronizer and two in the reset tree. Until then the nodes pass their
power-up state along, and from all ones the monitor saw headers ``efff``, ``dfff``,
``cfff`` and ``bfff`` at 4, 8, 12 and 16 ns. The RTL bench shows the same with a random
start. The specification has synchronous resets only, so ``ring_out`` means nothing
before then. The monitor now reads ``ring_out`` only once the first ring reset has been
released (``tb/groyne_cdr_tb.sv``).

Lanes in test mode. The collars' bypass registers load only while ``test_mode`` is high
and have no reset (``rtl/mem_collar_1r1w.sv``, ``rtl/mem_collar_1rw.sv``), so the first
delay-line word read through them after ``test_mode`` rises is their power-up state, and
differs between partitions. A probe on the RTL with seed 1 showed the delay-line word
differing between channels 0 and 1 at the first ``test_mode`` cycle, with equal SRAM read
data, and only the record four cycles later differing. The interface specification gives
``test_mode`` as static, loaded with the scan chains, so the bench now starts comparing
16 cycles after it rises and compares 184 cycles instead of 200
(``tb/groyne_cdr_tests.svh``). The first 16 cycles in test mode are no longer compared.

Fault injection. The SRAM models injected a BIST fault where the instance path held the
fault's name as one string (``u_chan3.u_hist1``). In a netlist the path below the
partition is one escaped name, which the gate-level build renames
(``u_chan3.u_u_hist1.shallow.u_ram.u_mem``), so no fault was injected and the run
failed from a zero start as well. The models now look for each dot-separated part of the
name in order (``sim/fake*.v``).

None of the three is a fault of the RTL.

Result
------

::

    PASS  bench        15 of 15 items passed, 106 s
    FAIL  gatesim      22 of 23 items passed, 559 s
            fail pending/*: nothing fails under the pending row cdr_channel:gatesim: remove the row

Every gate-level item passes from every start; the row was removed.
