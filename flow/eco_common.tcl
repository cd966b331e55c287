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

# Clock pin slews of a saved database at the typical corner, where sign-off
# judges them, into the array ::typical_slew (pin -> ns)
proc read_clock_slews {database spef stage} {
    set report $::build_dir/reports/clock_slew_$stage.rpt
    exec env DB=$database SPEF=$spef REPORT=$report \
        openroad -no_init -exit -threads 1 $::project_dir/flow/clock_slew.tcl >& $::build_dir/logs/clock_slew_$stage.log
    array unset ::typical_slew
    set handle [open $report]
    foreach line [split [read -nonewline $handle] "\n"] {
        lassign [split $line " "] net pin slew
        set ::typical_slew($pin) $slew
    }
    close $handle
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

# The free stretches of the rows. Legalisation alone took new and resized
# cells far from where the stages put them: the pair channels are about 78%
# full, every legalisation fell back to its 500 um retry, and in run
# release-1.3f a resized write register went 166 um from its SRAM pin. In
# release-1.3i two buffers that eco_size put at their drivers went more
# than 50 um from them, and bank 3's collar path fell to -2.647 ns. Each
# new or resized cell is therefore set on the nearest stretch of a row that
# is free and wide enough, before legalisation, which then has nothing to
# move.
#
# row_segments: row bottom -> list of {x_min x_max site_width orient}
# row_used:     row bottom -> list of {x_min x_max owner}, every placed cell
#               (a macro with its halo) and hard blockage on that row
# region_boxes: region name -> list of {x_min y_min x_max y_max}
proc build_row_space {skip} {
    set block [ord::get_db_block]
    set ::row_segments [dict create]
    set ::row_used     [dict create]
    set ::region_boxes [dict create]
    set ::row_height   0
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [$row getSite]
        dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
        set ::row_height [$site getHeight]
    }
    if {![dict size $::row_segments]} { utl::error FLW 108 "the block has no rows" }
    set ::row_ys [lsort -integer [dict keys $::row_segments]]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            dict lappend ::region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set ::region_groups {}
    foreach group [$block getGroups] {
        if {[$group getRegion] ne "NULL"} { lappend ::region_groups $group }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $skip $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box  [$inst getBBox]
        set x0   [$box xMin]
        set y0   [$box yMin]
        set x1   [$box xMax]
        set y1   [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        occupy $x0 $y0 $x1 $y1 $inst
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
    }
}

proc occupy {x0 y0 x1 y1 owner} {
    if {[dict exists $::row_segments $y0] && $y1 - $y0 <= $::row_height} {
        dict lappend ::row_used $y0 [list $x0 $x1 $owner]
        return
    }
    foreach y $::row_ys {
        if {$y >= $y1} break
        if {$y + $::row_height > $y0} { dict lappend ::row_used $y [list $x0 $x1 $owner] }
    }
}

proc release {inst} {
    set box [$inst getBBox]
    set y   [$box yMin]
    if {![dict exists $::row_used $y]} return
    dict set ::row_used $y [lsearch -all -inline -not -exact -index 2 [dict get $::row_used $y] $inst]
}

# The stretches of row Y between X_LOW and X_HIGH where a cell of GROUP may
# stand, as {x_min x_max site_origin site_width orient}: a group's cell
# inside its region, any other cell outside every region, since the
# legaliser holds a region's rows to its members (a trial on the detailed
# route of run release-1.3j moved five such cells out of a band's free row)
proc allowed_ranges {y x_low x_high group} {
    set top    [expr {$y + $::row_height}]
    set ranges {}
    foreach segment [dict get $::row_segments $y] {
        lassign $segment sx0 sx1 site orient
        set from [expr {max($sx0, $x_low)}]
        set to   [expr {min($sx1, $x_high)}]
        if {$to > $from} { lappend ranges [list $from $to $sx0 $site $orient] }
    }
    if {$group ne "NULL"} {
        set inside {}
        foreach box [dict get $::region_boxes [[$group getRegion] getName]] {
            lassign $box bx0 by0 bx1 by1
            if {$by0 > $y || $top > $by1} continue
            foreach range $ranges {
                lassign $range from to sx0 site orient
                set from [expr {max($from, $bx0)}]
                set to   [expr {min($to, $bx1)}]
                if {$to > $from} { lappend inside [list $from $to $sx0 $site $orient] }
            }
        }
        return $inside
    }
    dict for {name boxes} $::region_boxes {
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by0 >= $top || $y >= $by1} continue
            set cut {}
            foreach range $ranges {
                lassign $range from to sx0 site orient
                if {$bx1 <= $from || $bx0 >= $to} {
                    lappend cut $range
                    continue
                }
                if {$bx0 > $from} { lappend cut [list $from $bx0 $sx0 $site $orient] }
                if {$bx1 < $to}   { lappend cut [list $bx1 $to $sx0 $site $orient] }
            }
            set ranges $cut
        }
    }
    return $ranges
}

