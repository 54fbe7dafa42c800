# ----------------------------------------------------------------------------
# views_sdc.tcl : hand-off constraints of one mode at one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set mode      $::env(VIEW_MODE)
set process   $::env(VIEW_PROCESS)
set corners   [list [dict get {SS slow TT typical FF fast} $process] $process]
source flow/corners.tcl
set_thread_count $::env(THREADS)

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set tag       [string tolower $process]
set spef_file $views_dir/${design_name}_$tag.spef

read_db $final_dir/$design_name.odb

# ============================================================================
# Mode constraints on the extracted layout
# ============================================================================

# The reference registers are chosen while the constraints are read, so the
# parasitics are read first, as in sign-off. They are read again afterwards,
# because a port load set after them is not timed until then.
read_spef $spef_file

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

read_spef $spef_file

# ============================================================================
# Port slacks
# ============================================================================

proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set direction [get_property $port direction]
        set query [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check side} {setup max hold min} {
            set found [find_timing_paths $query $port -path_delay $side]
            if {[llength $found]} {
                dict set slacks [list $direction $check] [get_full_name $port] \
                    [get_property [lindex $found 0] slack]
            }
        }
    }
    return $slacks
}

set before [port_slacks]

# ============================================================================
# Port delays as numbers
# ============================================================================

# A late input delay adds the reference register's late arrival and an early
# one its early arrival. An output delay takes the capture side of each.
set edge_of {
    set_input_delay  { -max late  -min early }
    set_output_delay { -max early -min late  }
}
set references {}
set converted  0
foreach entry $port_delays {
    lassign $entry command arguments
    set at [lsearch -exact $arguments -reference_pin]
    if {$at < 0} {
        continue
    }
    set reference [lindex $arguments [expr {$at + 1}]]
    set arguments [lreplace $arguments $at [expr {$at + 1}]]
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    set side  [lsearch -inline -regexp $arguments {^-(max|min)$}]
    if {$side eq ""} {
        error "views: a $command with a reference pin names neither -max nor -min"
    }
    set early [get_property $reference arrival_min_rise]
    set late  [get_property $reference arrival_max_rise]
    dict set references $clock [list [get_full_name $reference] $early $late]

    set arrival [set [dict get $edge_of $command $side]]
    set delay   [lindex $arguments end-1]
    set number  [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    $command {*}[lreplace $arguments end-1 end-1 [format %.2f $number]]
    incr converted
}
if {!$converted} {
    error "views: no port delay of $mode has a reference pin"
}

dict for {clock reference} $references {
    lassign $reference pin early late
    puts [format "views: %s %s %s reference %s, early %.2f late %.2f ps" \
        $mode $process $clock $pin $early $late]
}
puts "views: $mode $process $converted port delays set as numbers"

# ============================================================================
# Numbers against the reference registers
# ============================================================================

# A number cannot carry the clock path that a port's register shares with
# the reference register, so a port can only lose slack here.
set after [port_slacks]
dict for {key slacks} $before {
    lassign $key direction check
    set differences {}
    dict for {port slack} $slacks {
        lappend differences [expr {[dict get $after $key $port] - $slack}]
    }
    puts [format "views: %s %s %-6s %-5s slack as numbers %5.1f to %5.1f ps of the reference, %4d ports" \
        $mode $process $direction $check [tcl::mathfunc::min {*}$differences] \
        [tcl::mathfunc::max {*}$differences] [llength $differences]]
}

write_sdc -digits 2 $views_dir/${design_name}_${mode}_$tag.sdc
