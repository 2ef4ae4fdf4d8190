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

Survivors of the default draw
-----------------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4`` on 542307e left one
survivor at the top besides a clock gate enable: bit 5 of the arbiter's pointer mask
(``gcu_arbiter.sv:86``, survivor 10). It sits in lane 6's arbitration: bank 5 drops out of the banks at
or after the pointer while the pointer is 0 to 5, and moves ahead of banks 6 and 7 while it is 6 or 7,
so the grant order changes but every element still arrives. The stall test now checks the rotating
priority at the ports. Two gathers each put one element of every lane in each of the lines at offsets 0
to 7, which the offset hash puts in banks 0 to 7, so that an element's row is its bank. A 200-cycle stall
of ``rf_ready`` holds the first gather's last grants until every line of the second has filled, so that
all eight banks then offer all eight lanes at once. The second gather must take exactly eight writes
with every lane enabled, and in each write every lane must pass to the next bank up, 7 wrapping to 0.
The check passes on the RTL in both stall runs and at seeds 3 to 30, and fails on the mutant in both
stall runs and at seeds 3 to 12.

.. list-table::
   :header-rows: 1

   * - level
     - all mutants
     - control mutants
     - survivor
     - line and branch coverage
   * - ``gcu``, bench of 542307e
     - 28 of 30 (2 proved equivalent)
     - 20 of 20 (1 proved equivalent)
     - 10 (arbiter), 14 (coalescer gate)
     - 100%, 100%
   * - ``gcu``, bench of 154617f
     - 29 of 30 (2 proved equivalent)
     - 20 of 20 (1 proved equivalent)
     - 14 (coalescer gate)
     - 847 of 847 lines, 190 of 190 branches
   * - ``lbank``, unchanged
     - 30 of 30 (3 proved equivalent)
     - 19 of 20 (2 proved equivalent, 105 set aside by rule)
     - 109 (root gate)
     - 35 of 35 lines, 8 of 8 branches

The partition's SRAM enable mutants (``~reset`` stuck at 1 in ``lbank_sram.sv``, drawn as 14 and 24 in
an older draw) are caught by the reset test of 92259c4, which sends a fill beat at the first reset edge
to a filled line and reads the whole line back after the reset.

Two survivors remain, both clock gate enables stuck at 1: the coalescer's gate at the top
(``coalesce_active`` in ``gcu_core.sv:83``) and the partition's root gate (``lbank.sv:70``). Every top
output was traced in every cycle, valid or not, over the twelve bench runs and twelve more with random
start states at seeds 3 to 6: the mutant and the RTL agree in all of them. Each coalescer register that
the open gate clocks while idle either holds its value or is loaded again before it is read. In the
partition the open root gate shows only when ``fill_valid``, ``rq_valid`` or ``gnt_valid`` is high
while ``wake`` is low, which the top never drives, since it raises ``wake`` in every such cycle. Both
change only idle clock power. The sign-off command's bench may not look inside the design (its design
check fails a bench that names a design's inner signal), so no bench test can catch them; the idle
power and clock-gated flop figures of the own checks measure the gates on the built netlist, not on
mutants. They stay listed as weaknesses.
