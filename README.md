# Anglesite-GCU

Anglesite-GCU is the gather coalescing unit of one core of a 32-core vector processor, on ASAP7 at
900 MHz. A gather brings a 256-element mask, a base and a vector of 32-bit indices. The unit fetches
only the index beats with active elements, merges the elements that fall in one 128-byte line, reads
each line once from L2 into a banked line buffer, and writes 64-bit SECDED-protected elements to the
register file eight lanes a cycle. The top level `gcu` holds the front end, coalescer, queue mirrors,
arbiter and return path on a spine between two rows of four hardened `lbank` partitions, each with
four `fakeram7_64x256` SRAMs (32 in all).

![Top level after placement: eight partitions around the spine of top logic](runs/gcu_placed.png)

**Status: not signed off.** The RTL, its testbenches and both levels' placement exist at full size;
routing, GDS and the full sign-off run are the next step. Figures below come from the runs named in
the last column (records in `runs/`); the run records say which RTL each run used.

| target | specification | measured | run |
|---|---|---|---|
| unit-stride gather, first to last write, line-aligned, both counted | at most 32 cycles | 32 | signoff bench, gcu, `+test=ustride` |
| same at base lines 20, 24 and 31 mod 64 | at most 32 cycles | 32, 32, 32 | same run |
| unaligned base (fill-port bound) | 33 or 34 cycles | 33 to 34; base 0x308 with a 60-cycle L2: 33 | same run |
| DAQ head to register-file port | at most 8 cycles | 8 | same run |
| partition setup at SS, placed | WNS no worse than about -55 ps | +48.8 ps (after CTS +11.3 ps) | lbank trial 3 and 6 |
| top setup at SS, placed | WNS no worse than about -55 ps | -3.5 ps with the 45 ps placement margin, met at the 33 ps sign-off uncertainty | gcu top 3 (end of the placement repair hook) |
| partition utilization | 53% | 43.5% floorplan (53% does not route), open | lbank trial 5 and 6 |
| SLVT share | at most 32% per level | lbank 18.1% after CTS, top 24.3% placed | lbank trial 6, gcu top 2 |
| clock-gated flops | at least 90% | lbank 99.95%, top front 99.7%, core 99.9% (RTL counts) | synthesis counts |
| top channels | at most 12 um | 11.8 um between partitions, 11.2 um at the edges | gcu top 2 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 93.3%, 95% | signoff mutants, gcu (bench record) |
| mutants caught, partition | 85% of 30, 70% of 20 in control | passed (2 of 2 items) | signoff mutants, lbank (bench record) |
| idle power, IR drop, layer RC, stage margins, hold, DRC, LVS | see specification | not measured yet | |

Cell counts at synthesis with `RQ_DEPTH` = 9: `lbank` 14,272 cells (partition run 9), the top 69,763
with the partitions as black boxes (top 3), about 184,000 over all levels against the customer's
186,000, before clock trees and repair. The top is far over the
customer's 18,000 and the locked ceiling of 36,000, and the partition under its 21,000, because the
plan keeps the queue control, the return buffer and the coalescer at the top (see `doc/spec.rst`,
Main sizes and margins). The top's size check is an open item.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gcu_pkg.sv` holds the sizes (`RQ_DEPTH` = 9) |
| `models/` | simulation model of `fakeram7_64x256`, written from its Liberty |
| `tb/` | top and partition testbenches with their reference models |
| `model/` | Murphi models of the slot protocol and the coalescer and arbiter pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`), budget files generated from `pins/` |
| `pins/` | one pin table per level |
| `flow/` | technology set-up, partition and top flows (OpenROAD-flow-scripts with the project's hooks) |
| `scripts/flow/` | pin generator, flow gates, floorplan and scan check |
| `signoff/` | sign-off configuration per level; `*.limits.toml` are the specification's locked limits |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (its verdict is the sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and, outside CI, the Debian package `rumur` for the protocol models.

## Test

    make ci

runs what CI runs: `signoff run --only lock,design,bench,mutants` on both levels, the partition
through placement with the flow's gates (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies) and the floorplan and scan check, and `signoff run --early` on the
placed partition and on the synthesized top. `.ci/run` installs what is missing and calls it.

Other targets: `make model` (protocol models, about 5 minutes), `make lbank-synth` to `make lbank-final`
and `make top-synth` to `make top-final` (the two flows, stage by stage), `make lbank-views` (the
partition's LEF and per-corner Liberty for the top).

## Open items

The open items and their figures are listed in `signoff/pending`. The main ones are the top's placed
timing and size, the partition's utilization, and everything after placement: routing, GDS, the full
sign-off runs, flat timing and the project's own checks of power, IR drop, correlation and margins.
