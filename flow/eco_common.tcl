# ----------------------------------------------------------------
# eco_common.tcl  Loading and net helpers of the ECO steps
# ----------------------------------------------------------------

# Both corners, as the flow's stages read them, then the database
proc eco_load {database {sdc ""}} {
    define_corners slow fast
    foreach lib $::env(ECO_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(ECO_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $database
    if {$sdc ne ""} {
        read_sdc $sdc
        source $::env(ECO_PLATFORM)/setRC.tcl
        set_propagated_clock [all_clocks]
    }
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 950 "eco: no net $name"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 951 "eco: no instance $name"
    }
    return $inst
}

# A net whose pins change loses its wire, so that the router takes it
# up again; the route step finds such nets by their missing wire.
proc eco_touch {net} {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

proc eco_connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 952 "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    eco_touch $net
    $iterm connect $net
    return $old
}

proc eco_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Scan twin of a flip-flop master, as scan_swap.tcl maps them
proc eco_scan_master {name} {
    if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $name -> q_only drive]} {
        return "sg13g2_sdfrbp${q_only}_$drive"
    }
    return $name
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# ================================================================
# Legalization among fixed cells
# ================================================================
# The given cells stand PLACED at their start points. Every filler is
# taken out for the legalization and every other cell is locked; the
# fillers that no new cell covers come back under their own names.
# Returns the names of the fillers that stay out.
proc eco_legalize {cells} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set is_new [dict create]
    foreach inst $cells {
        dict set is_new [$inst getName] 1
    }

    set fillers {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(ECO_FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
            set box [$inst getBBox]
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] \
                                 [$box xMax] [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }

    set start_places [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $is_new [$inst getName]]} continue
        dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }

    detailed_placement

    set moved {}
    dict for {name place} $start_places {
        set inst [$block findInst $name]
        lassign $place location orient status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
        $inst setPlacementStatus $status
    }
    if {[llength $moved]} {
        utl::error FLW 957 "eco: [llength $moved] cells of the start moved, first [lindex $moved 0]"
    }

    set taken [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set removed {}
    foreach filler $fillers {
        lassign $filler name master x0 y0 x1 orient status
        set covered 0
        if {[dict exists $taken $y0]} {
            foreach span [dict get $taken $y0] {
                if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus $status
    }
    return $removed
}

# ================================================================
# Timing of the ECO's paths
# ================================================================
# Paths through the touched data nets, and paths from and to the
# registers on touched clock nets. Returns the worst path end of each
# selection, or of those under slack_max with -all.
proc eco_path_ends {nets delay corner {slack_max ""}} {
    set through {}
    set clocked {}
    foreach net $nets {
        set clock_net 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N}} {
                set clock_net 1
                lappend clocked [sta::db_to_sta_pin $iterm]
            }
        }
        set driver [$net getFirstOutput]
        if {!$clock_net && $driver ne "NULL"} {
            lappend through [sta::db_to_sta_pin $driver]
        }
    }
    set limit {}
    set count 1
    if {$slack_max ne ""} {
        set limit [list -slack_max $slack_max]
        set count 1000
    }
    set ends {}
    foreach selection [list [list -through $through] [list -from $clocked] [list -to $clocked]] {
        if {![llength [lindex $selection 1]]} continue
        lappend ends {*}[find_timing_paths -path_delay $delay -corner $corner -group_path_count $count \
                             -endpoint_path_count 1 {*}$limit {*}$selection]
    }
    return $ends
}

proc eco_worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}
