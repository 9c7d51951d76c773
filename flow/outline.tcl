# ----------------------------------------------------------------
# outline.tcl  Die and core of srm_chip from the synthesized area
# ----------------------------------------------------------------
# The die is square with 21 pads a side. Its side is the larger of what
# the pad ring needs and what a core at 52% utilization needs, cells and
# SRAMs counted. Writes outline.mk (DIE_AREA, CORE_AREA) and outline.rpt
# into the folder given by OUTLINE_DIR.

set utilization   0.52
set pads_per_side 21
set pad_width     80.0
set pad_depth     180.0
set bond_size     70.0
set seal_offset   70.0

# Some supply pads of the kit break its rules where they abut another
# pad, so each pad stands one 2 um filler (sg13g2_Filler400) from the next
set pad_gap       2.0

# Room between the pads' inner edge and the core for the supply ring
set ring_space    40.0

set site_width    0.48
set row_height    3.78

# ================================================================
# Netlist
# ================================================================
foreach lef $::env(OUTLINE_LEFS) {
    read_lef $lef
}
foreach lib $::env(OUTLINE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(OUTLINE_TOP)

# ================================================================
# Areas
# ================================================================
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# ================================================================
# Area by unit
# ================================================================
# The netlist is flat: a register belongs to the unit in its name
# (u_core.u_mapper...), and a gate to the unit of the first register,
# SRAM or output that it feeds.
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        return [regsub {_ram[0-9]*$} [lindex $parts 1] "_ram"]
    }
    return [lindex $parts 0]
}
proc is_sequential {master} {
    regexp {^(sg13g2_s?dfrbpq?_|sg13g2_dl|RM_IHPSG13_)} [$master getName]
}

set unit_area [dict create]
set unit_cells [dict create]
set owner [dict create]
set queue {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_sequential [$inst getMaster]]} {
        lappend queue [list $inst [unit_of [$inst getName]]]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
        foreach iterm [[$bterm getNet] getITerms] {
            lappend queue [list [$iterm getInst] pads]
        }
    }
}
while {[llength $queue]} {
    set next {}
    foreach entry $queue {
        lassign $entry inst unit
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {![$master isCore] || [is_sequential $master] || [dict exists $owner [$source getName]]} continue
            dict set owner [$source getName] $unit
            lappend next [list $source $unit]
        }
    }
    set queue $next
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$inst getName]
    if {[is_sequential $master]} {
        set unit [unit_of $name]
    } elseif {[dict exists $owner $name]} {
        set unit [dict get $owner $name]
    } else {
        set unit other
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
    dict incr unit_cells $unit
}

# ================================================================
# Outline
# ================================================================
set pad_band     [expr {$seal_offset + $bond_size + $pad_depth}]
set ring_die     [expr {2 * $pad_band + $pads_per_side * $pad_width + ($pads_per_side + 1) * $pad_gap}]
set ring_core    [expr {$ring_die - 2 * ($pad_band + $ring_space)}]
set needed_core  [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

if {$needed_core > $ring_core} {
    set core_side $needed_core
    set die_side  [expr {$core_side + 2 * ($pad_band + $ring_space)}]
    set limit     "core utilization"
} else {
    set core_side $ring_core
    set die_side  $ring_die
    set limit     "pad ring"
}
set rule_die [expr {ceil($die_side)}]

# A frozen release keeps its die whatever synthesis gives, because its
# floorplan, pad table and spare cells stand on it. The rule's figures are
# still reported, and the build stops when the frozen core is the smaller.
set frozen [expr {[info exists ::env(OUTLINE_FROZEN_DIE)] && $::env(OUTLINE_FROZEN_DIE) ne ""}]
if {$frozen} {
    set die_side $::env(OUTLINE_FROZEN_DIE)
    set limit    "frozen die"
}

# Core corners on the site and row grid, which the 0.42 um track grid
# of the horizontal layers shares
set die_side [expr {ceil($die_side)}]
set core_x0  [expr {ceil(($pad_band + $ring_space) / $site_width) * $site_width}]
set core_y0  [expr {ceil(($pad_band + $ring_space) / $row_height) * $row_height}]
set core_x1  [expr {$core_x0 + ceil(($die_side - $core_x0 - ($pad_band + $ring_space)) / $site_width) * $site_width}]
set core_y1  [expr {$core_y0 + ceil(($die_side - $core_y0 - ($pad_band + $ring_space)) / $row_height) * $row_height}]

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

if {$frozen && ($start_utilization > 100.0 * $utilization || $die_side < ceil($ring_die))} {
    puts [format "outline: the frozen %.2f um die leaves a core of %.0f um2, below the %.0f um2 that %.0f%% utilization needs (a %.2f um die)" \
              $die_side $core_area [expr {($cell_area + $macro_area) / $utilization}] [expr {100.0 * $utilization}] $rule_die]
    exit 1
}

# ================================================================
# Results
# ================================================================
set dir $::env(OUTLINE_DIR)
set mk [open [file join $dir outline.mk] w]
puts $mk "# Generated by flow/outline.tcl from [file tail $::env(OUTLINE_NETLIST)]"
puts $mk [format "export DIE_AREA  = 0 0 %.2f %.2f" $die_side $die_side]
puts $mk [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
close $mk

set rpt [open [file join $dir outline.rpt] w]
puts $rpt "# Generated by flow/outline.tcl"
puts $rpt [format "%-28s %12d" "standard cells" $cells]
puts $rpt [format "%-28s %12.0f um2" "standard cell area" $cell_area]
puts $rpt [format "%-28s %12d" "SRAMs" $macros]
puts $rpt [format "%-28s %12.0f um2" "SRAM area" $macro_area]
puts $rpt [format "%-28s %12.1f um" "core side at 52%" $needed_core]
puts $rpt [format "%-28s %12.1f um" "core side from pad ring" $ring_core]
puts $rpt [format "%-28s %12s" "outline set by" $limit]
puts $rpt [format "%-28s %12.2f um" "die side by the rule" $rule_die]
puts $rpt [format "%-28s %12.2f um" "die side" $die_side]
puts $rpt [format "%-28s %.2f %.2f %.2f %.2f" "core" $core_x0 $core_y0 $core_x1 $core_y1]
puts $rpt [format "%-28s %12.1f %%" "starting utilization" $start_utilization]
puts $rpt ""
puts $rpt [format "%-28s %12s %12s" "unit" "cells" "area um2"]
foreach unit [lsort [dict keys $unit_area]] {
    puts $rpt [format "%-28s %12d %12.0f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
close $rpt

set rpt [open [file join $dir outline.rpt]]
puts [read $rpt]
close $rpt
