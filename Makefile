# ==============================================================================
# Makefile  -  build and check flow of cpmd_chip
# ==============================================================================

SHELL   := /bin/bash
BUILD   ?= build/flow
THREADS ?= 8
MODES   := func shift capture bist

OPENROAD = BUILD=$(BUILD) openroad -no_init -exit -threads $(THREADS)
ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(THREADS) \
           WORK_HOME=$(abspath $(BUILD)) \
           RESULTS_DIR=$(abspath $(BUILD))/results LOG_DIR=$(abspath $(BUILD))/logs \
           REPORTS_DIR=$(abspath $(BUILD))/reports OBJECTS_DIR=$(abspath $(BUILD))/objects

DESIGN   := cpmd_chip
NETLIST  := $(BUILD)/results/1_2_yosys.v
FINAL    := $(BUILD)/final
STAMPS   := $(BUILD)/stamps
SETTINGS := flow/settings.tcl
FLOW_SDC := constraints/flow.sdc constraints/functional.sdc constraints/common.sdc

# Run one stage script, whose database is written only when it succeeds
stage = @mkdir -p $(BUILD)/logs && $(OPENROAD) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > $(BUILD)/logs/$(1).out 2>&1 \
        || { tail -20 $(BUILD)/logs/$(1).out; exit 1; }

.PHONY: test function synth floorplan place route gds handoff handoff-check handoff-check-bad signoff netlist-sim \
        tm2-space tm2-space-bad measure measure-bad sram-paths clock-skew clock-skew-bad ci reports check-modes check-layout check-floorplan check-floorplan-final check-floorplan-bad check-route-gate-bad \
        signoff-early clean

# ------------------------------------------------------------------------------
# Test command of the project
# ------------------------------------------------------------------------------

# Sign-off's function checks on the sources, then the flow through placement
# with its checks
test: function ci

function:
	signoff run signoff/cpmd_chip.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff_function

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

