# ----------------------------------------------------------------
# spare_cells.tcl  Spare cell groups for metal-only changes
# ----------------------------------------------------------------
# Sourced after the first global placement, ahead of scan_stitch.tcl,
# which then takes the spare flops onto the chains. Each group stands
# on one row beside the registers of its unit: a scan flop with reset,
# a 2-input multiplexer, NAND, NOR, XOR, an inverter, a buffer and the
# tie cells that hold their inputs. Gate outputs stay open.

set area_share  0.01
set min_flops   20
set reset_inst  {*u_reset_ctrl.u_core_sync.u_out_mux}
set group_cells {
    flop  sg13g2_sdfrbp_1
    mux   sg13g2_mux2_1
    nand  sg13g2_nand2_1
    nor   sg13g2_nor2_1
    xor   sg13g2_xor2_1
    inv   sg13g2_inv_1
    buf   sg13g2_buf_1
    low   sg13g2_tielo
    high  sg13g2_tiehi
}
# Inputs on each tie cell, at most eight loads a net
set tied_low  {flop D mux A0 mux A1 mux S xor A xor B buf A}
set tied_high {nand A nand B nor A nor B inv A}

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {dbu} { ord::dbu_to_microns $dbu }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ================================================================
# First placement
# ================================================================
set placed 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![$inst isPlaced]} {
        set placed 0
        break
    }
}
if {!$placed} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}

# ================================================================
# Clock, reset and scan enable
# ================================================================
proc pad_core_net {block port pin} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set core [[$iterm getInst] findITerm $pin]
        if {$core ne "NULL" && [$core getNet] ne "NULL"} {
            return [$core getNet]
        }
    }
    utl::error FLW 950 "spare_cells: the pad of $port has no $pin net"
}

# The spare flops join core_clk ahead of the tree, which then gives
# them a leaf of their own neighbourhood
set clock_net  [pad_core_net $block core_clk p2c]
set scan_net   [pad_core_net $block scan_en p2c]

# Core reset: the reset synchronizer's output and the buffers behind it
set reset_root ""
foreach inst [$block getInsts] {
    if {[string match $reset_inst [string map {\\ ""} [$inst getName]]]} {
        set reset_root [[$inst findITerm X] getNet]
    }
}
if {$reset_root eq ""} {
    utl::error FLW 951 "spare_cells: no core reset synchronizer ($reset_inst)"
}
set reset_nets [dict create]
set nets [list $reset_root]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        dict set reset_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL" && ![dict exists $reset_nets [$out getName]]} {
                    lappend next $out
                }
            }
        }
    }
    set nets $next
}

# Flops on the core reset, whose reset net a nearby spare flop shares
set reset_flops {}
dict for {name net} $reset_nets {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend reset_flops [list {*}[centre [$iterm getInst]] $net]
        }
    }
}

proc nearest_reset {x y} {
    upvar reset_flops reset_flops
    set best ""
    set best_distance 0
    foreach entry $reset_flops {
        lassign $entry fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ================================================================
# Registers by unit
# ================================================================
# Core registers belong to the unit in their name; a store's SRAM
# wrappers join the store. The telecom and modem corners are the
# registers of tel_clk and mdm_clk.
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} {
        return ""
    }
    set unit [string range [lindex $parts 1] 2 end]
    regsub {^(tx|rx)_ram[0-9]*$} $unit {\1_store} unit
    regsub {_ram[0-9]*$} $unit "" unit
    return $unit
}

set points [dict create]
foreach {clock label} {core_clk "" tel_clk telecom mdm_clk modem} {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isCore]} continue
        set unit [expr {$label eq "" ? [unit_of [$inst getName]] : $label}]
        if {$unit eq ""} continue
        dict lappend points $unit [centre $inst]
    }
}

# ================================================================
# Group count
# ================================================================
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set group_area  0.0
set group_width 0
foreach {kind name} $group_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 952 "spare_cells: no cell $name"
    }
    set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr group_width [$master getWidth]
}
set groups [expr {max(1, round($area_share * $cell_area / $group_area))}]

