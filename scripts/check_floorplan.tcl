# ----------------------------------------------------------------
# check_floorplan.tcl  Placed srm_chip against its floorplan and scan plan
# ----------------------------------------------------------------
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF (a placed
# or routed DEF), CHECK_LEFS, CHECK_CONFIG (flow/config.mk, or a list of
# settings files in which a later one overrides) and CHECK_REPORT set.
# Prints PASS or FAIL for each target and exits 1 on any FAIL.

set south_strip_min  95.0
set channel_min      140.0
set flush_max        4.0
set chains           16
set chain_spread_max 0.02

# ================================================================
# Pin plan
# ================================================================
# Ports in order along each side: north and south from west to east,
# east and west from south to north, with the supply pads of each side.
proc bits {name msb lsb} {
    set list {}
    for {set i $msb} {$i >= $lsb} {incr i -1} { lappend list "$name\[$i\]" }
    return $list
}
set plan [dict create \
    north [list [list add_clk add_j0 {*}[bits add_data 7 0] core_clk spi_sck spi_cs_n spi_mosi spi_miso irq] \
                {VDD 2 VSS 2 IOVDD 1 IOVSS 0}] \
    west  [list [lreverse [list drop_clk drop_j0 {*}[bits drop_data 7 0] rst_n test_mode scan_en]] \
                {VDD 2 VSS 2 IOVDD 2 IOVSS 2}] \
    south [list [lreverse [list mdm_tx_en mdm_tx_sof {*}[bits mdm_tx_data 15 0]]] \
                {VDD 1 VSS 1 IOVDD 0 IOVSS 1}] \
    east  [list [list mdm_clk mdm_rx_en {*}[bits mdm_rx_data 15 0] {*}[bits mdm_profile 2 0]] \
                {VDD 0 VSS 0 IOVDD 0 IOVSS 0}]]
set supply_masters {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

# ================================================================
# Inputs
# ================================================================
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc width {box} { expr {[$box xMax] - [$box xMin]} }
proc height {box} { expr {[$box yMax] - [$box yMin]} }

# Flow settings of the form "export NAME = value"
set settings [dict create]
foreach path $::env(CHECK_CONFIG) {
    set config [open $path]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}

set report [open $::env(CHECK_REPORT) w]
set failures 0
proc result {name problems detail} {
    upvar report report failures failures
    set ok [expr {![llength $problems]}]
    set text [expr {$ok ? $detail : [join [lrange $problems 0 9] "; "]}]
    if {[llength $problems] > 10} {
        append text "; and [expr {[llength $problems] - 10}] more"
    }
    puts $report [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr failures
    }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        # Fill and decap cells of a routed layout take no share of the
        # utilization
        lappend cells $inst
    }
}

# ================================================================
# Outline and utilization
# ================================================================
set problems {}
if {[width $die] != [height $die]} {
    lappend problems "die [um [width $die]] x [um [height $die]] um is not square"
}
set cell_area 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [width $box]] * [um [height $box]]}]
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [width $box]] * [um [height $box]]}]
}
# The placement density of the flow bounds the placed utilization
set max_utilization [dict get $settings PLACE_DENSITY]
set core_area [expr {[um [width $core]] * [um [height $core]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization > $max_utilization} {
    lappend problems [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}
result outline $problems [format "die %.0f um square, core %.0f x %.0f um, utilization %.1f%%" \
    [um [width $die]] [um [width $core]] [um [height $core]] [expr {100 * $utilization}]]

# ================================================================
# Pads
# ================================================================
proc pad_side {block inst} {
    set box [$inst getBBox]
    set die [$block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        east  [expr {[$die xMax] - $x}] west  [expr {$x - [$die xMin]}]]
    set best [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    return $best
}
proc pad_position {block inst side} {
    set box [$inst getBBox]
    expr {$side in {north south} ? [$box xMin] : [$box yMin]}
}

set problems {}
set found [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set side [pad_side $block $inst]
    set position [pad_position $block $inst $side]
    if {[dict exists $supply_masters $master]} {
        dict lappend found $side [list $position [dict get $supply_masters $master]]
        continue
    }
    set port ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                set port [$bterm getName]
            }
        }
    }
    dict lappend found $side [list $position $port]
}
dict for {side expected} $plan {
    lassign $expected ports supplies
    set along [lsort -integer -index 0 [expr {[dict exists $found $side] ? [dict get $found $side] : {}}]]
    if {[llength $along] != 21} {
        lappend problems "$side has [llength $along] pads, not 21"
    }
    set signals {}
    set counts [dict create VDD 0 VSS 0 IOVDD 0 IOVSS 0]
    foreach entry $along {
        set name [lindex $entry 1]
        if {[dict exists $counts $name]} {
            dict incr counts $name
        } else {
            lappend signals $name
        }
    }
    if {$signals ne $ports} {
        lappend problems "$side order is {$signals}, not {$ports}"
    }
    dict for {kind count} $supplies {
        if {[dict get $counts $kind] != $count} {
            lappend problems "$side has [dict get $counts $kind] $kind pads, not $count"
        }
    }
}
result pads $problems "21 a side, ports in plan order, no supply on the east"

# ================================================================
# SRAMs
# ================================================================
# Pins lie on the macro's bottom edge: R0 faces them south, MX north.
# Each pin edge faces a channel, and each row keeps to its edge.
set problems {}
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
proc overlaps_x {a b} { expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} }

