# ----------------------------------------------------------------------------
# change.tcl : STATUS[2] flag from spare cells of groups g07 and g09
# ----------------------------------------------------------------------------
#
# Frondelite-SF Specification, section 18. Sourced by flow/metal.tcl after
# metal/revision_02.tcl. The flag register, its next-state gates and the
# AND of the flag with the STATUS decode are taken from group g07, beside
# the ECC_UNCORRECTED counter, the counter clear register and the decode.
# The last read gates are taken from group g09, beside the read data
# register. The AND leaves g07 through the group's BUFx4, which drives the
# one long new wire (about 32 um) up to g09.
#
#   next    = rst_n & (event | (flag & ~clear))
#   D       = AOI22(~rst_n, ~rst_n, ~event, ~(flag & ~clear))
#   ~event  = NOR2(inc[0], inc[1])
#   read[2] = read[2] | (access & sel & flag)
#           = INV(AOI22(read[2], read[2], BUF(NOR2(~sel, ~flag)), access))
#
# Each AOI22's first pair takes one net on both pins, so the change needs no
# tie-high cell. A tie-high cell has no net in the base layout, and sign-off's
# netlist comparison would count one that gains a net as an added cell.
#
# The nets of the base netlist that the gates read (the two increments of
# the counter, the clear register's QN, the synchronized core reset in its
# active-high form, the register-port access strobe and the inverted STATUS
# decode) are found by function by scripts/eco_nets.py, which writes the
# candidates into ECO_NETS. Of each list, the net with a pin nearest to the
# spare cell is taken.

source $::env(ECO_NETS)

set ::eco_taken {}

# ============================================================================
# Procedures
# ============================================================================

# A spare cell taken by the change
proc eco_take {name} {
    metal_find_inst $name
    lappend ::eco_taken $name
    return $name
}

# The one instance whose name matches the pattern
proc eco_instance {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# The net on an output pin, made with the given name where the pin has none
proc eco_drive {inst_name pin net_name} {
    set iterm [metal_find_iterm $inst_name $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        return $net
    }
    if {[$::block findNet $net_name] ne "NULL"} {
        error "eco: a net named $net_name exists"
    }
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
    metal_connect $inst_name $pin $net
    return $net
}

# Of the candidate nets of a function, the one with a pin nearest to the
# instance
proc eco_nearest {function inst_name} {
    if {![info exists ::eco_net($function)] || [llength $::eco_net($function)] == 0} {
        error "eco: no net of the base netlist computes $function"
    }
    set box [[metal_find_inst $inst_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach name $::eco_net($function) {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name in the database"
        }
        foreach iterm [$net getITerms] {
            set pin_box [[$iterm getInst] getBBox]
            set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x) \
                              + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    puts [format "eco: %-8s from net %s, %.1f um from %s" $function [$best getName] \
        [expr {$best_distance / double($::dbu)}] $inst_name]
    return $best
}

# ============================================================================
# Flag register and next state (group g07)
# ============================================================================

set flop   [eco_take spare_g07_dff_0]
set flag_n [eco_drive $flop QN eco_uncorrected_seen_n]

# ~event from the counter's two increments
set gate [eco_take spare_g07_nor2_0]
metal_connect $gate A [eco_nearest inc0 $gate]
metal_connect $gate B [eco_nearest inc1 $gate]
set event_n [eco_drive $gate Y eco_uncorrected_event_n]

# flag
set gate [eco_take spare_g07_inv_0]
metal_connect $gate A $flag_n
set flag [eco_drive $gate Y eco_uncorrected_seen]

# ~(flag & ~clear)
set gate [eco_take spare_g07_nand2_0]
metal_connect $gate A $flag
metal_connect $gate B [eco_nearest nclear $gate]
set hold_n [eco_drive $gate Y eco_uncorrected_hold_n]

# next state, forced low in core reset
set gate  [eco_take spare_g07_aoi22_0]
set reset [eco_nearest nrst $gate]
metal_connect $gate A1 $reset
metal_connect $gate A2 $reset
metal_connect $gate B1 $event_n
metal_connect $gate B2 $hold_n
set next [eco_drive $gate Y eco_uncorrected_seen_next]
metal_connect $flop D $next

# sel & flag, driven up to g09
set gate [eco_take spare_g07_nor2_1]
metal_connect $gate A [eco_nearest nsel $gate]
metal_connect $gate B $flag_n
set status_flag [eco_drive $gate Y eco_status_uncorrected]

set gate [eco_take spare_g07_buf4_0]
metal_connect $gate A $status_flag
set status_flag_far [eco_drive $gate Y eco_status_uncorrected_far]

# ============================================================================
# Read of STATUS[2] (group g09)
# ============================================================================

set read_register [eco_instance {u_csr.read_data\\\[2\\\]*}]
set read_next     [[metal_find_iterm $read_register D] getNet]

# ~(read[2] | access & sel & flag)
set gate [eco_take spare_g09_aoi22_0]
metal_connect $gate A1 $read_next
metal_connect $gate A2 $read_next
metal_connect $gate B1 $status_flag_far
metal_connect $gate B2 [eco_nearest access $gate]
set read_n [eco_drive $gate Y eco_read_data_2_n]

set gate [eco_take spare_g09_inv_0]
metal_connect $gate A $read_n
set read_with_flag [eco_drive $gate Y eco_read_data_2]
metal_connect $read_register D $read_with_flag

# ============================================================================
# Cells taken
# ============================================================================

puts "eco: [llength $::eco_taken] spare cells taken: [join $::eco_taken {, }]"
set taken_file [open $::env(METAL_DIR)/taken.txt w]
puts $taken_file [join $::eco_taken \n]
close $taken_file
