# ----------------------------------------------------------------
# eco_place.tcl  New cells into free sites, new flops onto the chains
# ----------------------------------------------------------------
# ECO_START is the edited database of eco_edit.tcl, with its new cells
# unplaced. Every cell of the routed layout stays where it is: the new
# cells take sites of filler cells, and only fillers in their way go.

source [file join [file dirname [info script]] eco_common.tcl]
eco_load $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]

set max_fanout   $::env(ECO_MAX_FANOUT)
set chain_spread $::env(ECO_CHAIN_SPREAD)

set new_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend new_cells $inst
    }
}
if {![llength $new_cells]} {
    utl::error FLW 960 "eco_place: the database has no new cells"
}
set report [open $::env(ECO_REPORT) w]

# ================================================================
# Start positions
# ================================================================
# Each new cell goes to the mean of the pins that it connects to,
# placed cells fixed and new cells moving with it, over a few rounds.
# Nets of more than twenty pins pull too evenly to count.
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]

set links [dict create]
foreach inst $new_cells {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $is_new [$peer getName]]} {
                lappend moving $peer
            } else {
                lappend fixed [eco_center $peer]
            }
        }
    }
    dict set links [$inst getName] [list $fixed $moving]
}

set position [dict create]
foreach inst $new_cells {
    dict set position [$inst getName] $centre
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        lassign [dict get $links [$inst getName]] fixed moving
        set points $fixed
        foreach peer $moving {
            lappend points [dict get $position [$peer getName]]
        }
        if {![llength $points]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set position [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

# ================================================================
# Legalization
# ================================================================
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
set removed_fillers [eco_legalize $new_cells]

puts $report "new cells placed       [llength $new_cells]"
puts $report "start cells moved      0"
puts $report "fillers removed        [llength $removed_fillers]"

# ================================================================
# Clock, reset and scan enable of new flops
# ================================================================
# eco_patch.py lists the layout nets that carry each new flop's clock
# and reset. Each pin joins the net of the nearest flop on those nets
# whose fan-out leaves room, so a clock pin becomes one more sink of an
# existing leaf of the tree.
set registers {}
proc eco_register {name master pins clock_nets reset_nets} {
    lappend ::registers [list $name $clock_nets $reset_nets]
}
foreach command {eco_net eco_cell eco_connect} {
    proc $command {args} {}
}
source $::env(ECO_EDITS)

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
        lappend flops $inst
    }
}

puts $report "\nnew flops: clock leaf, reset and scan enable nets joined"
set domain_of [dict create]
foreach entry $registers {
    lassign $entry name clock_nets reset_nets
    set flop [eco_find_inst $name]
    set here [eco_center $flop]
    set near {}
    foreach other $flops {
        set clock [[$other findITerm CLK] getNet]
        set reset [[$other findITerm RESET_B] getNet]
        if {$clock eq "NULL" || $reset eq "NULL"} continue
        if {[lsearch -exact $clock_nets [$clock getName]] < 0} continue
        if {[lsearch -exact $reset_nets [$reset getName]] < 0} continue
        lappend near [list [eco_distance $here [eco_center $other]] $other]
    }
    if {![llength $near]} {
        utl::error FLW 962 "eco_place: no flop shares the clock and reset of $name"
    }
    set near [lsort -integer -index 0 $near]
    foreach pin {CLK RESET_B SCE} {
        set joined ""
        foreach candidate $near {
            set other [lindex $candidate 1]
            set net [[$other findITerm $pin] getNet]
            if {$net ne "NULL" && [eco_loads $net] < $max_fanout} {
                set loads [eco_loads $net]
                eco_connect_pin $flop $pin $net
                set joined [list $other $net $loads]
                break
            }
        }
        if {$joined eq ""} {
            utl::error FLW 963 "eco_place: no $pin net near $name has room for one more load"
        }
        lassign $joined other net loads
        puts $report [format "  %-58s %-7s %-28s %d -> %d loads, as %s" $name $pin [$net getName] \
                          $loads [expr {$loads + 1}] [$other getName]]
        if {$pin eq "CLK"} {
            dict set domain_of $name [list [$other getName] [lindex $candidate 0]]
        }
    }
}

# ================================================================
# Scan chains
# ================================================================
# The chain report of the routed layout gives each chain's cells and
# their clock domains. A new flop follows a cell of its own domain on a
# chain with room, the nearest such cell, so that the lengths keep
# within the spread that the chain checks allow. Its scan input takes
# the net that reached that cell's scan successor, and the successor
# takes the new flop's output.
set chains {}
set cell_domain [dict create]
set file [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) lockups (\d+)} $line -> k length latches]} {
        lappend chains [list $k $latches {}]
    } elseif {[regexp {^\s+(\S+)\s+(\S+)} $line -> name domain]} {
        set chain [lindex $chains end]
        lset chain 2 end+1 [list $name $domain]
        lset chains end $chain
        dict set cell_domain $name $domain
    }
}
close $file

