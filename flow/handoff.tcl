# ==============================================================================
# handoff.tcl  -  abstract, parasitics, timing models and mode constraints
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set view        $::env(VIEW)
set final_db    [expr {[info exists ::env(HANDOFF_DB)]  ? $::env(HANDOFF_DB)  : "$build_dir/final/$design.odb"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]

file mkdir $handoff_dir
read_db $final_db

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The die outline, the bond pads as pins and every drawn layer as an
# obstruction. The supply pins also carry the core grid's straps.
if {$view eq "abstract"} {
    write_abstract_lef $handoff_dir/$design.lef
    exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The flow times the slow and fast corners only. The typical view is nominal.
set capacitance_scale(typ) 1.00

# A routed database is extracted once at nominal, which is the typical view,
# and the slow and fast views scale it as the flow and sign-off do. A
# database that is not routed gets each corner's wire RC from routing_setup.
if {$view eq "parasitics"} {
    if {[design_is_routed]} {
        define_corners slow fast
        foreach corner {slow fast} {
            foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
        }
        extract_corners $handoff_dir/$design.spef
        file rename -force $handoff_dir/$design.spef $handoff_dir/${design}_typ.spef
        puts "handoff: parasitics extracted"
    } else {
        utl::warn FLW 80 "[file tail $final_db] is not routed, so its parasitics are estimated from placement"
        foreach lib $corner_libs(slow) { read_liberty $lib }
        foreach corner {slow typ fast} {
            routing_setup $corner
            estimate_parasitics -placement -spef_file $handoff_dir/${design}_$corner.spef
        }
        puts "handoff: parasitics estimated"
    }
    exit
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# One corner a session. With several loaded, the fast corner's model takes
# the slow corner's clock-to-output delays.
set corner [expr {$view eq "timing" ? $::env(CORNER) : "slow"}]
foreach lib $corner_libs($corner) { read_liberty $lib }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The timing model comes from the func constraints without a driving cell
set sdc [expr {$view eq "timing" ? "func_model" : $::env(MODE)}]
read_sdc $project_dir/constraints/$sdc.sdc

# The trees are built, so every clock is timed with its own latency
set_propagated_clock [all_clocks]

# Written flat, with every name resolved against the final netlist.
# write_sdc leaves out the analysis type, so on-chip variation, under which
# sign-off times every mode, is added by hand.
if {$view eq "constraints"} {
    set mode_sdc $handoff_dir/${design}_$sdc.sdc
    write_sdc -no_timestamp $mode_sdc
    set file [open $mode_sdc a]
    puts $file "set_operating_conditions -analysis_type on_chip_variation"
    close $file
    exit
}

read_spef $handoff_dir/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Sample registers
# ------------------------------------------------------------------------------

# The model is written without derates, so the clocks are measured without
# them too
set_timing_derate -early 1.00
set_timing_derate -late  1.00

set sample_inputs [get_ports {smp_data[*] smp_valid}]
set sample_pad    [sta::find_pin smp_clk]

set registers {}
foreach port $sample_inputs {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1]
    if {$paths eq ""} {
        utl::error FLW 81 "no register captures [get_full_name $port]"
    }
    foreach path $paths {
        if {[$path target_clk] eq "NULL" || [get_name [$path target_clk]] ne "div_clk"} {
            utl::error FLW 84 "[get_full_name $port] reaches a register that div_clk does not clock"
        }
        lappend registers [[$path target_clk_path] pin]
    }
}
set sample_period [get_property [get_clocks smp_clk] period]

# Each register takes the falling edge of div_clk as a rising edge at its
# clock pin. Its offset from the falling edge of smp_clk at the pad is kept
# early for setup and late for hold.
set sample_sources {}
foreach register [lsort -unique $registers] {
    set early($register) [expr {[get_property $register arrival_min_rise] - [get_property $sample_pad arrival_max_fall]}]
    set late($register)  [expr {[get_property $register arrival_max_rise] - [get_property $sample_pad arrival_min_fall]}]
    set driver [get_pins -of_objects [get_nets -of_objects $register] -filter "direction==output"]
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
        lappend sample_sources [get_full_name $input]
    }
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# A Liberty cell holds no clock of its own inside. The generated clocks are
# left out, so the divider's path to the forwarded clock pads is timed as
# data from clk. The LLR budgets against llr_clk stay in the SDC.
set generated {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} { lappend generated $clock }
}
delete_generated_clock $generated

set model $handoff_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# ------------------------------------------------------------------------------
# Sample bus checks
# ------------------------------------------------------------------------------

# write_timing_model relates a check only to a clock defined on a port, and
# without div_clk the sample registers have no clock at all. A second model
# puts an ideal smp_clk on the pad and on the drivers of the registers' clock
# pins, with each register's measured offset as its latency, so the checks
# refer to the falling edge of smp_clk at its pin. That clock also replaces
# the smp_clk pin's own arc from clk, so only the sample pins are taken from
# the second model.
create_clock -name smp_clk -period $sample_period \
    [concat [get_ports smp_clk] [get_pins [lsort -unique $sample_sources]]]
foreach register [array names early] {
    set_clock_latency -min $early($register) $register
    set_clock_latency -max $late($register)  $register
}

set sample_model $build_dir/handoff_sample_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $sample_model

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Range of one pin group as the model writer indents it
proc pin_group {text name} {
    set pattern "\n    pin\\(\"[string map {[ \\[ ] \\]} $name]\"\\) \\{\n.*?\n    \\}\n"
    if {![regexp -indices $pattern $text range]} {
        utl::error FLW 82 "no pin group $name in a timing model"
    }
    return $range
}

set text        [read_text $model]
set sample_text [read_text $sample_model]
foreach port $sample_inputs {
    set name [get_full_name $port]
    set group [string range $sample_text {*}[pin_group $sample_text $name]]
    if {![string match "*timing_type : setup_falling*" $group] || ![string match "*timing_type : hold_falling*" $group]} {
        utl::error FLW 83 "the sample model has no setup and hold check on $name"
    }
    set text [string replace $text {*}[pin_group $text $name] $group]
}
file delete $sample_model

# ------------------------------------------------------------------------------
# Timing group order
# ------------------------------------------------------------------------------

# write_timing_model orders a pin's timing groups by the address of each
# clock edge in memory, which changes from run to run. The groups are sorted
# by their text, so that the same database gives the same file.
set lines  {}
set groups {}
set inside 0
foreach line [split $text \n] {
    if {$inside} {
        append group \n$line
        if {$line eq "      \}"} {
            lappend groups $group
            set inside 0
        }
    } elseif {$line eq "      timing() \{"} {
        set group $line
        set inside 1
    } else {
        lappend lines {*}[lsort $groups] $line
        set groups {}
    }
}

set handle [open $model w]
puts -nonewline $handle [join $lines \n]
close $handle

puts "handoff: setup and hold of [llength $sample_inputs] sample inputs against smp_clk"
