Bench runs
==========

``signoff run signoff/gcu.toml --only lock,design,bench`` on the complete RTL passed all twelve runs of
the top bench in 255 s, with these figures from the workload run (``+test=ustride``)::

    bench_ustride_write_cycles=32 bench_ustride_write_cycles_line20=32
    bench_ustride_write_cycles_line24=32 bench_ustride_write_cycles_line31=32
    bench_ustride_unaligned_write_cycles=33 bench_ustride_unaligned8_write_cycles=33
    bench_ustride_unaligned15_write_cycles=34 bench_ustride_0x308_write_cycles=33
    bench_stride64_write_cycles=511 bench_idx_to_rf_cycles=9 bench_daq_to_rf_cycles=8
    bench_ustride_after_idle_write_cycles=32

The locked goal ``bench_ustride_write_cycles`` is at most 32. The unaligned figures stay within the
fill-port bound of 33 or 34 cycles; the base 0x308 case of the second review, with a 60-cycle L2,
takes 33 cycles with ``RQ_DEPTH`` = 12. A stride of 64 lines puts every element in its own line, so
its 512 fill beats bound it at 511 cycles.

The partition bench passed all ten runs, and its mutants (2 of 2 items) and coverage (3 of 3) passed.
The one surviving control mutant sticks the root clock gate's enable at 1, which changes only power
and no port; no test at the ports can catch it, so it stays listed as a weakness.

The first top mutant and coverage run failed before drawing mutants::

    error run: with no mutant on, run test=ustride,seed=1 of gcu_tb does not pass on the RTL as
    Yosys reads it: ERROR cycle 1476: line request 181d76899d0 that no held gather has an index for
    error run: run test=reset,seed=1 of gcu_tb does not pass: ERROR cycle 5729: read of 00 dropped
    outside a control reset

Two causes lay behind these. First, Verilator 5.046 with ``--timing`` can let a bench assignment made
at a rising clock edge reach the design's flops at that same edge, and the bench drove its agents'
outputs at the rising edge, so the coverage build's different evaluation order failed a reset run. The
bench now delays the design's clocks by 100 ps and its inputs by 200 ps, and the coverage check then
passed (3 of 3 items).

Second, the Yosys failure was deterministic (the same wrong line address in two builds). Simulating the
flat Yosys design beside the RTL and comparing every cycle found the first difference in the dense
address queue's head: ``head_column[3'(c - i)]`` in ``gcu_daq`` casts a signed ``int`` difference to a
signed 3-bit value. Yosys, following the standard, read columns 4 to 7 as negative indices, out of
range, and gave zeros; Verilator rotated as meant. Synthesis reads the RTL as Yosys does, so every
netlist built before the fix lost half of the DAQ head. The index is now ``(c + 8 - i) % 8``. After the
fix::

    signoff run signoff/gcu.toml --only mutants -j 4
    bench0, no mutant on: 12 of 12 runs pass on the RTL as Yosys reads it
    all: 28 of 30 caught (93.3%, bar 85%); control: 19 of 20 caught (95%, bar 70%)

The final bench adds the protocol models' scenarios (PM1 to PM8) to its ``test=directed`` run and a
check that the unit never takes a second AXI write or read before the first is answered. With it,
``signoff run signoff/gcu.toml --only design,bench,mutants`` passes both mutation bars. Four mutants
survive and are listed for better tests: bit 5 of the arbiter's lane priority mask
(``gcu_arbiter.sv:86``), ``coalesce_active`` stuck at 1 in the coalescer's root gate enable
(``gcu_core.sv:83``, a power-only change that no port shows), the table write select stuck at 1 for
entry 6 (``gcu_coalesce.sv:506``), and ``older_upper[64]`` of bank 7's age matrix (``gcu_mirror.sv:172``).
