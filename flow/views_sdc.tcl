# ----------------------------------------------------------------------------
# views_sdc.tcl : hand-off constraints of one mode, port delays as numbers
# ----------------------------------------------------------------------------

source flow/settings.tcl

set step      $::env(VIEW_STEP)
set mode      $::env(VIEW_MODE)
set process   $::env(VIEW_PROCESS)
set corners   [list [dict get {SS slow TT typical FF fast} $process] $process]
source flow/corners.tcl
set_thread_count $::env(THREADS)

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/work

read_db $final_dir/$design_name.odb

# ============================================================================
# Mode constraints after the tree
# ============================================================================

# Every port delay is recorded as the constraints set it, and the file is
# otherwise read as it stands.
set port_delays {}
foreach command {set_input_delay set_output_delay} {
    rename $command ::views_$command
    proc $command {args} [format {
        lappend ::port_delays [list %1$s $args]
        uplevel 1 [list ::views_%1$s {*}$args]
    } $command]
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename ::views_$command $command
}

read_spef $views_dir/${design_name}_[string tolower $process].spef

# ============================================================================
# Reference arrivals
# ============================================================================

# The register nearest the mean arrival of each clock, chosen again with the
# parasitics, and its early and late arrival of the rising edge.
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    dict set arrivals $name [list \
        pin   [get_full_name $reference] \
        early [get_property $reference arrival_min_rise] \
        late  [get_property $reference arrival_max_rise]]
    puts [format "views: %s %s %s reference %s, early %.2f late %.2f ps" $mode $process $name \
        [get_full_name $reference] [dict get $arrivals $name early] [dict get $arrivals $name late]]
}

# ============================================================================
# Port delays as numbers
# ============================================================================

proc port_slacks {} {
    set slacks {input {} output {}}
    foreach port [concat [all_inputs] [all_outputs]] {
        set direction [get_property $port direction]
        set query [expr {$direction eq "input" ? "-from" : "-to"}]
        set found [find_timing_paths $query $port -path_delay max]
        if {[llength $found]} {
            dict set slacks $direction [get_full_name $port] [get_property [lindex $found 0] slack]
        }
    }
    return $slacks
}

if {$step eq "arrivals"} {
    set output [open $work_dir/arrivals_$mode.tcl w]
    puts $output [list set fast_arrivals $arrivals]
    close $output
} else {
    # Late input delays take the late arrival at the slow corner and early ones
    # the early arrival at the fast corner, as the timer uses the reference at
    # each. Output delays take the capture side of each. The slow corner is the
    # one loaded here.
    source $work_dir/arrivals_$mode.tcl
    set slow_arrivals $arrivals
    set arrival_of {
        set_input_delay  { -max {slow late}  -min {fast early} }
        set_output_delay { -max {slow early} -min {fast late} }
    }
    set before [port_slacks]
    set converted 0
    foreach entry $port_delays {
        lassign $entry command arguments
        set at [lsearch -exact $arguments -reference_pin]
        if {$at < 0} {
            continue
        }
        set arguments [lreplace $arguments $at [expr {$at + 1}]]
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
        set side  [lsearch -inline -regexp $arguments {^-(max|min)$}]
        if {$side eq ""} {
            error "views: a $command with a reference pin names neither -max nor -min"
        }
        lassign [dict get $arrival_of $command $side] corner edge
        set arrival [dict get [set ${corner}_arrivals] $clock $edge]
        set delay [lindex $arguments end-1]
        set number [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        $command {*}[lreplace $arguments end-1 end-1 [format %.2f $number]]
        incr converted
    }
    puts "views: $mode $converted port delays set as numbers"

    # At the slow corner the late delays must time as before. Outputs lose
    # the clock path that their register shares with the reference.
    set after [port_slacks]
    foreach direction {input output} {
        set worst 0.0
        dict for {port slack} [dict get $before $direction] {
            set worst [expr {max($worst, abs([dict get $after $direction $port] - $slack))}]
        }
        puts [format "views: %s %s setup slack as numbers within %.1f ps of the reference pins at %s" \
            $mode $direction $worst $process]
    }

    write_sdc -digits 2 $views_dir/${design_name}_$mode.sdc
}
