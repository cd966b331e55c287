# ==============================================================================
# correlate_rc.tcl  -  estimated against extracted setup slack
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# SESSION=memory routes one database globally again in memory. The pair of
# sessions SESSION=extracted (detailed route) and then SESSION=guides (the
# global route it started from) compares the two databases endpoint by
# endpoint and path by path.
set session [expr {[info exists ::env(SESSION)] ? $::env(SESSION) : "memory"}]
array set default_stage {memory eco_size extracted detail_route guides global_route}
if {![info exists default_stage($session)]} {
    utl::error FLW 97 "SESSION $session is none of [array names default_stage]"
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : $default_stage($session)}]
set wires [expr {[info exists ::env(RC)]    ? $::env(RC)    : "flow"}]

# Databases can be read from another build, with every output written to
# this one
set database_dir [file normalize [expr {[info exists ::env(DATABASES)] ? $::env(DATABASES) : $build_dir}]]
proc stage_db {stage} { return $::database_dir/$stage.odb }

load_stage $stage
set_propagated_clock [all_clocks]

# Lockup latch paths are timed in shift mode, as in the repair stages
set_false_path -from [get_cells scan_lockup_*]

# RC=platform puts the platform's own wire RC, the same at every corner, in
# place of the fitted one, for comparison
if {$wires eq "platform"} { source $platform/setRC.tcl }

# The extracted session hands over more endpoints than are compared, so
# that the guides session still finds the worst paths that it times too
set count      20
set candidates [expr {$session eq "memory" ? $count : 100}]
set tolerance  0.15
set block      [ord::get_db_block]
set pair_file  $build_dir/correlate/pair_$wires.tcl
file mkdir $build_dir/correlate

# ------------------------------------------------------------------------------
# Timing queries
# ------------------------------------------------------------------------------

proc worst_slack_ns {} {
    set worst [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
    return [expr {[$worst slack] * 1e9}]
}

proc endpoint {name} {
    set pin [get_pins -quiet $name]
    return [expr {$pin eq "" ? [get_ports -quiet $name] : $pin}]
}

proc endpoint_slacks {endpoints} {
    set slacks {}
    foreach endpoint $endpoints {
        set path_end [find_timing_paths -to [endpoint [lindex $endpoint 0]] -path_delay max -scenes slow]
        lappend slacks [expr {[$path_end slack] * 1e9}]
    }
    return $slacks
}

# Points of a path report in full_clock_expanded format with the fields
# slew, cap and input_pins. The capture clock follows the data arrival
# line. Cap is given on driver rows only, so a row without it is a net arc.
proc path_points {text} {
    set points  {}
    set section launch
    set figures [dict create start "" launch "" capture "" slack "" setup 0.0 pessimism 0.0]
    set header  launch
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} { dict set figures start $start }
        if {[string match "Endpoint:*" $line]} { set header capture }
        if {[regexp {clocked by (\S+)\)} $line -> clock]} { dict set figures $header $clock }
        if {[string match "*data arrival time*" $line]} { set section capture }
        if {[regexp {^\s*(\S+)\s+slack} $line -> value]} { dict set figures slack $value }
        if {[regexp {^\s*(\S+)\s+\S+\s+library setup time} $line -> value]} { dict set figures setup $value }
        if {[regexp {^\s*(\S+)\s+\S+\s+clock reconvergence pessimism} $line -> value]} { dict set figures pessimism $value }
        set tokens [regexp -all -inline {\S+} $line]
        set mark [lsearch -regexp $tokens {^[\^v]$}]
        if {$mark < 2} continue
        set numbers [lrange $tokens 0 [expr {$mark - 1}]]
        if {[llength $numbers] == 4} {
            lassign $numbers cap slew delay time
        } else {
            set cap ""
            lassign [lrange [concat {"" "" ""} $numbers] end-2 end] slew delay time
        }
        lappend points [dict create section $section pin [lindex $tokens [expr {$mark + 1}]] \
            edge [lindex $tokens $mark] cap $cap slew $slew delay $delay time $time]
    }
    dict set figures points $points
    return $figures
}

