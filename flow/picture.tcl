# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed or routed DEF
# ----------------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef

read_def $::env(DEF)

# About 1,200 pixels across the die
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
save_image -resolution [expr {$die_width / 1200.0}] $::env(PNG)
