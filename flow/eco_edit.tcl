# ----------------------------------------------------------------
# eco_edit.tcl  Netlist edits of the functional patch
# ----------------------------------------------------------------
# ECO_START is the routed database and ECO_EDITS the edit list of
# eco_patch.py. New cells stay unplaced, and each new flop's clock,
# reset, scan enable and scan input stay open for eco_place.tcl.

source [file join [file dirname [info script]] eco_common.tcl]
eco_load $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]

# ================================================================
# Edits
# ================================================================
set added_cells {}
set added_nets  0
set released    {}

proc eco_new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 953 "eco: no master $master_name for $name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        utl::error FLW 954 "eco: instance $name is in the layout already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::added_cells $name
    return $inst
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        utl::error FLW 955 "eco: net $name is in the layout already"
    }
    odb::dbNet_create $::block $name
    incr ::added_nets
}

proc eco_cell {name master pins} {
    set inst [eco_new_inst $master $name]
    foreach {pin net} $pins {
        eco_connect_pin $inst $pin [eco_find_net $net]
    }
}

# Clock, reset and scan pins are joined by placement
proc eco_register {name master pins clock_nets reset_nets} {
    set inst [eco_new_inst [eco_scan_master $master] $name]
    foreach {pin net} $pins {
        eco_connect_pin $inst $pin [eco_find_net $net]
    }
}

proc eco_connect {name pin net} {
    set old [eco_connect_pin [eco_find_inst $name] $pin [eco_find_net $net]]
    if {$old ne "NULL"} {
        lappend ::released [$old getName]
    }
}

source $::env(ECO_EDITS)

# ================================================================
# Sweep
# ================================================================
# Gates whose outputs are left without loads go, back through their
# inputs, as far as a cell that still drives a load. Registers, latches,
# clock gates, macros and pads stay, whatever they drive.
set keep_masters {^sg13g2_(s?df|dl|s?lgcp|sighold|antenna|fill|decap|IOPad)}
set swept {}

proc sweep {net} {
    if {[eco_loads $net] > 0 || [$net isSpecial]} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp $::keep_masters [$master getName]]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} {
            return
        }
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm isSpecial]} continue
        if {[$iterm isInputSignal]} {
            lappend inputs [$pin_net getName]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
        }
    }
    lappend ::swept [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
    }
    # by name: a sweep further back may have taken a net out already
    foreach name $inputs {
        set input [$::block findNet $name]
        if {$input eq "NULL"} continue
        eco_touch $input
        sweep $input
    }
}

foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    sweep $net
}

# ================================================================
# Results
# ================================================================
set report [open $::env(ECO_REPORT) w]
puts $report "new cells      [llength $added_cells]"
puts $report "new nets       $added_nets"
puts $report "swept cells    [llength $swept]"
foreach entry $swept {
    puts $report [format "  %-40s %s" {*}$entry]
}
close $report

write_db $::env(ECO_OUT)
puts "eco_edit: [llength $added_cells] cells and $added_nets nets added, [llength $swept] cells swept"
