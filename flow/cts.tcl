# ----------------------------------------------------------------------------
# cts.tcl : clock trees, then setup and hold repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)

read_db $flow_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc report_stage {stage} {
    puts "cts: $stage"
    foreach corner {slow fast} {
        puts [format "cts: %-4s setup %7.1f hold %7.1f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_tns -digits 1
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would give SRAMs on the port's own net a macro tree of
# their own, clocked well ahead of the registers. Their clock pins are taken
# off the net here and hung on the register tree once it is built. An SRAM
# behind its clock gate stays there, and the gate is a node of the tree.
set macro_clock_terms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm $macro_clock_pin]
    if {[llength [[$iterm getNet] getBTerms]] == 0} {
        continue
    }
    lappend macro_clock_terms [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "cts: [llength $macro_clock_terms] SRAM clock pins taken off the tree"

# ============================================================================
# Tree
# ============================================================================

# Clock wires are estimated on M5, where the trunks run, and not with the
# platform's average clock resistance, which is more than twice that of M5.
set_wire_rc -clock -layer $clock_wire_layer

# The layout tool's own skew bound comes in through TREE_OPTIONS, with the
# other commands that only it knows.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}[string map [list @skew@ $clock_max_skew] $::env(TREE_OPTIONS)]

# The spare flip-flops were left free for the tree builder, which a
# dont_touch sink stops. With their clock pins now on the tree, they are
# held, so that no repair resizes them or swaps their threshold voltage
# (Frondelite-SF Specification, section 17.2).
set held_spares 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_dff_\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held_spares
    }
}
puts "cts: $held_spares spare flip-flops held after the tree"

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

# Each SRAM is hung beside the nearest register whose clock comes from the
# same port through tree buffers alone, with a buffer of its own on the net
# above that register's leaf buffer, so its latency matches the leaf's. A
# leaf behind a clock gate would stop the SRAM whenever the gate is closed,
# and an SRAM pin on a register leaf slowed its edges past the clock slew
# limit.
proc register_leaf_nets {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        lappend leaves [list $x $y $net $driver]
    }
    return $leaves
}

proc tree_root_port {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set leaves [register_leaf_nets $block]
foreach entry $macro_clock_terms {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found x y
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net driver
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance && [tree_root_port $net] eq $port} {
            set best_distance $distance
            set best_leaf $leaf
        }
    }
    if {$best_distance == inf} {
        error "cts: no ungated leaf of $port for [[$iterm getInst] getName]"
    }
    lassign $best_leaf leaf_x leaf_y net driver
    set parent [[[$driver getInst] findITerm A] getNet]
    $iterm connect $parent
    set macro [[$iterm getInst] getName]
    insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [get_pins $macro/$macro_clock_pin] \
        -location [list [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts [format "cts: %s under %s, %.1f um from its register" \
        $macro [$parent getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# ============================================================================
# Timing with the tree
# ============================================================================

# The constraints are read again so that the port budgets follow the mean
# clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage "tree built"
report_clock_skew -digits 1
report_clock_latency -digits 1

repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_stage "setup repair"

# Scan inputs keep their hold checks under the functional constraints, so
# this also repairs the shift paths from one scan cell to the next.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_stage "hold repair"
check_placement

# ============================================================================
# Results
# ============================================================================

report_design_area
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $flow_dir/4_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_dir/4_cts_hold.txt
report_cts -out_file $flow_dir/4_cts_tree.txt

write_db  $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
