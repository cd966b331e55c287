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

The picture shows the final database of release 1.2 (run release-1.2,
`runs/release_1_2.rst`), built by one `make THREADS=11 signoff` in a clean
checkout of commit e0f54e3 with its build folder empty. It is the latest
complete layout, and it predates the RTL repairs and the outline described
below. The design is **not signed off**: only the sign-off command's
verdict SIGNOFF PASS counts, and the last whole sign-off, run signoff-6 on
release 1.2's database (commit c737258), gave SIGNOFF OPEN, 28 checks
passed, with routing open on a tool item alone.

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

**Layout at this commit.** Release 1.3 is the first build with the outline
of the second freeze (core 2,046 um, die 2,756 um) and the first with the
RTL repairs and the hold of the `ring_clk` and `tck` crossings repaired in
the flow. No make of it has reached a final database: runs release-1.3a,
release-1.3 and release-1.3b (commits 7ce2ab0, 4d12210, 1973a81, RTL
before the repairs) stopped in the global route or the eco stage, and runs
release-1.3c to release-1.3e (commits 1cbe02c, aa835b9 and dded062,
with the repairs) stopped in or before the global route, where the pair
channels, 79% full after the tree, left repair cells without a site, and
run release-1.3f (commits c6f634f and 601296c) routed the chip with no
overflow and no routing violation and had not ended when this commit was
made (record `runs/release_1_3.rst`, section 8). So the layout of the repaired RTL is
not built, not signed off and not simulated at gate level, and every
layout figure below is release 1.2's, of the RTL before the repairs,
unless a run of release 1.3 is named. Function figures come from run
function-4 (RTL of commit 6de2378, bench of e787504).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 cycles per symbol | 32 | release-1.2 (bench workload) |
| Latency, sample to LLR | at most 400 symbol periods | 263 for a regular pair, 284 at most over all runs | release-1.2, function-2 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs pass, 98.43% lines, 97.48% branches, 27 of 30 and 19 of 20 | function-4 |
| LLR quality at the window end | slots 126 and 127 within a factor of two of the interior | 1.04 and 1.11 times the interior's bit error rate at 14 dB (216 times for slot 127 before) | model quality (`runs/model_quality.rst`) |
| Standard cells (LANES = 4) | about 32,000 (estimate) | 120,204 after synthesis, of which 61,771 ABC buffers that the floorplan stage removes, leaving 58,433 (per unit in `doc/spec.rst`, section 1) | release-1.2 (`make unit-cells`) |
| Gate-level bench from random starts | every run passes | 22 of 22 items pass on both netlists | release-1.2 |
| Setup, every mode and corner | WNS 0 | met: worst +0.0151 ns in func and bist at the slow corner (bank 3 SRAM to its dout[39] register), +0.2181 ns in shift and capture | release-1.2 |
| Hold, recovery and removal, every mode and corner | WNS 0 | met: worst hold +0.0520 ns at the fast corner in every mode (the TAP's bist_start to the BIST's bist_clear) | release-1.2 |
| Slew, capacitance, fanout | within Liberty and the SDC | met: every slew, capacitance and fanout item passes in every mode and corner (release-1.1 had three drivers over); tdo timed into 9 pF | release-1.2 |
| Clock pin slew | at most 150 ps | met at every clock pin (clocks 50 of 50) | release-1.2 |
| Utilization of the reachable core | at most 53% | 59.1% (1,302,785 of 2,204,002 um2); at the new outline 50.8% after the detailed route (1,247,311 of 2,455,153 um2), the final layout not reached | release-1.2 (`make measure`), release-1.3 |
| Global-route overflow | none | 0 before and after repair, also at the new outline with the repaired RTL (release-1.3c had 6,639 after a failed legalisation) | release-1.2, release-1.3, release-1.3f |
| Antenna, DRC, LVS, power and drop | clean, 1.6% drop | antenna, DRC (kit decks with density; extra rules left out above 10,000 cells), LVS 28 of 28, grid, power 144.3 mW and static drop 0.888% (VDD) and 0.757% (VSS) pass; BIST drop estimate 1.213% (VDD) | release-1.2 |
| Routing, grid, placement, macros | clean | all pass but the ports on the bond pads' TopMetal2, a tool item; the project's routing_layers check passes on the final database | release-1.2 |
| Scan | 8 chains within one flop, lockup at every change of clock or edge, shift and capture through every chain | 6 x 1,240 and 2 x 1,239 flops with 25 lockups; flush and random pattern through all 8 chains with 0 bits wrong; captured after the BIST through the TAP, 0 of 9,932 bits wrong or unknown; the plain capture from reset leaves 126 unknown captured bits of 1,242 in chain 0 against at most 10% (a listed miss) | netlist-sim on release-1.2 |
| BIST through the TAP | every SRAM passes, a stuck bit fails | all 10 pass in 25,960 core cycles, a stuck bit fails its SRAM alone, IDCODE 0x1C3D0001 and BYPASS read back, no unknown output after reset | netlist-sim on release-1.2 |
| Hand-off views | read back by their receivers' tools | LEF, GDS, Liberty (sample bus checks included), netlist, SPEF and SDC read back (48 items); the worst slack per mode and corner within 0.0034 ns of sign-off's (shift and capture, limit 0.8 ns) and equal to it in func and bist (limit 0.15 ns); the bad views fail | handoff-check on release-1.2 |
| Outline of the second freeze | die area at most 7,680,000 um2 | core 2,046 um, die 2,756 um square (7,595,536 um2) in the flow; release 1.2 has the first freeze's 2,682 um die | place-6, specification 10.5 |
| SRAM read registers at the pins | no A_DOUT net over 32 fF, no buffer | at global route at most 10.6 fF, no buffer, read slack +1.202 to +1.764 ns and write slack +0.159 to +1.551 ns (flow estimate); not yet measured after extraction | release-1.3 |
| Clock skew | registers within 0.10 ns of the mean, launch at most 0.15 ns after capture (specification 11.1) | missed on the routed layout: 0.425 ns from the mean and 0.270 ns of launch after capture with the flow's extraction (0.172 and 0.182 ns with the placement estimate the tree is built on); with the tree stage's move of buffers across a bank 0.381 and 0.304 ns, 650 registers outside 0.10 ns instead of 2,669; missed by three attempts (tree built to the target, cts-2; buffers across a bank moved before and after legalisation, skew-2 and skew-3), so it stays in `signoff/pending` | grt-1, skew-3 (`scripts/clock_skew.tcl` on their detailed routes) |

