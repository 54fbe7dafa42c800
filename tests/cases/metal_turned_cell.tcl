# ----------------------------------------------------------------------------
# metal_turned_cell.tcl : deliberate test bug, one revision tie turned
# ----------------------------------------------------------------------------

# The unloaded tie of revision bit 2, which no revision change touches, is
# mirrored in place. Its outline stays and it has no wire, so the router
# sees nothing, and only the stage's instance comparison can find the turn.
set bit2 {u_csr.u_metal_id.g_bit\[2\]}
set cell ""
foreach {kind pin} {high H low L} {
    set net [[metal_find_iterm $bit2.u_tie_$kind $pin] getNet]
    set loads 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
    }
    if {$loads == 0} {
        set cell $bit2.u_tie_$kind
    }
}
if {$cell eq ""} {
    error "metal: both ties of revision bit 2 are loaded"
}

# The orientation turns about the cell's origin, so the lower-left corner
# is put back to keep the outline in its site.
set inst   [metal_find_inst $cell]
set orient [$inst getOrient]
set turned [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
set corner [$inst getLocation]
set held   [$inst isDoNotTouch]
$inst setDoNotTouch 0
$inst setOrient $turned
$inst setLocation {*}$corner
$inst setDoNotTouch $held

# The stage stops on a script that records no change, so the turn is
# recorded as one.
lappend ::metal_changes "$cell turned from $orient to $turned"
