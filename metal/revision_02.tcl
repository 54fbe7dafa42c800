# ----------------------------------------------------------------------------
# revision_02.tcl : metal-only change of the revision byte, 0x01 to 0x02
# ----------------------------------------------------------------------------
#
# Frondelite-SF Specification, section 17. The low byte of ID reads 0x01:
# bit 0 is on its tie-high cell and bits 1 to 7 on their tie-low cells.
# This change moves the loads of bit 0 to its tie-low cell and those of
# bit 1 to its tie-high cell, so that ID reads 0x46534602. No cell is added,
# moved or changed; flow/metal.tcl reroutes the four tie nets.

set bits {u_csr.u_metal_id.g_bit\[%d\]}

# Bit 0: 1 -> 0
set bit0 [format $bits 0]
set moved [metal_move_loads $bit0.u_tie_high H $bit0.u_tie_low L]
puts "revision: bit 0 loads moved to the tie-low cell: $moved"

# Bit 1: 0 -> 1
set bit1 [format $bits 1]
set moved [metal_move_loads $bit1.u_tie_low L $bit1.u_tie_high H]
puts "revision: bit 1 loads moved to the tie-high cell: $moved"
