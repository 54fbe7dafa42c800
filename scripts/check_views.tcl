# ----------------------------------------------------------------------------
# check_views.tcl : block views against flat port timing
# ----------------------------------------------------------------------------

source flow/settings.tcl

set step      $::env(CHECK_STEP)
set process   $::env(VIEW_PROCESS)
set corners   [list [dict get {SS slow TT typical FF fast} $process] $process]
set corner    [lindex $corners 0]
source flow/corners.tcl

set views_dir $::env(VIEWS_DIR)
set tag       [string tolower $process]
set flat_file $::env(CHECK_FLAT)

# The model's pins are lumped capacitances, so a port driver sees all of a
# long port net at once, and on the layout of run F4 the longest inputs came
# out up to 5.7 ps off. A driver counted into the arcs, a derate taken twice
# or a wrong corner each move the arcs by 15 ps or more.
set tolerance 8.0

# ============================================================================
# Port timing
# ============================================================================

# Inputs give their worst setup and hold slack, outputs their worst setup and
# hold slack and their latest and earliest clock-to-output, over every path
# of the port. An input without a clock, such as a raw reset under a delay
# bound, gives its bound's slack.
proc port_figures {ports} {
    set figures {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set checks {max {setup slack} min {hold slack}}
            set query  -from
        } else {
            set checks {max {setup slack late arrival} min {hold slack early arrival}}
            set query  -to
        }
        foreach {side values} $checks {
            set found [find_timing_paths $query $port -path_delay $side \
                           -group_path_count 16 -endpoint_path_count 16 -unique_paths_to_endpoint]
            if {![llength $found]} {
                continue
            }
            set path_end [lindex $found 0]
            foreach {check value} $values {
                if {$check eq "setup" && [get_property $path_end startpoint_clock] eq ""} {
                    set check bound
                }
                dict set figures $name $check [get_property $path_end $value]
            }

            # An output that several registers launch has its worst slack on
            # the path with the least common-path credit, which need not be
            # its earliest or latest, so the arrival is taken over its paths.
            if {$query eq "-to"} {
                set arrivals [lmap path_end $found { get_property $path_end arrival }]
                set pick [expr {$side eq "max" ? "max" : "min"}]
                dict set figures $name [expr {$side eq "max" ? "late" : "early"}] \
                    [tcl::mathfunc::$pick {*}$arrivals]
            }
        }
    }
    return $figures
}

proc signal_ports {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    return $ports
}

