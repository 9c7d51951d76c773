# ----------------------------------------------------------------
# grid.tcl  Supply grid voltages and currents at 1.25 x peak
# ----------------------------------------------------------------
# openroad -exit scripts/power/grid.tcl, with the variables of
# design.tcl, POWER_TECH_LEF and POWER_GRID_DIR set. ir.tcl and em.tcl
# judge what it writes.

set script_dir [file dirname [info script]]
source [file join $script_dir design.tcl]
source [file join $script_dir activity.tcl]

set load_factor    1.25
set limit_fraction 0.5
set bucket_um      20.0

set out_dir $::env(POWER_GRID_DIR)
file mkdir $out_dir
set dbu [$tech getDbUnitsPerMicron]

# ================================================================
# Candidate grid
# ================================================================
# POWER_PDN_TCL can name a grid script to try in place of the layout's
# own grid: the supply wiring is removed and built again from the
# script, with POWER_PDN_POST_TCL sourced after it where set.
set grid_source "the layout's"
set candidate [env_optional POWER_PDN_TCL]
if {$candidate ne ""} {
    foreach name $core_nets {
        foreach wire [[$block findNet $name] getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
    source $candidate
    pdngen
    set post [env_optional POWER_PDN_POST_TCL]
    if {$post ne ""} {
        source $post
    }
    set grid_source "candidate [file tail $candidate] [file tail $post]"
}

# ================================================================
# DC current limits from the technology LEF
# ================================================================
# mA per um of width on routing layers, mA per cut on cut layers
set dc_limit [dict create]
set lef [open [env_file POWER_TECH_LEF]]
set layer ""
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set dc_limit $layer $value
    }
}
close $lef

# ================================================================
# Kit resistances for the grid
# ================================================================
# The platform's wire RC served the parasitic estimate above. The grid
# is solved with the technology LEF's sheet and via resistances, which
# set_layer_rc takes per unit length of the layer's default width.
set resistance_unit [sta::unit_scale resistance]
set distance_unit   [sta::unit_scale distance]
foreach layer [$tech getLayers] {
    set ohms [$layer getResistance]
    switch [$layer getType] {
        ROUTING {
            set width_m [expr {[$layer getWidth] / double($dbu) * 1e-6}]
            set_layer_rc -layer [$layer getName] \
                -resistance [expr {$ohms / $width_m * $distance_unit / $resistance_unit}]
        }
        CUT {
            if {$ohms > 0.0} {
                set_layer_rc -via [$layer getName] -resistance [expr {$ohms / $resistance_unit}]
            }
        }
    }
}

# ================================================================
# Instance loads
# ================================================================
# The pads draw from the I/O supply and are left out. Every other cell
# is loaded with load_factor times its own power. The solver adds a
# set power to the one that it finds itself, so each instance is given
# the difference.
set scene [sta::cmd_scene]
set core_power 0.0
set pad_power  0.0
set loads {}
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {![string is double -strict $power] || $power != $power} {
        power_fail "no power for [$db_inst getName]"
    }
    if {[string match PAD* [[$db_inst getMaster] getType]]} {
        set pad_power [expr {$pad_power + $power}]
        set target 0.0
    } else {
        set core_power [expr {$core_power + $power}]
        set target $power
    }
    lappend loads [$db_inst getName] [expr {$load_factor * $target - $power}]
}
if {$core_power <= 0.0} {
    power_fail "core power is $core_power W"
}
foreach {name delta} $loads {
    set_pdnsim_inst_power -inst $name -power $delta
}

# ================================================================
# Sources
# ================================================================
# One source on the bond pad of each core supply pad
set supply_pads [dict create VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss]
set die [$block getDieArea]
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "COVER"} {
        lappend bond_pads $inst
    }
}

proc touches {a b} {
    expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax]
          && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

proc die_side {die box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [dict create \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -real $gaps] 0
}

