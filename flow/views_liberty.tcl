# ----------------------------------------------------------------------------
# views_liberty.tcl : timing model of the final layout at one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set process   $::env(VIEW_PROCESS)
set corners   [list [dict get {SS slow TT typical FF fast} $process] $process]
source flow/corners.tcl
set_thread_count $::env(THREADS)

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set tag       [string tolower $process]

read_db $final_dir/$design_name.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $views_dir/${design_name}_$tag.spef

# ============================================================================
# Paths that rest on the SRAMs
# ============================================================================

# The SRAMs have a typical view only, so every figure of the model that
# includes one of their arcs is an estimate at each corner.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
    }
}
set macro_pin_names [lmap pin $macro_pins { get_full_name $pin }]

set estimated_ports {}
foreach query [list [list -from [all_inputs] -through $macro_pins] [list -through $macro_pins -to [all_outputs]]] {
    foreach path_end [find_timing_paths {*}$query -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
        set points [get_property $path_end points]
        foreach point [list [lindex $points 0] [lindex $points end]] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                lappend estimated_ports [get_full_name $pin]
            }
        }
    }
}
set estimated_ports [lsort -unique $estimated_ports]

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set period_estimated 0
foreach point [get_property $worst points] {
    if {[get_full_name [get_property $point pin]] in $macro_pin_names} {
        set period_estimated 1
    }
}

# ============================================================================
# Model
# ============================================================================

write_timing_model -library_name ${design_name}_$tag -cell_name $design_name \
    $views_dir/work/${design_name}_$tag.lib

set note "$design_name at $process from the routed layout, func mode, ports without drivers."
if {[llength $estimated_ports]} {
    append note " Arcs of [join $estimated_ports {, }] pass an SRAM, whose view is typical only: estimates."
} else {
    append note " No port arc passes an SRAM."
}
if {$period_estimated} {
    append note " The minimum period rests on an SRAM path: an estimate."
}

set model [open $views_dir/work/${design_name}_$tag.lib]
set text  [read $model]
close $model
if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
    error "views: no comment attribute in the written model"
}
set model [open $views_dir/${design_name}_$tag.lib w]
puts -nonewline $model $text
close $model

puts "views: $process model, [llength [concat [all_inputs] [all_outputs]]] signal ports,\
    [llength $estimated_ports] with paths through an SRAM"
foreach clock [all_clocks] {
    set early {}
    set late  {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late  [get_property $pin arrival_max_rise]
    }
    puts [format "views: %s %s latency from its pin %.1f to %.1f ps over %d clock pins" $process \
        [get_name $clock] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late]]
}
puts [format "views: %s worst internal setup slack %.1f ps%s" $process \
    [get_property $worst slack] [expr {$period_estimated ? {, through an SRAM} : {}}]]
