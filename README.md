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

The picture shows the final database of run eco-close-1
(`runs/release_1_3.rst`, sections 8.10 to 8.12). That layout is release
1.3's: the repaired RTL at the outline of the second freeze. Run
release-1.3f built it with `make THREADS=8 signoff` up to the first
round of its eco_size stage. Run eco-close-1 then ran the new eco_close
stage on a copy of that round's database, and the final stage, the GDS,
the hand-off views and the sign-off after it. Its whole sign-off with
`--record` gave **SIGNOFF OPEN**: every check passes but the routing
check's top-layer item, a tool item in `signoff/pending`, so the design
is not signed off (only SIGNOFF PASS counts). The build is not one clean
make (see Open below).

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
crossings repaired in the flow. This commit's flow adds the eco_close
stage after eco_size: buffers at the drivers of slow nets on paths short
of setup, in front of pins over a slew or capacitance limit that sizing
left, and halfway to clock pins over 0.135 ns. The eco stages also take
back a resize that legalisation moves more than 50 um, eco_size stops
when no driver can change, and the eco stage repairs design rules only on
the placement estimate. The layout below took only the eco_close stage
from this flow: its eco and eco_size stages are release-1.3f's, from
before these changes.

Run eco-close-1 on release-1.3f's layout:

- Sign-off passes every check but the routing tool item: setup
  +0.0677 ns, hold +0.0527 ns in every mode (capture and its 13
  `ring_clk` and `tck` receivers included), clock pin slew at most
  131.24 ps, no slew or capacitance pin over its limit, DRC, LVS,
  antenna, power and drop.
- Every netlist simulation passes.
- The clk tree still misses the skew target of specification 11.1.

The figures below are eco-close-1's unless another run is named. Its
stages after eco_size ran at commit 883a90b (eco_close, with its six new
cells renamed by `flow/eco_close_rename.tcl` at that commit before its
closing extraction, since the stage's names could not be read back; from
commit a1177bd the stage names them so itself, and the script stays
outside the make and CI); the stages before it are release-1.3f's (commits c6f634f,
601296c and 2fce0de). Function figures come from run function-4 (RTL of
commit 6de2378, bench of e787504).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 cycles per symbol | 32 | eco-close-1 (sign-off bench workload) |
| Latency, sample to LLR | at most 400 symbol periods | 263 for a regular pair, 284 at most over all runs | eco-close-1, function-2 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs pass, 98.43% lines, 97.48% branches, 27 of 30 and 19 of 20 | function-4 |
| LLR quality at the window end | slots 126 and 127 within a factor of two of the interior | 1.04 and 1.11 times the interior's bit error rate at 14 dB (216 times for slot 127 before) | model quality (`runs/model_quality.rst`) |
| Standard cells (LANES = 4) | about 32,000 (estimate) | 121,460 after synthesis, of which about 62,000 ABC buffers that the floorplan stage removes; 74,041 placed in the final layout; per unit in `doc/spec.rst`, section 1 | eco-close-1 (sign-off figure synth_cells, area by class), release-1.2 (`make unit-cells`) |
| Gate-level bench from random starts | every run passes | 24 of 24 items pass | eco-close-1 |
| Setup, every mode and corner | WNS 0 | met: +0.067688 ns in func and bist at the slow corner (bank 2's `rd_data[1]`); shift and capture +1.8398 ns | eco-close-1 |
| Hold, recovery and removal, every mode and corner | WNS 0 | met: worst hold +0.052724 ns at the fast corner in every mode, capture mode and its 13 `ring_clk` and `tck` receivers included; recovery +0.10212 ns | eco-close-1 |
| Slew, capacitance, fanout | within Liberty and the SDC | met in every mode and corner; the output pads' bond side is held to the board's load | eco-close-1 |
| Clock pin slew | at most 150 ps | met: 131.24 ps at worst (typical), 9,946 pins | eco-close-1 |
| Utilization of the reachable core | at most 53% | met: 50.9% (1,249,396 of 2,455,153 um2) | eco-close-1 (`make measure`) |
| Global-route overflow | none | 0 before and after repair | release-1.3f |
| Antenna, DRC, LVS, power and drop | clean, 1.6% drop | antenna, DRC (kit decks with density; extra rules left out above 10,000 cells) and LVS 28 of 28 pass; power 121.9 mW, static drop 0.754% (VDD) and 0.617% (VSS); BIST drop estimate 0.797% (VDD) and 0.790% (VSS) | eco-close-1 |
| Routing, grid, placement, macros | clean | all pass but the ports on the bond pads' TopMetal2, a tool item, tried again with signoff 1.6d | eco-close-1 |
| Scan | 8 chains within one flop, lockup at every change of clock or edge, shift and capture through every chain | chains of 1,240 to 1,243 cycles at the pins; flush and random pattern through all 8 chains with 0 of 20,912 bits wrong; the plain capture from reset with 0 wrong and at most 64 unknown bits a chain (within 10%); the capture after the BIST through the TAP with 0 wrong and 3 unknown | netlist-sim on eco-close-1 |
| BIST through the TAP | every SRAM passes, a stuck bit fails | all 10 pass in 25,960 core cycles, a stuck bit fails its SRAM alone, IDCODE 0x1C3D0001 and BYPASS read back, no unknown output after reset | netlist-sim on eco-close-1 |
| Hand-off views | read back by their receivers' tools | LEF, GDS, Liberty (sample bus checks included), netlist, SPEF and SDC read back (48 items); worst slack per mode and corner within 0.0481 ns of sign-off's in func and bist (limit 0.15 ns) and within 0.1649 ns in shift and capture (limit 0.8 ns); the bad views fail | eco-close-1 |
| Outline of the second freeze | die area at most 7,680,000 um2 | core 2,046 um, die 2,756 um square (7,595,536 um2) | eco-close-1, specification 10.5 |
| SRAM read registers at the pins | no A_DOUT net over 32 fF, no buffer | at most 9.31 fF, no buffer; read slack +1.021 to +1.606 ns, write slack +0.396 to +1.626 ns on sign-off's slow parasitics | eco-close-1 (`make sram-paths`) |
| Clock skew | registers within 0.10 ns of the mean, launch at most 0.15 ns after capture (specification 11.1) | missed: 411 of 8,913 registers more than 0.10 ns from the mean (worst 0.263 ns), 32 of 25,711 paths launched more than 0.15 ns after capture (worst 0.248 ns), in `signoff/pending` | eco-close-1 (`make clock-skew`) |

## Releases

Release 1.3 is not released. Its layout, release-1.3f's to eco_size round
1 and run eco-close-1's after it (`runs/release_1_3.rst`, sections 8.5 to
8.12), has a final database, a GDS, hand-off views and a whole sign-off
that gave SIGNOFF OPEN on the routing tool item alone. It is not one
clean make, and run release-1.3i, the clean make at this commit's flow,
has not ended (record section 8.14).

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