proc chain_lengths {} {
    lmap chain $::chains { llength [lindex $chain 2] }
}

set longest [tcl::mathfunc::max {*}[chain_lengths]]
set ceiling $longest
while {1} {
    set room 0
    foreach length [chain_lengths] {
        incr room [expr {max(0, $ceiling - $length)}]
    }
    if {$room >= [llength $registers]} break
    incr ceiling
}
set floor [expr {$ceiling - $chain_spread}]

# Input pins from a flop's output to the next scan input (the next
# flop's SCD or a lockup latch's D), through buffers, inverters and
# delay cells, each with the inversions ahead of it
proc scan_path {net {inversions 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdfrbp* $master]) ||
            ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
            return [list [list $iterm $inversions]]
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master -> kind]} {
            set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            if {$output eq "NULL"} continue
            set rest [scan_path $output [expr {$inversions + ($kind eq "inv")}]]
            if {[llength $rest]} {
                return [linsert $rest 0 [list $iterm $inversions]]
            }
        }
    }
    return {}
}

# The first pin of the path behind which the path serves scan alone,
# with no inversion ahead of it: the new flop goes in there
proc scan_cut {flop} {
    set path [scan_path [[$flop findITerm Q] getNet]]
    if {![llength $path]} {
        return ""
    }
    set cut ""
    for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
        lassign [lindex $path $i] iterm inversions
        if {$i < [llength $path] - 1} {
            set output [[lindex $path [expr {$i + 1}] 0] getNet]
            if {[eco_loads $output] != 1} break
        }
        if {$inversions % 2 == 0} {
            set cut $iterm
        }
    }
    return $cut
}

puts $report "\nnew flops on the scan chains"
set placed_count 0
foreach entry $registers {
    set name [lindex $entry 0]
    set flop [eco_find_inst $name]
    set here [eco_center $flop]
    set domain [dict get $cell_domain [lindex [dict get $domain_of $name] 0]]

    set remaining [expr {[llength $registers] - $placed_count}]
    set deficit 0
    foreach length [chain_lengths] {
        incr deficit [expr {max(0, $floor - $length)}]
    }
    set limit [expr {$remaining <= $deficit ? $floor : $ceiling}]

    set candidates {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set cells [lindex $chains $index 2]
        if {[llength $cells] >= $limit} continue
        for {set position 0} {$position < [llength $cells] - 1} {incr position} {
            lassign [lindex $cells $position] cell_name cell_domain_name
            if {$cell_domain_name ne $domain || [string match "*.meta*" $cell_name]} continue
            set cell [$block findInst $cell_name]
            if {$cell eq "NULL"} continue
            lappend candidates [list [eco_distance $here [eco_center $cell]] $index $position $cell]
        }
    }
    set cut ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance index position cell
        set cut [scan_cut $cell]
        if {$cut ne ""} break
    }
    if {$cut eq ""} {
        utl::error FLW 964 "eco_place: no chain has room for $name in $domain"
    }

    set scan_net [$cut getNet]
    eco_connect_pin [$cut getInst] [[$cut getMTerm] getName] [[$flop findITerm Q] getNet]
    eco_connect_pin $flop SCD $scan_net

    set chain [lindex $chains $index]
    lset chain 2 [linsert [lindex $chain 2] [expr {$position + 1}] [list $name $domain]]
    lset chains $index $chain
    dict set cell_domain $name $domain
    incr placed_count
    puts $report [format "  %-58s chain %2d after %s, %.1f um away" $name [lindex $chain 0] \
                      [$cell getName] [ord::dbu_to_microns $distance]]
}

set file [open $::env(ECO_CHAINS_OUT) w]
foreach chain $chains {
    lassign $chain k latches cells
    puts $file "chain $k length [llength $cells] lockups $latches"
    foreach cell $cells {
        puts $file "  [lindex $cell 0] [lindex $cell 1]"
    }
}
close $file
puts $report "\nchain lengths [chain_lengths]"

# ================================================================
# Results
# ================================================================
global_connect
puts $report "\nfillers removed"
foreach name $removed_fillers {
    puts $report "  $name"
}
close $report
write_db $::env(ECO_OUT)
puts "eco_place: [llength $new_cells] cells placed, [llength $removed_fillers] fillers removed, none of the start moved"
