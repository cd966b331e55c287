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

The picture shows the final database of run route-5, the first routed
build of the RTL of the second freeze. The design is **not signed off**:
only the sign-off command's verdict SIGNOFF PASS counts, and its whole run
on that build, signoff-5 at commit 74084b7, gave SIGNOFF FAIL: apart from the open items below, only the
stale pending row of the electrical check (which now passes) and one clock
pin without a row failed, and with the present pending list those two
checks read PASS and OPEN (`runs/signoff_5.rst`). Every figure
below names its run. Function figures come from run function-3 (commit
971bc64) and, where the table says so, from signoff-5.

**RTL freeze**: the RTL is frozen again at commit b36476d, after two
reasoned changes listed in `doc/spec.rst`, section 1: the symbol LLRs of
section 2.9, which answer review case R17, and registers on the paths
that crossed the core in one cycle in run signoff-4.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 cycles per symbol | 32 | signoff-5 (bench workload) |
| Latency, sample to LLR | at most 400 symbol periods | 263 for a regular pair, 284 at most over all runs | signoff-5, function-2 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 runs pass, 98.43% lines, 97.48% branches, 27 of 30 and 19 of 20 | function-3, signoff-5 |
| LLR quality at the window end | slots 126 and 127 within a factor of two of the interior | 1.04 and 1.11 times the interior's bit error rate at 14 dB (216 times for slot 127 before) | model quality (`runs/model_quality.rst`) |
| Standard cells (LANES = 4) | about 32,000 (estimate) | 120,204 after synthesis, of which 61,771 ABC buffers that the floorplan stage removes, leaving 58,433 (per unit in `doc/spec.rst`, section 1) | route-5 (`make unit-cells`) |
| Gate-level bench from random starts | every run passes | 22 of 22 items pass on both netlists | signoff-5 |
| Setup, every mode and corner | WNS 0 | func and bist at the slow corner -0.186 ns at 2 endpoints (timer to the forward search's write word); other modes met | signoff-5 |
| Hold, recovery and removal, every mode and corner | WNS 0 | func and bist met; shift and capture hold -1.099 ns at 2 scan data pins behind one lockup latch | signoff-5 |
| Slew, capacitance, fanout | within Liberty and the SDC | all pass, tdo timed into 9 pF | signoff-5 |
| Clock pin slew | at most 150 ps | 274 ps at one of 9,943 clock pins (typical corner) | signoff-5 |
| Utilization of the reachable core | 53% | 59.1% (1,301,888 of 2,204,002 um2) | route-5 (`make measure`) |
| Global-route overflow | none | 0 before and after repair | route-5 |
| Antenna, DRC, LVS, power and drop | clean, 1.6% drop | antenna, DRC (kit decks, extra rules left out above 10,000 cells), LVS, grid, power 144.3 mW and static drop pass; BIST drop estimate 1.21% (VDD) | signoff-5 |
| Routing, grid, placement, macros | clean | all pass but the ports on the bond pads' TopMetal2, a tool item | signoff-5 |
| Scan | 8 chains within one flop, lockup at every change of clock or edge, shift and capture through every chain | 6 x 1,240 and 2 x 1,239 flops with 25 lockups; flush and random pattern through all 8 chains with 0 bits wrong; the capture cycle differs in no bit, but chain 0 holds 126 unknown captured bits of 1,242 against at most 10% (a listed miss) | netlist-sim on route-5 |
| BIST through the TAP | every SRAM passes, a stuck bit fails | all 10 pass in 25,960 core cycles, a stuck bit fails its SRAM alone, IDCODE 0x1C3D0001 and BYPASS read back, no unknown output after reset | netlist-sim on route-5 |
| Hand-off views | read back by their receivers' tools | LEF, GDS, Liberty (sample bus checks included), netlist, SPEF and SDC read back; the 24 worst slacks within 0.028 ns of sign-off's; the bad views fail | handoff-check on route-5 |
| Outline at RTL freeze | die area at most 7,193,200 um2 | core 1,972 um, die 2,682 um square (7,193,124 um2) | place-3, specification 10.5 |

## Status

Closed: the specification, interface and integration notes (`doc/`), the
design review (R1 to R27), the bit-accurate model and its LLR quality by
slot and by occupancy, the RTL of the second freeze with the eleven-run
bench that passes sign-off's function checks (run function-3), the four
mode constraints with TDO timed into 9 pF, the flow from synthesis to a
routed, filled and sealed GDS of the second freeze with no global-route
overflow (run route-5), the hand-off views with setup and hold of the
sample bus in the Liberty, reproducible checksums and their read-back, the
test procedure (`doc/test_procedure.rst`) that `make netlist-sim` follows,
and the cell count per unit (`make unit-cells`).

Open, each in `signoff/pending` where sign-off judges it: setup at 2
endpoints (-0.186 ns), on a path where the eco stage had strung 22 buffers
in series (the eco stage now removes such chains, as the global route stage
does; on route-5's detailed route it then read +0.008 ns at its closing
extraction, run eco-5, but no whole build has run with it); shift and capture hold at 2 scan
data pins behind a lockup latch into falling-edge registers (-1.099 ns);
one clock pin at 274 ps of slew; the utilization of 59.1% against 53%,
which the locked outline can't give (53% needs a die of about 2,790 um);
the ports on the bond pads, which sign-off counts as nets above Metal5 (a
tool item, with the project's routing layer check standing in, seen again
with signoff 1.6d). Outside sign-off: the scan capture check of
`make netlist-sim` fails on chain 0 for unknown captured bits; the
global-route estimate lies up to 0.222 ns from the extraction on the 20
worst paths timed alike, against a target of 0.15 ns, and the 20 worst
extracted paths are not timed before the detailed route because the tree
builder clones the clock mux (run est-2). Release 1.0 has not been made.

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
`signoff run --early` on the placed database, the project's floorplan
check and the entry check of the detailed route on its bad inputs.
`make signoff` builds every stage to the GDS and the hand-off views, runs
the whole sign-off, the netlist simulations of the test procedure
(`make netlist-sim`), the read-back of the hand-off views
(`make handoff-check`), the layout measurements (`make measure`) and the
cell count per unit (`make unit-cells`); it
takes hours and runs outside CI. Each stage is redone only when the content of its inputs changes.
`make place` builds the placed database alone, and `tb/run.sh` runs the
bench quickly outside sign-off.
