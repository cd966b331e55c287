# ==============================================================================
# global_place.tcl  -  global placement and legalization
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage grid
set_dont_use $dont_use_cells

# With one site of padding on each side the cells need 63% of the free area,
# so a uniform 65% spreads them over the whole L. The timing-driven mode took
# over twenty minutes here, so setup is left to the repair stage.
global_placement \
    -density 0.65 \
    -pad_left 1 -pad_right 1

# The placer leaves a few cells on the notch
clear_notch

# Legal from here on, so that every saved stage can be checked
detailed_placement -max_displacement {400 400}

estimate_parasitics -placement
report_design_area

save_stage global_place