proc path_report {args} {
    set file $::build_dir/correlate/path.rpt
    report_checks -path_delay max -scenes slow -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 3 {*}$args > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Data path of a report: the points after the startpoint's clock pin, or
# from the input port on
proc data_points {figures} {
    set start [dict get $figures start]
    set data  {}
    set found 0
    foreach point [dict get $figures points] {
        if {[dict get $point section] ne "launch"} break
        set pin [dict get $point pin]
        if {$found} { lappend data $point; continue }
        if {$pin eq $start} { set found 1; lappend data $point }
        if {[string first "$start/" $pin] == 0} { set found 1 }
    }
    return $data
}

proc pin_net {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        return [expr {$net eq "" ? "" : [[sta::sta_to_db_net $net] getName]}]
    }
    set port [$::block findBTerm $name]
    return [expr {$port eq "NULL" ? "" : [[$port getNet] getName]}]
}

# ------------------------------------------------------------------------------
# Wires of a net
# ------------------------------------------------------------------------------

# Routing layers from Metal1, since pins and pin access are on it, and the
# cut layers up to the top signal layer
set tech   [ord::get_db_tech]
set top    [[$tech findLayer $max_signal_layer] getRoutingLevel]
set layers {}
set vias   {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top} {
        lappend layers $layer
    } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"} {
        set lower [[$layer getLowerLayer] getRoutingLevel]
        if {$lower >= 1 && $lower < $top} { lappend vias $layer }
    }
}

proc layer_figures {counts} {
    set lengths [lmap layer $::layers { format %.0f [expr {[lindex $counts [$layer getNumber]] / 1000.0}] }]
    set cuts    [lmap via $::vias { lindex $counts [$via getNumber] }]
    return [list $lengths $cuts]
}

proc net_loads {db_net} {
    return [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
}

# Extracted figures at the slow corner (ohm, fF) with routed and guide
# layer lengths (um) and cuts
proc routed_net {name} {
    set db_net [$::block findNet $name]
    set scale  $::capacitance_scale(slow)
    set routed [list [lrepeat [llength $::layers] 0] [lrepeat [llength $::vias] 0]]
    if {[$db_net getWire] ne "NULL"} { set routed [layer_figures [drt::route_layer_lengths [$db_net getWire]]] }
    return [dict create loads [net_loads $db_net] \
        resistance [format %.0f [$db_net getTotalResistance]] \
        ground     [format %.1f [expr {[$db_net getTotalCapacitance] * $scale}]] \
        coupling   [format %.1f [expr {[$db_net getTotalCouplingCap] * $scale}]] \
        routed     $routed \
        guides     [layer_figures [grt::route_layer_lengths $db_net]]]
}

# Total resistance (ohm) and capacitance (fF) of chosen nets in a SPEF
# written by estimate_parasitics. Names are matched without their escapes,
# since the SPEF and the database escape different characters.
proc spef_nets {spef names} {
    foreach name $names { set wanted([string map {\\ ""} $name]) $name }
    array set figures {}
    set current ""
    set section ""
    set handle [open $spef]
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] eq "*"} {
            if {[regexp {^\*D_NET (\S+) (\S+)} $line -> spef_name capacitance]} {
                set current ""
                set spef_name [string map {\\ ""} $spef_name]
                if {[info exists wanted($spef_name)]} {
                    set current $wanted($spef_name)
                    set figures($current) [list [expr {$capacitance * 1000}] 0.0]
                }
            }
            set section [lindex $line 0]
            continue
        }
        if {$current eq "" || $section ne "*RES"} continue
        lassign $figures($current) capacitance resistance
        set figures($current) [list $capacitance [expr {$resistance + [lindex $line 3] * 1000}]]
    }
    close $handle
    return [array get figures]
}

# ------------------------------------------------------------------------------
# Worst endpoints of the extraction
# ------------------------------------------------------------------------------

if {$session in {memory extracted}} {
    extract_corners $build_dir/correlate/${stage}_$wires.spef

    set worst(extracted) [worst_slack_ns]
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
                          -group_path_count $candidates -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend endpoints [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
    }
    set endpoints [lrange [lsort -real -index 1 $endpoints] 0 [expr {$candidates - 1}]]
}

# ------------------------------------------------------------------------------
# Extracted paths for the guides session
# ------------------------------------------------------------------------------

