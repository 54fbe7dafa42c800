# ----------------------------------------------------------------------------
# check_clock_skew.tcl : clock skew over every sink at one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set process    [string toupper $::env(CORNER)]
set mode_sdc   $::env(CHECK_SDC)
set spef_file  $::env(SPEF_FILE)
set mode       [file rootname [file tail $mode_sdc]]
set skew_limit 80.0

proc fail {message} {
    puts "FAIL clock skew $::mode $::process: $message"
    exit 1
}

# ============================================================================
# Layout at one corner
# ============================================================================

# Latencies of several corners in one session are mixed by the timer, so
# every corner has a session of its own.
set corner_names {SS slow TT typical FF fast}
if {![dict exists $corner_names $process]} {
    fail "no corner named $process"
}
set corners [list [dict get $corner_names $process] $process]
if {[catch {source flow/corners.tcl} message]} {
    fail "Liberty not read: $message"
}
set_thread_count $::env(THREADS)

if {![file readable $spef_file]} {
    fail "no SPEF at $spef_file"
}
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $spef_file

# The constraints derate every cell and wire, so the arrivals are read without.
unset_timing_derate

# ============================================================================
# Clock network
# ============================================================================

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ ""} [$inst getName]] 1
    }
}

proc arrival {pin side} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || [string match -nocase *inf* $time]} {
        fail "no $side arrival at [get_full_name $pin]"
    }
    return $time
}

# Every sink, clock gate and buffer must be timed with the corner's own cells.
proc check_library {cell} {
    set liberty [get_property $cell liberty_cell]
    if {$liberty eq ""} {
        fail "no Liberty cell for [get_full_name $cell]"
    }
    set library [get_name [get_property $liberty library]]
    if {![string match *_${::process}_* $library] && ![dict exists $::macros [get_full_name $cell]]} {
        fail "[get_full_name $cell] is timed with $library"
    }
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed  0
set counted 0
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
        incr counted $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated $pin 1
        incr listed
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line of the parasitic annotation report: $line"
    }
}
if {$listed != $counted} {
    fail "the parasitic annotation report lists $listed drivers and counts $counted"
}

# ============================================================================
# Arrivals by clock
# ============================================================================

set failed 0
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {[llength $clock_names] == 0} {
    fail "no clock in $mode_sdc"
}
set clocked_macros {}

foreach clock $clock_names {
    if {![get_property [get_clocks $clock] is_propagated]} {
        fail "$clock is not propagated"
    }
    set falling [all_registers -fall_clock $clock -clock_pins]
    if {[llength $falling] > 0} {
        fail "$clock has [llength $falling] falling-edge sinks, which are not measured"
    }

    # Registers and SRAM clock pins
    set sinks {}
    set sink_cells {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {[llength [get_property $pin clocks]] != 1} {
            fail "[get_full_name $pin] is reached by more than one clock"
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        set group [expr {[dict exists $macros $cell] ? "macros" : "registers"}]
        if {$group eq "macros"} {
            dict set clocked_macros $cell 1
        }
        dict set sink_cells $cell 1
        dict set sinks [get_full_name $pin] [list $group [arrival $pin max] [arrival $pin min]]
    }
    if {[dict size $sinks] == 0} {
        puts "FAIL clock skew $mode $process $clock: no sinks"
        set failed 1
        continue
    }

    # Buffers, clock gates and sinks of the tree
    set buffers 0
    set gates {}
    foreach cell [get_fanout -from [get_property [get_clocks $clock] sources] -only_cells] {
        set name [get_full_name $cell]
        if {$name eq ""} {
            continue
        }
        check_library $cell
        # An output with no net, such as a spare flip-flop's QN, drives
        # nothing to annotate.
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[$pin net] eq "NULL"} {
                continue
            }
            if {[dict exists $unannotated [get_full_name $pin]]} {
                fail "the clock net of [get_full_name $pin] lacks parasitics"
            }
        }
        set liberty [get_property $cell liberty_cell]
        if {[dict exists $sink_cells $name]} {
            continue
        } elseif {[get_property $liberty is_buffer] || [get_property $liberty is_inverter]} {
            incr buffers
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {$clock in [lmap object [get_property $pin clocks] { get_name $object }]} {
                dict set gates [get_full_name $pin] [list [arrival $pin max] [arrival $pin min]]
            }
        }
    }
    foreach port [get_property [get_clocks $clock] sources] {
        if {[dict exists $unannotated [get_full_name $port]]} {
            fail "the clock net of port [get_full_name $port] lacks parasitics"
        }
    }

    # Ranges by group
    foreach group {registers macros} {
        set late  {}
        set early {}
        dict for {pin values} $sinks {
            lassign $values kind late_time early_time
            if {$kind eq $group} {
                lappend late $late_time
                lappend early $early_time
            }
        }
        if {[llength $late] == 0} {
            puts [format "check_clock_skew: %-5s %s %-8s %-9s %5d" $mode $process $clock $group 0]
            continue
        }
        puts [format "check_clock_skew: %-5s %s %-8s %-9s %5d  late %6.1f to %6.1f  early %6.1f to %6.1f ps" \
            $mode $process $clock $group [llength $late] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    if {[dict size $gates] > 0} {
        set late  [lmap values [dict values $gates] { lindex $values 0 }]
        set early [lmap values [dict values $gates] { lindex $values 1 }]
        puts [format "check_clock_skew: %-5s %s %-8s %-9s %5d  late %6.1f to %6.1f  early %6.1f to %6.1f ps, no sinks" \
            $mode $process $clock gates [dict size $gates] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    } else {
        puts [format "check_clock_skew: %-5s %s %-8s %-9s %5d" $mode $process $clock gates 0]
    }
    puts [format "check_clock_skew: %-5s %s %-8s %-9s %5d" $mode $process $clock buffers $buffers]

    # Early and late arrivals differ even without derates, because the cell
    # libraries give each input pin a range of capacitance. Both are judged.
    set skews {}
    foreach {side index} {late 2 early 3} {
        set ranked [lsort -real -index $index [lmap {pin values} $sinks { list $pin {*}$values }]]
        set first [lindex $ranked 0]
        set last  [lindex $ranked end]
        set skew  [expr {[lindex $last $index] - [lindex $first $index]}]
        dict set skews $side $skew
        puts [format "check_clock_skew: %-5s %s %-8s %-5s skew %5.1f ps from %6.1f at %s to %6.1f at %s" \
            $mode $process $clock $side $skew [lindex $first $index] [lindex $first 0] \
            [lindex $last $index] [lindex $last 0]]
    }

    set verdict PASS
    if {[dict get $skews late] > $skew_limit || [dict get $skews early] > $skew_limit} {
        set verdict FAIL
        set failed 1
    }
    puts [format "%s clock skew %s %s %s: %.1f ps late, %.1f ps early over %d sinks, limit %.1f" \
        $verdict $mode $process $clock [dict get $skews late] [dict get $skews early] \
        [dict size $sinks] $skew_limit]
}

# ============================================================================
# Verdict
# ============================================================================

foreach name [dict keys $macros] {
    if {![dict exists $clocked_macros $name]} {
        puts "FAIL clock skew $mode $process: $name/$macro_clock_pin is no sink of any clock"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "check_clock_skew: $mode $process [llength $clock_names] clocks and [dict size $macros] macros measured"
