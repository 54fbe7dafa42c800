# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, power grid and scan cells
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# ============================================================================
# Outline
# ============================================================================

# The core has the fixed outline of settings.tcl. The utilization that the
# synthesized cells give in it, with every DFFHQN counted at the size of its
# SDFH scan twin, plus the macros, is reported.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
        || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "floorplan: the core of $core_width x $core_height um is not on the row and site grid"
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Macros, pins and power
# ============================================================================

source flow/macros.tcl
source flow/pins.tcl
source flow/pdn.tcl

# ============================================================================
# Scan cells
# ============================================================================

source flow/scan_swap.tcl

# ============================================================================
# Results
# ============================================================================

report_design_area
write_db  $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
