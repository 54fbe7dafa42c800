# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight chains stitched by location
# ----------------------------------------------------------------------------

# ============================================================================
# Scan cells by clock
# ============================================================================

# Each clock net is followed through buffers, inverters and clock gates down
# to the clock pins of the scan cells.
proc scan_cells_of_clock {block port} {
    set found   {}
    set pending [list [[$block findBTerm $port] getNet]]
    set seen    [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found $inst
                }
            } elseif {[regexp {^(BUF|HB|INV|ICG|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# ============================================================================
# Chain order
# ============================================================================

# The cells of one stripe are cut into a west and an east half. The chain
# snakes down the west half in rows and back up the east half, so that it
# starts and ends near the north edge, where its ports are.
proc order_by_location {cells row_height dbu} {
    set located {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend located [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set located [lsort -real -index 1 $located]
    set half    [expr {[llength $located] / 2}]
    set ordered {}
    foreach part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] \
            direction {down up} {
        set rows [dict create]
        foreach entry $part {
            dict lappend rows [expr {int(floor([lindex $entry 2] / $row_height))}] $entry
        }
        set row_keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set row_keys [lreverse $row_keys]
        }
        set eastward 1
        foreach key $row_keys {
            set row [lsort -real -index 1 [dict get $rows $key]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            foreach entry $row {
                lappend ordered [lindex $entry 0]
            }
            set eastward [expr {!$eastward}]
        }
    }
    return $ordered
}

# ============================================================================
# Chains
# ============================================================================

set core_cells [scan_cells_of_clock $block core_clk]
set reg_cells  [scan_cells_of_clock $block reg_clk]

set stripes {}
foreach inst $core_cells {
    lappend stripes [list $inst [lindex [$inst getLocation] 0]]
}
set stripes [lmap entry [lsort -integer -index 1 $stripes] { lindex $entry 0 }]

set chains {}
set total [llength $stripes]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $total / $core_chain_count}]
    set last  [expr {($chain + 1) * $total / $core_chain_count - 1}]
    lappend chains [order_by_location [lrange $stripes $first $last] $scan_row_height $dbu]
}
lappend chains [order_by_location $reg_cells $scan_row_height $dbu]

set scan_cells 0
foreach inst [$block getInsts] {
    incr scan_cells [string match SDFH* [[$inst getMaster] getName]]
}
if {$scan_cells != [llength $core_cells] + [llength $reg_cells]} {
    error "scan: [expr {$scan_cells - [llength $core_cells] - [llength $reg_cells]}] scan cells are on neither clock"
}

# ============================================================================
# Registers with a reset
# ============================================================================

# The reset reaches the registers from the synchronizers' second stages
# through buffers, inverters and the two-input gates that merge test_mode.
# A register has a reset when one of the three gate levels in front of its
# D pin reads that net.
proc nets_from_port {block port} {
    set nets    [dict create]
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

proc reset_nets {block test_nets} {
    set nets    [dict create]
    set pending {}
    foreach inst [$block getInsts] {
        if {[string match *.stage2* [$inst getName]] && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm QN] getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(NOR2|NAND2|OR2|AND2)} $master]} {
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL"
                            && [dict exists $test_nets [[$other getNet] getName]]} {
                        lappend pending [[$inst findITerm Y] getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc has_reset {inst reset_nets} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set inputs {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential]} {
                    continue
                }
                foreach input [$driver getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                        continue
                    }
                    if {[dict exists $reset_nets [[$input getNet] getName]]} {
                        return 1
                    }
                    lappend inputs [$input getNet]
                }
            }
        }
        set nets $inputs
    }
    return 0
}

set reset_nets [reset_nets $block [nets_from_port $block test_mode]]
if {[dict size $reset_nets] == 0} {
    error "scan: no reset net found behind the reset synchronizers"
}

# A core chain whose stripe holds no register with a reset takes the one
# nearest its end from a core chain that holds two or more.
proc reset_cells_of {cells reset_nets} {
    set found {}
    foreach inst $cells {
        if {![string match *.stage1* [$inst getName]] && [has_reset $inst $reset_nets]} {
            lappend found $inst
        }
    }
    return $found
}

set core_resets {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend core_resets [reset_cells_of [lindex $chains $chain] $reset_nets]
}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    if {[llength [lindex $core_resets $chain]]} {
        continue
    }
    lassign [[lindex $chains $chain end] getLocation] end_x end_y
    set best ""
    for {set other 0} {$other < $core_chain_count} {incr other} {
        if {[llength [lindex $core_resets $other]] < 2} {
            continue
        }
        foreach inst [lindex $core_resets $other] {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best eq "" || $distance < $best_distance} {
                lassign [list $inst $other $distance] best best_chain best_distance
            }
        }
    }
    if {$best eq ""} {
        error "scan: no register with a reset can be given to chain $chain"
    }
    set from [lindex $chains $best_chain]
    lset chains $best_chain [lreplace $from [lsearch -exact $from $best] [lsearch -exact $from $best]]
    set from [lindex $core_resets $best_chain]
    lset core_resets $best_chain [lreplace $from [lsearch -exact $from $best] [lsearch -exact $from $best]]
    lset chains $chain [concat [lindex $chains $chain] [list $best]]
    lset core_resets $chain [list $best]
    puts [format "scan: chain %d takes %s from chain %d, %.1f um from its end" \
        $chain [$best getName] $best_chain [expr {$best_distance / double($dbu)}]]
}

# ============================================================================
# Stitching
# ============================================================================

# SDFH has only QN, so every cell shifts the complement of its predecessor.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set loose_nets {}
set chain 0
foreach cells $chains {
    if {[llength $cells] < 2} {
        error "scan: chain $chain has [llength $cells] cells"
    }
    # The chain ends on the last register that has a reset, so that its
    # scan output is known after reset in the functional mode, and never on
    # a synchronizer's first stage.
    set last [expr {[llength $cells] - 1}]
    while {$last >= 0 && ([string match *.stage1* [[lindex $cells $last] getName]]
            || ![has_reset [lindex $cells $last] $reset_nets])} {
        incr last -1
    }
    if {$last < 0} {
        error "scan: chain $chain has no register with a reset"
    }
    set cells [concat [lreplace $cells $last $last] [list [lindex $cells $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $cells {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The port's own buffer is moved from the tie net to the chain's end.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer   ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[$driver findITerm A] ne "NULL" && [llength [$driver getITerms]] <= 4} {
                set buffer $driver
                lappend loose_nets [[$buffer findITerm A] getNet]
                [$buffer findITerm A] disconnect
            } else {
                $iterm disconnect
            }
        }
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $port_net
        lassign [[lindex $cells end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $previous

    puts "scan: chain $chain has [llength $cells] cells, ending on [[lindex $cells end] getName]"
    incr chain
}

# Tie cells left without a load
foreach net [lsort -unique $loose_nets] {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {$loads} {
        continue
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}
global_connect
