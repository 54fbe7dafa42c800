# ----------------------------------------------------------------------------
# metal_rail_short.tcl : deliberate test bug, an M2 shape across two rails
# ----------------------------------------------------------------------------

# A new net gets one fixed M2 shape over the outline of revision bit 2's
# tie-low cell, which crosses the M2 rails at the top and bottom of its row.
# The router can't move a fixed shape, so the short stays for its check.
set tie    [metal_find_inst {u_csr.u_metal_id.g_bit\[2\].u_tie_low}]
set box    [$tie getBBox]
set layer  [[ord::get_db_tech] findLayer M2]
set net    [odb::dbNet_create $::block metal_rail_short]
$net setSigType SIGNAL
$net setSpecial
set wire   [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE

# The stage stops on a script that records no change, so the shape is
# recorded as one.
lappend ::metal_changes "metal_rail_short: M2 shape over [$tie getName]"
