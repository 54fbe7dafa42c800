# ----------------------------------------------------------------------------
# route.tcl : global routing with repair, then detailed routing
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)

set route_step $::env(ROUTE_STEP)
if {$route_step eq "global"} {
    read_db $flow_dir/4_cts.odb
} else {
    read_db $flow_dir/5_1_global_route.odb
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_stage {stage} {
    puts "route: $stage"
    foreach corner {slow fast} {
        puts [format "route: %-4s setup %7.1f hold %7.1f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_tns -digits 1
}

# ============================================================================
# Global routing
# ============================================================================

if {$route_step eq "global"} {
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -congestion_report_file $flow_dir/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage "global route"
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $flow_dir/5_1_global_route_paths.txt

    global_route -start_incremental

    # scan_en and test_mode are constant under the functional constraints,
    # which hides the slew on their nets from repair. Their nets are repaired
    # with the case analysis lifted, and the constraints read again.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -case_ports -slew_margin $slew_margin
    read_sdc $sdc_file
    estimate_parasitics -global_routing

    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin

    # An OAI31xp67 abutting the left edge of a mirrored SDFH hems in an M2
    # pin that the router can not reach, so the cell keeps a site free on
    # each side.
    set_placement_padding -masters [get_lib_cells OAI31xp67_*] -left 1 -right 1
    detailed_placement
    global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion_repair.rpt
    check_placement
    estimate_parasitics -global_routing
    report_stage "timing repair"
    check_antennas

    report_design_area
    report_clock_skew -digits 1
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $flow_dir/5_1_repair_paths.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_dir/5_1_repair_hold.txt

    write_db  $flow_dir/5_1_global_route.odb
    write_def $flow_dir/5_1_global_route.def
}

# ============================================================================
# Detailed routing
# ============================================================================

if {$route_step eq "detailed"} {
    # The time limit stops a route that does not converge, with its
    # violations left in the report, rather than letting it run on.
    detailed_route \
        -output_drc $flow_dir/5_2_route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_time_limit $route_time_limit \
        -or_seed $route_seed \
        -verbose 1

    check_antennas -report_file $flow_dir/5_2_antennas.rpt
    check_wiring
    report_design_area

    write_db  $flow_dir/5_route.odb
    write_def $flow_dir/5_route.def
}
