# ----------------------------------------------------------------
# em.tcl  Supply current density against the LEF's DC limit
# ----------------------------------------------------------------
# openroad -exit scripts/power/em.tcl, with POWER_GRID_DIR (written by
# grid.tcl) and POWER_EM_REPORT set.

source [file join [file dirname [info script]] figures.tcl]

set limit_fraction 0.5
set current_scale  1.0
set listed         12
set per_layer      3
set case [apply_case]

set grid_dir $::env(POWER_GRID_DIR)
set figures  [read_figures $grid_dir]

# The grid analysis wrote its limits at its own fraction
set scale [expr {$limit_fraction / [dict get $figures limit_fraction]}]

# Core ring sides, and the box outside which the pad connections run
set rings [dict get $figures rings]
if {![llength $rings]} {
    power_fail "grid analysis record lacks the core ring (make the grid again)"
}
lassign {1e9 1e9 -1e9 -1e9} ring_x0 ring_y0 ring_x1 ring_y1
foreach ring $rings {
    lassign $ring -> -> x0 y0 x1 y1
    set ring_x0 [expr {min($ring_x0, $x0)}]
    set ring_y0 [expr {min($ring_y0, $y0)}]
    set ring_x1 [expr {max($ring_x1, $x1)}]
    set ring_y1 [expr {max($ring_y1, $y1)}]
}

proc inside {x y x0 y0 x1 y1} {
    expr {$x >= $x0 - 0.01 && $x <= $x1 + 0.01 && $y >= $y0 - 0.01 && $y <= $y1 + 0.01}
}

# Pad and bond pad pins, and grid metal outside the ring, belong to the
# connection of a supply pad of their net where they lie in front of it,
# else to the pad ring. TopMetal metal inside the ring is a ring side or
# a strap.
set pad_half_width 41.0

proc item_place {net layer kind class x0 y0 x1 y1} {
    upvar rings rings ring_x0 ring_x0 ring_y0 ring_y0 ring_x1 ring_x1 ring_y1 ring_y1 \
          figures figures pad_half_width pad_half_width
    set outside [expr {![inside $x0 $y0 $ring_x0 $ring_y0 $ring_x1 $ring_y1]
                       || ![inside $x1 $y1 $ring_x0 $ring_y0 $ring_x1 $ring_y1]}]
    if {$class in {io bond} || $outside} {
        set mx [expr {($x0 + $x1) / 2.0}]
        set my [expr {($y0 + $y1) / 2.0}]
        foreach source [dict get $figures sources] {
            lassign $source source_net pad side px py
            if {$source_net ne $net} continue
            switch $side {
                north { set front [expr {$my > $ring_y1 && abs($mx - $px) <= $pad_half_width}] }
                south { set front [expr {$my < $ring_y0 && abs($mx - $px) <= $pad_half_width}] }
                east  { set front [expr {$mx > $ring_x1 && abs($my - $py) <= $pad_half_width}] }
                west  { set front [expr {$mx < $ring_x0 && abs($my - $py) <= $pad_half_width}] }
            }
            if {$front} {
                return [list pad $pad]
            }
        }
        return [list pad "pad ring"]
    }
    if {![string match Top* $layer]} {
        return {}
    }
    if {$kind eq "wire"} {
        foreach ring $rings {
            lassign $ring ring_net ring_layer rx0 ry0 rx1 ry1
            if {$ring_net eq $net && $ring_layer eq $layer
                && [inside $x0 $y0 $rx0 $ry0 $rx1 $ry1] && [inside $x1 $y1 $rx0 $ry0 $rx1 $ry1]} {
                return [list top "$layer ring"]
            }
        }
        return [list top "$layer straps"]
    }
    return [list top "$layer vias"]
}

# Keeps the count highest rows of a list, by their first field
proc keep_highest {rows row count} {
    lappend rows $row
    if {[llength $rows] > $count} {
        set rows [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]]
    }
    return $rows
}

