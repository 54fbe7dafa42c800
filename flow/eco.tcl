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

# The report is closed ahead of the error, so that it keeps the reason.
proc refuse {reason} {
    note "FAIL $reason"
    close $::report
    error "eco: $reason"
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

# Ends below zero slack, each with its pin, worst slack in ps and corner
proc missed_ends {path_delay} {
    set ends [dict create]
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay $path_delay -corner $corner -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set name  [get_full_name [$path_end pin]]
            set slack [sta::time_sta_ui [$path_end slack]]
            if {$slack < 0 && (![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1])} {
                dict set ends $name [list [$path_end pin] $slack $corner]
            }
        }
    }
    return $ends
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

set input_misses [list setup [missed_ends max] hold [missed_ends min]]
set before [cell_states $block]
set start  [clock milliseconds]
global_route -start_incremental

# A round that would add more cells than this stops with an error before it
# writes anything, since so large a change belongs in the routing stage.
set added_limit 100

proc added_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![dict exists $::before [$inst getName]]} {
            incr count
        }
    }
    return $count
}

proc check_bound {step} {
    set count [added_count]
    if {$count > $::added_limit} {
        refuse "$step brought the added cells to $count, over the bound of $::added_limit"
    }
}

# Limits and setup
if {$limit_miss} {
    repair_design -slew_margin 0 -cap_margin 0
    check_bound "limit repair"
}
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
    check_bound "setup repair"
}

# Each end that misses hold at either corner gets a delay cell in front of
# it, and nothing else does. The constraints' hold uncertainty is the only
# margin. repair_timing -hold pads ends that meet hold narrowly even with a
# zero margin (308 cells for 3 ends on one layout) and can leave ends behind
# (RSZ-0064).
set hold_buffer HB1xp67_ASAP7_75t_R
set hold_rounds 3
set hold_buffered [dict create]
set round 0
while {[dict size [set misses [missed_ends min]]] > 0} {
    if {[incr round] > $hold_rounds} {
        refuse "hold still misses at [dict size $misses] ends after $hold_rounds rounds of delay cells"
    }
    set count [added_count]
    if {$count + [dict size $misses] > $added_limit} {
        refuse "hold repair needs [dict size $misses] more cells on top of $count added, over the bound of $added_limit"
    }
    dict for {name miss} $misses {
        insert_buffer -buffer_cell $hold_buffer -load_pins [lindex $miss 0] \
            -buffer_name eco_hold -net_name eco_hold
        dict set hold_buffered $name [lindex $miss 0]
    }
}

# Setup at the delayed ends
dict for {name pin} $hold_buffered {
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay max -corner $corner -to $pin] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if {$slack < 0} {
                refuse [format "the delay cell at %s leaves setup at %.1f at %s" $name $slack $corner]
            }
        }
    }
}
note "repair took [elapsed $start]"

# ============================================================================
# Placement of new and changed cells
# ============================================================================

# Every cell that kept its master and place is locked, reconnected ones too,
# so that legalization moves only new, resized and moved cells, and the
# routed wires around them stay.
set repaired [cell_states $block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lrange [dict get $before $name] 0 2] eq [lrange [dict get $repaired $name] 0 2]} {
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

# Each net on a new, removed, resized or moved cell loses its wire and is
# routed again from the incremental global route. A cell that was only
# reconnected gives up just the nets of its changed pins, so that its clock
# net keeps the wire of the tree.
set rerouted {}
foreach name $touched {
    set old_pins {}
    set new_pins {}
    if {[dict exists $before $name]} {
        set old_pins [lindex [dict get $before $name] 3]
    }
    if {[dict exists $after $name]} {
        set new_pins [lindex [dict get $after $name] 3]
    }
    set reconnected_only [expr {[dict exists $before $name] && [dict exists $after $name]
        && [lrange [dict get $before $name] 0 2] eq [lrange [dict get $after $name] 0 2]}]
    foreach pins [list $old_pins $new_pins] other [list $new_pins $old_pins] {
        foreach {pin net} $pins {
            if {!$reconnected_only || ![dict exists $other $pin] || [dict get $other $pin] ne $net} {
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
    refuse "the reroute left $result_violations router violations, listed in $flow_dir/5_3_eco_drc.rpt"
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

# Lists against the block's own count
set gained [expr {[llength [$block getInsts]] - [dict size $before]}]
if {$gained != [llength $added] - [llength $removed]} {
    refuse "the block gained $gained cells, but [llength $added] are listed as added and [llength $removed] as removed"
}

# Ends that missed at the input
set missed {}
foreach {kind ends} $input_misses {
    dict for {name miss} $ends {
        lassign $miss pin slack corner
        lappend missed [format "%-5s %-4s %7.1f  %s" $kind $corner $slack $name]
    }
}
set changes [list "Ends missed" $missed "Cells added" $added "Cells resized" $resized \
                 "Cells moved" $moved "Cells reconnected" $reconnected "Cells removed" $removed \
                 "Nets rerouted" $rerouted]

write_table $input $result
foreach {title cells} $changes {
    note [format "%-18s %6d" $title [llength $cells]]
}
note [format "%-18s %6d" "Bound on added" $added_limit]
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
