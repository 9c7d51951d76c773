# ----------------------------------------------------------------
# clock_trunk.tcl  core_clk trunk, centre root and store branches
# ----------------------------------------------------------------
# Sourced after detailed placement, ahead of place_views.tcl. The
# core_clk pad feeds a trunk buffer below the add stores, which drives
# the root buffer at the core's centre. Beside the root stand three
# branch buffers, one for each store cluster and one for the centre
# band, and the tree builder builds and balances a tree under each.

set trunk_cell  sg13g2_buf_16
set branch_cell sg13g2_buf_16

# Keep-out around the SRAMs, as the floorplan sets it
set halo_um     40.0

set block [ord::get_db_block]
set db    [ord::get_db]

proc pad_net {block port pin} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set core [[$iterm getInst] findITerm $pin]
        if {$core ne "NULL" && [$core getNet] ne "NULL"} {
            return [$core getNet]
        }
    }
    utl::error FLW 960 "clock_trunk: the pad of $port has no $pin net"
}

# A buffer goes to the row origin nearest (x, y), inside the row;
# detailed placement then legalizes it
proc place_buffer {inst x y} {
    upvar block block
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x0 [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
        set x0 [expr {max([$box xMin], min($x0, [$box xMax] - $width))}]
        set distance [expr {abs($x0 + $width / 2 - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $row $x0]
            set best_distance $distance
        }
    }
    lassign $best row x0
    $inst setOrient [$row getOrient]
    $inst setLocation $x0 [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
}

proc new_buffer {block db cell name input output} {
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setDoNotTouch 1
    return $inst
}

proc new_clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# ================================================================
# Clusters
# ================================================================
# A store cluster is the box of its direction's SRAM rows, the channel
# between them included, stretched to the core's edge on the rows' side
set core [$block getCoreArea]
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {(^|[._/])u_(tx|add)_} [$inst getName]]} {
        set cluster add
    } elseif {[regexp {(^|[._/])u_(rx|drop)_} [$inst getName]]} {
        set cluster drop
    } else {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $boxes $cluster]} {
        dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
foreach cluster {add drop} {
    if {![dict exists $boxes $cluster]} {
        utl::error FLW 961 "clock_trunk: no $cluster SRAMs"
    }
}
set halo [ord::microns_to_dbu $halo_um]
lassign [dict get $boxes add] x0 y0 x1 y1
dict set boxes add  [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [$core xMax] [$core yMax]]
lassign [dict get $boxes drop] x0 y0 x1 y1
dict set boxes drop [list [$core xMin] [$core yMin] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]

proc cluster_of {boxes x y} {
    dict for {cluster box} $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $cluster
        }
    }
    return centre
}

# ================================================================
# Sinks
# ================================================================
set pad_clock [pad_net $block core_clk p2c]
set sinks [dict create add {} drop {} centre {}]
foreach iterm [$pad_clock getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cluster [cluster_of $boxes $x $y]
    dict lappend sinks $cluster $iterm
}

# ================================================================
# Trunk and root
# ================================================================
# The trunk buffer stands below the pad, under the add stores' row and
# its halo; the root at the centre of the core
set pin_box [[$pad_clock getFirstOutput] getBBox]
set pad_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_y [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] <= $pad_x && [$box xMax] >= $pad_x && [$box yMin] > $centre_y} {
        set trunk_y [expr {min($trunk_y, [$box yMin] - $halo)}]
    }
}

set trunk_net [new_clock_net $block core_clk_trunk]
set root_net  [new_clock_net $block core_clk_root]
set trunk [new_buffer $block $db $trunk_cell core_clk_trunkbuf $pad_clock $trunk_net]
set root  [new_buffer $block $db $trunk_cell core_clk_rootbuf $trunk_net $root_net]
place_buffer $trunk $pad_x [expr {$trunk_y - 2 * [[$trunk getMaster] getHeight]}]
place_buffer $root $centre_x $centre_y

# ================================================================
# Branches
# ================================================================
# Every branch buffer stands beside the root. Placed out at the centre
# of its cluster, the same branches gave an insertion of 3.39 ns at the
# tree against 2.43 ns, since the builder then delayed the whole tree.
foreach cluster {add drop centre} {
    set members [dict get $sinks $cluster]
    if {![llength $members]} continue
    set net [new_clock_net $block core_clk_$cluster]
    set buffer [new_buffer $block $db $branch_cell core_clk_${cluster}buf $root_net $net]
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
    }
    place_buffer $buffer $centre_x $centre_y
    puts [format "clock_trunk: %-6s branch, %5d sinks" $cluster [llength $members]]
}

# The tree builder would buffer the trunk again, whose nets each have
# one strong load, so both are kept as built
foreach net [list $pad_clock $trunk_net] {
    $net setDoNotTouch 1
}

detailed_placement
puts [format "clock_trunk: trunk buffer at (%.0f, %.0f), root at (%.0f, %.0f)" \
    [ord::dbu_to_microns [lindex [$trunk getLocation] 0]] [ord::dbu_to_microns [lindex [$trunk getLocation] 1]] \
    [ord::dbu_to_microns [lindex [$root getLocation] 0]] [ord::dbu_to_microns [lindex [$root getLocation] 1]]]

source [file join [file dirname [info script]] place_views.tcl]
