# ----------------------------------------------------------------------------
# timing_classes.tcl : failing ends by path class at one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set process   [string toupper $::env(CORNER)]
set mode_sdc  $::env(CHECK_SDC)
set spef_file $::env(SPEF_FILE)
set out_file  $::env(CLASS_REPORT)
set mode      [file rootname [file tail $mode_sdc]]

# Ends below this slack in ps are counted: 0 for failing ends, more to see
# the classes that come next.
set slack_max 0.0
if {[info exists ::env(CLASS_SLACK)]} {
    set slack_max $::env(CLASS_SLACK)
}

proc fail {message} {
    puts "FAIL timing classes $::mode $::process: $message"
    exit 1
}

# ============================================================================
# Layout at one corner
# ============================================================================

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

# ============================================================================
# Classes
# ============================================================================

# The first class whose rule matches an end takes it. Start and end are the
# pin names that the timer reports, ports without a slash.
set classes {
    "register port"      {[string match *reg_clk* $clocks] || [string match u_csr.* $end]}
    "egress credits"     {[string match u_egress.*credit* $end]}
    "west ports"         {[string match w_* $start] || [string match w_* $end]}
    "east ports"         {[string match e_* $start] || [string match e_* $end]}
    "bank read"          {[string match *u_macro/* $start] && [string match g_bank* $start]}
    "write-buffer merge" {[string match g_bank*.u_bank.l4_* $end]}
    "tracker match"      {[string match u_tracker.* $end]}
    "lane arbitration"   {[string match u_ingress.* $end]}
    "serializer"         {[string match u_serializer.* $end]}
    "replay buffer"      {[string match *u_replay_*u_macro/* $start]}
    "checker"            {[string match u_checker.* $end]}
    "bank"               {[string match g_bank* $end]}
    "other"              {1}
}

proc class_of {start end clocks} {
    foreach {name rule} $::classes {
        if $rule {
            return $name
        }
    }
}

# ============================================================================
# Path parts
# ============================================================================

# Launch and capture clock latency, and cell and wire delay of the data path,
# read from the expanded report of the worst path into one end.
proc path_parts {end_pin side} {
    with_output_to_variable text {
        report_checks -path_delay $side -to $end_pin -format full_clock_expanded \
            -fields {input_pins} -digits 1
    }
    set part launch
    set launch 0.0
    set capture 0.0
    set cell 0.0
    set wire 0.0
    set external 0.0
    set edge 0.0
    set last_time 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            if {$part eq "data"} {
                set part required
            }
            set edge $time
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*input external delay} $line -> delay time]} {
            set external $delay
            set part data
            set last_time $time
            continue
        }
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
            continue
        }
        set is_clock_pin [regexp {/(CLK|clk)$} $pin]
        if {$part eq "launch"} {
            if {$is_clock_pin} {
                set launch [expr {$time - $edge}]
                set part data
            }
            continue
        }
        if {$part eq "data"} {
            set port_pin [expr {[string first / $pin] < 0}]
            set object [sta::find_pin $pin]
            if {$object eq "NULL" || $object eq ""} {
                fail "pin $pin of the report not found"
            }
            set direction [sta::pin_direction $object]
            if {($port_pin && $direction eq "output") || (!$port_pin && $direction eq "input")} {
                set wire [expr {$wire + $delay}]
            } elseif {!$port_pin} {
                set cell [expr {$cell + $delay}]
            }
            continue
        }
        if {$part eq "required" && $is_clock_pin} {
            set capture [expr {$time - $edge}]
        }
    }
    return [list $launch $capture $external $cell $wire $text]
}

# ============================================================================
# Failing ends
# ============================================================================

set report [open $out_file w]
puts $report "mode $mode corner $process period $::env(CORE_PERIOD) ps, ends below $slack_max ps"

foreach side {max min} {
    set counts  [dict create]
    set totals  [dict create]
    set worst   [dict create]
    set ends    [find_timing_paths -path_delay $side -slack_max $slack_max -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
        set end_pin   [get_full_name [$path_end pin]]
        set start_pin [get_full_name [get_property $path_end startpoint]]
        set clocks    {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $property]
            lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
        }
        set slack     [get_property $path_end slack]
        set class     [class_of $start_pin $end_pin $clocks]
        dict incr counts $class
        if {![dict exists $totals $class]} {
            dict set totals $class 0.0
        }
        dict set totals $class [expr {[dict get $totals $class] + $slack}]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $start_pin $end_pin]
        }
    }

    set total 0.0
    dict for {class sum} $totals {
        set total [expr {$total + $sum}]
    }
    set line [format "%s %s %-5s ends %5d  slack sum %9.1f ps" $mode $process $side [llength $ends] $total]
    puts "timing_classes: $line"
    puts $report $line
    foreach {class rule} $classes {
        if {![dict exists $counts $class]} {
            continue
        }
        lassign [dict get $worst $class] slack start_pin end_pin
        lassign [path_parts $end_pin $side] launch capture external cell wire text
        set line [format "%s %s %-5s %-18s ends %5d  sum %8.1f  worst %7.1f  launch %6.1f capture %6.1f input %6.1f cell %6.1f wire %6.1f  %s -> %s" \
            $mode $process $side $class [dict get $counts $class] [dict get $totals $class] $slack \
            $launch $capture $external $cell $wire $start_pin $end_pin]
        puts "timing_classes: $line"
        puts $report $line
        puts $report $text
    }
}
close $report