## Releases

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

Figures come from release 1.2 (commit e0f54e3) unless a run of the second
freeze's outline is named: runs release-1.3f and release-1.3g were made at
commit c6f634f (release-1.3f went on from its global route at 601296c), release-1.3e at dded062, release-1.3d at aa835b9,
release-1.3c at 1cbe02c, function-4 at 6de2378 with the bench of e787504,
release-1.3b at 1973a81, release-1.3 and grt-1
at 4d12210, release-1.3a at 7ce2ab0, and the earlier runs of that outline
at 88f866d and its parents.

Closed: the specification, interface and integration notes (`doc/`), the
design review (R1 to R33), the bit-accurate model and its LLR quality by
slot and by occupancy, the RTL with the two repairs of commit 6de2378 and
the twelve-run bench that passes sign-off's function checks (run
function-4), the four mode constraints with TDO timed into 9 pF and
without a hold waiver on the `ring_clk` and `tck` receivers in the scan
modes, the flow from an empty folder to a routed, filled and sealed GDS
(release 1.2), setup, hold, slew, capacitance and clock slew met in every
mode and corner on release 1.2, the hand-off views and their read-back,
the test procedure (`doc/test_procedure.rst`) that `make netlist-sim`
follows, and the cell count per unit (`make unit-cells`). Since release
1.2 the flow has the outline of the second freeze, each SRAM's capture
registers held in a band region at its pins, the clock tree built to the
skew target of specification 11.1, repair after the detailed route that
routes only the nets it changes, the hold of the clk, `ring_clk` and `tck`
crossings repaired at the scan modes' common edge (`constraints/flow.sdc`
leaves out `constraints/unrelated.sdc`), clock pin slew judged at the
typical corner in the eco stage, registers without a reset sharing tie
cells, stage timing read one corner per session as sign-off reads it,
`make measure` holding utilization to at most 53.0% (it fails on release
1.2's 59.1%), and `make clock-skew`, which holds the clk tree to the skew
target on sign-off's parasitics and fails on a bad copy.

Open:

- The layout of the repaired RTL. No make of release 1.3 has reached a
  final database (record `runs/release_1_3.rst`). Runs release-1.3c to
  release-1.3e stopped in or before the global route: the pair channels
  were 79% full after the tree, the legalisation retry moved up to 390 um,
  and shared SRAM ties crowded the pin edge. Runs release-1.3f and
  release-1.3g (commit c6f634f, 8 and 6 threads) legalised the tree
  within 100 um and routed globally with no overflow before or after
  repair, setup +0.111 and +0.083 ns (slow corner, flow estimate) and 3
  hold buffers. Release-1.3f's detailed route ended with no violation and
  240 antenna nets, and the stage stopped in the antenna repair on the
  clock mux's held net (ODB-0373); with that mended (commit 601296c) the
  same build went on from its global route and was in progress at this
  writing (record section 8.5). Until a make ends,
  sign-off, the netlist simulations, `make measure`, `make sram-paths`,
  `make clock-skew` and the read-back have not run on the repaired
  design, and the RTL repairs are checked on the RTL alone (run
  function-4).
- Capture-mode hold of the 13 `ring_clk` and `tck` receivers in the clk
  domain (`u_ring.u_request_sync.first_stage`, `u_ring.shadow[10:0]`,
  `u_tap.u_request_sync.first_stage`). The waiver is gone from
  `constraints/test.sdc`, and the flow's hold repair now sees these
  crossings, but sign-off has not yet judged them on a layout. Release
  1.2's sign-off ran with the waiver, so its capture-mode hold figure does
  not cover them; on a tree database of the old RTL the receivers missed
  capture hold by up to 0.79 ns before this repair (run capture-hold-1).
  On the flow's extraction of release-1.3f's detailed route they are met,
  and capture and shift hold miss at one scan data pin only, bank 1's
  `sram_din[0]`, by 0.329 ns at the fast corner, which the eco stage does
  not see because it repairs with the functional constraints (record
  section 8.6). Until a sign-off of release 1.3 passes capture hold, these
  captured bits cannot be trusted on the tester.
- Utilization: 59.1% in release 1.2 against 53%, which the new outline
  is to meet (50.7% after the detailed route of run release-1.3b), in
  `signoff/pending`.
- The ports on the bond pads, which sign-off counts as nets above Metal5:
  a tool item in `signoff/pending`, last tried with signoff 1.6d in run
  release-1.2; the project's routing_layers check stands in and passes on
  release 1.2's final database. It was not tried again in this version,
  since no final database of release 1.3 exists.
- The clk tree misses the skew target of specification 11.1 on the routed
  layout after three attempts (best 0.381 ns from the mean and 0.304 ns
  of launch after capture, run skew-3), in `signoff/pending`.
- Outside sign-off: the plain scan capture check of `make netlist-sim`
  (capture from reset, without the BIST first) fails on chain 0 for 126
  unknown captured bits, a listed miss, while the capture after the BIST,
  as the tester runs it, leaves none unknown; the global-route estimate
  lies up to 0.222 ns from the extraction against a target of 0.15 ns
  (runs est-2, est-3); the review findings R29 (rows through the notch)
  and R31 (IO supply pads away from the east drivers).

Weaknesses:

- Surviving mutants: `u_ring.acknowledge` never reset,
  `u_corr_fwd.corr_valid` stuck at 1, `u_window_ctrl.store_rd_start`
  never reset, and `u_tap.u_taken_sync.q` stuck at 1, which is reasoned
  invisible with `tck` at 10 MHz or slower but not proven (run
  function-4).
- A stricter copy of the kit's antenna deck finds 9 SRAM inputs
  (`A_BIST_ADDR` bits, ratios 200 to 245 against 200) over the rule on
  the detailed route of run release-1.3 (run antenna-1), which neither
  sign-off, OpenROAD nor the kit's deck sees; release 1.2's GDS was not
  checked for them, and the diodes tried in run antenna-2 are not in the
  flow.
- The pair channels are about 77 to 79% full after the tree, so the
  legalisation of repair cells can fail within 100 um and its 500 um
  retry can move cells, clock inverters among them, far from their loads
  (runs release-1.3c to release-1.3e); in release-1.3e 161 of 814 clock
  inverter clones stood more than 50 um from their register.
- The eco stage buffers the sinks of clock nets whose pins read over
  0.135 ns at the typical corner, and its router passes took 10 to 64
  minutes each in run release-1.3b, so repair after routing is not the
  one of minutes that the flow aims at.
- Release 1.2's worst setup slack, +0.0151 ns, is thin.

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