if {[llength $macros] != 10} {
    lappend problems "[llength $macros] SRAMs, not 10"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        lappend problems "$name in $orient"
        continue
    }
    # free space in front of the pins, to the next SRAM or the core edge
    if {$orient eq "R0"} {
        set space [expr {[$box yMin] - [$core yMin]}]
        foreach other $macros {
            set o [$other getBBox]
            if {$other ne $inst && [overlaps_x $box $o] && [$o yMax] <= [$box yMin]} {
                set space [expr {min($space, [$box yMin] - [$o yMax])}]
            }
        }
    } else {
        set space [expr {[$core yMax] - [$box yMax]}]
        foreach other $macros {
            set o [$other getBBox]
            if {$other ne $inst && [overlaps_x $box $o] && [$o yMin] >= [$box yMax]} {
                set space [expr {min($space, [$o yMin] - [$box yMax])}]
            }
        }
    }
    if {[um $space] < $channel_min} {
        lappend problems [format "%s faces %.0f um before its pins" $name [um $space]]
    }

    set top    [expr {[um [$core yMax]] - [um [$box yMax]]}]
    set bottom [expr {[um [$box yMin]] - [um [$core yMin]]}]
    set master [[$inst getMaster] getName]
    set store  [string match *512x32* $master]
    if {[regexp {(^|[._/])u_(tx|add)_} $name]} {
        if {$store && ($orient ne "R0" || $top > $flush_max)} {
            lappend problems "$name is not an R0 store on the north edge"
        }
        if {!$store && $orient ne "MX"} {
            lappend problems "$name is not an MX SRAM under the add stores"
        }
    } elseif {[regexp {(^|[._/])u_(rx|drop)_} $name]} {
        if {$store && ($orient ne "MX" || $bottom < $south_strip_min)} {
            lappend problems [format "%s is not an MX store above the %.0f um south strip" $name $south_strip_min]
        }
        if {!$store && $orient ne "R0"} {
            lappend problems "$name is not an R0 SRAM over the drop stores"
        }
    } else {
        lappend problems "$name is neither an add nor a drop SRAM"
    }
}

# add rows flush east, drop rows flush west
foreach {pattern edge} {{u_(tx|add)_} east {u_(rx|drop)_} west} {
    set extreme ""
    foreach inst $macros {
        if {![regexp "(^|\[._/\])$pattern" [$inst getName]]} continue
        set box [$inst getBBox]
        set gap [expr {$edge eq "east" ? [um [$core xMax]] - [um [$box xMax]] : [um [$box xMin]] - [um [$core xMin]]}]
        if {$extreme eq "" || $gap < $extreme} {
            set extreme $gap
        }
    }
    if {$extreme ne "" && $extreme > $flush_max} {
        lappend problems [format "the %s rows stand %.1f um off the core's %s edge" \
            [expr {$edge eq "east" ? "add" : "drop"}] $extreme $edge]
    }
}
result srams $problems "R0 or MX, pins facing a channel of $channel_min um or more, rows on their edges"

# ================================================================
# Keep-outs
# ================================================================
set problems {}
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst $cells {
    if {![$inst isPlaced]} {
        lappend problems "[$inst getName] unplaced"
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set m [$macro getBBox]
        if {$x > [$m xMin] - $halo_dbu && $x < [$m xMax] + $halo_dbu &&
            $y > [$m yMin] - $halo_dbu && $y < [$m yMax] + $halo_dbu} {
            lappend problems "[$inst getName] within $halo um of [$macro getName]"
        }
    }
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        lappend problems "[$inst getName] outside the core"
    }
}
foreach row [$block getRows] {
    set r [$row getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$r xMin] < [$m xMax] + $halo_dbu && [$m xMin] - $halo_dbu < [$r xMax] &&
            [$r yMin] < [$m yMax] + $halo_dbu && [$m yMin] - $halo_dbu < [$r yMax]} {
            lappend problems "row [$row getName] within $halo um of [$macro getName]"
        }
    }
}
result keep-outs $problems "no row or cell within $halo um of an SRAM, every cell in the core"

# ================================================================
# Scan chains
# ================================================================
# A flop's domain is the port at the root of its clock, through buffers,
# inverters and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            foreach iterm [[[$inst findITerm pad] getNet] getBTerms] {
                return [$iterm getName]
            }
        }
        set input ""
        foreach pin {A CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Scan inputs and the scan-out pad that a net reaches, through buffers
# and inverters that repair may have put in, and the delay cells of hold
# repair, each with its inversions
proc scan_loads {net scan_out {inversions 0}} {
    set found {}
    if {$net eq $scan_out} {
        lappend found [list out "" $inversions]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdfrbp* $master]) ||
            ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
            lappend found [list cell $inst $inversions]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master -> kind]} {
            set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet] $scan_out \
                    [expr {$inversions + ($kind eq "inv")}]]
            }
        }
    }
    return $found
}