set source_rows {}
foreach net $core_nets {
    set volts [expr {[[$block findNet $net] getSigType] eq "GROUND" ? 0.0 : $supply_volts}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    set vsrc [open [file join $out_dir $net.vsrc] w]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [dict get $supply_pads $net]} continue
        set pad_box [$inst getBBox]
        set bond ""
        foreach candidate $bond_pads {
            if {[touches [$candidate getBBox] $pad_box]} {
                set bond $candidate
                break
            }
        }
        if {$bond eq ""} {
            power_fail "supply pad [$inst getName] has no bond pad"
        }
        set box [$bond getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {0.8 * ([$box xMax] - [$box xMin]) / $dbu}]
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        lappend source_rows [list $net [$inst getName] [die_side $die $pad_box] $x $y]
        incr count
    }
    close $vsrc
    if {$count == 0} {
        power_fail "no supply pad of $net"
    }
}

# ================================================================
# Solution
# ================================================================
foreach net $core_nets {
    analyze_power_grid -net $net -vsrc [file join $out_dir $net.vsrc] \
        -enable_em -em_outfile [file join $out_dir $net.em.csv] \
        -voltage_file [file join $out_dir $net.voltage.csv] \
        -error_file [file join $out_dir $net.errors.rpt]
}

# ================================================================
# Supply shapes
# ================================================================
# Wires and via metal of the grid, the pins of pads, SRAMs and cells,
# and the bond pads, each held in buckets of bucket_um for the search
# below. Cell pins are the library's own metal.
proc place_point {orient ox oy x y} {
    switch $orient {
        R0    { list [expr {$ox + $x}] [expr {$oy + $y}] }
        R90   { list [expr {$ox - $y}] [expr {$oy + $x}] }
        R180  { list [expr {$ox - $x}] [expr {$oy - $y}] }
        R270  { list [expr {$ox + $y}] [expr {$oy - $x}] }
        MY    { list [expr {$ox - $x}] [expr {$oy + $y}] }
        MX    { list [expr {$ox + $x}] [expr {$oy - $y}] }
        MXR90 { list [expr {$ox + $y}] [expr {$oy + $x}] }
        MYR90 { list [expr {$ox - $y}] [expr {$oy - $x}] }
    }
}

set bucket [expr {int($bucket_um * $dbu)}]

proc add_shape {layer x0 y0 x1 y1 class} {
    upvar shapes shapes shape_index shape_index bucket bucket
    set id [llength $shapes]
    lappend shapes [list $layer $x0 $y0 $x1 $y1 $class]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            dict lappend shape_index "$layer $bx $by" $id
        }
    }
}

proc add_via {bottom top cx cy cuts x0 y0 x1 y1} {
    upvar vias vias via_index via_index bucket bucket
    set id [llength $vias]
    lappend vias [list $bottom $top $cx $cy $cuts $x0 $y0 $x1 $y1]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            dict lappend via_index "$bottom $bx $by" $id
        }
    }
}

# Via definitions: bottom, top and cut layers, cut count, cut area and
# metal boxes about the origin
set via_kinds [dict create]
proc via_kind {box} {
    upvar via_kinds via_kinds
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    set name [$via getName]
    if {![dict exists $via_kinds $name]} {
        set cuts 0
        set cut_layer ""
        set metal {}
        lassign {1e12 1e12 -1e12 -1e12} cx0 cy0 cx1 cy1
        foreach part [$via getBoxes] {
            set layer [$part getTechLayer]
            if {[$layer getType] eq "CUT"} {
                incr cuts
                set cut_layer [$layer getName]
                set cx0 [expr {min($cx0, [$part xMin])}]
                set cy0 [expr {min($cy0, [$part yMin])}]
                set cx1 [expr {max($cx1, [$part xMax])}]
                set cy1 [expr {max($cy1, [$part yMax])}]
            } else {
                lappend metal [list [$layer getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
            }
        }
        dict set via_kinds $name [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
            $cut_layer $cuts [list $cx0 $cy0 $cx1 $cy1] $metal]
    }
    dict get $via_kinds $name
}

proc collect_shapes {net} {
    upvar shapes shapes shape_index shape_index vias vias via_index via_index \
          via_kinds via_kinds bucket bucket via_cut_layer via_cut_layer
    set shapes {}
    set shape_index [dict create]
    set vias {}
    set via_index [dict create]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                lassign [via_kind $box] bottom top cut_layer cuts cut_box metal
                lassign [$box getViaXY] x y
                dict set via_cut_layer $bottom $cut_layer
                foreach part $metal {
                    lassign $part layer x0 y0 x1 y1
                    add_shape $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] grid
                }
                lassign $cut_box x0 y0 x1 y1
                add_via $bottom $top $x $y $cuts [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
            } else {
                add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] grid
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getType] {
            CORE*   { set class cell }
            BLOCK*  { set class macro }
            PAD*    { set class io }
            COVER*  { set class bond }
            default { set class other }
        }
        lassign [$inst getOrigin] ox oy
        set orient [$inst getOrient]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lassign [place_point $orient $ox $oy [$geometry xMin] [$geometry yMin]] ax ay
                lassign [place_point $orient $ox $oy [$geometry xMax] [$geometry yMax]] bx by
                add_shape [$layer getName] [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
                    [expr {max($ax, $bx)}] [expr {max($ay, $by)}] $class
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                add_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] bond
            }
        }
    }
}