# ORFS judges its own inputs by date, so its results are cleared first
$(NETLIST): $(STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) $(abspath $(NETLIST))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is redone only when the content of its inputs changes: each stamp
# holds the checksum of its inputs and is rewritten only when that differs,
# so a fresh checkout with new file dates rebuilds nothing that exists.
define stamp
@mkdir -p $(STAMPS)
@cat $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth:        $(wildcard rtl/*.v) flow/config.mk FORCE ; $(stamp)
$(STAMPS)/floorplan:    $(STAMPS)/synth flow/floorplan.tcl flow/pad_ring.tcl $(SETTINGS) $(FLOW_SDC) FORCE ; $(stamp)
$(STAMPS)/scan_swap:    $(STAMPS)/floorplan flow/scan_swap.tcl FORCE ; $(stamp)
$(STAMPS)/grid:         $(STAMPS)/scan_swap flow/grid.tcl FORCE ; $(stamp)
$(STAMPS)/global_place: $(STAMPS)/grid flow/global_place.tcl FORCE ; $(stamp)
$(STAMPS)/scan_stitch:  $(STAMPS)/global_place flow/scan_stitch.tcl FORCE ; $(stamp)
$(STAMPS)/repair:       $(STAMPS)/scan_stitch flow/repair.tcl FORCE ; $(stamp)
$(STAMPS)/placed:       $(STAMPS)/repair flow/detail_place.tcl FORCE ; $(stamp)
$(STAMPS)/cts:          $(STAMPS)/placed flow/cts.tcl FORCE ; $(stamp)
$(STAMPS)/global_route: $(STAMPS)/cts flow/global_route.tcl FORCE ; $(stamp)
$(STAMPS)/detail_route: $(STAMPS)/global_route flow/detail_route.tcl FORCE ; $(stamp)
$(STAMPS)/eco:          $(STAMPS)/detail_route flow/eco.tcl flow/eco_common.tcl flow/corner_timing.tcl flow/clock_slew.tcl FORCE ; $(stamp)
$(STAMPS)/eco_size:     $(STAMPS)/eco flow/eco_size.tcl flow/eco_common.tcl flow/corner_timing.tcl FORCE ; $(stamp)
$(STAMPS)/eco_close:    $(STAMPS)/eco_size flow/eco_close.tcl flow/eco_common.tcl flow/corner_timing.tcl flow/clock_slew.tcl FORCE ; $(stamp)
$(STAMPS)/final:        $(STAMPS)/eco_close flow/final.tcl flow/corner_timing.tcl FORCE ; $(stamp)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan | $(NETLIST)
	$(call stage,floorplan)

$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap | $(BUILD)/floorplan.odb
	$(call stage,scan_swap)

$(BUILD)/grid.odb: $(STAMPS)/grid | $(BUILD)/scan_swap.odb
	$(call stage,grid)

$(BUILD)/global_place.odb: $(STAMPS)/global_place | $(BUILD)/grid.odb
	$(call stage,global_place)

$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch | $(BUILD)/global_place.odb
	$(call stage,scan_stitch)

$(BUILD)/repair.odb: $(STAMPS)/repair | $(BUILD)/scan_stitch.odb
	$(call stage,repair)

$(BUILD)/placed.odb: $(STAMPS)/placed | $(BUILD)/repair.odb
	$(call stage,detail_place)

$(BUILD)/cts.odb: $(STAMPS)/cts | $(BUILD)/placed.odb
	$(call stage,cts)

$(BUILD)/global_route.odb: $(STAMPS)/global_route | $(BUILD)/cts.odb
	$(call stage,global_route)

$(BUILD)/detail_route.odb: $(STAMPS)/detail_route | $(BUILD)/global_route.odb
	$(call stage,detail_route)

$(BUILD)/eco.odb: $(STAMPS)/eco | $(BUILD)/detail_route.odb
	$(call stage,eco)

$(BUILD)/eco_size.odb: $(STAMPS)/eco_size | $(BUILD)/eco.odb
	$(call stage,eco_size)

$(BUILD)/eco_close.odb: $(STAMPS)/eco_close | $(BUILD)/eco_size.odb
	$(call stage,eco_close)

$(FINAL)/$(DESIGN).odb: $(STAMPS)/final | $(BUILD)/eco_close.odb
	$(call stage,final)

place: $(BUILD)/placed.odb reports

route: $(FINAL)/$(DESIGN).odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

$(STAMPS)/gds: $(STAMPS)/final flow/gds.sh flow/gds_def.tcl $(wildcard flow/*.py) FORCE ; $(stamp)

$(FINAL)/$(DESIGN).gds: $(STAMPS)/gds | $(FINAL)/$(DESIGN).odb
	GDS_ODB=$(FINAL)/$(DESIGN).odb GDS_OUT=$@ GDS_WORK=$(BUILD)/gds GDS_THREADS=2 flow/gds.sh > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

gds: $(FINAL)/$(DESIGN).gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

$(STAMPS)/handoff: $(STAMPS)/final $(STAMPS)/gds flow/handoff.tcl flow/handoff.sh $(SETTINGS) $(wildcard constraints/*.sdc) \
                   doc/test_procedure.rst scripts/chain_table.sh FORCE ; $(stamp)

# Layout, abstract, timing models and parasitics per corner, SDC per mode,
# netlist, chain map, test procedure and manifest
$(HANDOFF)/manifest.txt: $(STAMPS)/handoff | $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).gds
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) HANDOFF_DB=$(FINAL)/$(DESIGN).odb HANDOFF_DIR=$(HANDOFF) HANDOFF_THREADS=2 \
	    flow/handoff.sh > $(BUILD)/logs/handoff.log 2>&1 || { tail -20 $(BUILD)/logs/handoff.log; exit 1; }
	@cat $@

handoff: $(HANDOFF)/manifest.txt

# Each view read once by the tool of its receiver, and the timing of the
# netlist, parasitics and constraints held to sign-off's own reports
handoff-check: $(HANDOFF)/manifest.txt
	HANDOFF_DIR=$(HANDOFF) SIGNOFF_DIR=$(BUILD)/signoff WORK=$(BUILD)/readback JOBS=3 \
	    scripts/handoff_check.sh > $(BUILD)/logs/handoff_check.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|handoff_check)" $(BUILD)/logs/handoff_check.log; exit $$status

# The read-back must fail on a changed outline and a moved pin in the LEF, a
# cut Liberty, one with a renamed pin, a sample input without a check and a
# moved sample setup, scaled parasitics, sign-off of another database and a
# sign-off report without its figure, and name each
handoff-check-bad: $(HANDOFF)/manifest.txt
	tests/cases/handoff_bad/mutate.sh $(HANDOFF) $(BUILD)/signoff $(BUILD)/handoff_bad
	HANDOFF_DIR=$(BUILD)/handoff_bad/handoff SIGNOFF_DIR=$(BUILD)/handoff_bad/signoff WORK=$(BUILD)/readback_bad \
	    REPORT=$(BUILD)/reports/readback_bad.rpt CORNERS="slow fast" MODES=func JOBS=2 \
	    scripts/handoff_check.sh > $(BUILD)/logs/handoff_check_bad.log 2>&1; \
	    status=$$?; grep -E "^FAIL|handoff_check" $(BUILD)/reports/readback_bad.rpt; \
	    [ $$status -ne 0 ] || { echo "handoff_check passed bad views"; exit 1; }
	@for pattern in "manifest" "outline" "pins .*clk" "liberty .*slow: OpenSTA" "liberty .*slow: Yosys" \
	               "liberty .*fast: the pins differ" "liberty .*fast: inputs without" "sample .*slow" "sample .*fast setup" \
	               "signoff" "timing .*func slow setup" "timing .*func slow hold"; do \
	    grep -Eq "^FAIL  $$pattern" $(BUILD)/reports/readback_bad.rpt \
	        || { echo "handoff_check missed the fault in $$pattern"; exit 1; }; \
	done
	@echo "handoff_check failed on the bad views, as it must"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every stage to the GDS, the whole sign-off run, whose figures it writes
# into runs/signoff.csv, and the read-back of the hand-off views against its
# reports; beside them the project's own netlist simulations, the layout
# measurements and the cell count per unit, which need no sign-off report.
# Each part runs even when another fails, and the target fails if any did.
signoff: gds handoff
	@mkdir -p $(BUILD)/logs; \
	( side=0; \
	  $(MAKE) --no-print-directory netlist-sim || side=1; \
	  $(MAKE) --no-print-directory measure || side=1; \
	  $(MAKE) --no-print-directory measure-bad || side=1; \
	  $(MAKE) --no-print-directory unit-cells || side=1; \
	  $(MAKE) --no-print-directory check-floorplan-final || side=1; \
	  exit $$side ) > $(BUILD)/logs/signoff_side.log 2>&1 & side=$$!; \
	set -o pipefail; status=0; \
	signoff run signoff/$(DESIGN).toml --record --out $(BUILD)/signoff | tee $(BUILD)/logs/signoff.log || status=1; \
	$(MAKE) --no-print-directory sram-paths || status=1; \
	$(MAKE) --no-print-directory clock-skew || status=1; \
	$(MAKE) --no-print-directory clock-skew-bad || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory handoff-check-bad || status=1; \
	$(MAKE) --no-print-directory tm2-space || status=1; \
	wait $$side || status=1; \
	cat $(BUILD)/logs/signoff_side.log; \
	exit $$status

# The kit's rule TM2.bR (space beside a wide TopMetal2 line over a long run)
# on the final GDS, which sign-off's deck run does not mark
tm2-space: $(FINAL)/$(DESIGN).gds
	python3 scripts/tm2_space.py $(FINAL)/$(DESIGN).gds $(DESIGN) $(BUILD)/tm2_space $(BUILD)/reports/tm2_space.rpt

# The check must fail on a GDS with the core ring's lines 2 um apart, with one
# marker there, and mark neither a pair exactly 5 um wide nor a short run
tm2-space-bad:
	@mkdir -p $(BUILD)/tm2_space_bad
	$(or $(PYTHON_EXE),python3) tests/cases/tm2_space_bad/make_gds.py $(BUILD)/tm2_space_bad/tm2_space_bad.gds
	python3 scripts/tm2_space.py $(BUILD)/tm2_space_bad/tm2_space_bad.gds tm2_space_bad $(BUILD)/tm2_space_bad \
	    $(BUILD)/reports/tm2_space_bad.rpt && { echo "tm2_space passed a bad GDS"; exit 1; }; \
	    grep -q "^FAIL  tm2_space  1 markers of TM2.bR" $(BUILD)/reports/tm2_space_bad.rpt \
	        && grep -qx "  marker at (1378.08, 339.82)" $(BUILD)/reports/tm2_space_bad.rpt \
	        || { echo "tm2_space missed the ring's gap or marked a line it must not"; exit 1; }
	@echo "tm2_space failed on the bad GDS, as it must"

# Largest A_DOUT load and read and write slack of each SRAM, on sign-off's
# slow parasitics
sram-paths: $(FINAL)/$(DESIGN).odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	DB=$(FINAL)/$(DESIGN).odb SPEF=$(BUILD)/signoff/parasitics/slow_1p08V_125C.spef \
	    REPORT=$(BUILD)/reports/sram_paths.rpt \
	    openroad -no_init -exit -threads 1 scripts/sram_paths.tcl > $(BUILD)/logs/sram_paths.log; \
	    status=$$?; cat $(BUILD)/reports/sram_paths.rpt 2>/dev/null; grep "^sram_paths" $(BUILD)/logs/sram_paths.log; exit $$status

# The clk tree against the skew target of specification 11.1, on sign-off's
# slow parasitics, and the same check on a copy with one register clocked
# ahead of the tree, where it must fail
SIGNOFF_SLOW_SPEF := $(BUILD)/signoff/parasitics/slow_1p08V_125C.spef
clock-skew: $(FINAL)/$(DESIGN).odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	DB=$(FINAL)/$(DESIGN).odb SPEF=$(SIGNOFF_SLOW_SPEF) REPORT=$(BUILD)/reports/clock_skew.rpt \
	    openroad -no_init -exit -threads 1 scripts/clock_skew.tcl > $(BUILD)/logs/clock_skew.log; \
	    status=$$?; grep "^clock_skew\|^PASS\|^FAIL" $(BUILD)/logs/clock_skew.log; exit $$status

clock-skew-bad: $(FINAL)/$(DESIGN).odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	DB=$(FINAL)/$(DESIGN).odb BAD=$(BUILD)/clock_skew_bad.odb \
	    openroad -no_init -exit -threads 1 tests/cases/clock_skew_bad/mutate.tcl > $(BUILD)/logs/clock_skew_bad.log
	DB=$(BUILD)/clock_skew_bad.odb SPEF=$(SIGNOFF_SLOW_SPEF) REPORT=$(BUILD)/reports/clock_skew_bad.rpt \
	    openroad -no_init -exit -threads 1 scripts/clock_skew.tcl > $(BUILD)/logs/clock_skew_bad_run.log; \
	    status=$$?; grep "^PASS\|^FAIL\|^clock_skew:" $(BUILD)/logs/clock_skew_bad_run.log; \
	    [ $$status -ne 0 ] || { echo "clock_skew passed a bad database"; exit 1; }
	@grep -q "^FAIL  clock_skew_spread" $(BUILD)/reports/clock_skew_bad.rpt \
	    || { echo "clock_skew did not name the spread on the bad database"; exit 1; }
	@echo "clock_skew failed on the bad database, as it must"

# The test procedure on the final netlist: shift and capture through every
# chain, IDCODE, BYPASS and BIST through the TAP, and the four-state reset
# check
netlist-sim: $(FINAL)/$(DESIGN).odb
	NETLIST=$(FINAL)/$(DESIGN).v CHAIN_MAP=$(BUILD)/scan_chains.map BUILD=$(BUILD)/netsim \
	    scripts/netlist_sim.sh

# Utilization, pad sides, clock latencies and the drop at BIST activity
measure: $(FINAL)/$(DESIGN).odb
	@mkdir -p $(BUILD)/logs
	DB=$(FINAL)/$(DESIGN).odb REPORT=$(BUILD)/reports/measure.rpt THREADS=2 \
	    openroad -no_init -exit -threads 1 scripts/measure.tcl > $(BUILD)/logs/measure.log; \
	    status=$$?; grep -E "^(PASS|FAIL)|^measure:" $(BUILD)/logs/measure.log; exit $$status

# The measurement must fail on a placed database whose forwarded clock pads
# have traded edges, and name both ports
measure-bad: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/logs
	DB=$(BUILD)/placed.odb BAD=$(BUILD)/measure_bad.odb \
	    openroad -no_init -exit -threads 1 tests/cases/measure_bad/mutate.tcl > $(BUILD)/logs/measure_bad.log
	DB=$(BUILD)/measure_bad.odb REPORT=$(BUILD)/reports/measure_bad.rpt THREADS=2 \
	    openroad -no_init -exit -threads 1 scripts/measure.tcl > $(BUILD)/logs/measure_bad_run.log; \
	    status=$$?; grep -E "^(PASS|FAIL)|^measure:" $(BUILD)/logs/measure_bad_run.log; \
	    [ $$status -ne 0 ] || { echo "measure passed a bad database"; exit 1; }
	@for port in smp_clk llr_clk; do \
	    grep -q "^FAIL  measure_pad_sides .*$$port on " $(BUILD)/reports/measure_bad.rpt \
	        || { echo "measure missed the moved $$port pad"; exit 1; }; \
	done
	@echo "measure failed on the bad database, as it must"

# Standard cells, flops and area of each unit of the synthesized netlist
TYPICAL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: unit-cells unit-cells-bad

unit-cells: $(NETLIST)
	@mkdir -p $(BUILD)/reports
	python3 scripts/unit_cells.py $(NETLIST) $(TYPICAL_LIB) --report $(BUILD)/reports/unit_cells.rpt

# The count must fail on a line it cannot read, a master outside the kit, a
# register under no unit, a cell on no net and a missing netlist, and name
# each
unit-cells-bad: $(NETLIST)
	@mkdir -p $(BUILD)/reports
	tests/cases/unit_cells_bad/mutate.sh $(NETLIST) $(BUILD)/unit_cells_bad
	@for case in "unparsed:unparsed line" "master:sg13g2_nor2_7 .* neither in the Liberty" \
	             "unit:no unit claims instance u_core.u_window_timer" "floating:no unit claims unconnected cell _999999_" \
	             "missing:cannot read"; do \
	    name=$${case%%:*}; cause=$${case#*:}; report=$(BUILD)/reports/unit_cells_bad_$$name.rpt; \
	    rm -f $$report; \
	    python3 scripts/unit_cells.py $(BUILD)/unit_cells_bad/$$name.v $(TYPICAL_LIB) --report $$report > /dev/null \
	        && { echo "unit_cells passed the $$name netlist"; exit 1; }; \
	    grep "^FAIL" $$report; \
	    grep -Eq "^FAIL  unit_cells  .*$$cause" $$report \
	        || { echo "unit_cells missed the fault in the $$name netlist"; exit 1; }; \
	done
	@echo "unit_cells failed on every bad netlist, as it must"

# ------------------------------------------------------------------------------
# Reports of the placed design
# ------------------------------------------------------------------------------

reports: $(BUILD)/placed.odb
	STAGE=placed MODE=func $(OPENROAD) -log $(BUILD)/logs/report_timing.log flow/report_timing.tcl > /dev/null
	$(OPENROAD) -log $(BUILD)/logs/congestion.log flow/congestion.tcl > /dev/null
	STAGE=placed QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/logs/image.log flow/image.tcl > /dev/null
	@head -2 $(BUILD)/reports/timing_placed_func.rpt
	@cat $(BUILD)/reports/congestion.rpt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Synthesis through global placement and scan stitching, then the checks
ci: check-modes check-layout signoff-early check-floorplan check-floorplan-bad check-route-gate-bad \
    unit-cells unit-cells-bad tm2-space-bad

# Each mode's check_setup report must exist, end with its closing line and
# hold nothing else, and reading its constraints must name no missing object
check-modes: $(BUILD)/scan_stitch.odb
	@for mode in $(MODES); do \
	    report=$(BUILD)/reports/check_setup_$$mode.rpt; \
	    log=$(BUILD)/logs/check_setup_$$mode.log; \
	    rm -f $$report; \
	    STAGE=scan_stitch MODE=$$mode $(OPENROAD) -log $$log flow/check_modes.tcl > /dev/null \
	        || { tail -5 $$log; echo "check_setup $$mode: did not run"; exit 1; }; \
	    grep -qx "check_setup $$mode on scan_stitch: done" $$report \
	        || { echo "check_setup $$mode: report missing or cut short"; exit 1; }; \
	    if grep -vx "check_setup $$mode on scan_stitch: done" $$report | grep -q .; then \
	        cat $$report; echo "check_setup $$mode: unconstrained or unclocked objects"; exit 1; fi; \
	    if grep -E "WARNING STA|ERROR STA|not found" $$log; then \
	        echo "check_setup $$mode: constraints name missing objects"; exit 1; fi; \
	    echo "check_setup $$mode: clean"; \
	done

check-layout: $(BUILD)/scan_stitch.odb
	@rm -f $(BUILD)/reports/check_layout.rpt
	@STAGE=scan_stitch $(OPENROAD) -log $(BUILD)/logs/check_layout.log flow/check_layout.tcl > /dev/null \
	    || { tail -5 $(BUILD)/logs/check_layout.log; echo "check_layout: did not finish"; exit 1; }
	@grep -qx "check_placement on scan_stitch: clean" $(BUILD)/reports/check_layout.rpt \
	    || { echo "check_placement: illegal placement"; exit 1; }
	@for net in VDD VSS; do \
	    grep -qx "check_power_grid $$net on scan_stitch: connected" $(BUILD)/reports/check_layout.rpt \
	        || { echo "check_power_grid $$net: unconnected supply"; exit 1; }; \
	done
	@grep -qx "check_layout on scan_stitch: done" $(BUILD)/reports/check_layout.rpt \
	    || { echo "check_layout: report cut short"; exit 1; }
	@cat $(BUILD)/reports/check_layout.rpt

signoff-early: $(BUILD)/scan_stitch.odb
	signoff run signoff/cpmd_chip.toml --early $(BUILD)/scan_stitch.odb --out $(BUILD)/signoff_early

check-floorplan: $(BUILD)/scan_stitch.odb
	DB=$(BUILD)/scan_stitch.odb CHAIN_MAP=$(BUILD)/scan_chains.map \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl | grep -E "^(PASS|FAIL)|check_floorplan"; \
	    exit $${PIPESTATUS[0]}

# The check must fail on a database with a rotated bank, a cell on the notch,
# a cut chain, a lockup latch driving a functional input and a signal wire on
# TopMetal1 across the notch, and name each fault
# The same checks on the final database, where delay cells follow some
# lockup latches and antenna diodes load the chains
check-floorplan-final: $(FINAL)/$(DESIGN).odb
	@mkdir -p $(BUILD)/reports
	DB=$(FINAL)/$(DESIGN).odb CHAIN_MAP=$(BUILD)/scan_chains.map \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl > $(BUILD)/reports/check_floorplan_final.rpt; \
	    status=$$?; grep -E "^(PASS|FAIL)|check_floorplan" $(BUILD)/reports/check_floorplan_final.rpt; exit $$status

check-floorplan-bad: $(BUILD)/scan_stitch.odb
	DB=$(BUILD)/scan_stitch.odb BAD=$(BUILD)/floorplan_bad.odb \
	    openroad -no_init -exit -threads 1 tests/cases/floorplan_bad/mutate.tcl > $(BUILD)/logs/floorplan_bad.log
	DB=$(BUILD)/floorplan_bad.odb openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl \
	    > $(BUILD)/reports/check_floorplan_bad.rpt; \
	    status=$$?; grep -E "^(PASS|FAIL)|check_floorplan" $(BUILD)/reports/check_floorplan_bad.rpt; \
	    [ $$status -ne 0 ] || { echo "check_floorplan passed a bad database"; exit 1; }
	@for name in macro_placement notch_cells scan_chains notch_wires routing_layers lockup_loads; do \
	    grep -q "^FAIL  $$name" $(BUILD)/reports/check_floorplan_bad.rpt \
	        || { echo "check_floorplan missed the fault in $$name"; exit 1; }; \
	done
	@echo "check_floorplan failed on the bad database, as it must"

# The detailed route must refuse a global route with overflow, with setup
# under its entry limit, or without a figure, and name the fault
check-route-gate-bad:
	@for case in overflow:FLW-0113 setup:FLW-0114 missing:FLW-0112; do \
	    name=$${case%%:*}; message=$${case##*:}; dir=$(BUILD)/route_gate_bad/$$name; \
	    mkdir -p $$dir/reports; touch -d "1 hour ago" $$dir/global_route.odb; \
	    cp tests/cases/route_gate_bad/$$name.rpt $$dir/reports/global_route.rpt; \
	    BUILD=$$dir openroad -no_init -exit -threads 1 flow/detail_route.tcl > $$dir/detail_route.log 2>&1 \
	        && { echo "detail_route started on the $$name report"; exit 1; }; \
	    grep -q "ERROR $$message" $$dir/detail_route.log \
	        || { echo "detail_route stopped on the $$name report without $$message"; exit 1; }; \
	done
	@echo "detail_route refused every bad global route report, as it must"

clean:
	rm -rf $(BUILD)
