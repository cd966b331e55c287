# ==============================================================================
# eco_common.tcl  -  extraction, reroute and antenna rounds of the ECO stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules give nominal capacitance. The slow corner takes
# 12% more and the fast corner 12% less, the spread that sign-off applies to
# these rules, so that repair sees the wires as they are judged.
set rcx_rules     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rcx_corner_set 0

# The extraction orders every signal wire as a tree and writes it again
# without the router's patches. A database saved so left 19,000 minimum-area
# misses on Metal2 to Metal4 in sign-off (run signoff-3), and the router
# refused 42 of the rewritten wires at SRAM and pad pins with DRT-1010
# (non-orthogonal wire) when it ran again in the same session. Each wire is
# therefore set aside while a copy of it is extracted, and put back after.
proc read_extracted {name} {
    if {!$::rcx_corner_set} {
        define_process_corner -ext_model_index 0 X
        set ::rcx_corner_set 1
    }
    file mkdir $::spef_dir

    set routed {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        $wire detach
        [odb::dbWire_create $net] append $wire
        lappend routed $net $wire
    }
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::spef_dir/$name.spef
    foreach {net wire} $routed {
        odb::dbWire_destroy [$net getWire]
        $wire attach $net
        $net setWireOrdered 0
    }

    read_scaled $name 1.0
}

# Reads the nominal extraction NAME at each corner with its spread, every
# capacitance times FACTOR as well (a FACTOR above 1 is a margin for wires
# that a later route lays a little longer)
proc read_scaled {name factor} {
    set handle [open $::spef_dir/$name.spef]
    set nominal [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set unit [format %.4g [expr {$scale * $factor}]]
        set file $::spef_dir/${name}_$corner.spef
        if {$factor != 1.0} { set file $::spef_dir/${name}_${corner}_x$factor.spef }
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $unit PF" scaled]} {
            utl::error FLW 85 "$::spef_dir/$name.spef has no '*C_UNIT 1 PF' line to scale"
        }
        set handle [open $file w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $file
    }
}