if {$step eq "flat"} {

    # ========================================================================
    # Flat timing of the routed layout
    # ========================================================================

    # The project's constraints choose their reference registers as they are
    # read, so the parasitics come first, as in sign-off, and again after the
    # port loads. The common-path credit stays on, as in sign-off.
    read_db $::env(FINAL_DIR)/$design_name.odb
    read_spef $views_dir/${design_name}_$tag.spef
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    read_spef $views_dir/${design_name}_$tag.spef

    set output [open $flat_file w]
    puts $output [list set flat_ports [lmap port [signal_ports] {get_full_name $port}]]
    puts $output [list set flat_figures [port_figures [signal_ports]]]
    close $output
    puts "check_views: flat $process timing of [llength [signal_ports]] ports with [file tail $::env(CHECK_SDC)] written"

} elseif {$step eq "sdc"} {

    # ========================================================================
    # Hand-off constraints on the routed layout
    # ========================================================================

    # The written delays are rounded to 0.01 ps and timed on the same
    # extraction as the flat side, so the two agree to about 0.01 ps. The
    # smallest output credit is 3.6 ps at FF, so a port that lost its credit,
    # or any delay a few ps off, fails at 1 ps.
    set sdc_tolerance 1.0
    set mode      $::env(CHECK_MODE)
    set sdc_file  $::env(CHECK_SDC)
    set spef_file $views_dir/${design_name}_$tag.spef

    # A line that the timer refuses stops the reading, and one that it warns
    # about is skipped, so both fail the check. The reading catches its own
    # error because some timers' output capture discards it.
    read_db $::env(FINAL_DIR)/$design_name.odb
    with_output_to_variable messages {
        set ::refused [catch {read_sdc $::sdc_file; read_spef $::spef_file} ::refusal]
    }
    puts $messages
    set unread [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR) }]
    if {$refused} {
        lappend unread $refusal
    }
    if {[llength $unread]} {
        foreach line [lrange $unread 0 19] {
            puts "check_views: $process $mode [file tail $sdc_file]: $line"
        }
        puts "FAIL sdc $mode at $process: [llength $unread] lines of [file tail $sdc_file] not read"
        exit 1
    }

    source $flat_file
    set sdc_ports   [lmap port [signal_ports] {get_full_name $port}]
    set sdc_figures [port_figures [signal_ports]]

    # ========================================================================
    # Comparison by port
    # ========================================================================

    set failures {}
    set counts  {}
    set largest {}
    set listing [open $::env(CHECK_DIR)/sdc_${mode}_$tag.txt w]
    foreach name $flat_ports {
        if {$name ni $sdc_ports} {
            lappend failures "$name: no port in the hand-off timing"
            continue
        }
        foreach check {setup hold bound} {
            set in_flat [dict exists $flat_figures $name $check]
            set in_sdc  [dict exists $sdc_figures $name $check]
            if {!$in_flat && !$in_sdc} {
                continue
            }
            if {$in_flat != $in_sdc} {
                lappend failures "$name $check: [expr {$in_flat ? {no path with the hand-off file} : {path that the project's constraints lack}}]"
                continue
            }
            set flat_value [dict get $flat_figures $name $check]
            set sdc_value  [dict get $sdc_figures $name $check]
            set difference [expr {$sdc_value - $flat_value}]
            puts $listing [format "%-20s %-5s %10.2f %10.2f %8.2f" $name $check $flat_value $sdc_value $difference]
            dict incr counts $check
            if {![dict exists $largest $check] || abs($difference) > abs([dict get $largest $check])} {
                dict set largest $check $difference
            }
            if {abs($difference) > $sdc_tolerance} {
                lappend failures [format "%s %s: hand-off %.2f, project %.2f ps" $name $check $sdc_value $flat_value]
            }
        }
    }
    close $listing

    dict for {check difference} $largest {
        puts [format "check_views: %s %s %-5s %5d ports, largest difference %6.2f ps" \
            $process $mode $check [dict get $counts $check] $difference]
    }
    foreach failure [lrange $failures 0 19] {
        puts "check_views: $process $mode $failure"
    }
    if {[llength $failures] || ![dict size $largest]} {
        puts [format "FAIL sdc %s at %s: %d differences over %.1f ps or missing ports and paths" \
            $mode $process [llength $failures] $sdc_tolerance]
        exit 1
    }
    set worst [tcl::mathfunc::max {*}[lmap difference [dict values $largest] {expr {abs($difference)}}]]
    puts [format "PASS sdc %s at %s: %d ports, largest difference %.2f ps, tolerance %.1f ps" \
        $mode $process [llength $flat_ports] $worst $sdc_tolerance]

} else {

    # ========================================================================
    # One-instance wrapper of the views
    # ========================================================================

    read_lef $views_dir/$design_name.lef
    read_liberty -corner $corner $::env(CHECK_LIBERTY)

    set master [[ord::get_db] findMaster $design_name]
    set buses    {}
    set bus_bits {}
    set scalars  {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.+)\[([0-9]+)\]$} [$mterm getName] -> base index]} {
            dict set buses $base $direction
            dict lappend bus_bits $base $index
        } else {
            dict set scalars [$mterm getName] $direction
        }
    }
    set declarations {}
    set connections  {}
    dict for {name direction} $scalars {
        lappend declarations "    $direction $name;"
        lappend connections  ".${name}(${name})"
    }
    dict for {base direction} $buses {
        set bits [lsort -integer [dict get $bus_bits $base]]
        lappend declarations "    $direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
        lappend connections  ".${base}(${base})"
    }
    set wrapper_file $::env(CHECK_DIR)/wrapper.v
    set wrapper [open $wrapper_file w]
    puts $wrapper "module ${design_name}_wrapper ([join [concat [dict keys $scalars] [dict keys $buses]] {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "    $design_name u_block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    read_verilog $wrapper_file
    link_design ${design_name}_wrapper
    read_sdc $::env(CHECK_SDC)

    source $flat_file
    set model_ports   [lmap port [signal_ports] {get_full_name $port}]
    set model_figures [port_figures [signal_ports]]
    set liberty_pins  [lmap pin [get_lib_pins */$design_name/*] {get_name $pin}]

    # ========================================================================
    # Comparison by port group
    # ========================================================================

    set failures  {}
    set unclocked {}
    set groups    {}
    set listing  [open $::env(CHECK_DIR)/ports_$tag.txt w]
    foreach name $flat_ports {
        regexp {^([^\[]+)} $name -> group
        if {$name ni $model_ports} {
            lappend failures "$name: no port in the abstract"
            continue
        }
        if {$name ni $liberty_pins} {
            lappend failures "$name: no pin in the model"
            continue
        }
        set flat  [expr {[dict exists $flat_figures $name] ? [dict get $flat_figures $name] : {}}]
        set model [expr {[dict exists $model_figures $name] ? [dict get $model_figures $name] : {}}]
        foreach check {setup hold late early bound} {
            set in_flat  [dict exists $flat $check]
            set in_model [dict exists $model $check]
            if {!$in_flat && !$in_model} {
                continue
            }
            if {$in_flat != $in_model} {
                lappend failures "$name $check: [expr {$in_flat ? {no arc in the model} : {arc that the flat timing lacks}}]"
                continue
            }
            set flat_value  [dict get $flat $check]
            set model_value [dict get $model $check]
            set difference  [expr {$model_value - $flat_value}]
            puts $listing [format "%-20s %-5s %10.2f %10.2f %8.2f" $name $check $flat_value $model_value $difference]
            set key [list $group $check]
            if {![dict exists $groups $key]} {
                dict set groups $key {count 0 flat_values {} model_values {} worst 0.0}
            }
            dict with groups $key {
                incr count
                lappend flat_values $flat_value
                lappend model_values $model_value
                if {abs($difference) > abs($worst)} {
                    set worst $difference
                }
            }
            if {$check eq "bound"} {
                lappend unclocked [format "%s: model %.1f, flat %.1f ps, not compared" $name $model_value $flat_value]
            } elseif {abs($difference) > $tolerance} {
                lappend failures [format "%s %s: model %.1f, flat %.1f ps" $name $check $model_value $flat_value]
            }
        }
    }
    close $listing
    foreach name $model_ports {
        if {$name ni $flat_ports} {
            lappend failures "$name: port of the abstract that the layout lacks"
        }
    }

    # Slacks show their worst, outputs their latest or earliest
    # clock-to-output.
    puts [format "check_views: %-2s %-14s %-5s %5s %10s %10s %10s" $process Group Check Ports Flat Model Difference]
    foreach key [lsort [dict keys $groups]] {
        lassign $key group check
        set entry [dict get $groups $key]
        set pick [expr {$check in {setup hold early bound} ? "min" : "max"}]
        puts [format "check_views: %-2s %-14s %-5s %5d %10.1f %10.1f %10.1f" $process $group $check \
            [dict get $entry count] [tcl::mathfunc::$pick {*}[dict get $entry flat_values]] \
            [tcl::mathfunc::$pick {*}[dict get $entry model_values]] [dict get $entry worst]]
    }

    # The model holds a delay bound from an input without a clock as a setup
    # arc against the clock, with the block's clock latency in it, so these
    # inputs are listed but not compared.
    foreach line $unclocked {
        puts "check_views: $process $line"
    }
    foreach failure [lrange $failures 0 19] {
        puts "check_views: $process $failure"
    }
    if {[llength $failures] || ![dict size $groups]} {
        puts [format "FAIL views at %s: %d differences over %.1f ps or missing ports and arcs" \
            $process [llength $failures] $tolerance]
        exit 1
    }
    set largest 0.0
    dict for {key entry} $groups {
        if {[lindex $key 1] ne "bound"} {
            set largest [expr {max($largest, abs([dict get $entry worst]))}]
        }
    }
    puts [format "PASS views at %s: %d ports, largest difference %.1f ps, tolerance %.1f ps" \
        $process [llength $flat_ports] $largest $tolerance]
}