# ================================================================
# Segments and vias
# ================================================================
# Cell pins are the library's metal inside each cell and are listed
# apart. Pad, SRAM and bond pad pins carry grid current and are judged.
set groups   [dict create]
set worst    {}
set worst_floor -1.0
set over     0
set highest  [dict create]
set places   [dict create]
set unplaced 0
set unplaced_ma 0.0
set cell_ratio 0.0
foreach net {VDD VSS} {
    set path [file join $grid_dir $net.segments.tsv]
    if {![file readable $path]} {
        power_fail "no segment currents for $net"
    }
    set file [open $path]
    gets $file
    set rows 0
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] -> layer kind class x0 y0 x1 y1 size ma limit ratio
        incr rows
        set ma [expr {$ma * $current_scale}]
        if {$class eq "unmapped"} {
            incr unplaced
            set unplaced_ma [expr {max($unplaced_ma, $ma)}]
            continue
        }
        set limit [expr {$limit * $scale}]
        set ratio [expr {$ma / $limit}]
        if {$class eq "cell"} {
            set cell_ratio [expr {max($cell_ratio, $ratio)}]
            continue
        }
        set key [list $layer $kind]
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 0 0.0 {}]
        }
        lassign [dict get $groups $key] count count_over best best_row
        incr count
        if {$ratio > 1.0} {
            incr count_over
            incr over
        }
        set row [list $ratio $net $layer $kind $class $x0 $y0 $x1 $y1 $size $ma $limit]
        if {![dict exists $highest $key]} {
            dict set highest $key {}
        }
        dict set highest $key [keep_highest [dict get $highest $key] $row $per_layer]
        set place [item_place $net $layer $kind $class $x0 $y0 $x1 $y1]
        if {[llength $place]} {
            set place_key [list {*}$place $net]
            if {![dict exists $places $place_key] || $ratio > [lindex [dict get $places $place_key] 0]} {
                dict set places $place_key $row
            }
        }
        if {$ratio > $best} {
            set best $ratio
            set best_row $row
        }
        dict set groups $key [list $count $count_over $best $best_row]
        if {$ratio > $worst_floor} {
            lappend worst $row
            if {[llength $worst] > 4 * $listed} {
                set worst [lrange [lsort -real -decreasing -index 0 $worst] 0 [expr {$listed - 1}]]
                set worst_floor [lindex $worst end 0]
            }
        }
    }
    close $file
    if {$rows == 0} {
        power_fail "no segment currents for $net"
    }
}
set worst [lrange [lsort -real -decreasing -index 0 $worst] 0 [expr {$listed - 1}]]

