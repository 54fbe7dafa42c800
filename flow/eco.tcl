# ----------------------------------------------------------------------------
# eco.tcl : extracted repair and incremental reroute of the routed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)

read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block  [ord::get_db_block]
set report [open $flow_dir/5_3_eco.rpt w]

proc note {line} {
    puts "eco: $line"
    puts $::report $line
}

proc elapsed {start} {
    return [format "%.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ============================================================================
# Measures
# ============================================================================

set measures {
    "setup slow"              "%.1f"
    "setup fast"              "%.1f"
    "setup tns"               "%.1f"
    "hold slow"               "%.1f"
    "hold fast"               "%.1f"
    "hold tns"                "%.1f"
    "slew violations"         "%d"
    "slew margin %"           "%.1f"
    "capacitance violations"  "%d"
    "capacitance margin %"    "%.1f"
    "fanout violations"       "%d"
    "router violations"       "%d"
}

# Slack in ps from extracted wires at both corners, and limit violations
proc measure {name} {
    global flow_dir extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $flow_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/$name.spef
    }

    foreach corner {slow fast} {
        dict set result "setup $corner" [worst_slack -max -corner $corner]
        dict set result "hold $corner"  [worst_slack -min -corner $corner]
    }
    dict set result "setup tns" [total_negative_slack -max]
    dict set result "hold tns"  [total_negative_slack -min]
    dict set result "slew violations"        [sta::max_slew_violation_count]
    dict set result "slew margin %"          [expr {100 * [sta::max_slew_check_slack_limit]}]
    dict set result "capacitance violations" [sta::max_capacitance_violation_count]
    dict set result "capacitance margin %"   [expr {100 * [sta::max_capacitance_check_slack_limit]}]
    dict set result "fanout violations"      [sta::max_fanout_violation_count]
    return $result
}

proc router_violations {name} {
    drt::check_drc -output_file $::flow_dir/${name}_drc.rpt
    set file [open $::flow_dir/${name}_drc.rpt]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Master, place and connections of every cell, to find what the repair touched
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

proc changed_cells {before after} {
    set changed {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $name
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend changed $name
        }
    }
    return $changed
}

proc write_table {input result} {
    puts $::report [format "%-24s %10s %10s" Measure Input Result]
    foreach {measure form} $::measures {
        set row [format "%-24s %10s" $measure [format $form [dict get $input $measure]]]
        if {$result ne ""} {
            append row [format " %10s" [format $form [dict get $result $measure]]]
        }
        puts $::report $row
    }
    puts $::report ""
}

puts $report "ECO of $flow_dir/5_route.odb, slack in ps\n"

# The router's markers are counted first, since extraction stops at a short.
set start [clock milliseconds]
set input_violations [router_violations 5_3_eco_input]
set input [measure 5_3_eco_input]
dict set input "router violations" $input_violations
note "input measured in [elapsed $start]"

# ============================================================================
# Nothing to repair
# ============================================================================

set setup_miss [expr {min([dict get $input "setup slow"], [dict get $input "setup fast"]) < 0}]
set hold_miss  [expr {min([dict get $input "hold slow"], [dict get $input "hold fast"]) < 0}]
set limit_miss [expr {[dict get $input "slew violations"] + [dict get $input "capacitance violations"] \
                      + [dict get $input "fanout violations"] > 0}]
set route_miss [expr {[dict get $input "router violations"] > 0}]

# The files are copied rather than written again, so the result is exactly
# the routed layout, and dated now so that make sees the stage done.
if {!($setup_miss || $hold_miss || $limit_miss || $route_miss)} {
    foreach suffix {odb def} {
        file copy -force $flow_dir/5_route.$suffix $flow_dir/5_3_eco.$suffix
        file mtime $flow_dir/5_3_eco.$suffix [clock seconds]
    }
    write_table $input ""
    note "nothing was left to change, so the routed layout is passed on unchanged"
    close $report
    exit
}

# ============================================================================
# Repair
# ============================================================================

set before [cell_states $block]
set start  [clock milliseconds]
global_route -start_incremental

if {$limit_miss} {
    repair_design
}
if {[worst_slack -max] < 0} {
    repair_timing -setup
}

# Hold is repaired only where an end misses, and then every end under the
# margin is padded, so a miss of a few ps can bring many buffers.
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin
}
note "repair took [elapsed $start]"

