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

# Worst slack of each launching register
proc register_slacks {} {
    set slacks {}
    foreach port [all_outputs] {
        foreach {check side} {setup max hold min} {
            set found [find_timing_paths -to $port -path_delay $side -group_path_count 1000 \
                           -endpoint_path_count 1000 -unique_paths_to_endpoint]
            set registers {}
            foreach path_end $found {
                set start [get_full_name [get_property $path_end startpoint]]
                set slack [get_property $path_end slack]
                if {![dict exists $registers $start] || $slack < [dict get $registers $start]} {
                    dict set registers $start $slack
                }
            }
            if {[dict size $registers]} {
                dict set slacks [list [get_full_name $port] $check] $registers
            }
        }
    }
    return $slacks
}

set reference_slacks    [port_slacks]
set reference_registers [register_slacks]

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
set numbers    {}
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
    if {$command eq "set_output_delay"} {
        foreach port [lindex $arguments end] {
            dict set numbers [get_full_name $port] $side [list $clock $number $port]
        }
    }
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

set number_slacks [port_slacks]

# ============================================================================
# Common-path credit of the outputs
# ============================================================================

# Sign-off gives an output path back the clock path that its register shares
# with the reference register, which a number cannot carry. Each output's
# delays are set again with the difference of its worst slacks folded in, so
# that its worst slack is exact.
dict for {key slacks} $reference_slacks {
    lassign $key direction check
    if {$direction ne "output"} {
        continue
    }
    set side [dict get {setup -max hold -min} $check]
    dict for {name slack} $slacks {
        set credit [expr {$slack - [dict get $number_slacks $key $name]}]
        lassign [dict get $numbers $name $side] clock number port
        set folded [expr {$check eq "setup" ? $number - $credit : $number + $credit}]
        set_output_delay [format %.2f $folded] -clock $clock $side $port
    }
}

set final_slacks [port_slacks]

dict for {key slacks} $reference_slacks {
    lassign $key direction check
    set credits {}
    set offsets {}
    dict for {name slack} $slacks {
        lappend credits [expr {$slack - [dict get $number_slacks $key $name]}]
        lappend offsets [expr {[dict get $final_slacks $key $name] - $slack}]
    }
    puts [format "views: %s %s %-6s %-5s %4d ports, credit %5.1f to %5.1f ps, written %5.2f to %5.2f ps of the reference" \
        $mode $process $direction $check [llength $credits] [tcl::mathfunc::min {*}$credits] \
        [tcl::mathfunc::max {*}$credits] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# ============================================================================
# Outputs with several launching registers
# ============================================================================

# One number cannot give each register its own credit, so the worst register
# must bind. Where two registers come close, the output's worst can be
# reached through the other one, which then reads less than its own slack. A
# register that does not bind may read more than its own slack, but never
# less than the output's worst.
set final_registers [register_slacks]
set shared  0
set binding 0
set crossed 0
set over    0.0
dict for {key registers} $reference_registers {
    lassign $key name check
    if {[dict size $registers] < 2} {
        continue
    }
    set written [dict get $final_registers $key]
    lassign [lsort -real -stride 2 -index 1 $registers] worst_register worst
    lassign [lsort -real -stride 2 -index 1 $written] written_register written_worst
    incr shared
    if {abs($written_worst - $worst) < 0.02} {
        incr binding
    }
    if {$written_register ne $worst_register} {
        incr crossed
    }
    dict for {start slack} $registers {
        if {$start ne $written_register} {
            set over [expr {max($over, [dict get $written $start] - $slack)}]
        }
    }
    puts [format "registers: %s %s %-14s %-5s %d, worst %.2f ps by %s, written %.2f ps by %s" \
        $mode $process $name $check [dict size $registers] $worst $worst_register \
        $written_worst $written_register]
}
puts [format "views: %s %s %d output checks with several registers, worst slack kept in %d, %d of them through another register, others up to %.1f ps over their own" \
    $mode $process $shared $binding $crossed $over]

write_sdc -digits 2 $views_dir/${design_name}_${mode}_$tag.sdc