# ================================================================
# Report
# ================================================================
set fraction_pct [expr {100.0 * $limit_fraction}]
set report [open $::env(POWER_EM_REPORT) w]
puts $report "srm_chip supply current density at [dict get $figures load_factor] times the workload's peak"
puts $report ""
puts $report [format "%-20s %s" layout "[dict get $figures layout] ([dict get $figures stage])"]
puts $report [format "%-20s %s" grid [dict get $figures grid]]
puts $report [format "%-20s %s" activity [dict get $figures activity]]
puts $report [format "%-20s %.2f mW (peak %.2f mW), pads left out" load [dict get $figures load_mw] [dict get $figures core_mw]]
puts $report [format "%-20s %.0f %% of the technology LEF's DCCURRENTDENSITY (mA/um, mA per cut)" limit $fraction_pct]
if {$case ne ""} {
    puts $report [format "%-20s %s, currents times %.2f" case $case $current_scale]
}
set lines [peak_lines $figures]
puts $report [format "%-20s %s" peak [lindex $lines 0]]
foreach line [lrange $lines 1 end] {
    puts $report [format "%-20s %s" "" $line]
}
puts $report ""
puts $report "Worst item of each layer, both rails. Wires give width (um), vias cuts and current per cut."
puts $report ""
puts $report [format "  %-10s %-5s %8s %-6s %8s %10s %10s %8s %6s" layer kind items class size current_ma limit_ma of_lef_% over]
set order [lsort -command {apply {{a b} {
    set levels {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
    expr {[lsearch $levels [lindex $a 0]] - [lsearch $levels [lindex $b 0]]}
}}} [dict keys $groups]]
foreach key $order {
    lassign [dict get $groups $key] count count_over best row
    lassign $row ratio net layer kind class x0 y0 x1 y1 size ma limit
    puts $report [format "  %-10s %-5s %8d %-6s %8s %10.4f %10.4f %8.1f %6d" $layer $kind $count $class $size \
        $ma $limit [expr {$ratio * $fraction_pct}] $count_over]
}

proc item_line {row} {
    upvar fraction_pct fraction_pct
    lassign $row ratio net layer kind class x0 y0 x1 y1 size ma limit
    set place [expr {$kind eq "via" ? "($x0, $y0)" : "($x0, $y0) to ($x1, $y1)"}]
    format "%8.1f  %-4s %-10s %-5s %-6s %8s %10.4f  %s" [expr {$ratio * $fraction_pct}] $net $layer \
        $kind $class $size $ma $place
}
set item_header [format "  %8s  %-4s %-10s %-5s %-6s %8s %10s  %s" of_lef_% net layer kind class size current_ma location_um]

puts $report ""
puts $report "Highest $per_layer segments and vias of each layer, both rails:"
puts $report ""
puts $report $item_header
foreach key $order {
    foreach row [lsort -real -decreasing -index 0 [dict get $highest $key]] {
        puts $report "  [item_line $row]"
    }
}

puts $report ""
puts $report "Pad connections: the worst item between each core supply pad and the core ring,"
puts $report "its pad and bond pad pins included, and the worst of the pad ring's own rails."
puts $report ""
puts $report [format "  %-4s %-14s %-5s %8s  %-10s %-5s %-6s %8s %10s  %s" net pad side of_lef_% layer kind class \
    size current_ma location_um]
set pad_rows [dict get $figures sources]
foreach net {VDD VSS} {
    lappend pad_rows [list $net "pad ring" ""]
}
foreach source $pad_rows {
    lassign $source net pad side
    set place_key [list pad $pad $net]
    if {![dict exists $places $place_key]} {
        puts $report [format "  %-4s %-14s %-5s  no current found" $net $pad $side]
        continue
    }
    lassign [dict get $places $place_key] ratio -> layer kind class x0 y0 x1 y1 size ma
    set place [expr {$kind eq "via" ? "($x0, $y0)" : "($x0, $y0) to ($x1, $y1)"}]
    puts $report [format "  %-4s %-14s %-5s %8.1f  %-10s %-5s %-6s %8s %10.4f  %s" $net $pad $side \
        [expr {$ratio * $fraction_pct}] $layer $kind $class $size $ma $place]
}

puts $report ""
puts $report "TopMetal ring sides, straps and vias inside the ring: the worst item of each."
puts $report ""
puts $report [format "  %-16s %s" group [string trimleft $item_header]]
foreach place_key [lsort -index 1 [dict keys $places]] {
    lassign $place_key kind group
    if {$kind ne "top"} continue
    puts $report [format "  %-16s %s" $group [item_line [dict get $places $place_key]]]
}

puts $report ""
puts $report "Highest items, as a share of the LEF limit:"
puts $report ""
puts $report [format "  %8s  %-4s %-10s %-5s %-6s %8s %10s  %s" of_lef_% net layer kind class size current_ma location_um]
foreach row $worst {
    lassign $row ratio net layer kind class x0 y0 x1 y1 size ma limit
    set place [expr {$kind eq "via" ? "($x0, $y0)" : "($x0, $y0) to ($x1, $y1)"}]
    puts $report [format "  %8.1f  %-4s %-10s %-5s %-6s %8s %10.4f  %s" [expr {$ratio * $fraction_pct}] $net $layer \
        $kind $class $size $ma $place]
}
puts $report ""
puts $report [format "Cell pins inside the standard cells, not judged: highest %.1f %% of the LEF limit." \
    [expr {$cell_ratio * $fraction_pct}]]
puts $report ""
set worst_ratio [lindex $worst 0 0]
if {$worst_ratio ne "" && $worst_ratio > 0.0} {
    puts $report "Glitch power is left out, because the activity comes from a simulation without"
    puts $report [format "delays. The worst item reaches %.0f %% of the LEF limit at %.2f times the analysed" \
        $fraction_pct [expr {1.0 / $worst_ratio}]]
    puts $report [format "load (%.0f mW), which leaves %.0f mW for glitches that spread as the rest of the load does." \
        [expr {[dict get $figures load_mw] / $worst_ratio}] [expr {(1.0 / $worst_ratio - 1.0) * [dict get $figures load_mw]}]]
    puts $report ""
}

set status PASS
set detail "$over items over $fraction_pct % of the LEF limit"
if {$over > 0} {
    set status FAIL
}
if {$unplaced > 0} {
    set status FAIL
    append detail ", $unplaced currents on no known shape (up to [format %.4f $unplaced_ma] mA)"
}
puts $report "$status em $detail"
close $report
puts "$status em $detail"
exit [expr {$status eq "FAIL"}]
