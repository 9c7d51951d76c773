# ----------------------------------------------------------------
# trunks.tcl  Clock trunk width and mean current against the DC limit
# ----------------------------------------------------------------
# openroad -exit scripts/power/trunks.tcl, with the variables of
# design.tcl, POWER_TECH_LEF and POWER_TRUNK_REPORT set. A trunk is a
# clock net whose loads are all tree buffers, inverters or clock gates.

set script_dir [file dirname [info script]]
source [file join $script_dir design.tcl]

set limit_fraction 0.5
set width_factor   2.0
set tree_cells     {^sg13g2_(buf|inv|slgcp|lgcp)_}
set listed         12

# Mean current follows the supply, so it is taken at the highest one
# the chip sees (1.32 V, the fast corner's), with every clock edge. It is
# then raised by the supply grid's load factor, although a clock's
# current does not follow the workload.
set trunk_volts    1.32
set edges_per_cycle 2.0
set load_factor    1.25

source [file join $script_dir figures.tcl]
set case [apply_case]

if {$layout_stage ne "routed"} {
    power_fail "trunks: [file tail $power_def] has no routed clock tree"
}
set dbu   [$tech getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# ================================================================
# Technology
# ================================================================
# DC limits (mA per um, mA per cut) and wire capacitance per um from
# the technology LEF
set dc_limit [dict create]
set area_cap [dict create]
set edge_cap [dict create]
set lef [open [env_file POWER_TECH_LEF]]
set layer ""
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer eq ""} {
        continue
    } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set dc_limit $layer $value
    } elseif {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set area_cap $layer $value
    } elseif {[regexp {^\s*EDGECAPACITANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set edge_cap $layer $value
    }
}
close $lef

proc wire_pf {layer length width} {
    upvar area_cap area_cap edge_cap edge_cap
    if {![dict exists $area_cap $layer]} {
        return 0.0
    }
    expr {$length * ([dict get $area_cap $layer] * $width + 2.0 * [dict get $edge_cap $layer])}
}

# ================================================================
# Trunk nets
# ================================================================
# Walked from the pad of each clock that the chip receives through the
# tree cells. A net with any other load is a leaf net and keeps the
# default rule.
set clock_ports {}
set periods [dict create]
foreach clock [all_clocks] {
    set period [get_property $clock period]
    if {[get_property $clock is_generated] || $period <= 0.0} continue
    dict set periods [get_name $clock] $period
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source] [get_name $clock] $period
    }
}

proc pad_output_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        return NULL
    }
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        foreach output [[$iterm getInst] getITerms] {
            set net [$output getNet]
            if {[$output isOutputSignal] && $net ne "NULL" && $net ne $port_net} {
                return $net
            }
        }
    }
    return NULL
}

set trunks [dict create]
set leaf_nets 0
foreach {port clock period} $clock_ports {
    set net [pad_output_net $block $port]
    if {$net eq "NULL"} {
        power_fail "trunks: clock port $port reaches no pad output"
    }
    set queue [list $net]
    while {[llength $queue]} {
        set next {}
        foreach net $queue {
            if {[dict exists $trunks [$net getName]]} continue
            set loads 0
            set trunk 1
            set outputs {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {![regexp $tree_cells [[$inst getMaster] getName]]} {
                    set trunk 0
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend outputs [$output getNet]
                    }
                }
            }
            if {$trunk && $loads > 0} {
                dict set trunks [$net getName] [list $clock $period]
                lappend next {*}$outputs
            } else {
                incr leaf_nets
            }
        }
        set queue $next
    }
}
if {![dict size $trunks]} {
    power_fail "trunks: no clock trunk nets found"
}

# ================================================================
# Routed geometry of a net
# ================================================================
# Segments run between consecutive points of a path at the path's rule
# width; a path without a rule is a taper at the layer's default width.
set opcode [dict create]
foreach variable [info vars ::odb::dbWireDecoder_*] {
    dict set opcode [set $variable] [string range $variable [string length ::odb::dbWireDecoder_] end]
}

proc net_geometry {net} {
    upvar opcode opcode
    set segments {}
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list {} {}]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set taper 1
    set last ""
    while 1 {
        set op [dict get $opcode [$decoder next]]
        switch $op {
            END_DECODE {
                break
            }
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set taper 1
                set last ""
            }
            RULE {
                set width [[$decoder getRule] getWidth]
                set taper 0
            }
            POINT - POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne "" && $point ne $last} {
                    lappend segments [list [$layer getName] {*}$last {*}$point $width $taper]
                }
                set last $point
            }
            TECH_VIA - VIA {
                set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                set cuts 0
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] eq "CUT"} {
                        incr cuts
                        set cut_layer [[$box getTechLayer] getName]
                    }
                }
                set bottom [$via getBottomLayer]
                set top    [$via getTopLayer]
                lappend vias [list $cut_layer {*}$last [$bottom getName] [$top getName] [expr {max($cuts, 1)}]]
                set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
                set width [$layer getWidth]
                set taper 1
            }
        }
    }
    list $segments $vias
}