# The net that drives this one through buffers and delay cells alone
proc buffered_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate4sd\d)_} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc pad_core_net {block port pin} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        return "NULL"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set core [[$iterm getInst] findITerm $pin]
        if {$core ne "NULL"} {
            return [$core getNet]
        }
    }
    return "NULL"
}

set problems {}
set scan_flops [dict create]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfbbp)_} $master]} {
        lappend problems "[$inst getName] is a flop without a scan input"
    }
}

set lengths {}
for {set k 0} {$k < $chains} {incr k} {
    set scan_in  [pad_core_net $block "mdm_rx_data\[$k\]" p2c]
    set scan_out [pad_core_net $block "mdm_tx_data\[$k\]" c2p]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend problems "chain $k has no scan pads"
        continue
    }
    set loads [lsearch -all -inline -index 0 [scan_loads $scan_in ""] cell]
    if {[llength $loads] != 1} {
        lappend problems "chain $k: mdm_rx_data\[$k\] feeds [llength $loads] scan inputs"
        continue
    }
    lassign [lindex $loads 0] kind cell inversions
    set data [$cell findITerm D]
    if {$data eq "NULL" || [buffered_source [$data getNet]] ne $scan_in} {
        lappend problems "chain $k does not start at the capture register of mdm_rx_data\[$k\]"
    }

    set length 0
    set previous_domain ""
    set latch_domain ""
    set closed 0
    while {1} {
        set master [[$cell getMaster] getName]
        set name [$cell getName]
        if {[string match sg13g2_dllrq* $master]} {
            set latch_domain [clock_root [[$cell findITerm GATE_N] getNet]]
            if {$latch_domain ne $previous_domain} {
                lappend problems "chain $k: lockup $name is not clocked by $previous_domain"
            }
        } else {
            if {[dict get $scan_flops $name]} {
                lappend problems "chain $k: $name is on a chain twice"
                break
            }
            dict set scan_flops $name 1
            incr length
            set domain [clock_root [[$cell findITerm CLK] getNet]]
            if {$previous_domain ne "" && $domain ne $previous_domain && $latch_domain eq ""} {
                lappend problems "chain $k: no lockup latch from $previous_domain to $domain before $name"
            }
            set previous_domain $domain
            set latch_domain ""
        }
        set out [[$cell findITerm Q] getNet]
        if {$out eq "NULL"} {
            break
        }
        set loads [scan_loads $out $scan_out]
        if {[llength $loads] != 1} {
            lappend problems "chain $k: $name feeds [llength $loads] scan inputs"
            break
        }
        lassign [lindex $loads 0] kind next inversions
        if {$inversions % 2} {
            lappend problems "chain $k inverts after $name"
        }
        if {$kind eq "out"} {
            set closed 1
            break
        }
        set cell $next
    }
    if {!$closed} {
        lappend problems "chain $k does not end at the output register of mdm_tx_data\[$k\]"
    }
    lappend lengths $length
}
dict for {name used} $scan_flops {
    if {!$used} {
        lappend problems "$name is on no chain"
    }
}
if {[llength $lengths]} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    if {$longest - $shortest > max(4, $chain_spread_max * $mean)} {
        lappend problems "chain lengths from $shortest to $longest"
    }
} else {
    set longest 0
    set shortest 0
}
result chains $problems \
    "$chains chains of $shortest to $longest flops, mdm_rx_data\[k\] to mdm_tx_data\[k\], lockups at every clock change"

# ================================================================
# Routing layers
# ================================================================
set problems {}
if {[dict get $settings MIN_ROUTING_LAYER] ne "Metal2"} {
    lappend problems "signals start on [dict get $settings MIN_ROUTING_LAYER], not Metal2"
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "TopMetal1"} {
    lappend problems "signals end on [dict get $settings MAX_ROUTING_LAYER], not TopMetal1"
}
# Routed signal wires are read from the DEF's regular nets, where each
# segment starts with its layer
set top_supply [$tech findLayer TopMetal2]
set def [open $::env(CHECK_DEF)]
set section ""
set net ""
while {[gets $def line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS)\s+\d+} $line -> section]} continue
    if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section ne "NETS"} continue
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set net $name
    }
    if {[regexp {(ROUTED|NEW)\s+TopMetal2\M} $line] && [llength $problems] < 20} {
        lappend problems "signal $net on TopMetal2"
    }
}
close $def
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_supply} {
                lappend problems "[$net getName] on TopMetal2"
                break
            }
        }
    }
}
result layers $problems "signals on Metal2 to TopMetal1, TopMetal2 for supply only"

# ================================================================
# Verdict
# ================================================================
set verdict [expr {$failures ? "FAIL check_floorplan: $failures targets missed" : "PASS check_floorplan"}]
puts $report $verdict
puts $verdict
close $report
exit [expr {$failures ? 1 : 0}]