# One group for every unit with enough registers, the rest shared by
# register count with the largest remainders
set units {}
set flops 0
dict for {unit list} $points {
    if {[llength $list] >= $min_flops} {
        lappend units $unit
        incr flops [llength $list]
    }
}
set units [lsort $units]
set shares [dict create]
set remainders {}
set given 0
foreach unit $units {
    set exact [expr {1 + ($groups - [llength $units]) * double([llength [dict get $points $unit]]) / $flops}]
    dict set shares $unit [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $unit [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $groups} break
    dict incr shares [lindex $entry 0]
    incr given
}

# ================================================================
# Group centres
# ================================================================
# k-means over each unit's registers, started from points spread along
# the unit's own order by x
proc cluster_centres {list count} {
    set sorted [lsort -real -index 0 $list]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 12} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $list {
            lassign $point x y
            set best 0
            set best_distance -1
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $sums $i] sx sy n
            if {$n} {
                lset centres $i [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
    }
    return $centres
}

# ================================================================
# Sites
# ================================================================
# A group takes the row nearest its centre where its whole width lies
# inside one row and clear of every group placed before it
set taken {}
proc free_span {row x0 x1} {
    upvar taken taken
    set box [$row getBBox]
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
        return 0
    }
    set y [$box yMin]
    foreach span $taken {
        lassign $span ty tx0 tx1
        if {$ty == $y && $x0 < $tx1 && $tx0 < $x1} {
            return 0
        }
    }
    return 1
}

proc find_site {x y width} {
    upvar block block taken taken
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows [lsort -real -index 0 [lmap row [$block getRows] {
        list [expr {abs([[$row getBBox] yMin] - $y)}] $row
    }]]
    foreach entry [lrange $rows 0 80] {
        set row [lindex $entry 1]
        set origin [[$row getBBox] xMin]
        for {set step 0} {$step < 40} {incr step} {
            foreach sign {1 -1} {
                set x0 [expr {$origin + round(($x - $width / 2.0 - $origin) / $site_width) * $site_width \
                              + $sign * $step * $width}]
                if {[free_span $row $x0 [expr {$x0 + $width}]]} {
                    lappend taken [list [[$row getBBox] yMin] $x0 [expr {$x0 + $width}]]
                    return [list $row $x0]
                }
            }
        }
    }
    utl::error FLW 953 "spare_cells: no free row near ([um $x], [um $y])"
}

# ================================================================
# Groups
# ================================================================
proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        utl::error FLW 954 "spare_cells: net $name exists"
    }
    return $net
}

set report [open [file join $::env(REPORTS_DIR) spare_cells.rpt] w]
puts $report [format "%-28s %-16s %-16s %9s %9s" instance cell group x y]
set created 0
set spare_flops 0
dict for {unit count} $shares {
    set index 0
    foreach point [cluster_centres [dict get $points $unit] $count] {
        lassign $point cx cy
        set group "spare_${unit}_$index"
        incr index
        lassign [find_site $cx $cy $group_width] row x

        set cells [dict create]
        foreach {kind name} $group_cells {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${group}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
            dict set cells $kind $inst
            puts $report [format "%-28s %-16s %-16s %9.2f %9.2f" ${group}_$kind $name $group \
                [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]
            incr created
        }

        set low  [new_net $block ${group}_tie_low]
        set high [new_net $block ${group}_tie_high]
        [[dict get $cells low] findITerm L_LO] connect $low
        [[dict get $cells high] findITerm L_HI] connect $high
        foreach {kind pin} $tied_low {
            [[dict get $cells $kind] findITerm $pin] connect $low
        }
        foreach {kind pin} $tied_high {
            [[dict get $cells $kind] findITerm $pin] connect $high
        }

        set flop [dict get $cells flop]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect $scan_net
        [$flop findITerm RESET_B] connect [nearest_reset $cx $cy]
        incr spare_flops

        # Repair would size or remove gates without loads; the flop
        # stays free for the tree builder
        dict for {kind inst} $cells {
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        foreach net [list $low $high] {
            $net setDoNotTouch 1
        }
    }
}
close $report
global_connect

puts [format "spare_cells: %d groups, %d cells, %.0f um2 (%.2f%% of %.0f um2), %d spare flops" \
    $groups $created [expr {$groups * $group_area}] [expr {100.0 * $groups * $group_area / $cell_area}] \
    $cell_area $spare_flops]

source [file join [file dirname [info script]] scan_stitch.tcl]