# ================================================================
# Currents by segment and via
# ================================================================
# The solver joins nearby nodes, so a connection can cross from one
# shape to the next. Its width is that of the widest shape that holds
# both ends, or else the narrower of the widest shapes at each end.
# A via's current is the sum over its connections, shared by its cuts;
# a connection belongs to the nearest via of its two layers within 10 um.
set class_rank [dict create grid 0 io 1 macro 2 bond 3 cell 4 other 5]
set tolerance 2
set via_reach [expr {10 * $dbu}]

proc shapes_at {layer x y} {
    upvar shapes shapes shape_index shape_index bucket bucket tolerance tolerance
    set found {}
    set key "$layer [expr {$x / $bucket}] [expr {$y / $bucket}]"
    if {![dict exists $shape_index $key]} {
        return {}
    }
    foreach id [dict get $shape_index $key] {
        lassign [lindex $shapes $id] -> x0 y0 x1 y1
        if {$x >= $x0 - $tolerance && $x <= $x1 + $tolerance
            && $y >= $y0 - $tolerance && $y <= $y1 + $tolerance} {
            lappend found $id
        }
    }
    return $found
}

proc widest {ids horizontal} {
    upvar shapes shapes class_rank class_rank
    set best ""
    foreach id $ids {
        lassign [lindex $shapes $id] -> x0 y0 x1 y1 class
        set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
        set rank [dict get $class_rank $class]
        if {$best eq "" || $width > [lindex $best 0]
            || ($width == [lindex $best 0] && $rank < [lindex $best 2])} {
            set best [list $width $class $rank]
        }
    }
    return $best
}

