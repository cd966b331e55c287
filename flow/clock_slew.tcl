# ==============================================================================
# clock_slew.tcl  -  clock pin slews at the typical corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set database $::env(DB)
set spef     $::env(SPEF)
set report   $::env(REPORT)

foreach path [list $database $spef] {
    if {![file readable $path]} { utl::error FLW 167 "cannot read $path" }
}

# One corner in the session, with the nominal extraction, as sign-off holds
# clock pins to their slew limit at the typical corner
read_db $database
define_corners typ
foreach lib $corner_libs(typ) { read_liberty -corner typ $lib }
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
read_spef -corner typ $spef

# ------------------------------------------------------------------------------
# Sink pins of clock nets
# ------------------------------------------------------------------------------

set handle [open $report.new w]
set pins 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin  [get_pins -quiet $name]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew]} { utl::error FLW 168 "no slew at $name" }
        puts $handle [format "%s %s %.4f" [$net getName] $name $slew]
        incr pins
    }
}
close $handle
if {!$pins} { utl::error FLW 169 "no clock sink pins in $database" }
file rename -force $report.new $report
utl::info FLW 170 "typical slew of $pins clock sink pins written to [file tail $report]"
