Top synthesis: register copies per partition
============================================

Run
---

``groyne_cdr`` synthesised at the slow corner with ``cdr_channel`` as a black box,
first with ``flow/synth.tcl`` and then with ``flow/top/synth.tcl`` (``make -f
flow/top.mk synth-groyne_cdr``). Both use the ASAP7 settings of the closing notes:
slow Liberty, LVT then RVT then SLVT, no adder map, ABC's speed script and
``DFFHQx4`` left out.

Result with flow/synth.tcl
--------------------------

::

    cells 20896
    flops 2569
    lvt 3395
    rvt 12009
    slvt 5492

The netlist held 24 ``bc_phase_reg``, 24 ``bc_freq_reg``, 24 ``bc_dev_reg``,
7 ``bc_delay_reg``, 14 ``bist_cmd_reg`` and one ``rst_core_sync_n`` register.
The RTL has one copy of each for every partition (192, 192, 192, 56, 112 and 8
bits), but the copies have equal inputs, and Yosys merged them into one register
that drives all eight partitions across the die.

Diagnosis and change
--------------------

The top's own script splits the copies into single-bit flops after ``proc`` and
marks them ``keep``. A ``keep`` on the wide register alone was not enough: the
reset copies were still merged after slicing.

Result with flow/top/synth.tcl
------------------------------

::

    register copies kept: 762 cells
    cells 22036
    flops 3232
    lvt 4046
    rvt 12437
    slvt 5553
    partitions 8

Every partition now has its own 79 broadcast, 14 command and 2 reset registers.
The 22,036 cells are over the planned 14,500 and under the ceiling of 29,000.
SLVT cells are 25.2% of all cells, just over the 25% Vt limit.
