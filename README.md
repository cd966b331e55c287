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

The picture shows the final database of run release-1.3k
(`runs/release_1_3.rst`, section 8.16): release 1.3's layout, the
repaired RTL at the outline of the second freeze, built with `THREADS=8`
from an empty build folder by a make at commit ea9d34f, whose flow this
commit keeps. Synthesis, the floorplan and scan_swap ran at commit
5f25b3e, whose files they read are unchanged since. Its whole sign-off with `--record` (`make THREADS=8 signoff`) gave
**SIGNOFF OPEN**: every check passes but the routing check's top-layer
item, a tool item in `signoff/pending`, so the design is not signed off
(only SIGNOFF PASS counts). Of the project's own checks only the clock
skew of specification 11.1 fails, which is pending too.

**RTL.** The RTL was frozen again at commit b36476d. Two repairs have
changed it since, at commit 6de2378, each listed with its reason in
`doc/spec.rst`, section 1: the sample pairing takes each sample in the
first core cycle after its capture edge, so that a load just behind a
capture no longer acts on that sample (specification 5.2, interface 8),
and the TAP makes the BIST request on the falling edge of `tck` in
Update-DR and clears it on an acknowledge from the core that outlasts the
run, so that a start with `tck` stopped runs and a run that ends while
`tck` is stopped reads done. The bench run `late_edges` fails on the RTL
before them (20 errors) and passes after (run function-4).

**Layout at this commit.** Release 1.3 is the first build with the
outline of the second freeze (core 2,046 um, die 2,756 um), the RTL
repairs, and the hold of the `ring_clk` and `tck` crossings repaired in
the flow. After the detailed route three repair stages work on the
extracted wires: eco (clock nets, lockup delays, sizing and buffering),
eco_size (sizes, or a buffer at a driver, for slew and capacitance, in
rounds) and eco_close (buffers at the drivers of slow nets on paths
short of setup, in front of pins over a limit and halfway to clock pins
over 0.135 ns, then sizing and hold repair, in up to three rounds). At
commit 062ae11 a make from a clean checkout failed sign-off on bank 2's
collar path (-0.949 ns) and on the 3.02 ns edges at a buffer that
eco_size had put at a driver. Its database was not read here; the flow
shows two causes: legalisation could take such a buffer far from its
driver, and the stages' own timing lost the parasitics of the stub, whose
net was named like its buffer. This commit's flow sets each new or resized cell on the nearest
place of a row before legalisation, pushing cells aside along the row
where no stretch is free and letting a new cell join a band, and names
every new net apart from its cell, so that the stages read its
parasitics (record section 8.15). The core ring's two 10 um lines lie
5.0 um apart, as the kit's rule TM2.bR asks beside a TopMetal2 line wider
than 5.0 um over a run of more than 50 um. Sign-off's deck run does not
mark that rule, so `make tm2-space` checks it on the final GDS (record
section 8.16).

Run release-1.3k:

- Sign-off passes every check but the routing tool item: setup
  +0.052117 ns, hold +0.056474 ns in every mode (capture and its 13
  `ring_clk` and `tck` receivers included), clock pin slew at most
  130.36 ps, no slew or capacitance pin over its limit, DRC, LVS,
  antenna, power and drop.