if {$session eq "extracted"} {
    set handle [open $build_dir/reports/correlate_rc_paths_extracted_$wires.rpt w]
    set paths {}
    set nets  {}
    foreach endpoint $endpoints {
        set text [path_report -to [endpoint [lindex $endpoint 0]]]
        puts $handle $text
        set figures [path_points $text]
        lappend paths [lindex $endpoint 0] $figures
        foreach point [dict get $figures points] {
            set net [pin_net [dict get $point pin]]
            if {$net ne "" && ![dict exists $nets $net]} { dict set nets $net [routed_net $net] }
        }
    }
    close $handle

    # Extracted capacitance of every routed net at the slow corner (fF)
    set scale $capacitance_scale(slow)
    set capacitances {}
    foreach db_net [$block getNets] {
        if {[$db_net isSpecial] || [$db_net getWire] eq "NULL"} continue
        if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
        lappend capacitances [$db_net getName] [list [$db_net getSigType] \
            [format %.2f [expr {[$db_net getTotalCapacitance] * $scale}]] \
            [format %.2f [expr {[$db_net getTotalCouplingCap] * $scale}]]]
    }

    set handle [open $pair_file w]
    puts $handle [list set pair(database)    [stage_db $stage]]
    puts $handle [list set pair(worst)       $worst(extracted)]
    puts $handle [list set pair(endpoints)   $endpoints]
    puts $handle [list set pair(paths)       $paths]
    puts $handle [list set pair(nets)        $nets]
    puts $handle [list set pair(capacitance) $capacitances]
    close $handle
    utl::info FLW 98 "[llength $endpoints] extracted endpoints and [dict size $nets] nets written to $pair_file"
    exit
}

# ------------------------------------------------------------------------------
# Endpoints of the extracted session
# ------------------------------------------------------------------------------

# The pair file must come from a detailed route in this session's database
# folder, so that two builds are never mixed
if {$session eq "guides"} {
    if {![file exists $pair_file]} { utl::error FLW 99 "no extracted session at $pair_file" }
    source $pair_file
    if {[file dirname $pair(database)] ne $database_dir} {
        utl::error FLW 102 "extracted session read $pair(database), not a database of $database_dir"
    }
    if {[file mtime $pair(database)] < [file mtime [stage_db $stage]]} {
        utl::error FLW 103 "$pair(database) is older than [stage_db $stage]"
    }
    set endpoints $pair(endpoints)
    set worst(extracted) $pair(worst)
    foreach endpoint $endpoints {
        if {[endpoint [lindex $endpoint 0]] eq ""} {
            utl::error FLW 104 "endpoint [lindex $endpoint 0] is not in the $stage database"
        }
    }
}

# ------------------------------------------------------------------------------
# Estimates on the same endpoints
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set worst(placement) [worst_slack_ns]
set placement [endpoint_slacks $endpoints]

# The guides stored with a routed database come back without wire
# resistance in the estimate (a 1.4 mm net of bank 4's write data read no
# wire delay at all), so the wires are removed and the database is routed
# globally again in memory, as in the global route stage. The guides
# session reads those of the global route database as the stage left them.
if {$session eq "memory"} {
    remove_fillers
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $net clearGuides
    }
    global_route -congestion_iterations 30 -allow_congestion
} elseif {![grt::have_routes]} {
    utl::error FLW 105 "[stage_db $stage] holds no global route"
}

# The estimate writes one SPEF for each corner, named with its suffix
set estimate_spef $build_dir/correlate/${stage}_estimate_$wires.spef
estimate_parasitics -global_routing -spef_file $estimate_spef
set worst(global_route) [worst_slack_ns]
set global_route [endpoint_slacks $endpoints]

# ------------------------------------------------------------------------------
# Same paths in the estimate
# ------------------------------------------------------------------------------

