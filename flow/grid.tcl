# ==============================================================================
# grid.tcl  -  core ring, straps and SRAM grids
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage scan_swap
connect_supplies

set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The ring sits in the space between the core and the pads, fed by the five
# core supply pad pairs. Its two 10 um lines run side by side along the whole
# edge, and the kit's rule TM2.bR asks 5.0 um of space beside a TopMetal2 line
# wider than 5.0 um over a run of more than 50 um, so they lie 5.0 um apart
# on both layers: 29.5 um of the 35 um between core and pads.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths 10.0 -spacings 5.0 -core_offsets 4.5 -connect_to_pads

# Metal1 rails and Metal5 both run horizontally and can't meet, so the rails
# climb straight to TopMetal1, and Metal5 carries supply only over the SRAMs.
# The rails end with their rows, so none crosses the notch.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0  -pitch 75.0 -offset 37.5 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0  -pitch 75.0 -offset 37.5 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# Every SRAM's supplies (VDD!, VDDARRAY!, VSS!) stand upright on Metal4. A
# 20 um pitch puts at least two straps of each net across every pin segment,
# in either orientation.
define_pdn_grid -macro -name sram -cells $srams -halo 10.0 -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage grid
