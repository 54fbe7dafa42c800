# ----------------------------------------------------------------------------
# check_port_skew.tcl : clock skew between west and east port registers
# ----------------------------------------------------------------------------

source flow/settings.tcl

set corner   $::env(CORNER)
set process  [dict get {slow SS fast FF} $corner]
set corners  [list $corner $process]
source flow/corners.tcl

read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef -corner $corner $::env(SPEF_FILE)

set skew_limit 80.0

# ============================================================================
# Port registers
# ============================================================================

# The registers that take a west or east input, and those that drive a west
# or east output, are the port registers of each edge.
proc port_registers {ports} {
    set registers {}
    set found [concat \
        [get_fanout -from [get_ports $ports -filter "direction == input"] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $ports -filter "direction == output"] -startpoints_only -only_cells]]
    foreach inst $found {
        if {[get_full_name $inst] eq ""} {
            continue
        }
        if {[string match SDFH* [get_property $inst ref_name]]} {
            lappend registers [get_full_name $inst]
        }
    }
    return [lsort -unique $registers]
}

proc clock_arrivals {registers} {
    set arrivals {}
    foreach name $registers {
        set pin [get_pins "[string map {[ \\[ ] \\]} $name]/CLK"]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set west [clock_arrivals [port_registers w_*]]
set east [clock_arrivals [port_registers e_*]]
set all  [concat $west $east]

# ============================================================================
# Verdict
# ============================================================================

set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
puts [format "check_port_skew: %s west %d registers %.1f to %.1f ps, mean %.1f" $corner \
    [llength $west] [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$west] [mean $west]]
puts [format "check_port_skew: %s east %d registers %.1f to %.1f ps, mean %.1f" $corner \
    [llength $east] [tcl::mathfunc::min {*}$east] [tcl::mathfunc::max {*}$east] [mean $east]]
if {$spread > $skew_limit || [llength $west] == 0 || [llength $east] == 0} {
    puts [format "FAIL port skew at %s: %.1f ps over the port registers, limit %.1f" $corner $spread $skew_limit]
    exit 1
}
puts [format "PASS port skew at %s: %.1f ps over the port registers, limit %.1f" $corner $spread $skew_limit]
