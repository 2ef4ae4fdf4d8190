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

Both builds pass the same runs with another evaluation order, and a small experiment showed the
cause: Verilator 5.046 with ``--timing`` can let a bench assignment made at a rising clock edge reach
the design's flops at that same edge. The bench drove its agents' outputs at the rising edge, so its
result depended on the build. The bench now delays the design's clocks by 100 ps and its inputs by
200 ps, which gives every build the intended order.
