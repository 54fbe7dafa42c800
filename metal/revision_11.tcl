# ----------------------------------------------------------------------------
# revision_11.tcl : revision byte from 0x10 to 0x11
# ----------------------------------------------------------------------------

# Revision 0x10 has bit 4 on its tie-high cell and every other bit on its
# tie-low cell. Moving the loads of bit 0 to its tie-high cell gives 0x11.
set bit0 {u_csr.u_metal_id.g_bit\[0\]}
set moved [metal_move_loads $bit0.u_tie_low L $bit0.u_tie_high H]
puts "revision: bit 0 loads moved to the tie-high cell: $moved"
