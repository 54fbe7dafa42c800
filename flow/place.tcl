# ----------------------------------------------------------------------------
# place.tcl : global placement, scan chains and placement repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
source flow/gates.tcl
set_thread_count $::env(THREADS)

read_db $flow_dir/2_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc report_stage {stage} {
    estimate_parasitics -placement
    puts "place: $stage"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# ============================================================================
# Credit counters in the west column
# ============================================================================

# The west handshake takes an east credit late in the cycle, behind the
# 500 ps input delay, and the counters feed the ready outputs there, so the
# Req and RwD credit counters are fenced beside the Req and RwD valid pins,
# in the middle of the west column. The returned credits still reach them
# from the east pins in the cycle in which they arrive, so the credit loop
# keeps its length. The placer keeps every other cell out of a fence, so the
# fence is sized for the counters alone, at half their area.
set credit_registers {}
set credit_area 0.0
foreach inst [$block getInsts] {
    if {[string match {u_egress.*_credit_count*} [$inst getName]]} {
        lappend credit_registers $inst
        set master [$inst getMaster]
        set credit_area [expr {$credit_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {[llength $credit_registers] != 16} {
    error "place: expected 16 credit counter registers, found [llength $credit_registers]"
}

set core_box     [$block getCoreArea]
set column_right [$core_box xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_right [expr {min($column_right, [[$inst getBBox] xMin])}]
    }
}
set pin_y {}
foreach name {w_req_valid w_rwd_valid} {
    lappend pin_y [[[$block findBTerm $name] getBBox] yCenter]
}
set row_height   [[lindex [$block getRows] 0] getSite]
set row_height   [$row_height getHeight]
set fence_height [expr {8 * $row_height}]
set fence_width  [expr {round(2.0 * $credit_area / $fence_height)}]
set fence_x      [expr {([$core_box xMin] + $column_right - $fence_width) / 2}]
set fence_y      [expr {$row_height * round((([lindex $pin_y 0] + [lindex $pin_y 1]) / 2.0 - $fence_height / 2.0) / $row_height)}]

set credit_region [odb::dbRegion_create $block credit_counters]
odb::dbBox_create $credit_region $fence_x $fence_y [expr {$fence_x + $fence_width}] [expr {$fence_y + $fence_height}]
$credit_region setRegionType INCLUSIVE
set credit_group [odb::dbGroup_create $credit_region credit_counters]
foreach inst $credit_registers {
    $credit_group addInst $inst
}
puts [format "place: %d credit counter registers fenced into %.2f x %.2f um at (%.2f, %.2f) um" \
    [llength $credit_registers] [expr {$fence_width / double($dbu)}] [expr {$fence_height / double($dbu)}] \
    [expr {$fence_x / double($dbu)}] [expr {$fence_y / double($dbu)}]]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $placement_density
puts "place: [move_gates_to_sinks] clock gates moved to the centre of their sinks"

report_stage "global placement"
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 \
    > $flow_dir/3_1_global_place_paths.txt
write_db  $flow_dir/3_1_global_place.odb
write_def $flow_dir/3_1_global_place.def

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

# ============================================================================
# Spare cell groups
# ============================================================================

# After the chains, so that no spare flip-flop is stitched.
source flow/spares.tcl

# ============================================================================
# Repair and legal placement
# ============================================================================

# scan_en is held by case analysis in the functional constraints, so its
# net is buffered only on request.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over an input whose net timing-driven placement has
# already split among buffers of its own, and repair may then put registers
# on the pin (core_rst_n on layout N2). Every input other than a clock
# whose net still has several loads gets its port buffer here, at the pin.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set core_box   [$block getCoreArea]
set shared_inputs 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2
        || [$port getName] in $clock_ports} {
        continue
    }
    set pin_box [$port getBBox]
    set pin_x [expr {min(max([$pin_box xCenter], [$core_box xMin]), [$core_box xMax])}]
    set pin_y [expr {min(max([$pin_box yCenter], [$core_box yMin]), [$core_box yMax])}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name port_buffer -net_name port_net
    incr shared_inputs
}
puts "place: $shared_inputs inputs with several loads given a port buffer at the pin"

# Timing-driven placement buffers some input nets itself, and may put that
# first buffer far from its pin (188 um at one RwD data pin), which leaves a
# long wire ahead of any buffer. Such a pin gets a port buffer of its own at
# the pin.
set far_inputs 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    lassign [[lindex [$net getITerms] 0] getAvgXY] found load_x load_y
    set pin_box [$port getBBox]
    set pin_x [expr {min(max([$pin_box xCenter], [$core_box xMin]), [$core_box xMax])}]
    set pin_y [expr {min(max([$pin_box yCenter], [$core_box yMin]), [$core_box yMax])}]
    if {abs($load_x - $pin_x) + abs($load_y - $pin_y) <= $port_buffer_reach * $dbu} {
        continue
    }
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name port_buffer -net_name port_net
    incr far_inputs
}
puts "place: $far_inputs input pins given a port buffer at the pin"

# Setup repair may take out a port buffer whose path runs short of slack,
# which leaves the pin on logic. Each port buffer and the net that joins it
# to its pin are held. With only the nets held (layout F12), the timing
# models of w_rwd_valid and e_rwd_credit read 17 and 19 ps more setup slack
# than flat timing at SS, for a cause not found. With the buffers held too,
# every port's model is within 1 ps, for 10 ps less setup slack at SS on
# the west data inputs.
set held_ports 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        $net setDoNotTouch 1
        $buffer setDoNotTouch 1
        incr held_ports
    }
}
puts "place: $held_ports port buffers and their pin nets held"

# The spare flip-flops have no load, so repair would swap them to RVT for
# area (layout N0 lost every one of them so). They are held through repair
# and let go again ahead of the tree, which a dont_touch sink stops.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_dff_\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend spare_flops $inst
    }
}
puts "place: [llength $spare_flops] spare flip-flops held through repair"

repair_design -case_ports
detailed_placement
report_stage "design repair"

repair_timing -setup
detailed_placement
check_placement
report_stage "timing repair"

foreach inst $spare_flops {
    $inst setDoNotTouch 0
}

# ============================================================================
# Results
# ============================================================================

# Every endpoint must be constrained and every supply pin connected.
sta::with_output_to_variable unconstrained {
    check_setup -unconstrained_endpoints
}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "place: the constraints leave endpoints open"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "place: $net has shapes or pins that are not connected"
    }
}

report_design_area
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $flow_dir/3_place_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 \
    > $flow_dir/3_place_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $flow_dir/3_place_hold.txt

write_gate_report $flow_dir/3_place_gates.txt

write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog -remove_cells [list $tap_master] $flow_dir/3_place.v
