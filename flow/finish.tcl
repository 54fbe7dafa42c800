# ----------------------------------------------------------------------------
# finish.tcl : fill, final views and extracted timing
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source flow/gates.tcl
set_thread_count $::env(THREADS)

read_db $flow_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set final_dir $flow_dir/final
set block     [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "final: $net has shapes or pins that are not connected"
    }
}

# ============================================================================
# Final views
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $final_dir/$design_name.odb
write_def     $final_dir/$design_name.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $final_dir/$design_name.v
write_sdc     $final_dir/$design_name.sdc

# ============================================================================
# Extracted timing
# ============================================================================

# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$design_name.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/$design_name.spef
}

puts "final: extracted"
foreach corner {slow fast} {
    puts [format "final: %-4s setup %7.1f hold %7.1f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 1
report_tns -min -digits 1
report_design_area

report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $flow_dir/6_final_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $flow_dir/6_final_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_dir/6_final_hold.txt
write_gate_report $flow_dir/6_final_gates.txt

# ============================================================================
# Clock skew by corner
# ============================================================================

# The timer's latency report pairs the early arrival of one corner with the
# late arrival of the other. Each corner is read here on its own and without
# derates, which the reports above still need, so this part comes last. The
# register and macro ranges are of late arrivals.
unset_timing_derate

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ ""} [$inst getName]] 1
    }
}

foreach corner {slow fast} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set arrivals {registers {} macros {}}
        set early {}
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early_time late_time]
                || ![string is double -strict $early_time] || ![string is double -strict $late_time]} {
                error "final: no $corner arrival of $clock at [get_full_name $pin]"
            }
            if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
                dict lappend arrivals macros $late_time
            } else {
                dict lappend arrivals registers $late_time
            }
            lappend early $early_time
        }
        set late [concat {*}[dict values $arrivals]]
        if {[llength $late] == 0} {
            error "final: $clock has no sinks"
        }
        dict for {group times} $arrivals {
            if {[llength $times] > 0} {
                puts [format "final: %-4s %-8s %-9s %5d  %6.1f to %6.1f ps" $corner $clock $group \
                    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            }
        }
        puts [format "final: %-4s %-8s skew %5.1f ps late, %5.1f ps early over %d sinks" $corner $clock \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
            [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] [llength $late]]
    }
}

set cells 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts "final: $cells cells without fill"
