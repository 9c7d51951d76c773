# ----------------------------------------------------------------
# macro_place.tcl  SRAM rows of srm_chip
# ----------------------------------------------------------------
# The ten SRAMs stand in four rows. Their pins all lie on the bottom
# edge, so a row is R0 where its logic lies below it and MX where it
# lies above. The add-direction stores run along the north edge, flush
# east, over a channel that holds their interface registers, with the
# add trace and counter SRAMs across it. The drop-direction stores run
# above a strip along the south edge, flush west, with the drop trace
# and counter SRAMs across their channel.

set channel     150.0
set south_strip 100.0
set macro_gap   10.0
# Channels through each row of 256x32s, between its SRAMs and at its
# outer end, for the nets between the stores' channel and the core
set cross_gap   50.0
set cross_end   40.0
set site_width  0.48
set row_height  3.78

# ================================================================
# SRAMs by direction and size
# ================================================================
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set groups [dict create add_store {} add_small {} drop_store {} drop_small {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    switch -glob -- [$master getName] {
        RM_IHPSG13_1P_512x32_* { set size store }
        RM_IHPSG13_1P_256x32_* { set size small }
        default { utl::error FLW 910 "macro_place: unknown macro [$master getName] ($name)" }
    }
    if {[regexp {(^|[._/])u_(tx|add)_} $name]} {
        set direction add
    } elseif {[regexp {(^|[._/])u_(rx|drop)_} $name]} {
        set direction drop
    } else {
        utl::error FLW 911 "macro_place: $name is neither an add nor a drop SRAM"
    }
    dict lappend groups ${direction}_$size $name
}

set expected [dict create add_store 3 add_small 2 drop_store 3 drop_small 2]
dict for {group names} $groups {
    if {[llength $names] != [dict get $expected $group]} {
        utl::error FLW 912 "macro_place: $group has [llength $names] SRAMs, not [dict get $expected $group]: $names"
    }
}

proc macro_size {block name} {
    set master [[$block findInst $name] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# Places a row of SRAMs in name order, west to east, from x0 or ending
# at x1, with its lower edge at y.
proc place_row {block names orient y {x0 ""} {x1 ""} {row_gap ""}} {
    upvar macro_gap macro_gap site_width site_width
    set gap [expr {$row_gap eq "" ? $macro_gap : $row_gap}]
    set widths {}
    foreach name [lsort -dictionary $names] {
        lappend widths [lindex [macro_size $block $name] 0]
    }
    set total [expr {[tcl::mathop::+ {*}$widths] + $gap * ([llength $names] - 1)}]
    if {$x0 eq ""} {
        set x0 [snap_down [expr {$x1 - $total}] $site_width]
    }
    set x $x0
    foreach name [lsort -dictionary $names] width $widths {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        set x [snap_up [expr {$x + $width + $gap}] $site_width]
    }
}

# ================================================================
# Add direction, north
# ================================================================
set store_height [lindex [macro_size $block [lindex [dict get $groups add_store] 0]] 1]
set small_height [lindex [macro_size $block [lindex [dict get $groups add_small] 0]] 1]

set add_store_y [snap_down [expr {$core_y1 - $store_height}] $row_height]
set add_small_y [snap_down [expr {$add_store_y - $channel - $small_height}] $row_height]
place_row $block [dict get $groups add_store] R0 $add_store_y "" $core_x1
place_row $block [dict get $groups add_small] MX $add_small_y \
    "" [snap_down [expr {$core_x1 - $cross_end}] $site_width] $cross_gap

# ================================================================
# Drop direction, south
# ================================================================
set drop_store_y [snap_up [expr {$core_y0 + $south_strip}] $row_height]
set drop_small_y [snap_up [expr {$drop_store_y + $store_height + $channel}] $row_height]
place_row $block [dict get $groups drop_store] MX $drop_store_y $core_x0
place_row $block [dict get $groups drop_small] R0 $drop_small_y \
    [snap_up [expr {$core_x0 + $cross_end}] $site_width] "" $cross_gap

# ================================================================
# Fix and report
# ================================================================
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-36s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
