# ----------------------------------------------------------------------------
# scan_swap.tcl : DFFHQN flip-flops to SDFH scan cells
# ----------------------------------------------------------------------------

# SDFH has two pins more than DFFHQN, so each flop is made anew under its own
# name, with every connection carried over. Both store D and drive QN, so the
# logic is unchanged. Flops with an asynchronous clear have no scan twin.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        continue
    }
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_cell [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        [$scan_cell findITerm $pin] connect $net
    }
    [$scan_cell findITerm SE] connect $scan_enable
    incr swapped
}

global_connect
puts "scan: $swapped flip-flops swapped to SDFH"
