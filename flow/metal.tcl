# ----------------------------------------------------------------------------
# metal.tcl : a metal-only change on a copy of the final database
# ----------------------------------------------------------------------------
#
# Frondelite-SF Specification, section 17. A metal-only change keeps every
# instance, with its master, position and orientation, fill and taps
# included; it reconnects pins of existing instances and routes again.
#
# The stage reads the final database, starts incremental global routing,
# sources the change scripts (METAL_CHANGE, in order), which reconnect pins
# through the procedures below, destroys the old wiring of every net that a
# change touched, routes those nets globally and in detail, and writes the
# variant's database, DEF, netlist, constraints and parasitics into
# METAL_DIR. It
# stops with an error, before writing anything, where a change added,
# removed, moved, resized or turned a cell, or where the router left a
# violation.

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)

set change_scripts $::env(METAL_CHANGE)
set metal_dir      $::env(METAL_DIR)
foreach change_script $change_scripts {
    if {![file exists $change_script]} {
        error "metal: no change script $change_script"
    }
}

read_db $flow_dir/final/$design_name.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc elapsed {start} {
    return [format "%.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Master, place, orientation and status of every instance
proc instance_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

# ============================================================================
# Procedures for change scripts
# ============================================================================

set ::metal_touched {}
set ::metal_changes {}

proc metal_find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}

proc metal_find_iterm {inst_name pin} {
    set iterm [[metal_find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: instance $inst_name has no pin $pin"
    }
    return $iterm
}

# metal_connect INST PIN NET: moves one pin onto a net, from whatever net it
# was on. dont_touch on the instance and the nets is lifted for the move and
# set again after it.
proc metal_connect {inst_name pin net} {
    set iterm [metal_find_iterm $inst_name $pin]
    set inst  [$iterm getInst]
    set old   [$iterm getNet]
    set held  [list $inst $net]
    if {$old ne "NULL"} {
        lappend held $old
    }
    set restore {}
    foreach object $held {
        if {[$object isDoNotTouch]} {
            lappend restore $object
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::metal_touched [$old getName]
    }
    $iterm connect $net
    lappend ::metal_touched [$net getName]
    foreach object $restore {
        $object setDoNotTouch 1
    }
    lappend ::metal_changes [format "%s/%s: %s -> %s" $inst_name $pin \
        [expr {$old eq "NULL" ? "(none)" : [$old getName]}] [$net getName]]
}

# metal_move_loads FROM_INST FROM_PIN TO_INST TO_PIN: every load of the net
# on FROM_INST/FROM_PIN, found by query, is moved to the net on
# TO_INST/TO_PIN, which is made if that pin has none. Returns the loads.
proc metal_move_loads {from_inst from_pin to_inst to_pin} {
    set from [metal_find_iterm $from_inst $from_pin]
    set to   [metal_find_iterm $to_inst $to_pin]
    set from_net [$from getNet]
    if {$from_net eq "NULL"} {
        error "metal: $from_inst/$from_pin drives no net"
    }
    set to_net [$to getNet]
    if {$to_net eq "NULL"} {
        set name "${to_inst}_$to_pin"
        set to_net [odb::dbNet_create $::block $name]
        $to_net setSigType SIGNAL
        set held [$to getInst]
        set was [$held isDoNotTouch]
        $held setDoNotTouch 0
        $to connect $to_net
        $held setDoNotTouch $was
    }
    set loads {}
    foreach iterm [$from_net getITerms] {
        if {$iterm ne $from && [$iterm isInputSignal]} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] == 0} {
        error "metal: the net of $from_inst/$from_pin has no load to move"
    }
    foreach load $loads {
        metal_connect [lindex $load 0] [lindex $load 1] $to_net
    }
    return $loads
}

# ============================================================================
# Change
# ============================================================================

set before [instance_states $block]
set start  [clock milliseconds]
global_route -start_incremental
foreach change_script $change_scripts {
    set changes_before [llength $::metal_changes]
    source $change_script
    if {[llength $::metal_changes] == $changes_before} {
        error "metal: $change_script changed nothing"
    }
}
foreach change $::metal_changes {
    puts "metal: reconnected $change"
}

set rerouted [lsort -unique $::metal_touched]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal: [llength $rerouted] nets rerouted: [join $rerouted {, }]"

global_route -end_incremental
detailed_route \
    -output_drc $metal_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -or_seed $route_seed \
    -verbose 1
puts "metal: rerouted in [elapsed $start]"

# ============================================================================
# Checks of the change
# ============================================================================

drt::check_drc -output_file $metal_dir/check_drc.rpt
set report [open $metal_dir/check_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "metal: $violations router violations"
if {$violations > 0} {
    error "metal: the reroute left $violations router violations, listed in $metal_dir/check_drc.rpt"
}
check_antennas -report_file $metal_dir/antennas.rpt

set after [instance_states $block]
set differ {}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend differ "$name removed"
    } elseif {[dict get $after $name] ne $state} {
        lappend differ "$name: $state -> [dict get $after $name]"
    }
}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend differ "$name added"
    }
}
if {[llength $differ]} {
    error "metal: [llength $differ] instances changed, first [lindex $differ 0]"
}
puts "metal: [dict size $after] instances kept with their masters, places and orientations"

# ============================================================================
# Results
# ============================================================================

write_db      $metal_dir/$design_name.odb
write_def     $metal_dir/$design_name.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $metal_dir/$design_name.v
write_sdc     $metal_dir/$design_name.sdc
extract_parasitics -ext_model_file $extraction_rules
write_spef    $metal_dir/$design_name.spef
foreach corner {slow fast} {
    read_spef -corner $corner $metal_dir/$design_name.spef
}
foreach corner {slow fast} {
    puts [format "metal: %-4s setup %7.1f hold %7.1f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts "metal: took [elapsed $start]"
