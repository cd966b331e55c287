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

The picture shows the final database of run release-1.3f
(`runs/release_1_3.rst`, sections 8.5 to 8.8). That is the first complete
layout of the repaired RTL at the outline of the second freeze. It was
built by `make THREADS=8 signoff` in one build folder. The make started
from a clean checkout of commit c6f634f and went on at commits 601296c
and 2fce0de. Its eco_size stage was stopped by hand after its third
round. Make deleted that stage's database on the signal, so the build
went on from a copy of the round-1 database. The design is **not signed
off**: only the sign-off command's verdict SIGNOFF PASS counts, and the
whole sign-off of that database gave SIGNOFF FAIL: 25 checks pass, slack,
clocks and electrical fail, and routing is open on a tool item (record
section 8.8).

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
outline of the second freeze (core 2,046 um, die 2,756 um). It is also the
first with the RTL repairs and with the hold of the `ring_clk` and `tck`
crossings repaired in the flow.

Run release-1.3f reached a final database, a GDS, the hand-off views and
a whole sign-off:

- Sign-off fails on four items:
  - setup in func and bist, -0.273 ns at bank 5's BIST collar;
  - the clock slew of one register, 388 ps against 150 ps;
  - slew at two SRAM data inputs and at the `test_mode` pad;
  - the capacitance of one register output.
- Routing stays open on its tool item.
- Every hold check passes, capture mode and its 13 `ring_clk` and `tck`
  receivers included.
- Every netlist simulation passes.

The figures below are release-1.3f's unless another run is named.
Its RTL and flow are those of commit 2fce0de. This commit adds
`flow/eco_setup.tcl`, which is not yet a stage of the make. Run by hand
on a copy of the round-1 database (run eco-setup-1), it met setup in the
flow's view. Function figures come from run function-4 (RTL of commit
6de2378, bench of e787504).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 cycles per symbol | 32 | release-1.3f (sign-off bench workload) |
| Latency, sample to LLR | at most 400 symbol periods | 263 for a regular pair, 284 at most over all runs | release-1.3f, function-2 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs pass, 98.43% lines, 97.48% branches, 27 of 30 and 19 of 20 | function-4 |
| LLR quality at the window end | slots 126 and 127 within a factor of two of the interior | 1.04 and 1.11 times the interior's bit error rate at 14 dB (216 times for slot 127 before) | model quality (`runs/model_quality.rst`) |
| Standard cells (LANES = 4) | about 32,000 (estimate) | 121,460 after synthesis, of which about 62,000 ABC buffers that the floorplan stage removes; per unit in `doc/spec.rst`, section 1 (release 1.2: 58,433 after the removal) | release-1.3f (sign-off figure synth_cells), release-1.2 (`make unit-cells`) |
| Gate-level bench from random starts | every run passes | 24 of 24 items pass | release-1.3f |
| Setup, every mode and corner | WNS 0 | **missed**: -0.27306 ns in func and bist at the slow corner (bank 5's `dout[54]` to its BIST collar's `fail`, 1 of 21,212 endpoints); shift and capture +0.2056 ns. On a copy of the same database the eco_setup script reached +0.0679 ns in the flow's view (run eco-setup-1, not signed off) | release-1.3f, eco-setup-1 |
| Hold, recovery and removal, every mode and corner | WNS 0 | met: worst hold +0.0527 ns at the fast corner in every mode, capture mode and its 13 `ring_clk` and `tck` receivers included | release-1.3f |
| Slew, capacitance, fanout | within Liberty and the SDC | **missed** in every mode: slew at bank 3's `A_DIN[50]` (0.907 ns against 0.595, slow), bank 2's `A_DIN[46]` (0.646 ns) and `u_pad_test_mode/p2c` (1.46 ns against 1.2); 328 fF against 300 at `u_pair_port_b.bank_wr_data[17]`; fanout met | release-1.3f |
| Clock pin slew | at most 150 ps | **missed** at one pin: bank 3's `sram_din[49]` at 387.83 ps (typical), a register that the eco_size legalisation retry moved more than 100 um; 9,945 of 9,946 met | release-1.3f |
| Utilization of the reachable core | at most 53% | met: 50.9% (release 1.2: 59.1%) | release-1.3f (`make measure`) |
| Global-route overflow | none | 0 before and after repair | release-1.3f |
| Antenna, DRC, LVS, power and drop | clean, 1.6% drop | antenna, DRC (kit decks with density; extra rules left out above 10,000 cells) and LVS 28 of 28 pass; power 121.9 mW, static drop 0.754% (VDD) and 0.617% (VSS); BIST drop estimate 0.797% (VDD) | release-1.3f |
| Routing, grid, placement, macros | clean | all pass but the ports on the bond pads' TopMetal2, a tool item, tried again with signoff 1.6d | release-1.3f |
| Scan | 8 chains within one flop, lockup at every change of clock or edge, shift and capture through every chain | chains of 1,241 to 1,243 cycles at the pins; flush and random pattern through all 8 chains with 0 bits wrong; capture after the BIST through the TAP with 0 bits wrong and 3 unknown; the plain capture from reset with 0 wrong and at most 64 unknown bits a chain (within 10%) | netlist-sim on release-1.3f |
| BIST through the TAP | every SRAM passes, a stuck bit fails | all 10 pass in 25,960 core cycles, a stuck bit fails its SRAM alone, IDCODE 0x1C3D0001 and BYPASS read back, no unknown output after reset | netlist-sim on release-1.3f |
| Hand-off views | read back by their receivers' tools | LEF, GDS, Liberty (sample bus checks included), netlist, SPEF and SDC read back (48 items); worst slack per mode and corner within 0.0427 ns of sign-off's in func and bist (limit 0.15 ns) and within 0.1773 ns in shift and capture (limit 0.8 ns); the bad views fail | release-1.3f |
| Outline of the second freeze | die area at most 7,680,000 um2 | core 2,046 um, die 2,756 um square (7,595,536 um2) | release-1.3f, specification 10.5 |
| SRAM read registers at the pins | no A_DOUT net over 32 fF, no buffer | at most 9.31 fF, no buffer; read slack +1.021 to +1.606 ns, write slack +0.396 to +1.626 ns on sign-off's slow parasitics | release-1.3f (`make sram-paths`) |
| Clock skew | registers within 0.10 ns of the mean, launch at most 0.15 ns after capture (specification 11.1) | missed: 417 of 8,913 registers more than 0.10 ns from the mean (worst 0.262 ns), 31 of 25,711 paths launched more than 0.15 ns after capture (worst 0.248 ns), in `signoff/pending` | release-1.3f (`make clock-skew`) |