# Every extracted path is traced through the same pins and edges in the
# estimate. A path that the estimate does not time, or times with another
# launch or capture clock, is no test of the wire estimate and is marked.
set traced {}
if {$session eq "guides"} {
    set paths_handle [open $build_dir/reports/correlate_rc_paths_guides_$wires.rpt w]
    foreach endpoint $endpoints {
        set name    [lindex $endpoint 0]
        set figures [dict get $pair(paths) $name]
        set data    [data_points $figures]
        set start   [dict get $figures start]
        set from    [get_cells -quiet $start]
        if {$from eq ""} { set from [get_ports -quiet $start] }
        set through {}
        foreach point [lrange $data 0 end-1] {
            set option [expr {[dict get $point edge] eq "^" ? "-rise_through" : "-fall_through"}]
            lappend through $option [get_pins -quiet [dict get $point pin]]
        }
        set to_option [expr {[dict get [lindex $data end] edge] eq "^" ? "-rise_to" : "-fall_to"}]
        set text [path_report -from $from {*}$through $to_option [endpoint $name]]
        puts $paths_handle $text
        set estimate [path_points $text]
        if {[dict get $estimate slack] eq ""} {
            set estimate ""
        } elseif {[dict get $estimate launch] ne [dict get $figures launch] ||
                  [dict get $estimate capture] ne [dict get $figures capture]} {
            set estimate ""
        }
        dict set traced $name $estimate
    }
    close $paths_handle
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report $build_dir/reports/correlate_rc_${stage}_$wires.rpt
set handle [open $report w]
puts $handle "setup slack at the slow corner (ns), $wires wire RC"
if {$session eq "guides"} {
    puts $handle "extracted: $pair(database)"
    puts $handle "estimated: [stage_db $stage]"
} else {
    puts $handle "database:  [stage_db $stage], routed again in memory for the global route"
}

# Table of endpoints with the estimate's worst slack at each and, where
# traced, the slack of the extracted path itself
proc endpoint_table {handle title rows} {
    global tolerance traced
    puts $handle ""
    puts $handle $title
    puts $handle [format "%-72s %9s %9s %9s %9s %9s" endpoint extracted placement "global rt" difference "same path"]
    set largest 0.0
    set sum     0.0
    set missed  {}
    foreach row $rows {
        lassign $row name extracted placed routed
        set error [expr {$routed - $extracted}]
        set same  ""
        if {[dict exists $traced $name]} {
            set estimate [dict get $traced $name]
            if {$estimate eq ""} {
                set same "not timed"
            } else {
                set same [format %+.3f [expr {[dict get $estimate slack] - $extracted}]]
            }
        }
        puts $handle [format "%-72s %9.3f %9.3f %9.3f %+9.3f %9s" $name $extracted $placed $routed $error $same]
        set sum     [expr {$sum + $error}]
        set largest [expr {max($largest, abs($error))}]
        if {abs($error) > $tolerance} { lappend missed $name }
    }
    set mean [expr {[llength $rows] ? $sum / [llength $rows] : 0.0}]
    puts $handle [format "global route against extraction: mean %+.3f ns, largest %.3f ns" $mean $largest]
    return [list $mean $largest $missed]
}

set rows {}
foreach endpoint $endpoints placed $placement routed $global_route {
    lappend rows [list {*}$endpoint $placed $routed]
}
lassign [endpoint_table $handle "$count worst endpoints of the extraction" [lrange $rows 0 [expr {$count - 1}]]] \
    mean largest missed
puts $handle [format "%-72s %9.3f %9.3f %9.3f" "worst of the design" \
    $worst(extracted) $worst(placement) $worst(global_route)]

set untimed {}
set timed   {}
foreach row $rows {
    set name [lindex $row 0]
    if {![dict exists $traced $name]} continue
    if {[dict get $traced $name] eq ""} {
        lappend untimed $name
    } elseif {[llength $timed] < $count} {
        lappend timed $row
    }
}
set timed_missed  {}
set timed_mean    $mean
set timed_largest $largest
if {$session eq "guides" && $timed ne [lrange $rows 0 [expr {$count - 1}]]} {
    lassign [endpoint_table $handle \
        "$count worst endpoints of the extraction whose path the estimate times with the same clocks" $timed] \
        timed_mean timed_largest timed_missed
}
if {$session eq "guides"} {
    puts $handle ""
    puts $handle "[llength $untimed] of the [llength $rows] endpoints handed over have an extracted path that the estimate does not time with the same clocks"
    foreach name [lrange $untimed 0 [expr {$count - 1}]] {
        set figures [dict get $pair(paths) $name]
        puts $handle [format "  %-70s from %s (%s)" $name [dict get $figures start] [dict get $figures launch]]
    }
}

# ------------------------------------------------------------------------------
# Stage delays of the traced paths
# ------------------------------------------------------------------------------

# A row of a path is a cell arc (driver rows, with cap) or a net arc (load
# rows), so the slack difference splits into launch clock, data cells,
# data nets and capture clock, with setup time and pessimism. Data cell
# arcs are also summed by their extracted output slew.
if {$session eq "guides"} {
    set slew_bins {0.5 1.0 1.5 2.0 1e9}
    foreach bin $slew_bins { array set arcs [list $bin,count 0 $bin,sum 0.0 $bin,largest 0.0] }
    set breakdown {}
    set nets      {}

    foreach row $timed {
        set name     [lindex $row 0]
        set figures  [dict get $pair(paths) $name]
        set estimate [dict get $traced $name]
        foreach point [dict get $estimate points] {
            set point_row([dict get $point section],[dict get $point pin]) $point
        }
        set data_pins [lmap point [data_points $figures] { dict get $point pin }]
        array set part {launch 0.0 cells 0.0 nets 0.0 capture 0.0}
        set stages {}
        foreach point [dict get $figures points] {
            set key [dict get $point section],[dict get $point pin]
            if {![info exists point_row($key)]} continue
            set difference [expr {[dict get $point_row($key) delay] - [dict get $point delay]}]
            if {[dict get $point section] eq "capture"} {
                set part(capture) [expr {$part(capture) + $difference}]
            } elseif {[dict get $point pin] ni $data_pins} {
                set part(launch) [expr {$part(launch) + $difference}]
            } elseif {[dict get $point cap] ne ""} {
                set part(cells) [expr {$part(cells) + $difference}]
                foreach bin $slew_bins {
                    if {[dict get $point slew] < $bin} break
                }
                incr arcs($bin,count)
                set arcs($bin,sum)     [expr {$arcs($bin,sum) + $difference}]
                set arcs($bin,largest) [expr {max($arcs($bin,largest), abs($difference))}]
            } else {
                set part(nets) [expr {$part(nets) + $difference}]
            }
            lappend stages [list [expr {abs($difference)}] $point $point_row($key)]
        }
        array unset point_row
        set stages [lrange [lsort -real -decreasing -index 0 $stages] 0 5]
        foreach stage_row $stages {
            set net [pin_net [dict get [lindex $stage_row 1] pin]]
            if {$net ne ""} { dict set nets $net 1 }
        }
        dict set breakdown $name [list \
            [expr {[dict get $estimate slack] - [dict get $figures slack]}] \
            $part(launch) $part(cells) $part(nets) $part(capture) \
            [expr {[dict get $estimate setup] - [dict get $figures setup]}] \
            [expr {[dict get $estimate pessimism] - [dict get $figures pessimism]}] \
            $stages]
    }

    puts $handle ""
    puts $handle "data cell arcs of the [dict size $breakdown] timed paths by extracted output slew, estimate less extraction (ns)"
    puts $handle [format "%-16s %6s %9s %9s" "slew under" arcs "sum" "largest"]
    foreach bin $slew_bins {
        puts $handle [format "%-16s %6d %+9.3f %9.3f" [expr {$bin > 100 ? "any" : $bin}] \
            $arcs($bin,count) $arcs($bin,sum) $arcs($bin,largest)]
    }
}

# ------------------------------------------------------------------------------
# Net capacitance, extracted against estimated
# ------------------------------------------------------------------------------

# Signal nets of over 50 fF in the estimate by the coupling share of their
# extracted capacitance, then small signal nets and clock nets
if {$session eq "guides"} {
    set spef [file rootname $estimate_spef]_slow.spef
    array set estimated_all [spef_nets $spef [concat [dict keys $pair(capacitance)] [dict keys $nets]]]
    set share_bins {0.3 0.45 0.55 0.65 1.01}
    foreach bin [concat $share_bins all small clock] { set ratios($bin) {} }
    dict for {net figures} $pair(capacitance) {
        if {![info exists estimated_all($net)]} continue
        lassign $figures type ground coupling
        set estimated [lindex $estimated_all($net) 0]
        if {$estimated <= 0} continue
        set ratio [expr {($ground + $coupling) / $estimated}]
        if {$type eq "CLOCK"} {
            lappend ratios(clock) $ratio
        } elseif {$estimated <= 50} {
            lappend ratios(small) $ratio
        } else {
            lappend ratios(all) $ratio
            set share [expr {$coupling / max($ground + $coupling, 1e-9)}]
            foreach bin $share_bins {
                if {$share < $bin} break
            }
            lappend ratios($bin) $ratio
        }
    }

    puts $handle ""
    puts $handle "net capacitance at the slow corner, extracted over estimated"
    puts $handle [format "%-40s %6s %7s %7s" nets count mean "std dev"]
    set previous 0.0
    foreach bin [concat $share_bins all small clock] {
        set values $ratios($bin)
        set label [switch $bin {
            all     { string cat "signal over 50 fF" }
            small   { string cat "signal up to 50 fF" }
            clock   { string cat "clock" }
            default { format "coupling share %.2f to %.2f" $previous [expr {min($bin, 1.0)}] }
        }]
        if {[string is double $bin]} { set previous $bin }
        if {![llength $values]} {
            puts $handle [format "%-40s %6d" $label 0]
            continue
        }
        set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set variance 0.0
        foreach value $values { set variance [expr {$variance + ($value - $average) ** 2}] }
        puts $handle [format "%-40s %6d %7.3f %7.3f" $label [llength $values] $average \
            [expr {sqrt($variance / [llength $values])}]]
    }
}

# ------------------------------------------------------------------------------
# Paths off by more than the tolerance
# ------------------------------------------------------------------------------

if {$session eq "guides"} {
    puts $handle ""
    puts $handle "timed paths off by more than $tolerance ns, estimate less extraction (ns, pF, ohm, fF, um)"
    foreach name [lsort -unique [concat $missed $timed_missed]] {
        if {![dict exists $breakdown $name]} continue
        lassign [dict get $breakdown $name] slack launch cells data_nets capture setup pessimism stages
        puts $handle ""
        puts $handle $name
        puts $handle [format "  same path: slack %+.3f, launch clock %+.3f, data cells %+.3f, data nets %+.3f, capture clock %+.3f, setup %+.3f, pessimism %+.3f" \
            $slack $launch $cells $data_nets $capture $setup $pessimism]

        puts $handle [format "  %-64s %8s %8s %7s %8s %8s %8s %8s" \
            "largest stages" delay "est" diff slew "est" cap "est"]
        set shown {}
        foreach stage_row $stages {
            lassign $stage_row magnitude point estimate_point
            puts $handle [format "  %-64s %8s %8s %+7.3f %8s %8s %8s %8s" \
                "[dict get $point section] [dict get $point pin]" \
                [dict get $point delay] [dict get $estimate_point delay] \
                [expr {[dict get $estimate_point delay] - [dict get $point delay]}] \
                [dict get $point slew] [dict get $estimate_point slew] \
                [dict get $point cap] [dict get $estimate_point cap]]
            set net [pin_net [dict get $point pin]]
            if {$net ne "" && $net ni $shown} { lappend shown $net }
        }

        puts $handle [format "  %-48s %5s %6s %6s %6s %6s %6s  %-26s %-26s %s" \
            net loads "R" "R est" "C" "Cc" "C est" \
            "routed [join [lmap layer $layers { string map {Metal M} [$layer getName] }] /]" \
            "guides" "cuts routed / guides"]
        foreach net $shown {
            if {![dict exists $pair(nets) $net]} continue
            set routed_figures [dict get $pair(nets) $net]
            lassign [expr {[info exists estimated_all($net)] ? $estimated_all($net) : {0 0}}] capacitance resistance
            lassign [layer_figures [grt::route_layer_lengths [$block findNet $net]]] guide_lengths guide_cuts
            lassign [dict get $routed_figures routed] routed_lengths routed_cuts
            puts $handle [format "  %-48s %5d %6s %6.0f %6s %6s %6.1f  %-26s %-26s %s / %s" \
                $net [dict get $routed_figures loads] [dict get $routed_figures resistance] $resistance \
                [dict get $routed_figures ground] [dict get $routed_figures coupling] $capacitance \
                [join $routed_lengths /] [join $guide_lengths /] [join $routed_cuts /] [join $guide_cuts /]]
        }
    }
}
close $handle

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

utl::info FLW 95 [format "global route estimate within %.3f ns of extraction on the %d worst endpoints, mean %+.3f ns" \
    $largest $count $mean]
if {$session eq "guides"} {
    set untimed_worst 0
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
        if {[lindex $row 0] in $untimed} { incr untimed_worst }
    }
    utl::info FLW 106 [format "%d of them not timed alike in the estimate, the %d worst timed alike within %.3f ns, mean %+.3f ns" \
        $untimed_worst [llength $timed] $timed_largest $timed_mean]
}
if {$largest > $tolerance} {
    utl::error FLW 96 [format "global route estimate off by %.3f ns, over %.2f ns" $largest $tolerance]
}