- `make tm2-space` finds no TM2.bR marker on its GDS.
- Not one new or resized cell of the three repair stages moved in
  legalisation, and one new cell (the `test_mode` pad's buffer, where
  the core's edge strip has no row) went more than 50 um.
- Every netlist simulation passes.
- The clk tree still misses the skew target of specification 11.1.

The figures below are release-1.3k's unless another run is named.
Function figures come from run function-4 (RTL of commit 6de2378, bench
of e787504).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 cycles per symbol | 32 | release-1.3k (sign-off bench workload) |
| Latency, sample to LLR | at most 400 symbol periods | 263 for a regular pair, 284 at most over all runs | release-1.3k, function-2 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs pass, 98.43% lines, 97.48% branches, 27 of 30 and 19 of 20 | function-4 |
| LLR quality at the window end | slots 126 and 127 within a factor of two of the interior | 1.04 and 1.11 times the interior's bit error rate at 14 dB (216 times for slot 127 before) | model quality (`runs/model_quality.rst`) |
| Standard cells (LANES = 4) | about 32,000 (estimate) | 121,458 after synthesis, of which about 62,000 ABC buffers that the floorplan stage removes; 74,051 placed in the final layout; per unit in `doc/spec.rst`, section 1 | release-1.3k (sign-off figures synth_cells and placed_cells), `make unit-cells` |
| Gate-level bench from random starts | every run passes | 24 of 24 items pass | release-1.3k |
| Setup, every mode and corner | WNS 0 | met: +0.052117 ns in func and bist at the slow corner (bank 6's collar `fail` register); shift and capture +0.688877 ns | release-1.3k |
| Hold, recovery and removal, every mode and corner | WNS 0 | met: worst hold +0.056474 ns at the fast corner (shift; +0.056479 ns in capture, +0.056487 ns in func and bist), capture mode and its 13 `ring_clk` and `tck` receivers included; recovery +0.36699 ns | release-1.3k |
| Slew, capacitance, fanout | within Liberty and the SDC | met in every mode and corner; the output pads' bond side is held to the board's load | release-1.3k |
| Clock pin slew | at most 150 ps | met: 130.36 ps at worst (typical), 9,946 pins | release-1.3k |
| Utilization of the reachable core | at most 53% | met: 50.9% (1,249,349 of 2,455,153 um2) | release-1.3k (`make measure`, `make check-floorplan-final`) |
| Global-route overflow | none | 0 before and after repair | release-1.3k |
| Antenna, DRC, LVS, power and drop | clean, 1.6% drop | antenna, DRC (kit decks with density; extra rules left out above 10,000 cells) and LVS 28 of 28 pass; power 121.56 mW, static drop 0.755% (VDD) and 0.682% (VSS); BIST drop estimate 0.799% (VDD) and 1.921% (VSS), limit 2.0% | release-1.3k |
| Kit rule TM2.bR (`cpmd_chip:drc:rule/TM2.bR`), which sign-off's deck run does not mark | no marker | 0 markers on the final GDS | release-1.3k (`make tm2-space`) |
| Routing, grid, placement, macros | clean | all pass but the ports on the bond pads' TopMetal2, a tool item, tried again with signoff 1.6d | release-1.3k |
| Scan | 8 chains within one flop, lockup at every change of clock or edge, shift and capture through every chain | chains of 1,240 to 1,243 cycles at the pins; flush and random pattern through all 8 chains with 0 of 20,912 bits wrong; the plain capture from reset with 0 wrong and at most 64 unknown bits a chain (within 10%); the capture after the BIST through the TAP with 0 wrong and 3 unknown | netlist-sim on release-1.3k |
| BIST through the TAP | every SRAM passes, a stuck bit fails | all 10 pass in 25,960 core cycles, a stuck bit fails its SRAM alone, IDCODE 0x1C3D0001 and BYPASS read back, no unknown output after reset | netlist-sim on release-1.3k |
| Hand-off views | read back by their receivers' tools | LEF, GDS, Liberty (sample bus checks included), netlist, SPEF and SDC read back (48 items); worst slack per mode and corner within 0.0049 ns of sign-off's in func and bist (limit 0.15 ns) and within 0.0567 ns in shift and capture (limit 0.8 ns); the bad views fail | release-1.3k |
| Outline of the second freeze | die area at most 7,680,000 um2 | core 2,046 um, die 2,756 um square (7,595,536 um2) | release-1.3k, specification 10.5 |
| SRAM read registers at the pins | no A_DOUT net over 32 fF, no buffer | at most 8.99 fF, no buffer; read slack +1.161 to +1.612 ns, write slack +0.174 to +1.625 ns on sign-off's slow parasitics | release-1.3k (`make sram-paths`) |
| Clock skew | registers within 0.10 ns of the mean, launch at most 0.15 ns after capture (specification 11.1) | missed: 395 of 8,913 registers more than 0.10 ns from the mean (worst 0.233 ns), 30 of 25,712 paths launched more than 0.15 ns after capture (worst 0.201 ns), in `signoff/pending` | release-1.3k (`make clock-skew`) |

## Releases

Release 1.3 is not released. Its layout is run release-1.3k's
(`runs/release_1_3.rst`, section 8.16): a make with an empty build folder
at this commit's flow with `THREADS=8`, from synthesis to the final
database, the GDS, the hand-off views and `make signoff`, whose whole
sign-off gave SIGNOFF OPEN on the routing tool item alone. On this
machine its stages took about 3 h 16 min at 8 threads: 53 minutes to the
detailed route, 1 h 33 min for the three repair stages and the final
stage, and 50 minutes for the GDS, the hand-off views, the sign-off and
the project's checks. Run release-1.3j (section 8.15), the make before
it, had its core ring's lines 2.0 um apart. The
earlier layout of release 1.3, release-1.3f's to eco_size round 1 and
run eco-close-1's after it (record sections 8.5 to 8.12), was not one
clean make.

Release 1.2 is the build of run release-1.2 (`runs/release_1_2.rst`): one
`make THREADS=11 signoff` in a clean checkout of commit e0f54e3, with the
build folder empty, from synthesis to the GDS, the hand-off views, the
whole sign-off with `--record`, the netlist simulations, measurements,
read-back and cell count. It took 5 h 37 min on this machine. Its
eco_size stage repairs in rounds on the rerouted extraction, which cleared
the three slew and capacitance misses of release 1.1. Its sign-off read
SIGNOFF FAIL only for the pending row of electrical, whose items all
passed; run signoff-6 is the whole sign-off of the same database with
that row removed (commit c737258). Its record is `runs/release_1_2.rst`,
and commit d319637 completes it with run signoff-6.
Verdict: SIGNOFF OPEN (not signed off, run signoff-6), with the open items listed below.

Release 1.1 (`runs/release_1_1.rst`, recorded in commit b35f1fe) ran its
stages to the eco database under one `make` at commit 2e001c2 and the rest
at commit 2876af2, its later parts side by side; its sign-off left three
drivers over their slew or capacitance limit. Release 1.0
(`runs/release_1_0.rst`, recorded in commit 1d8002a) was the same build
before the eco_size stage held the SRAM outputs to their capacitance
limit; its sign-off left two SRAM output pins of bank 3 over 64 fF.

## Status

Layout figures come from run release-1.3k: `make THREADS=8 signoff` at
commit ea9d34f with an empty build folder, its first three stages at
5f25b3e, with the whole sign-off and the project's checks, each by the
command that the Makefile gives; `make tm2-space` ran by hand on its GDS
at commit 7c55937. No commit after ea9d34f changes a file that a stage
reads. Function figures come from function-4 (RTL of 6de2378, bench of
e787504). The layout figures in `doc/` (power, drop, BIST power, timing,
utilization, cell counts, chain table and netlist results) are
release-1.3k's and name it. Release 1.2 (commit e0f54e3) is the
last build of the RTL before the repairs.

Closed:

- The specification, interface and integration notes (`doc/`).
- The design review (R1 to R33).
- The bit-accurate model and its LLR quality by slot and by occupancy.
- The RTL with the two repairs of commit 6de2378, and the twelve-run bench
  that passes sign-off's function checks (run function-4).
- The four mode constraints, with TDO timed into 9 pF and no hold waiver
  on the `ring_clk` and `tck` receivers.
- The flow from an empty folder to a routed, filled and sealed GDS at the
  outline of the second freeze, in one make (run release-1.3k).
- From release-1.3k's sign-off (SIGNOFF OPEN, record section 8.16), every
  check but the routing tool item: slack, clocks, electrical, DRC, LVS,
  antenna, grid, power and drop, gate-level simulation, equivalence,
  crossings and the rest; hold in every mode and corner, capture mode and
  its 13 receivers included.
- From release-1.3k's own checks:
  - the kit's rule TM2.bR on the GDS (`make tm2-space`, 0 markers);
  - utilization (`make measure`);
  - every netlist simulation of the test procedure
    (`doc/test_procedure.rst`, `make netlist-sim`);
  - the SRAM read registers at their pins (`make sram-paths`);
  - the hand-off views and their read-back.
- The cell count per unit (`make unit-cells`).

Open:

- Sign-off: the routing check counts the 40 signal ports on the bond
  pads' TopMetal2 as nets above Metal5. This is a tool item in
  `signoff/pending`, run again with signoff 1.6d on release-1.3k. The
  project's routing_layers check (`make check-floorplan-final`) stands
  in, and it passes on the final database. With it the verdict is
  SIGNOFF OPEN, not SIGNOFF PASS, so the design is not signed off.
- The clk tree misses the skew target of specification 11.1 on the
  routed layout (`signoff/pending`). In release-1.3k, 395 of 8,913
  registers lie more than 0.10 ns from the mean (worst 0.233 ns), and
  30 paths launch more than 0.15 ns after capture (worst 0.201 ns).
- Outside sign-off:
  - The global-route estimate lies up to 0.222 ns from the extraction,
    against a target of 0.15 ns (runs est-2 and est-3).
  - Review findings R29 (rows through the notch) and R31 (IO supply pads
    away from the east drivers).

Weaknesses:

- Surviving mutants:
  - `u_ring.acknowledge` never reset;
  - `u_corr_fwd.corr_valid` stuck at 1;
  - `u_window_ctrl.store_rd_start` never reset;
  - `u_tap.u_taken_sync.q` stuck at 1. Reasoning says this one is
    invisible with `tck` at 10 MHz or slower, but that is not proven
    (run function-4).
- A stricter copy of the kit's antenna deck, run on eco-close-1's GDS,
  marks 10 input pins with cumulative ratios of 200.0 to 253.8 against
  200; four lie above 220, all at SRAM address inputs (bank 5's
  `A_ADDR[6]` at 253.8, bank 1's `A_ADDR[1]` at 240.4, and `A_BIST_ADDR[3]`
  of banks 4 and 2), named from the nearest pin (record section 8.12). On
  the detailed route of run release-1.3 the same deck found 9 SRAM inputs,
  `A_BIST_ADDR` bits, at 200 to 245 (run antenna-1). Neither sign-off,
  OpenROAD nor the kit's deck sees them. The deck was not run on the GDS
  of release-1.3j or release-1.3k.
- The rows beside the SRAM pins are 95 to 99% full (release-1.3j's
  detailed route). The repair stages now open room for a new or resized
  cell by pushing up to 16 cells aside along a row; in release-1.3k the
  eco stage pushed 260 cells, and their nets were routed again with the
  changed ones. The `test_mode` pad's buffer still went 152 um from its
  point inside the core, where the edge strip has no row, and one resize
  of eco_size and eco_close was kept back for want of room (`_220514_`).
- The eco stage's design repair on the placement estimate still hangs
  sg13g2_buf_1 fanout buffers on long reset nets: in release-1.3k the
  reset tree of the backward pass read -0.696 ns after that stage, and
  eco_size's sizing cleared it.
- The BIST drop estimate on VSS is 1.921% in release-1.3k, within 0.08%
  of its 2.0% limit, and about 22 mV whichever SRAMs run. Its worst
  point, and that of sign-off's full-rate VSS drop (0.682%), is the east
  end of row 311. Read from the grid, not tested: each Metal1 VSS rail
  runs 56 um past the last VSS TopMetal1 strap to the core's east edge
  and does not reach the ring (the last VDD strap is 18 um from the
  edge). The grid was not changed for it.
- Repair after routing takes about 1 h 33 min at 8 threads (release-1.3k:
  eco 28 minutes, eco_size 35, eco_close and final 30). That is not the repair of
  minutes that the flow aims at.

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
| `runs/` | run table, run records, layout picture, report excerpts and the scripts of placement trials |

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
check and the entry check of the detailed route on its bad inputs, and
the check of the kit's rule TM2.bR on its bad GDS (`make tm2-space-bad`).
`make signoff` builds every stage to the GDS and the hand-off views, runs
the whole sign-off and then the read-back of the hand-off views
(`make handoff-check`), and beside the sign-off the netlist simulations of
the test procedure (`make netlist-sim`), the layout measurements (`make
measure`), the cell count per unit (`make unit-cells`), the floorplan check
on the final database (`make check-floorplan-final`) and, after it, the
SRAM read and write slack on sign-off's parasitics (`make sram-paths`)
the clock skew check (`make clock-skew clock-skew-bad`) and the kit's rule
TM2.bR on the final GDS (`make tm2-space`), which sign-off's deck run does
not mark; it took five
and a half hours for release 1.2 on a 15-core 2.0 GHz machine and runs
outside CI. Each stage is redone only when the content of its inputs changes.
`make place` builds the placed database alone, and `tb/run.sh` runs the
bench quickly outside sign-off.