## Releases

Release 1.3 is not released. Its build, run release-1.3f
(`runs/release_1_3.rst`), reached a final database and a whole sign-off
at the RTL and flow of commit 2fce0de. Sign-off gave SIGNOFF FAIL on
setup, clock slew and electrical, and routing is open on its tool item.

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

Layout figures come from run release-1.3f. Its RTL and flow are those of
commit 2fce0de. The stages up to the global route ran at commit c6f634f,
the detailed route at 601296c, and everything after at 2fce0de, whose
later commits change only documents and add `flow/eco_setup.tcl`.
eco-setup-1 ran that script, as committed here, on a copy of release-1.3f's
eco_size round-1 database. Function figures come from function-4 (RTL of
6de2378, bench of e787504). Release 1.2 (commit e0f54e3) is the last
build of the RTL before the repairs.

Closed:

- The specification, interface and integration notes (`doc/`).
- The design review (R1 to R33).
- The bit-accurate model and its LLR quality by slot and by occupancy.
- The RTL with the two repairs of commit 6de2378, and the twelve-run bench
  that passes sign-off's function checks (run function-4).
- The four mode constraints, with TDO timed into 9 pF and no hold waiver
  on the `ring_clk` and `tck` receivers.
- The flow from an empty folder to a routed, filled and sealed GDS at the
  outline of the second freeze (release-1.3f).
- From release-1.3f's sign-off:
  - hold in every mode and corner, capture mode and its 13 receivers
    included;
  - DRC, LVS, antenna, grid, power and drop, gate-level simulation,
    equivalence and crossings.
- From release-1.3f's own checks:
  - utilization of 50.9% (`make measure`);
  - every netlist simulation of the test procedure
    (`doc/test_procedure.rst`, `make netlist-sim`);
  - the SRAM read registers at their pins (`make sram-paths`);
  - the hand-off views and their read-back.
- The cell count per unit (`make unit-cells`).

Open:

