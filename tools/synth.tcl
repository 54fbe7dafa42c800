# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis at the slow corner
# ----------------------------------------------------------------------------

set out_dir      $::env(SYNTH_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set_thread_count $::env(THREADS)

# The constraints take the period from the environment, and an SDC line
# that fails is only a warning here.
if {![info exists ::env(CORE_PERIOD)] || ![string is integer -strict $::env(CORE_PERIOD)]} {
    error "synthesis: CORE_PERIOD, the core_clk period in ps, is not set"
}

# ============================================================================
# Libraries
# ============================================================================

# RVT first, since the first library sets the units; the macros come last.
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib]

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram_256x64.lef \
    $lef_dir/fakeram7_64x256.lef]

# DFFHQx4 has no scan twin, and scan cells are put in after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}
if {[string trim $::env(SYNTH_DONT_USE)] ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ============================================================================
# Design rules
# ============================================================================

# Registers keep their names and are never joined or inverted, so that the
# register-level check against the RTL and the scan swap find every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The serializer's header store is 64 entries of flip-flops, over the default.
set_memory_limit 16384

# ============================================================================
# Design and constraints
# ============================================================================

set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top frondelite_sf -parameter TRACKER_DEPTH=$::env(TRACKER_DEPTH) {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ============================================================================
# Synthesis
# ============================================================================

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt

# ============================================================================
# Cell count and threshold voltages
# ============================================================================

set cells  0
set slvt   0
set macros 0
set usage [open $out_dir/cells.txt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_\S+|fakeram\S*)$} $line -> count cell]} {
        if {[string match fakeram* $cell]} {
            incr macros $count
        } else {
            incr cells $count
            if {[string match *_SL $cell]} {
                incr slvt $count
            }
        }
    }
}
close $usage

set summary [open $out_dir/summary.txt w]
puts $summary "cells        $cells"
puts $summary "macros       $macros"
puts $summary "slvt_cells   $slvt"
puts $summary [format "slvt_share   %.1f%%" [expr {100.0 * $slvt / $cells}]]
puts $summary "tracker      $::env(TRACKER_DEPTH)"
close $summary
puts [format "synthesis: %d cells and %d macros, %.1f%% SLVT" $cells $macros [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.35 * $cells} {
    error "synthesis: SLVT cells are over 35% of all cells"
}

write_netlist $out_dir/frondelite_sf.v
