# ----------------------------------------------------------------------------
# check_slvt.tcl : SLVT share of the cells of the final layout
# ----------------------------------------------------------------------------

source flow/settings.tcl

set share_limit 0.35

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(FINAL_DEF)

# ============================================================================
# Count by threshold voltage
# ============================================================================

# Macros, tap cells and fillers are not logic cells. The clock tree, repair
# and ECO cells are counted, since those stages swap threshold voltages.
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        puts "FAIL slvt_share: no threshold voltage in the name of $name ([$inst getName])"
        exit 1
    }
    dict incr counts $vt
}

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
    puts "FAIL slvt_share: no cells in $::env(FINAL_DEF)"
    exit 1
}
set share [expr {double([dict get $counts SL]) / $cells}]
puts [format "check_slvt: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * $share}]]
if {$share > $share_limit} {
    puts [format "FAIL slvt_share: %.1f%% of the cells are SLVT, over %.0f%%" \
        [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
    exit 1
}
puts [format "PASS slvt_share: %.1f%% of %d cells, at most %.0f%%" [expr {100.0 * $share}] $cells \
    [expr {100.0 * $share_limit}]]
