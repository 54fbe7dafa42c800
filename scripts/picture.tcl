# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed or routed block
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(FINAL_DEF)

# The M8 and M9 supply mesh would cover the block, so it is left out
set options {}
foreach layer {V7 M8 V8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$options $::env(PICTURE)