Layout figures come from run eco-close-1, on release-1.3f's layout. The
stages of release-1.3f up to the global route ran at commit c6f634f, the
detailed route at 601296c, and eco and eco_size's first round at 2fce0de.
eco-close-1 ran the eco_close stage at commit 883a90b on a copy of that
round's database, then the final stage, the GDS, the hand-off views, the
whole sign-off and the project's checks, each by the command that the
Makefile gives. Function figures come from function-4 (RTL of 6de2378,
bench of e787504). Release 1.2 (commit e0f54e3) is the last build of the
RTL before the repairs.

Closed:

- The specification, interface and integration notes (`doc/`).
- The design review (R1 to R33).
- The bit-accurate model and its LLR quality by slot and by occupancy.
- The RTL with the two repairs of commit 6de2378, and the twelve-run bench
  that passes sign-off's function checks (run function-4).
- The four mode constraints, with TDO timed into 9 pF and no hold waiver
  on the `ring_clk` and `tck` receivers.
- The flow from an empty folder to a routed, filled and sealed GDS at the
  outline of the second freeze, with the eco_close stage.
- From eco-close-1's sign-off (SIGNOFF OPEN, record section 8.12), every
  check but the routing tool item: slack, clocks, electrical, DRC, LVS,
  antenna, grid, power and drop, gate-level simulation, equivalence,
  crossings and the rest; hold in every mode and corner, capture mode and
  its 13 receivers included.
- From eco-close-1's own checks:
  - utilization (`make measure`);
  - every netlist simulation of the test procedure
    (`doc/test_procedure.rst`, `make netlist-sim`);
  - the SRAM read registers at their pins (`make sram-paths`);
  - the hand-off views and their read-back.
- The cell count per unit (`make unit-cells`).

Open:

- Sign-off: the routing check counts the 40 signal ports on the bond
  pads' TopMetal2 as nets above Metal5. This is a tool item in
  `signoff/pending`, tried again with signoff 1.6d on eco-close-1. The
  project's routing_layers check (`make check-floorplan-final`) stands
  in, and it passes on the final database. With it the verdict is
  SIGNOFF OPEN, not SIGNOFF PASS, so the design is not signed off.
- The layout is not one clean make. Release-1.3f started from a clean
  checkout, went on at two later commits, and its eco_size stage was
  stopped by hand in round 4; eco-close-1 ran the eco_close stage by hand
  on a copy of the round-1 database, and `flow/eco_close_rename.tcl`
  renamed six of its cells before the stage's closing extraction (record sections 8.7,
  8.8 and 8.11). Run release-1.3i, one make from a clean checkout with
  this commit's flow, ended eco_size at -2.647 ns of setup in the flow's
  view and was in its eco_close stage when this commit was made (record
  section 8.14). Run release-1.3h, eco_size at commit
  d855985 on a copy of release-1.3f's eco database, was stopped in its
  round 3 (section 8.13).
- The clk tree misses the skew target of specification 11.1 on the
  routed layout (`signoff/pending`). In eco-close-1, 411 of 8,913
  registers lie more than 0.10 ns from the mean (worst 0.263 ns), and
  0.248 ns of launch comes after capture.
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
  OpenROAD nor the kit's deck sees them.
- The pair channels are about 77 to 79% full after the tree. Every
  legalisation of the eco stages falls back to the 500 um retry. Resized
  cells that move more than 50 um now get their old size back, but new
  cells still go far: in eco-close-1 six of its twelve new cells were
  placed more than 50 um from where they were put, the test_mode buffer
  more than 100 um; in release-1.3i's eco stage 15 new clock buffers, 14 of
  them sink buffers, were placed more than 50 um from the sinks' centre.
- A buffer that eco_size puts at a driver whose resize was taken back
  can itself be legalised far from that driver, and nothing takes it
  back: in release-1.3i two such buffers went more than 50 um, and bank
  3's collar path fell from -0.720 to -2.647 ns in that round (record
  section 8.14).
- In the eco stages' own timing, a net named like a cell (the clock
  splits and sink buffers) loses part of its parasitics: OpenSTA reads
  the extraction's nodes of such a net as pins of the cell
  (`STA-1652`). The final stage renames those nets, so sign-off and the
  hand-off are not affected.
- Repair after routing takes hours: in release-1.3i at 8 threads the eco
  stage took 47 minutes, and in release-1.3h at 4 threads eco_size's
  round 2 took 35 minutes. That is not the repair of minutes that the
  flow aims at.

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