proc pin_pf {master mterm} {
    upvar scene scene
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        return 0.0
    }
    set port [$cell find_liberty_port [$mterm getName]]
    if {$port eq "NULL" || $port eq ""} {
        return 0.0
    }
    expr {[$port capacitance $scene max] * 1e12}
}

# ================================================================
# Mean current of each segment and via
# ================================================================
# The current through an edge charges and discharges everything beyond
# it: I = edges_per_cycle * C * V * f. Wire capacitance is the LEF's,
# scaled on each net to its extracted total where there is one; pin
# capacitance is Liberty's.
set rows {}
set narrow {}
set unattached 0
set loop_edges 0
foreach name [lsort [dict keys $trunks]] {
    lassign [dict get $trunks $name] clock period
    set net [$block findNet $name]
    lassign [net_geometry $net] segments vias
    if {![llength $segments] && ![llength $vias]} {
        lappend narrow [list $name unrouted]
        continue
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
        lappend narrow [list $name "no rule"]
    }

    # Split segments wherever another point of the same layer lies on them
    set points [dict create]
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        dict set points "$layer $x0 $y0" 1
        dict set points "$layer $x1 $y1" 1
    }
    foreach via $vias {
        lassign $via -> x y bottom top
        dict set points "$bottom $x $y" 1
        dict set points "$top $x $y" 1
    }
    set pieces {}
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1 width taper
        set inner {}
        foreach key [dict keys $points "$layer *"] {
            lassign $key -> px py
            if {($px == $x0 && $py == $y0) || ($px == $x1 && $py == $y1)} continue
            if {$px >= min($x0, $x1) && $px <= max($x0, $x1) && $py >= min($y0, $y1) && $py <= max($y0, $y1)
                && ($x1 - $x0) * ($py - $y0) == ($y1 - $y0) * ($px - $x0)} {
                lappend inner [list [expr {abs($px - $x0) + abs($py - $y0)}] $px $py]
            }
        }
        set from [list $x0 $y0]
        foreach stop [lsort -integer -index 0 $inner] {
            lappend pieces [list $layer {*}$from {*}[lrange $stop 1 2] $width $taper]
            set from [lrange $stop 1 2]
        }
        lappend pieces [list $layer {*}$from $x1 $y1 $width $taper]
    }

    # Edges of the routed graph
    set edges {}
    set adjacent [dict create]
    set wire_total 0.0
    foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1 width taper
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        set pf [wire_pf $layer $length [expr {$width / double($dbu)}]]
        set wire_total [expr {$wire_total + $pf}]
        set id [llength $edges]
        lappend edges [list wire $layer "$layer $x0 $y0" "$layer $x1 $y1" $width $taper $pf $x0 $y0 $x1 $y1]
        dict lappend adjacent "$layer $x0 $y0" $id
        dict lappend adjacent "$layer $x1 $y1" $id
    }
    foreach via $vias {
        lassign $via cut_layer x y bottom top cuts
        set id [llength $edges]
        lappend edges [list via $cut_layer "$bottom $x $y" "$top $x $y" $cuts 0 0.0 $x $y $x $y]
        dict lappend adjacent "$bottom $x $y" $id
        dict lappend adjacent "$top $x $y" $id
    }
    set nodes [dict keys $adjacent]

    # Extracted wire capacitance sets the scale of the LEF estimate
    set scale 1.0
    if {$power_spef ne "" && $wire_total > 0.0} {
        set extracted [expr {[[get_nets $name] wire_capacitance $scene max] * 1e12}]
        if {$extracted > 0.0} {
            set scale [expr {$extracted / $wire_total}]
        }
    }

    # Pins sit on the nearest node inside their box
    set pin_pf [dict create]
    set root ""
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set best ""
        set best_gap 0
        foreach node $nodes {
            lassign $node -> px py
            set gap [expr {max([$box xMin] - $px, 0, $px - [$box xMax]) + max([$box yMin] - $py, 0, $py - [$box yMax])}]
            if {$best eq "" || $gap < $best_gap} {
                set best $node
                set best_gap $gap
            }
        }
        if {$best eq "" || $best_gap > $dbu} {
            incr unattached
            continue
        }
        if {[$iterm isOutputSignal]} {
            set root $best
        } else {
            set pf [pin_pf [[$iterm getInst] getMaster] [$iterm getMTerm]]
            dict incr pin_pf $best 0
            dict set pin_pf $best [expr {[dict get $pin_pf $best] + $pf}]
        }
    }
    if {$root eq ""} {
        power_fail "trunks: no driver on the routing of $name"
    }

    # Tree from the driver, then the capacitance beyond each node
    set parent_edge [dict create $root -1]
    set order [list $root]
    for {set i 0} {$i < [llength $order]} {incr i} {
        set node [lindex $order $i]
        foreach id [dict get $adjacent $node] {
            lassign [lindex $edges $id] -> -> a b
            set other [expr {$a eq $node ? $b : $a}]
            if {[dict exists $parent_edge $other]} continue
            dict set parent_edge $other $id
            lappend order $other
        }
    }
    set beyond [dict create]
    foreach node $order {
        dict set beyond $node [expr {[dict exists $pin_pf $node] ? [dict get $pin_pf $node] : 0.0}]
    }
    foreach node [lreverse $order] {
        set id [dict get $parent_edge $node]
        if {$id < 0} continue
        lassign [lindex $edges $id] -> -> a b -> -> pf
        set upper [expr {$a eq $node ? $b : $a}]
        set total [expr {[dict get $beyond $node] + $pf * $scale}]
        dict set beyond $upper [expr {[dict get $beyond $upper] + $total}]
    }

    set frequency [expr {1.0 / ($period * 1e-9)}]
    foreach id [lsort -integer [dict values $parent_edge]] {
        if {$id < 0} continue
        set tree_edge($id) 1
    }
    for {set id 0} {$id < [llength $edges]} {incr id} {
        lassign [lindex $edges $id] kind layer a b size taper pf x0 y0 x1 y1
        if {![dict exists $beyond $a] || ![dict exists $beyond $b]} continue
        if {[info exists tree_edge($id)]} {
            set child [expr {[dict get $parent_edge $b] == $id ? $b : $a}]
            set charge [expr {[dict get $beyond $child] + $pf * $scale}]
        } else {
            incr loop_edges
            set charge [expr {max([dict get $beyond $a], [dict get $beyond $b]) + $pf * $scale}]
        }
        set ma [expr {$load_factor * $edges_per_cycle * $charge * 1e-12 * $trunk_volts * $frequency * 1000.0}]
        if {$kind eq "wire"} {
            set width_um [expr {$size / double($dbu)}]
            set limit [expr {$limit_fraction * [dict get $dc_limit $layer] * $width_um}]
            set size [format %.3f $width_um]
        } else {
            set limit [expr {$limit_fraction * [dict get $dc_limit $layer] * $size}]
        }
        lappend rows [list [expr {$ma / $limit}] $name $clock $kind $layer $taper $size $ma $limit \
            [format %.3f [expr {$x0 / double($dbu)}]] [format %.3f [expr {$y0 / double($dbu)}]] \
            [format %.3f [expr {$x1 / double($dbu)}]] [format %.3f [expr {$y1 / double($dbu)}]]]
    }
    array unset tree_edge
}

