# ----------------------------------------------------------------------------
# gates.tcl : clock gates placed beside the cells they drive
# ----------------------------------------------------------------------------

# clock pins that a net reaches through tree buffers, as {x y} in database units
proc gated_sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && [string match clkbuf_* [$inst getName]]} {
            set below [[$inst findITerm Y] getNet]
            if {$below ne "NULL"} {
                lappend points {*}[gated_sink_points $below]
            }
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
    }
    return $points
}

# number and centre of the clock pins that a gate drives, in database units
proc gate_sink_centre {inst} {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        return {}
    }
    set points [gated_sink_points $gated_net]
    if {[llength $points] == 0} {
        return {}
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set sinks [llength $points]
    return [list $sinks [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
}

# one line per gate: the registers and macros that it clocks, through the
# tree's buffers, and its distance to their centre and to the farthest of
# them, in um
proc write_gate_report {path} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set report [open $path w]
    puts $report [format "%-56s %6s %10s %10s" gate sinks "centre um" "farthest um"]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gated_net [[$inst findITerm GCLK] getNet]
        if {$gated_net eq "NULL"} {
            continue
        }
        set points [gated_sink_points $gated_net]
        if {[llength $points] == 0} {
            continue
        }
        lassign [gate_sink_centre $inst] sinks centre_x centre_y
        lassign [[$inst findITerm GCLK] getAvgXY] found out_x out_y
        set farthest 0.0
        foreach point $points {
            lassign $point x y
            set farthest [expr {max($farthest, abs($x - $out_x) + abs($y - $out_y))}]
        }
        puts $report [format "%-56s %6d %10.1f %10.1f" [$inst getName] [llength $points] \
            [expr {(abs($out_x - $centre_x) + abs($out_y - $centre_y)) / double($dbu)}] \
            [expr {$farthest / double($dbu)}]]
    }
    close $report
}

# Global placement pulls a clock gate toward its enable logic as hard as
# toward its registers, and one gate stood 140 um from them in layout S3.
# Each gate is moved so that its clock output sits at the centre of the
# clock pins that it drives, which keeps its gated branch short and lets
# the tree take it as a local node; legalization then finds the nearest
# free site. The enables start at registers, so the longer enable wire
# costs little.
proc move_gates_to_sinks {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set centre [gate_sink_centre $inst]
        if {$centre eq ""} {
            continue
        }
        lassign $centre sinks centre_x centre_y
        lassign [[$inst findITerm GCLK] getAvgXY] found out_x out_y
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation [expr {round($origin_x + $centre_x - $out_x)}] \
            [expr {round($origin_y + $centre_y - $out_y)}]
        incr moved
    }
    return $moved
}
