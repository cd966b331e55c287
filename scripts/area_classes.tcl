# ==============================================================================
# area_classes.tcl  -  final standard-cell area by origin
# ==============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir   [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$project_dir/build/flow"}]]
set report      [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]

set stages {
    floorplan scan_swap grid global_place scan_stitch repair placed
    cts global_route detail_route eco eco_size eco_close
}
set last_stage [lindex $stages end]

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set classes {
    logic             "synthesized logic at its synthesized size"
    scan              "scan flop growth over the plain flop"
    lockup            "lockup latches and their delay cells"
    clock_tree        "clock tree buffers and inverters"
    tie               "tie cells"
    placement_repair  "repair and detail_place buffers, their resizing"
    resize_repair     "synthesized logic resized by repair"
    resize_placed     "synthesized logic resized by detail_place"
    cts_repair        "clock tree stage buffers, their resizing"
    resize_cts        "synthesized logic resized at clock tree stage"
    hold_cts          "hold buffers, clock tree stage"
    route_repair      "global route buffers, their resizing"
    resize_route      "synthesized logic resized at global route"
    hold_route        "hold buffers, global route"
    eco               "eco buffers and resizing"
    hold_eco          "hold buffers, eco"
    eco_size          "eco_size buffers and resizing"
    hold_eco_size     "hold buffers, eco_size"
    eco_close         "eco_close buffers"
    hold_eco_close    "hold buffers, eco_close"
    antenna           "antenna diodes"
}
foreach {class text} $classes {
    set class_area($class)    0
    set class_cells($class)   0
    set class_resizes($class) 0
}

# Cells inserted by each stage. A stage's resizing of a cell that an earlier
# repair inserted goes to that stage's own buffer class, so that only the
# synthesized logic has resizing classes of its own.
set inserted(repair)       placement_repair
set inserted(placed)       placement_repair
set inserted(cts)          cts_repair
set inserted(global_route) route_repair
set inserted(eco)          eco
set inserted(eco_size)     eco_size
set inserted(eco_close)    eco_close

set resized_logic(repair)       resize_repair
set resized_logic(placed)       resize_placed
set resized_logic(cts)          resize_cts
set resized_logic(global_route) resize_route
set resized_logic(eco)          eco
set resized_logic(eco_size)     eco_size
set resized_logic(eco_close)    eco_close

set hold(cts)          hold_cts
set hold(global_route) hold_route
set hold(eco)          hold_eco
set hold(eco_size)     hold_eco_size
set hold(eco_close)    hold_eco_close

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

foreach stage $stages {
    if {![file readable $build_dir/$stage.odb]} {
        utl::error FLW 120 "no stage database $build_dir/$stage.odb"
    }
}

# Standard cells of every stage by name: master and area. Fill and decap
# cells are CORE SPACER in this kit, taps CORE WELLTAP.
proc is_standard_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

set total     0
set placed    0
set dbu       0
foreach stage $stages {
    set db [odb::dbDatabase_create]
    odb::read_db $db $build_dir/$stage.odb
    set block [[$db getChip] getBlock]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isPad] || ![is_standard_cell $inst]} continue
        set master [$inst getMaster]
        set area   [expr {[$master getWidth] * [$master getHeight]}]
        set master_area([$master getName]) $area
        dict set cells [$inst getName] [list [$master getName] $area]
    }
    set stage_cells($stage) $cells

    # The total is counted as the layout measurement counts it
    if {$stage eq $last_stage} {
        set dbu [$block getDbUnitsPerMicron]
        foreach inst [$block getInsts] {
            if {![is_standard_cell $inst] || ![$inst isPlaced]} continue
            set master [$inst getMaster]
            incr total [expr {[$master getWidth] * [$master getHeight]}]
            incr placed
        }
    }
    odb::dbDatabase_destroy $db
}

# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

proc add {class area counter} {
    incr ::class_area($class) $area
    incr ::${counter}($class)
}

# Repair stages insert only buffers, inverters, delay cells and clones
proc repair_cell {name master} {
    return [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match clone_* $name]}]
}