# ================================================================
# Width
# ================================================================
# Every segment that is not a taper at a pin must be at least
# width_factor times its layer's default width.
set thin 0
foreach row $rows {
    lassign $row ratio name clock kind layer taper size
    if {$kind ne "wire" || $taper} continue
    set default [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    if {$size < $width_factor * $default - 0.0005} {
        incr thin
        lappend narrow [list $name "$layer at $size um"]
    }
}

# ================================================================
# Each trunk net
# ================================================================
# Its current is that of the item nearest the driver, the highest on the
# net; its width is that of its widest segment that is not a taper.
set nets [dict create]
foreach row $rows {
    lassign $row ratio name clock kind layer taper size ma
    if {![dict exists $nets $name]} {
        dict set nets $name [list $clock 0.0 0.0 "" 0.0]
    }
    lassign [dict get $nets $name] -> net_ma net_ratio worst_layer width
    if {$ma > $net_ma} {
        set net_ma $ma
    }
    if {$ratio > $net_ratio} {
        set net_ratio $ratio
        set worst_layer $layer
    }
    if {$kind eq "wire" && !$taper} {
        set width [expr {max($width, $size)}]
    }
    dict set nets $name [list $clock $net_ma $net_ratio $worst_layer $width]
}

# ================================================================
# Report
# ================================================================
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
set by_clock [dict create]
foreach row $rows {
    lassign $row ratio name clock kind layer taper size ma
    if {$ratio > 1.0} {
        incr over
    }
    if {![dict exists $by_clock $clock]} {
        dict set by_clock $clock [list 0 0.0 0.0]
    }
    lassign [dict get $by_clock $clock] count worst_ma worst_ratio
    dict set by_clock $clock [list [expr {$count + 1}] [expr {max($worst_ma, $ma)}] [expr {max($worst_ratio, $ratio)}]]
}
set fraction_pct [expr {100.0 * $limit_fraction}]
set report [open $::env(POWER_TRUNK_REPORT) w]
puts $report "srm_chip clock trunk width and mean current"
puts $report ""
puts $report [format "%-20s %s" layout "[file tail $power_def] ($layout_stage)"]
puts $report [format "%-20s %s" capacitance "LEF per um, scaled to $parasitics; Liberty pin capacitance"]
puts $report [format "%-20s %.0f edges a cycle at %.2f V, every clock gate open, times %.2f" current \
    $edges_per_cycle $trunk_volts $load_factor]
puts $report [format "%-20s %s" peak "clock nets switch at every edge in any workload, so the figures do not"]
puts $report [format "%-20s %s" "" "follow the peak. The factor of $load_factor is the supply grid's, kept as margin."]
puts $report [format "%-20s %s" glitches "none on a clock net"]
puts $report [format "%-20s %.0f %% of the technology LEF's DCCURRENTDENSITY" limit $fraction_pct]
if {$case ne ""} {
    puts $report [format "%-20s %s" case $case]
}
puts $report ""
puts $report [format "%d trunk nets and %d leaf nets on the clocks; %d branches of the routing outside its tree." \
    [dict size $trunks] $leaf_nets $loop_edges]
puts $report ""
puts $report "Worst item on each clock:"
puts $report ""
puts $report [format "  %-10s %8s %8s %10s %9s" clock period_ns items current_ma of_lef_%]
dict for {clock values} $by_clock {
    lassign $values count worst_ma worst_ratio
    set period [dict get $periods $clock]
    puts $report [format "  %-10s %8.3f %8d %10.4f %9.1f" $clock $period $count $worst_ma [expr {$worst_ratio * $fraction_pct}]]
}
puts $report ""
puts $report "Highest items, as a share of the LEF limit (size is width in um or cuts):"
puts $report ""
puts $report [format "  %8s  %-10s %-5s %-9s %8s %10s  %-20s %s" of_lef_% clock kind layer size current_ma net location_um]
foreach row [lrange $rows 0 [expr {$listed - 1}]] {
    lassign $row ratio name clock kind layer taper size ma limit x0 y0 x1 y1
    set place [expr {$kind eq "via" ? "($x0, $y0)" : "($x0, $y0) to ($x1, $y1)"}]
    if {$taper && $kind eq "wire"} {
        append place ", taper"
    }
    puts $report [format "  %8.1f  %-10s %-5s %-9s %8s %10.4f  %-20s %s" [expr {$ratio * $fraction_pct}] $clock $kind \
        $layer $size $ma $name $place]
}
puts $report ""
puts $report "Every trunk net, by clock and current. The current is the mean absolute current at the"
puts $report "driver, the width that of the net's widest segment, and the share that of its worst item."
puts $report ""
puts $report [format "  %-10s %-28s %10s %9s %9s  %s" clock net current_ma width_um of_lef_% worst_layer]
foreach {name values} [lsort -stride 2 -index {1 1} -real -decreasing $nets] {
    lappend by_clock_rows([lindex $values 0]) $name $values
}
foreach clock [dict keys $periods] {
    if {![info exists by_clock_rows($clock)]} continue
    foreach {name values} $by_clock_rows($clock) {
        lassign $values -> net_ma net_ratio worst_layer width
        puts $report [format "  %-10s %-28s %10.4f %9.3f %9.1f  %s" $clock $name $net_ma $width \
            [expr {$net_ratio * $fraction_pct}] $worst_layer]
    }
}
if {[llength $narrow]} {
    puts $report ""
    puts $report "Trunk nets not at $width_factor times the default width:"
    puts $report ""
    foreach item [lrange $narrow 0 [expr {$listed - 1}]] {
        puts $report "  [lindex $item 0]: [lindex $item 1]"
    }
}
puts $report ""

set problems {}
if {$over > 0} {
    lappend problems "$over items over $fraction_pct % of the LEF limit"
}
if {[llength $narrow]} {
    lappend problems "[llength $narrow] narrow or unrouted trunk nets"
}
if {$unattached > 0} {
    lappend problems "$unattached pins off their routing"
}
if {[llength $problems]} {
    set line "FAIL trunks [join $problems {, }]"
} else {
    set line "PASS trunks [dict size $trunks] nets, [llength $rows] items within $fraction_pct % of the LEF limit"
}
puts $report $line
close $report
puts $line
exit [string match FAIL* $line]
