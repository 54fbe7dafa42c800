# ----------------------------------------------------------------------------
# finish.tcl : fill, final views and extracted timing
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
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
report_clock_skew -digits 1
report_clock_latency -digits 1
report_design_area

report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $flow_dir/6_final_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $flow_dir/6_final_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_dir/6_final_hold.txt

set cells 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts "final: $cells cells without fill"
