# Forkbeard-CPMD

Forkbeard-CPMD is a noncoherent soft-output detector chip for the quaternary
3RC continuous phase modulation of Tier II aeronautical telemetry, whose
modulation index alternates between 4/16 and 5/16. It sits between the
digitizer and the LDPC decoder FPGA of a flight-test ground receiver. A
16-state forward search with decision-feedback phase references and a
windowed backward pass give two 6-bit max-log LLRs per symbol at one symbol
per 32 core cycles (4.17 Msym/s at 133 MHz). The chip is built in IHP SG13G2
as one flat level, `cpmd_chip`, with ten SRAMs and a ring of 58 pads.

![routed chip](runs/layout_routed.png)

The picture shows the final database of run eco-3, the second repair
stage after the detailed route. The design is **not signed off**. The
table below gives the targets against the measured results, and every
figure names the run that made it. The layout figures come from the final
database and GDS of run eco-3, judged by run signoff-4 at commit a34d373
(verdict SIGNOFF OPEN, its figures in `runs/signoff.csv`), and from the
project's scripts on the same database. Runs signoff-2 (commit 0b3933c)
and signoff-3 (commit 13fd1df) are the whole runs before the repair stages
and on their first database. The function figures come from commit
908d16b. All are recorded in `runs/`.

**RTL freeze**: the RTL is frozen at commit a086d7f. Every later RTL change
needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 cycles per symbol | 32 | function-1 (bench workload) |
| Latency, sample to LLR | at most 400 symbol periods | 279 (largest over all runs) | function-1 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 8 runs pass, 98.66% lines, 97.55% branches, 27 of 30 and 18 of 20 | bench and sign-off function checks at commit 908d16b; pass again in signoff-2 |
| Standard cells (LANES = 4) | about 32,000 (estimate) | 47,551 generic, 54,981 after ORFS synthesis, 70,654 in the routed layout before repair | lanes, place-1, route-2 (scripts/measure.tcl) |
| Gate-level bench from random starts | every run passes | all 8 runs pass on both netlists from three random starts and all ones | signoff-4 |
| Equivalence, RTL match, structure, crossings | proved, clean, every crossing listed | all pass on the final netlist | signoff-4 |
| Setup, every mode and corner | WNS 0 | func and bist at the slow corner -0.939 ns at 65 endpoints (TNS -17.25 ns); -1.486 ns at 212 before repair (signoff-2) | signoff-4 |
| Hold, recovery and removal, every mode and corner | WNS 0 | all pass (hold +0.075 ns) | signoff-4 |
| Slew, capacitance, fanout | within Liberty and the SDC | 19 slew and 31 capacitance misses at the slow corner, fanout passes; the tri-state tdo pad at 10.25 pF, beyond its tables | signoff-4 |
| Clock pin slew at the typical corner | 150 ps | passes (212 ps at 11 ring_clk pins before repair) | signoff-4 |
| Utilization of the reachable core | 53% | 54.3% in the final layout | eco-3 (scripts/measure.tcl) |
| Global-route overflow | none | 0 after 30 rounds, 0 after repair | route-2 |
| Detailed route | no violation | 0 router markers after 5 rounds and after the antenna round | eco-3, signoff-4 |
| Antenna | no violation | passes | signoff-4 |
| Routing, grid, placement, macros | clean | all pass but the ports on the bond pads' TopMetal2, a tool item | signoff-4 |
| LVS | every pin on its net | passes, 28 of 28 items | signoff-4 |
| DRC | clean | passes, density included with the strip fill; the kit's extra rule decks left out, as at a release | signoff-4 |
| Power and static drop at full rate | 1.6% drop | both pass, 132.9 mW | signoff-4 |
| Scan | 8 chains within one flop, lockup at every change of clock or edge | 5 x 1,077 and 3 x 1,076 flops, 23 lockups, flushed through all 8 chains in simulation of the final netlist | eco-3 (scripts/netlist_sim.sh) |
| BIST through the TAP | every SRAM passes, a stuck bit fails | all 10 pass, the stuck bit in SRAM 3 fails it alone, on the final netlist | eco-3 (scripts/netlist_sim.sh) |
| Static drop at BIST activity (estimate) | 2% per rail | 0.82% VDD, 0.88% VSS | eco-3 (scripts/measure.tcl) |
| Outline at RTL freeze (53%) | from the cell area | core 1,972 um, die 2,682 um square (7,193,100 um2), built in run route-2 | place-3, specification 10.5 |

## Status

Closed: the specification and interface (`doc/`), the bit-accurate model
and its LLR quality (`runs/model_quality.rst`), the whole RTL at full size
with LANES = 4 chosen from the cell counts (`runs/lanes.rst`), the
self-checking bench with eight runs that pass sign-off's bench, coverage and
mutant checks, the four mode constraints, and the whole flow from synthesis
to a routed, filled and sealed GDS with the hand-off views, with two
repair stages on the routed database. Sign-off's netlist, grid, placement,
macro, power, drop, antenna, clock, hold, routing and LVS checks pass on
it, the DRC as below (run signoff-4). The project's netlist
checks (scan shift through every chain, BIST through the TAP with a
stuck-bit case, four-state reset) and the layout measurements pass on the
final netlist and database.

Open, each in `signoff/pending` with its figure from run signoff-4: setup
in func and bist at the slow corner; slew and capacitance, where the
tri-state tdo pad can't reach the 10 pF board load within its tables; the
ports on the bond pads, which sign-off counts as nets above
Metal5 (a tool item, with the project's routing layer check standing in);
utilization 54.3% against 53%. The window-end weakness of slot 127 stands as a known
limitation, and the cell count is well above the plan's estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `tb/` | self-checking chip bench and its build script |
| `model/` | bit-accurate model, CPM source, case generator, LLR quality |
| `tests/cases/` | bench cases generated by `model/make_cases.py`, and the bad inputs of the project's own checks |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, `bist` |
| `flow/` | ORFS synthesis settings and the Tcl stages after synthesis |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | project checks that sign-off does not make |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`),
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the machine's sign-off command,
`signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS
counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/cpmd_chip.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis through global placement with its checks,
`signoff run --early` on the placed database and the project's floorplan
check. `make signoff` builds every stage to the GDS and the hand-off views,
runs the whole sign-off, the netlist simulations (`make netlist-sim`) and
the layout measurements (`make measure`); it takes hours and runs outside
CI. Each stage is redone only when the content of its inputs changes.
`make place` builds the placed database alone, and `tb/run.sh` runs the
bench quickly outside sign-off.