set figures [open [file join $out_dir grid.figures] w]
foreach net $core_nets {
    set net_object [$block findNet $net]
    set via_cut_layer [dict create]
    collect_shapes $net_object

    set table [open [file join $out_dir $net.segments.tsv] w]
    puts $table [join {net layer kind class x0_um y0_um x1_um y1_um size current_ma limit_ma ratio} "\t"]
    set via_current [dict create]
    set via_rows    [dict create]
    set unmapped 0
    set unmapped_ma 0.0

    set em [open [file join $out_dir $net.em.csv]]
    gets $em
    while {[gets $em line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        set ma [expr {abs($amps) * 1000.0}]
        set px0 [expr {round($x0 * $dbu)}]
        set py0 [expr {round($y0 * $dbu)}]
        set px1 [expr {round($x1 * $dbu)}]
        set py1 [expr {round($y1 * $dbu)}]

        if {$layer0 ne $layer1} {
            set level0 [[$tech findLayer $layer0] getRoutingLevel]
            set level1 [[$tech findLayer $layer1] getRoutingLevel]
            set bottom [expr {$level0 < $level1 ? $layer0 : $layer1}]
            set mx [expr {($px0 + $px1) / 2}]
            set my [expr {($py0 + $py1) / 2}]
            set match ""
            set best_distance 0
            set candidates {}
            foreach {px py} [list $px0 $py0 $px1 $py1] {
                for {set bx [expr {$px / $bucket - 1}]} {$bx <= $px / $bucket + 1} {incr bx} {
                    for {set by [expr {$py / $bucket - 1}]} {$by <= $py / $bucket + 1} {incr by} {
                        if {[dict exists $via_index "$bottom $bx $by"]} {
                            lappend candidates {*}[dict get $via_index "$bottom $bx $by"]
                        }
                    }
                }
            }
            foreach id [lsort -unique -integer $candidates] {
                lassign [lindex $vias $id] -> -> cx cy -> vx0 vy0 vx1 vy1
                set gap {}
                foreach {px py} [list $px0 $py0 $px1 $py1] {
                    lappend gap [expr {max($vx0 - $px, 0, $px - $vx1) + max($vy0 - $py, 0, $py - $vy1)}]
                }
                set distance [expr {min([lindex $gap 0], [lindex $gap 1]) * 4 + abs($cx - $mx) + abs($cy - $my)}]
                if {[tcl::mathfunc::min {*}$gap] <= $via_reach && ($match eq "" || $distance < $best_distance)} {
                    set match $id
                    set best_distance $distance
                }
            }
            if {$match eq ""} {
                incr unmapped
                set unmapped_ma [expr {max($unmapped_ma, $ma)}]
                puts $table [join [list $net $bottom via unmapped $x0 $y0 $x1 $y1 0 [format %.6f $ma] 0 0] "\t"]
                continue
            }
            dict incr via_rows $match
            if {[dict exists $via_current $match]} {
                dict set via_current $match [expr {[dict get $via_current $match] + $ma}]
            } else {
                dict set via_current $match $ma
            }
            continue
        }

        set horizontal [expr {abs($px1 - $px0) >= abs($py1 - $py0)}]
        set at0 [shapes_at $layer0 $px0 $py0]
        set at1 [shapes_at $layer0 $px1 $py1]
        set both {}
        foreach id $at0 {
            if {$id in $at1} {
                lappend both $id
            }
        }
        if {[llength $both]} {
            lassign [widest $both $horizontal] width class
        } elseif {[llength $at0] && [llength $at1]} {
            set end0 [widest $at0 $horizontal]
            set end1 [widest $at1 $horizontal]
            lassign [expr {[lindex $end0 0] <= [lindex $end1 0] ? $end0 : $end1}] width class
        } else {
            incr unmapped
            set unmapped_ma [expr {max($unmapped_ma, $ma)}]
            puts $table [join [list $net $layer0 wire unmapped $x0 $y0 $x1 $y1 0 [format %.6f $ma] 0 0] "\t"]
            continue
        }
        set width_um [expr {double($width) / $dbu}]
        set limit [expr {$limit_fraction * [dict get $dc_limit $layer0] * $width_um}]
        puts $table [join [list $net $layer0 wire $class $x0 $y0 $x1 $y1 [format %.3f $width_um] \
            [format %.6f $ma] [format %.4f $limit] [format %.5f [expr {$ma / $limit}]]] "\t"]
    }
    close $em

    dict for {id ma} $via_current {
        lassign [lindex $vias $id] bottom top cx cy cuts
        set cut_layer [dict get $via_cut_layer $bottom]
        set per_cut [expr {$ma / $cuts}]
        set limit [expr {$limit_fraction * [dict get $dc_limit $cut_layer]}]
        set x [format %.3f [expr {double($cx) / $dbu}]]
        set y [format %.3f [expr {double($cy) / $dbu}]]
        puts $table [join [list $net $cut_layer via grid $x $y $x $y $cuts \
            [format %.6f $per_cut] [format %.4f $limit] [format %.5f [expr {$per_cut / $limit}]]] "\t"]
    }
    close $table
    puts $figures "unmapped_$net $unmapped"
}

# ================================================================
# Analysis record
# ================================================================
puts $figures "layout [file tail $power_def]"
puts $figures "grid $grid_source"
puts $figures "stage $layout_stage"
puts $figures "parasitics $parasitics"
puts $figures "activity $activity_source"
puts $figures "supply_v $supply_volts"
puts $figures "load_factor $load_factor"
puts $figures "limit_fraction $limit_fraction"
puts $figures "core_mw [format %.3f [expr {$core_power * 1000.0}]]"
puts $figures "pad_mw [format %.3f [expr {$pad_power * 1000.0}]]"
puts $figures "load_mw [format %.3f [expr {$load_factor * $core_power * 1000.0}]]"
foreach row $source_rows {
    lassign $row net pad side x y
    puts $figures "source $net $pad $side [format %.1f $x] [format %.1f $y]"
}
foreach net $core_nets {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
            puts $figures [format "ring %s %s %.3f %.3f %.3f %.3f" $net [[$box getTechLayer] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}
close $figures
puts "grid: [format %.2f [expr {$core_power * 1000.0}]] mW core power, loaded at $load_factor times"