# A cell of the row that may be pushed aside: a standard cell that was
# placed, not a macro, pad, blockage or fixed cell, nor a resized cell
# still to be set (it may go back to its old place)
proc movable {owner} {
    if {$owner eq "blockage" || [dict exists $::pending $owner]} { return 0 }
    if {[$owner getPlacementStatus] ni {PLACED LOCKED}} { return 0 }
    set master [$owner getMaster]
    if {[$master isBlock] || [$owner isPad]} { return 0 }
    return [expr {[$master getHeight] == $::row_height}]
}

# The best place in row Y for a cell of WIDTH near X inside RANGE, as
# {cost x moves}, or "": a free stretch, or one opened by pushing up to
# eight cells of the row aside, each by at most WIDTH. In the channel
# between banks 2 and 3 the rows beside the SRAM pins were 95 to 99% full
# (release-1.3j's detailed route), with no free stretch of 2.88 um within
# 60 um, and the nearest one for a new buffer lay up to 187 um away. A
# pushed cell costs one site more.
proc row_place {y x width range} {
    lassign $range from to origin site orient
    set cells {}
    foreach entry [dict get $::row_used $y] {
        lassign $entry x0 x1
        if {$x1 > $from && $x0 < $to} { lappend cells $entry }
    }
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    set best  ""

    # Free stretches
    set cursor $from
    foreach entry [concat $cells [list [list $to $to blockage]]] {
        lassign $entry x0 x1
        set gap_to [expr {min($x0, $to)}]
        set low  [expr {($cursor - $origin + $site - 1) / $site}]
        set high [expr {($gap_to - $width - $origin) / $site}]
        if {$high >= $low} {
            set index [expr {min(max(round(double($x - $origin) / $site), $low), $high)}]
            set spot  [expr {$origin + $index * $site}]
            set cost  [expr {abs($spot - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $spot {}] }
        }
        set cursor [expr {max($cursor, $x1)}]
        if {$cursor >= $to} break
    }

    # Pushes: the cell goes just after cell K and the cells after it move
    # right, or just before cell K and the cells before it move left
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $cells $k] kx0 kx1 owner
        foreach side {right left} {
            set spot [expr {$side eq "right" ? $kx1 : $kx0 - $width}]
            if {$spot < $from || $spot + $width > $to || ($spot - $origin) % $site} continue
            set cost [expr {abs($spot - $x)}]
            if {$best ne "" && $cost + $site >= [lindex $best 0]} continue
            set moves {}
            set fits  0
            if {$side eq "right"} {
                set bound [expr {$spot + $width}]
                for {set j [expr {$k + 1}]} {1} {incr j} {
                    if {$j >= $count} { set fits [expr {$bound <= $to}]; break }
                    lassign [lindex $cells $j] x0 x1 other
                    if {$x0 >= $bound} { set fits 1; break }
                    if {[llength $moves] >= 16 || ![movable $other]} break
                    set x1_new [expr {$bound + $x1 - $x0}]
                    if {$x1_new > $to} break
                    lappend moves $other $bound
                    set bound $x1_new
                }
            } else {
                set bound $spot
                for {set j [expr {$k - 1}]} {1} {incr j -1} {
                    if {$j < 0} { set fits [expr {$bound >= $from}]; break }
                    lassign [lindex $cells $j] x0 x1 other
                    if {$x1 <= $bound} { set fits 1; break }
                    if {[llength $moves] >= 16 || ![movable $other]} break
                    set x0_new [expr {$bound - ($x1 - $x0)}]
                    if {$x0_new < $from} break
                    lappend moves $other $x0_new
                    set bound $x0_new
                }
            }
            if {!$fits} continue
            set cost [expr {$cost + $site * [llength $moves] / 2}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $spot $moves] }
        }
    }
    return $best
}

# The nearest place for INST to X Y, within REACH in both directions, as
# {cost x y orient group moves}, or "" where there is none. A new cell of
# no group may also join the group of a region, whose band rows keep free
# sites beside the SRAM pins.
proc free_spot {inst x y reach {any_region 0}} {
    set width [[$inst getMaster] getWidth]
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] eq "NULL"} { set group NULL }
    set groups [list $group]
    if {$group eq "NULL" && $any_region} { set groups [concat NULL $::region_groups] }
    set best ""
    set rows {}
    foreach row_y $::row_ys {
        set dy [expr {abs($row_y - $y)}]
        if {$dy <= $reach} { lappend rows [list $dy $row_y] }
    }
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row_y
        if {$best ne "" && $dy >= [lindex $best 0]} break
        foreach candidate $groups {
            foreach range [allowed_ranges $row_y [expr {$x - $reach}] [expr {$x + $width + $reach}] $candidate] {
                set place [row_place $row_y $x $width $range]
                if {$place eq ""} continue
                lassign $place cost spot_x moves
                set cost [expr {$cost + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $spot_x $row_y [lindex $range 4] $candidate $moves]
                }
            }
        }
    }
    return $best
}