proc inserted_class {stage name master} {
    if {[regexp {^sg13g2_tie(hi|lo)$} $master]} { return tie }
    if {$master eq "sg13g2_antennanp"} { return antenna }
    if {$stage eq "floorplan"} { return logic }
    if {[string match scan_lockup_* $name] && [regexp {^sg13g2_(dllrq|dlygate)} $master]} { return lockup }
    if {![repair_cell $name $master]} { return "" }
    if {[regexp {^clkbuf_|_split_[0-9]+$|_sharpen$|_clock$} $name]} { return clock_tree }

    # The tree's inverter copies take the name of the inverter they replace
    if {$stage eq "cts" && [string match sg13g2_inv_* $master] && [regexp {^(.+)_[0-9]+$} $name -> original]} {
        if {[dict exists $::stage_cells(placed) $original] && ![dict exists $::stage_cells(cts) $original] \
                && [string match sg13g2_inv_* [lindex [dict get $::stage_cells(placed) $original] 0]]} {
            return clock_tree
        }
    }

    if {[regexp {^hold[0-9]+$} $name] && [info exists ::hold($stage)]} { return $::hold($stage) }
    if {[info exists ::inserted($stage)]} { return $::inserted($stage) }
    return ""
}

proc resize_class {stage origin master} {
    if {$stage eq "scan_swap" && $origin eq "logic" && [string match sg13g2_sdf* $master]} { return scan }
    if {![info exists ::inserted($stage)]} { return "" }
    if {$origin eq "logic"} { return $::resized_logic($stage) }
    return $::inserted($stage)
}

set unclassified {}
set clock_cells [dict create]
set last [expr {[llength $stages] - 1}]

dict for {name cell} $stage_cells($last_stage) {
    # A name that leaves and comes back is a new cell at its last arrival
    set first $last
    while {$first > 0 && [dict exists $stage_cells([lindex $stages [expr {$first - 1}]]) $name]} {
        incr first -1
    }
    set stage [lindex $stages $first]
    lassign [dict get $stage_cells($stage) $name] master area
    set origin [inserted_class $stage $name $master]
    if {$origin eq ""} {
        lappend unclassified "$name ($master, new at $stage)"
        continue
    }
    add $origin $area class_cells

    for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
        set stage [lindex $stages $index]
        lassign [dict get $stage_cells($stage) $name] new_master new_area
        if {$new_master eq $master} continue
        set class [resize_class $stage $origin $new_master]
        if {$class eq ""} {
            lappend unclassified "$name ($master to $new_master at $stage)"
        } else {
            add $class [expr {$new_area - $area}] class_resizes
        }
        set master $new_master
        set area   $new_area
    }

    if {$origin eq "clock_tree"} { dict incr clock_cells $master }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

if {[llength $unclassified]} {
    utl::error FLW 121 "[llength $unclassified] cells without a class: [join [lrange $unclassified 0 9] {, }]"
}

set sum 0
foreach {class text} $classes { incr sum $class_area($class) }
if {$sum != $total} {
    utl::error FLW 122 [format "classes sum to %.3f um2, the placed cells of $last_stage.odb to %.3f um2" \
        [expr {$sum / double($dbu * $dbu)}] [expr {$total / double($dbu * $dbu)}]]
}
if {$placed != [dict size $stage_cells($last_stage)]} {
    utl::error FLW 123 "[expr {[dict size $stage_cells($last_stage)] - $placed}] standard cells of $last_stage.odb are not placed"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc um2 {area} { return [expr {$area / double($::dbu * $::dbu)}] }

set lines [list "Standard-cell area of $build_dir/$last_stage.odb by origin" ""]
lappend lines [format "%-18s  %-50s  %10s  %6s  %7s  %7s" class description um2 cells resized percent]
foreach {class text} $classes {
    lappend lines [format "%-18s  %-50s  %10.0f  %6d  %7d  %7.2f" $class $text [um2 $class_area($class)] \
        $class_cells($class) $class_resizes($class) [expr {100.0 * $class_area($class) / $total}]]
}
lappend lines [format "%-18s  %-50s  %10.0f  %6d  %7s  %7.2f" total "" [um2 $total] $placed "" 100.0]
lappend lines "" "Clock tree by final master"
foreach master [lsort [dict keys $clock_cells]] {
    set count [dict get $clock_cells $master]
    lappend lines [format "%-18s  %7d  %12.0f" $master $count [um2 [expr {$count * $master_area($master)}]]]
}

foreach line $lines { puts $line }
if {$report ne ""} {
    set handle [open $report w]
    foreach line $lines { puts $handle $line }
    close $handle
}