# ============================================================================
# Placement of new and changed cells
# ============================================================================

# Every cell that the repair left alone is locked, so that legalization moves
# only new, resized and moved cells, and the routed wires around them stay.
set touched [dict create]
foreach name [changed_cells $before [cell_states $block]] {
    dict set touched $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Same padding as at global routing, where it kept an M2 pin reachable
set_placement_padding -masters [get_lib_cells OAI31xp67_*] -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set after [cell_states $block]
set touched [lsort [changed_cells $before $after]]

# ============================================================================
# Reroute
# ============================================================================

# Each net on a touched cell, before or after the repair, loses its wire and
# is routed again from the incremental global route.
set rerouted {}
foreach name $touched {
    foreach states [list $before $after] {
        if {[dict exists $states $name]} {
            foreach {pin net} [lindex [dict get $states $name] 3] {
                lappend rerouted $net
            }
        }
    }
}
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set start [clock milliseconds]
global_route -end_incremental
detailed_route \
    -output_drc $flow_dir/5_3_eco_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -or_seed $route_seed \
    -verbose 1
note "reroute took [elapsed $start]"

set start [clock milliseconds]
set result_violations [router_violations 5_3_eco]
if {$result_violations > 0} {
    note "FAIL $result_violations router violations, listed in $flow_dir/5_3_eco_drc.rpt"
    close $report
    error "eco: the reroute left $result_violations router violations"
}
set result [measure 5_3_eco]
dict set result "router violations" $result_violations
note "result measured in [elapsed $start]"

# ============================================================================
# Report
# ============================================================================

set added {}
set resized {}
set moved {}
set reconnected {}
set removed {}
foreach name $touched {
    if {![dict exists $before $name]} {
        lappend added "$name [lindex [dict get $after $name] 0]"
        continue
    }
    if {![dict exists $after $name]} {
        lappend removed "$name [lindex [dict get $before $name] 0]"
        continue
    }
    lassign [dict get $before $name] old_master old_location old_orient old_pins
    lassign [dict get $after $name] new_master new_location new_orient new_pins
    if {$old_master ne $new_master} {
        lappend resized "$name $old_master -> $new_master"
    } elseif {$old_location ne $new_location || $old_orient ne $new_orient} {
        lappend moved "$name $old_location -> $new_location"
    } else {
        lappend reconnected $name
    }
}

set changes [list "Cells added" $added "Cells resized" $resized "Cells moved" $moved \
                 "Cells reconnected" $reconnected "Cells removed" $removed "Nets rerouted" $rerouted]

write_table $input $result
foreach {title cells} $changes {
    note [format "%-18s %6d" $title [llength $cells]]
}
puts $report ""
foreach {title cells} $changes {
    if {[llength $cells] > 0} {
        puts $report "$title\n  [join $cells "\n  "]\n"
    }
}

# ============================================================================
# Acceptance
# ============================================================================

# A slack is worse when it ends below zero and below its input, and a count
# of limit violations when it rises.
set faults {}
foreach measure {"setup slow" "setup fast" "setup tns" "hold slow" "hold fast" "hold tns"} {
    set value [dict get $result $measure]
    if {$value < 0 && $value < [dict get $input $measure]} {
        lappend faults [format "%s %.1f from %.1f" $measure $value [dict get $input $measure]]
    }
}
foreach measure {"slew violations" "capacitance violations" "fanout violations"} {
    if {[dict get $result $measure] > [dict get $input $measure]} {
        lappend faults "$measure [dict get $result $measure] from [dict get $input $measure]"
    }
}
foreach fault $faults {
    note "FAIL $fault"
}
close $report
if {[llength $faults] > 0} {
    error "eco: the result is refused, see $flow_dir/5_3_eco.rpt"
}

write_db  $flow_dir/5_3_eco.odb
write_def $flow_dir/5_3_eco.def
