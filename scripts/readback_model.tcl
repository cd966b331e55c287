# ==============================================================================
# readback_model.tcl  -  sample bus of the timing model on a board
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set liberty $::env(LIBERTY)
set harness $::env(HARNESS)
set sdc     $::env(SDC)
set corner  $::env(CORNER)
set figures $::env(FIGURES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The board's drivers come from the kit's cells
set stdcell(slow) [lindex $corner_libs(slow) 0]
set stdcell(typ)  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set stdcell(fast) [lindex $corner_libs(fast) 0]

read_liberty $stdcell($corner)
if {![read_liberty $liberty]} {
    puts "readback_model: OpenSTA cannot read $liberty"
    exit 1
}
read_verilog $harness
link_design ${design}_harness

# ------------------------------------------------------------------------------
# Board constraints
# ------------------------------------------------------------------------------

set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle

# smp_clk is generated again at the cell's pin from the clock at the root of
# its chain, through the model's arc from that clock's pin
set clock smp_clk
set ratio 1
while {1} {
    set line [lsearch -inline -regexp $lines "^create_generated_clock -name $clock "]
    if {$line eq ""} break
    set master ""
    regexp {\-source \[get_ports \{(\S+)\}\]} $line -> master
    regexp {\-master_clock \[get_clocks \{(\S+)\}\]} $line -> master
    if {![regexp {\-divide_by (\d+)} $line -> divide] || $master eq ""} {
        puts "readback_model: no ratio or master clock in: $line"
        exit 1
    }
    set ratio [expr {$ratio * $divide}]
    set clock $master
}
set root [lsearch -inline -regexp $lines "^create_clock -name $clock .*\\\[get_ports "]
if {$clock eq "smp_clk" || $root eq ""} {
    puts "readback_model: smp_clk does not come from a clock on a port in $sdc"
    exit 1
}
eval $root
create_generated_clock -name smp_clk -source [get_ports $clock] -divide_by $ratio [get_pins chip/smp_clk]
set_propagated_clock [all_clocks]

# The sample budgets, the board's loads and drivers, and the uncertainty of
# both clocks, as the func constraints give them. Derates are left out, as
# the model leaves them out.
foreach line $lines {
    if {[regexp {^set_input_delay .*\[get_clocks \{smp_clk\}\]} $line]
        || [regexp {^(set_load|set_driving_cell) } $line]
        || [regexp "^set_clock_uncertainty .* ($clock|smp_clk)\$" $line]} {
        eval $line
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set sample_inputs [get_ports {smp_data[*] smp_valid}]
set out [open $figures w]
foreach {side min_max} {setup max hold min} {
    set path [lindex [find_timing_paths -from $sample_inputs -path_delay $min_max] 0]
    if {$path eq ""} {
        puts "readback_model: no $side check from the sample inputs"
        close $out
        file delete $figures
        exit 1
    }
    puts $out "$side [format %.4f [expr {[$path slack] * 1e9}]]"
}
close $out

report_checks -from $sample_inputs -path_delay max -format full_clock_expanded -digits 4
report_checks -from $sample_inputs -path_delay min -format full_clock_expanded -digits 4