proc report_slack {} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Setup and hold of a saved database on a nominal extraction, each corner in
# a session of its own as sign-off times it. With both corners loaded, the
# llr_clk capture path took the slow corner's delays at the fast one and
# read hold -0.632 ns at llr_data[0], which sign-off read at +6.127 ns.
proc report_corners {database name} {
    set command [list env DB=$database SPEF=$::spef_dir/$name.spef STAGE=[file rootname [file tail $database]]_$name \
        openroad -no_init -exit -threads [ord::thread_count] $::project_dir/flow/corner_timing.tcl]
    set failed [catch {exec {*}$command 2>@1} output]
    foreach line [split $output "\n"] { utl::report $line }
    if {$failed} { utl::error FLW 68 "corner timing of $database on $name.spef failed" }
}

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# Cells present before repair keep their places. Only new and resized cells
# are legalised, so that few routed nets are disturbed.
proc master_names {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells whose resize was taken back, which later rounds do not resize again
set kept_size [dict create]

proc legalize_changed {masters} {
    set block  [ord::get_db_block]
    set locked {}
    set start  [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            dict set start $inst [$inst getLocation]
        }
    }
    legalize

    # A resize that finds no room near its cell is taken back. In run
    # release-1.3f, eco_size gave bank 3's write register sram_din[49] its
    # second size, and the legalisation retry moved it 166 um from its SRAM
    # pin and clock: its clock pin then saw 388 ps edges at the typical
    # corner (limit 150) and the scan wire to it slowed A_DIN[50] to 0.907
    # ns (limit 0.595). Such a cell gets its old size and place back and is
    # legalised again with every other cell held. A new cell that moves so
    # far is named.
    set limit    [expr {50 * [$block getDbUnitsPerMicron]}]
    set reverted {}
    set far      {}
    dict for {inst location} $start {
        lassign $location x y
        lassign [$inst getLocation] x_new y_new
        if {abs($x_new - $x) + abs($y_new - $y) <= $limit} continue
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend far $name
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
        $inst setLocation $x $y
        lappend reverted $inst
        dict set ::kept_size $name 1
    }
    if {[llength $reverted]} {
        foreach inst [dict keys $start] {
            if {[lsearch -exact $reverted $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        utl::warn FLW 140 "[llength $reverted] resized cells moved more than 50 um and keep their old size: [join [lmap inst $reverted {$inst getName}] {, }]"
        legalize
    }
    if {[llength $far]} {
        utl::warn FLW 141 "[llength $far] new cells placed more than 50 um from where they were put: [join [lrange $far 0 19] {, }]"
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# A point outside the macro INST's halo, 12 um in front of the edge nearest
# to its pin ITERM
proc outside_pin {inst iterm} {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach  [expr {round(12.0 * $dbu)}]
    set box    [$inst getBBox]
    set pin    [$iterm getBBox]
    set x      [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y      [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps   [dict create \
        bottom [expr {$y - [$box yMin]}] top   [expr {[$box yMax] - $y}] \
        left   [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
    set edge   [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $edge {
        bottom { set y [expr {[$box yMin] - $reach}] }
        top    { set y [expr {[$box yMax] + $reach}] }
        left   { set x [expr {[$box xMin] - $reach}] }
        right  { set x [expr {[$box xMax] + $reach}] }
    }
    return [list $x $y]
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# A net is routed again when any pin on it changes: a new or resized cell, a
# moved cell or a new connection
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc net_snapshot {} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set snapshot [$net getName] [net_signature $net]
    }
    return $snapshot
}

# A new or moved cell can take the access of a pin whose net kept its wire,
# and the router then stops with DRT-1231. The wires of the nets named are
# destroyed and the route is started again, three times at most.
proc route_detailed {route_args} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {!$failed} return

        set nets [dict create]
        foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
            set split [string last / $pin]
            set name  [string range $pin 0 [expr {$split - 1}]]
            set inst  [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
        if {![dict size $nets] || $attempt > 3} { error $message }
        utl::warn FLW 116 "pins without access on [join [dict keys $nets] {, }]: their wires are routed again"
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
}

# Diodes where the routed wires break a ratio. The clock mux's net is held
# against repair but may take a diode: held, it stopped repair_antennas with
# ODB-0373 on llr_clk_core in the detailed route stage (run release-1.3f).
proc antenna_diodes {} {
    hold_clock_mux 0
    set failed [catch {repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20} message]
    hold_clock_mux 1
    if {$failed} { error $message }
}

# Only the nets that changed since BEFORE, a net_snapshot, lose their wires.
# The others keep theirs, patches included, so that the extraction reads them
# as they were. Antenna rounds follow while they reduce the count, three at
# most: one round left 17 nets over their ratio in run route-2.
proc reroute {stage before} {
    set block   [ord::get_db_block]
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
        incr changed
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 71 "$stage: $changed nets changed and routed again"
    global_route -end_incremental \
        -congestion_report_file $::build_dir/reports/congestion_markers_$stage.rpt

    set route_args [list \
        -droute_end_iter      20 \
        -drc_report_iter_step 5 \
        -verbose              1 \
        -output_drc           $::build_dir/reports/${stage}_drc.rpt]
    route_detailed $route_args

    set violations [check_antennas]
    for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
        antenna_diodes
        route_detailed $route_args
        set left [check_antennas]
        utl::info FLW 72 "antenna round $round: $violations nets before, $left after"
        if {$left >= $violations} break
        set violations $left
    }

    # The last antenna round's route left 6 shorts at pair A's west mouth in
    # run release-1.3, and the stage stopped. The signal nets named in the
    # router's report lose their wires and are routed again, twice at most.
    # In run release-1.3b a Metal2 short between two pins of one o21ai came
    # back after its two nets were routed alone, so every net with a pin
    # within 3 um of a marker goes too, and within 10 um on the second try.
    set markers [drt::detailed_route_num_drvs]
    foreach {attempt reach} {1 3 2 10} {
        if {$markers == 0} break
        set nets [violation_nets $::build_dir/reports/${stage}_drc.rpt $reach]
        if {![dict size $nets]} break
        utl::warn FLW 138 "$stage: $markers violations left, [dict size $nets] nets within $reach um routed again: [join [lrange [dict keys $nets] 0 19] {, }]"
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        route_detailed $route_args
        set markers [drt::detailed_route_num_drvs]
        set violations [check_antennas]
        if {$violations > 0} {
            antenna_diodes
            route_detailed $route_args
            set markers [drt::detailed_route_num_drvs]
            utl::info FLW 139 "$stage: antenna round after the retry, $violations nets before, [check_antennas] after"
        }
    }
    if {$markers > 0} {
        write_db $::build_dir/${stage}_failed.odb
        utl::error FLW 117 "$stage: the detailed route ends with $markers violations ($::build_dir/reports/${stage}_drc.rpt, database ${stage}_failed.odb)"
    }
}

# Signal nets named in a detailed route violation report, and those with a
# pin within reach (um) of one of its markers
proc violation_nets {report reach} {
    set block [ord::get_db_block]
    set nets  [dict create]
    if {![file exists $report]} { return $nets }
    set units [$block getDbUnitsPerMicron]
    set boxes {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]] {
                expr {round($value * $units)}
            }]
        }
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    close $handle
    if {![llength $boxes]} { return $nets }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach marker $boxes {
            lassign $marker x_min y_min x_max y_max
            if {[$box xMax] < $x_min || [$box xMin] > $x_max || [$box yMax] < $y_min || [$box yMin] > $y_max} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$iterm isSpecial]} continue
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Stage end
# ------------------------------------------------------------------------------

# The database is saved before the closing extraction
proc finish_stage {stage} {
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    check_antennas -report_file $::build_dir/reports/antennas_$stage.rpt
    connect_supplies
    report_design_area
    save_stage $stage

    read_extracted repaired
    report_slack
    report_corners [stage_db $stage] repaired
}
