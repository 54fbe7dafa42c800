# ----------------------------------------------------------------------------
# clock_skew_slow_macros.tcl : SRAM clock leaves swapped to the weakest buffer
# ----------------------------------------------------------------------------

# A bad layout for the clock skew check: each buffer that drives an SRAM's
# clock pin becomes HB1xp67, and each gate above it ICGx1, so that the SRAMs
# are clocked far behind the registers.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set weak_buffer [$db findMaster HB1xp67_ASAP7_75t_R]
set weak_gate   [$db findMaster ICGx1_ASAP7_75t_R]

set swapped 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    set cell [$driver getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} {
        $cell swapMaster $weak_buffer
        incr swapped
        set cell [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
    }
    if {[string match ICG* [[$cell getMaster] getName]]} {
        $cell swapMaster $weak_gate
    }
}
puts "clock_skew_slow_macros: $swapped SRAM clock buffers swapped"
write_def $::env(BAD_DEF)