# Puts INST on SPOT, after the cells that it pushes aside
proc set_spot {inst spot} {
    lassign $spot cost x y orient group moves
    if {[llength $moves]} {
        set shift [dict create {*}$moves]
        set entries {}
        foreach entry [dict get $::row_used $y] {
            lassign $entry x0 x1 owner
            if {[dict exists $shift $owner]} {
                set x0_new [dict get $shift $owner]
                set status [$owner getPlacementStatus]
                $owner setPlacementStatus PLACED
                $owner setLocation $x0_new [[$owner getBBox] yMin]
                $owner setPlacementStatus $status
                set entry [list $x0_new [expr {$x0_new + $x1 - $x0}] $owner]
                dict set ::pushed $owner 1
            }
            lappend entries $entry
        }
        dict set ::row_used $y $entries
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        dict set ::joined [$inst getName] [$group getName]
    }
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst
}

# Cells present before repair keep their places. Resized cells are set
# first, each on the nearest free stretch within 50 um of its place, or
# else back to its old size and place; new cells then take the nearest free
# stretch to where they were put, within 500 um. A new cell that has to go
# more than 50 um is named. Legalisation follows over the changed cells
# alone, every other cell held.
proc legalize_changed {masters} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set limit  [expr {50 * $dbu}]
    set locked {}
    set start  [dict create]
    set resized {}
    set added   {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            dict set start $inst [$inst getLocation]
            if {[dict exists $masters $name]} { lappend resized [list $name $inst] } else { lappend added [list $name $inst] }
        }
    }

    # A resized cell's old place stays taken until it is set
    build_row_space [dict create {*}[concat {*}[lmap entry $added {list [lindex $entry 1] 1}]]]
    set ::pending [dict create {*}[concat {*}[lmap entry $resized {list [lindex $entry 1] 1}]]]
    set ::pushed  [dict create]
    set ::joined  [dict create]
    set reverted {}
    foreach entry [lsort -index 0 $resized] {
        lassign $entry name inst
        lassign [dict get $start $inst] x y
        dict unset ::pending $inst
        release $inst
        set spot [free_spot $inst $x $y $limit]
        if {$spot eq "" || [lindex $spot 0] > $limit} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
            $inst setLocation $x $y
            set box [$inst getBBox]
            occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst
            lappend reverted $name
            dict set ::kept_size $name 1
            continue
        }
        set_spot $inst $spot
    }
    set far {}
    set unplaced {}
    foreach entry [lsort -index 0 $added] {
        lassign $entry name inst
        lassign [dict get $start $inst] x y
        set spot [free_spot $inst $x $y [expr {10 * $limit}] 1]
        if {$spot eq ""} {
            lappend unplaced $name
            continue
        }
        if {[lindex $spot 0] > $limit} { lappend far "$name ([format %.0f [expr {double([lindex $spot 0]) / $dbu}]] um)" }
        set_spot $inst $spot
    }
    if {[llength $reverted]} {
        utl::warn FLW 140 "[llength $reverted] resized cells found no room within 50 um and keep their old size: [join $reverted {, }]"
    }
    if {[llength $far]} {
        utl::warn FLW 141 "[llength $far] new cells placed more than 50 um from where they were put: [join [lrange $far 0 19] {, }]"
    }
    utl::info FLW 179 "[llength $resized] resized and [llength $added] new cells set, [dict size $::pushed] cells pushed aside along their rows, [dict size $::joined] new cells in a band's group"
    if {[llength $unplaced]} {
        utl::warn FLW 109 "[llength $unplaced] new cells found no free row within 500 um and are left to legalisation: [join [lrange $unplaced 0 19] {, }]"
    }

    set set_at [dict create]
    dict for {inst location} $start {
        if {[lsearch -exact $unplaced [$inst getName]] < 0} { dict set set_at $inst [$inst getLocation] }
    }
    legalize

    # Legalisation should find every cell set here legal where it stands
    set moved {}
    dict for {inst location} $set_at {
        if {[$inst getLocation] ne $location} { lappend moved [$inst getName] }
    }
    if {[llength $moved]} {
        utl::warn FLW 176 "legalisation moved [llength $moved] cells set on free rows: [join [lrange $moved 0 19] {, }]"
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
