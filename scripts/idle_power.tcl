# ----------------------------------------------------------------------------
# idle_power.tcl : TT power of an activity window by cell class
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "idle-power: FAIL $message"
    exit 1
}

# ============================================================================
# Design and parasitics
# ============================================================================

foreach library $::env(IDLE_LIBS) {
    read_liberty $library
}
read_verilog $::env(IDLE_NETLIST)
link_design frondelite_sf

read_spef $::env(IDLE_SPEF)

# Drivers without loads (spare cells, unused inputs) have no parasitics, and
# any other driver without them means that the extraction is not this
# layout's.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $unannotated -> drivers_without]} {
    fail "no parasitic annotation report for $::env(IDLE_SPEF)"
}
set loaded_without 0
foreach line [split $unannotated "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "*:" $name]} {
        continue
    }
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        continue
    }
    if {$net in {"" NULL}} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr loaded_without
        if {$loaded_without <= 5} {
            puts "idle-power: $name drives loads without parasitics"
        }
    }
}
if {$loaded_without > 0} {
    fail "$loaded_without loaded drivers have no parasitics in $::env(IDLE_SPEF)"
}

# ============================================================================
# Ports
# ============================================================================

# Each port takes the driver and load of the first pattern that matches it.
set port_rules {}
set handle [open $::env(IDLE_PORTS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> pattern driver load_ff]} {
        lappend port_rules [list $pattern $driver $load_ff]
    }
}
close $handle

set_cmd_units -time ns -capacitance pF
foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach rule $port_rules {
        lassign $rule pattern driver load_ff
        if {[string match $pattern $name]} {
            if {[get_property $port direction] eq "input"} {
                set_driving_cell -lib_cell $driver -pin Y $port
            } else {
                set_load [expr {$load_ff / 1000.0}] $port
            }
            break
        }
    }
}

# ============================================================================
# Activity
# ============================================================================

# One line per net: transitions per second, duty and the net's name
set activity [dict create]
set handle [open $::env(IDLE_ACTIVITY)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+) (\S+) (.+)$} $line -> density duty name]} {
        dict set activity $name [list $density $duty]
    }
}
close $handle

set nets_found 0
set nets_missing 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} {
        incr nets_missing
        if {$nets_missing <= 5} {
            puts "idle-power: net $name has no activity"
        }
        continue
    }
    incr nets_found
    lassign [dict get $activity $name] density duty
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $density $duty
    }
}
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        sta::set_power_input_port_activity $port $density $duty
    }
}
puts "idle-power: activity for $nets_found nets, none for $nets_missing"

# ============================================================================
# Cell classes
# ============================================================================

proc clock_pins {cell} {
    set pins {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port is_clock]} {
            lappend pins [get_property $port name]
        }
    }
    return $pins
}

proc cell_class {cell} {
    if {[get_property $cell is_memory]} {
        return macros
    }
    set register_clock 0
    set clock 0
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port is_register_clock]} {
            set register_clock 1
        } elseif {[get_property $port is_clock]} {
            set clock 1
        }
    }
    if {$register_clock} {
        return registers
    }
    if {$clock} {
        return clock_gates
    }
    return other
}

# The clock tree is every buffer and inverter reached from a clock port
# through buffers, inverters and the clock gates' outputs.
set tree_cells [dict create]
set clock_nets [get_nets {core_clk reg_clk}]
set seen_nets [dict create]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    set net [lindex $clock_nets $index]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set cell [get_lib_cells -of_objects $inst]
        set grows [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        if {$grows} {
            dict set tree_cells [get_full_name $inst] 1
        } elseif {[cell_class $cell] ne "clock_gates"} {
            continue
        }
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && ![dict exists $seen_nets [get_full_name $next]]} {
                dict set seen_nets [get_full_name $next] 1
                lappend clock_nets $next
            }
        }
    }
}

# ============================================================================
# Clock pin annotation
# ============================================================================

set classes [dict create]
set counts [dict create clock_tree 0 registers 0 clock_gates 0 other 0 macros 0]
set clock_pins_checked 0
set clock_pins_missing 0
foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq ""} {
        continue
    }
    set name [get_full_name $inst]
    if {[dict exists $tree_cells $name]} {
        set class clock_tree
    } else {
        set class [cell_class $cell]
    }
    dict set classes $name $class
    dict incr counts $class
    if {$class ni {registers clock_gates macros}} {
        continue
    }
    if {$class eq "macros"} {
        dict incr counts "macro [get_property $cell name]"
    }
    foreach port [clock_pins $cell] {
        set pin [get_pins -quiet "[get_full_name $inst]/$port"]
        if {$pin eq ""} {
            continue
        }
        incr clock_pins_checked
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr clock_pins_missing
            if {$clock_pins_missing <= 5} {
                puts "idle-power: clock pin [get_full_name $pin] has no activity from the file"
            }
        }
    }
}
if {$clock_pins_checked == 0} {
    fail "no clock pins of registers, clock gates or macros in $::env(IDLE_NETLIST)"
}
if {$clock_pins_missing > 0} {
    fail "$clock_pins_missing of $clock_pins_checked clock pins of registers, clock gates and macros are not annotated"
}
if {$nets_missing > 0} {
    fail "$nets_missing nets have no activity in $::env(IDLE_ACTIVITY)"
}

# ============================================================================
# Power
# ============================================================================

set sums [dict create]
foreach class {clock_tree registers clock_gates other macros} {
    dict set sums $class {0.0 0.0 0.0}
}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {![dict exists $classes $name]} {
        continue
    }
    set class [dict get $classes $name]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    lassign [dict get $sums $class] sum_internal sum_switching sum_leakage
    dict set sums $class [list [expr {$sum_internal + $internal}] \
                              [expr {$sum_switching + $switching}] \
                              [expr {$sum_leakage + $leakage}]]
}

set handle [open $::env(IDLE_RESULT) w]
puts $handle "clock_pins $clock_pins_checked"
puts $handle "clock_nets [llength $clock_nets]"
dict for {key count} $counts {
    puts $handle "count [string map {{ } _} $key] $count"
}
dict for {class sum} $sums {
    lassign $sum internal switching leakage
    puts $handle [format "power %s %.6e %.6e %.6e" $class $internal $switching $leakage]
}
close $handle
puts "idle-power: power of [dict size $classes] cells written"