- Sign-off of the repaired RTL. Release-1.3f's sign-off gave SIGNOFF FAIL
  (record `runs/release_1_3.rst`, section 8.8):
  - Setup: -0.273 ns in func and bist at bank 5's BIST collar. The
    collar's compare gates are spread along the bank's 785 um pin edge,
    and sizing alone cannot close this path. `flow/eco_setup.tcl` buffers
    such nets at their drivers. In run eco-setup-1 it reached +0.068 ns in
    the flow's view, but it is not yet a stage of the make, and sign-off
    has not judged its result.
  - Clock slew: 387.83 ps at bank 3's `sram_din[49]`.
  - Slew at bank 3's `A_DIN[50]` and bank 2's `A_DIN[46]`. Each of these
    pins and the clock pin above belongs to a falling-edge write register
    of banks 2 and 3. The eco stages' legalisation retry moved several of
    these registers more than 100 um.
  - Slew at `u_pad_test_mode/p2c`: 1.46 ns against 1.2 ns. No stage
    repairs the net behind an input pad.
  - Capacitance: 328 fF at `u_pair_port_b.bank_wr_data[17]`.
  - Routing: the ports on the bond pads are counted as nets above Metal5.
    This is a tool item in `signoff/pending`, tried again with signoff
    1.6d on release-1.3f. The project's routing_layers check stands in,
    and it passes on the final database.
- The build of release-1.3f is not one clean make. It started from a
  clean checkout and went on at two later commits. Its eco_size stage was
  stopped by hand in round 4, and the final stages ran from a copy of its
  round-1 database (record sections 8.7 and 8.8).
- The clk tree misses the skew target of specification 11.1 on the
  routed layout (`signoff/pending`). In release-1.3f, 417 of 8,913
  registers lie more than 0.10 ns from the mean (worst 0.262 ns), and 0.248
  ns of launch comes after capture.
- Outside sign-off:
  - The global-route estimate lies up to 0.222 ns from the extraction,
    against a target of 0.15 ns (runs est-2 and est-3).
  - Review findings R29 (rows through the notch) and R31 (IO supply pads
    away from the east drivers).
  - The stricter antenna deck and the area by class were not run on
    release-1.3f.

Weaknesses:

- Surviving mutants:
  - `u_ring.acknowledge` never reset;
  - `u_corr_fwd.corr_valid` stuck at 1;
  - `u_window_ctrl.store_rd_start` never reset;
  - `u_tap.u_taken_sync.q` stuck at 1. Reasoning says this one is
    invisible with `tck` at 10 MHz or slower, but that is not proven
    (run function-4).
- A stricter copy of the kit's antenna deck finds 9 SRAM inputs over the
  rule on the detailed route of run release-1.3 (run antenna-1). These are
  `A_BIST_ADDR` bits, at ratios of 200 to 245 against 200. Neither
  sign-off, OpenROAD nor the kit's deck sees them, and release-1.3f's GDS
  was not checked for them.
- The pair channels are about 77 to 79% full after the tree. Every
  legalisation of release-1.3f's eco stages fell back to the 500 um
  retry, and each retry moved new or resized cells more than 100 um
  (record section 8.7).
- The eco stage's design-rule repair on the extraction inserts
  `sg13g2_buf_1` cells for fanout on nets that have no parasitics yet. In
  release-1.3f this cost the reset tree 2.4 ns, which eco_size then
  recovered by sizing.
- The eco_size rounds do not stop when a round changes no driver.
- A stage stopped by a signal loses its database: make deletes the
  target.
- Repair after routing takes hours: eco 45 minutes and eco_size 2.5
  hours at 8 threads in release-1.3f. That is not the repair of minutes
  that the flow aims at.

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
the whole sign-off and then the read-back of the hand-off views
(`make handoff-check`), and beside the sign-off the netlist simulations of
the test procedure (`make netlist-sim`), the layout measurements (`make
measure`), the cell count per unit (`make unit-cells`), the floorplan check
on the final database (`make check-floorplan-final`) and, after it, the
SRAM read and write slack on sign-off's parasitics (`make sram-paths`)
and the clock skew check (`make clock-skew clock-skew-bad`); it took five
and a half hours for release 1.2 on a 15-core 2.0 GHz machine and runs
outside CI. Each stage is redone only when the content of its inputs changes.
`make place` builds the placed database alone, and `tb/run.sh` runs the
bench quickly outside sign-off.
