# ----------------------------------------------------------------------------
# eco_timing.tcl : timing of the spare cells that a change took
# ----------------------------------------------------------------------------

source flow/settings.tcl

set process     [string toupper $::env(CORNER)]
set mode_sdc    $::env(CHECK_SDC)
set eco_layout  $::env(ECO_LAYOUT)
set report_file $::env(TIMING_REPORT)
set mode        [file rootname [file tail $mode_sdc]]
set grade       "$::env(CORE_PERIOD) ps"

proc fail {message} {
    puts "eco-timing: FAIL $::mode $::process: $message"
    exit 1
}

# ============================================================================
# Changed layout at one corner
# ============================================================================

# Setup is judged at the slow corner and hold at the fast one.
set corner_names {SS {slow max} FF {fast min}}
if {![dict exists $corner_names $process]} {
    fail "no corner named $process"
}
lassign [dict get $corner_names $process] corner side
set corners [list $corner $process]
if {[catch {source flow/corners.tcl} message]} {
    fail "Liberty not read: $message"
}
set_thread_count $::env(THREADS)

foreach file [list $eco_layout/$design_name.def $eco_layout/$design_name.spef $eco_layout/taken.txt] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}
read_def $eco_layout/$design_name.def
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $eco_layout/$design_name.spef

set taken_file [open $eco_layout/taken.txt]
set taken [split [string trim [read $taken_file]] \n]
close $taken_file

# ============================================================================
# Paths through the taken cells
# ============================================================================

set report [open $report_file w]
set worst [worst_slack -[expr {$side eq "max" ? "max" : "min"}]]
puts $report [format "worst %s slack of the layout: %.1f ps (%s, %s, %s)" \
    [expr {$side eq "max" ? "setup" : "hold"}] $worst $mode $process $grade]
puts [format "eco-timing: %-5s %s %s worst %s %7.1f ps" $mode $process $grade \
    [expr {$side eq "max" ? "setup" : "hold"}] $worst]

# The worst path through each taken cell's output. The cell's delay is the
# step in arrival at its output; the wire's is the step at its input.
set flag_slack {}
foreach name $taken {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        continue
    }
    set output [expr {[string match SDFH* $master] ? "QN" : "Y"}]
    with_output_to_variable text {
        report_checks -path_delay $side -through [get_pins $name/$output] \
            -fields {input_pins slew cap} -digits 1
    }

    # One path is printed for each path group: the worst of them is read.
    set path ""
    foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        if {[regexp {(-?[\d.]+)\s+slack} $block -> block_slack]
            && ($path eq "" || $block_slack < $slack)} {
            set path "Startpoint: $block"
            set slack $block_slack
        }
    }
    if {$path eq "" || ![regexp {Startpoint: (\S+)} $path -> start] || ![regexp {Endpoint: (\S+)} $path -> end]} {
        fail "no path through $name/$output"
    }
    set text $path
    set cell_delay ""
    set wire_delay ""
    set slew ""
    foreach line [split $text \n] {
        # Delay Time Direction Pin (cell) with optional cap and slew columns
        if {[regexp "^\\s*(?:(\[\\d.\]+)\\s+)?(\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+\[\\^v\]\\s+${name}/(\\S+)" \
                $line -> cap slew_value delay time pin]} {
            if {$pin eq $output} {
                set cell_delay $delay
                set slew $slew_value
            } elseif {$cell_delay eq ""} {
                set wire_delay $delay
            }
        }
    }
    if {$cell_delay eq ""} {
        fail "no delay of $name in the path report"
    }
    puts $report [format "%-22s %-24s slack %7.1f  wire in %5s  cell %5s  slew out %5s  %s -> %s" \
        $name $master $slack $wire_delay $cell_delay $slew $start $end]
    puts [format "eco-timing: %-18s %-5s %s slack %7.1f ps, cell %5s ps, slew %5s ps" \
        $name $mode $process $slack $cell_delay $slew]
    lappend flag_slack $slack
    puts $report $text
}
close $report

set least [tcl::mathfunc::min {*}$flag_slack]
if {$least < 0} {
    fail "a path through the taken cells misses by [expr {-$least}] ps"
}
puts [format "eco-timing: PASS %s %s %s, least slack through the taken cells %.1f ps" $mode $process $grade $least]
