# ----------------------------------------------------------------------------
# corners.tcl : cells and macros at the slow and fast corners
# ----------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef

# The SRAMs have one typical view, which serves both corners under the
# derates of the constraints.
if {![info exists corners]} {
    set corners {slow SS fast FF}
}
define_corners {*}[dict keys $corners]
foreach {corner process} $corners {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
