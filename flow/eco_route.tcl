# ----------------------------------------------------------------
# eco_route.tcl  Incremental routing and hold of the ECO's nets
# ----------------------------------------------------------------
# ECO_START is the placed database of eco_place.tcl. A net whose pins
# changed has lost its wire there, and only those nets are routed again.
# Paths through them that miss ECO_HOLD_FLOOR at the fast corner get a
# delay cell at their endpoint, and the new nets are routed in turn.

source [file join [file dirname [info script]] eco_common.tcl]
eco_load $::env(ECO_START) $::env(ECO_SDC)
set block [ord::get_db_block]
source $::env(ECO_ROUTING_LAYERS)

set hold_floor $::env(ECO_HOLD_FLOOR)
set hold_cell  $::env(ECO_HOLD_CELL)
set drc_report $::env(ECO_DRC_REPORT)

proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# The incremental session takes up the nets whose pins change while it
# is open, so each net has its pins joined to it once more.
proc route_nets {nets} {
    global_route -start_incremental
    foreach net $nets {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental

    # The router can stop on a pin without access (DRT-1231) of a net
    # that was not touched; that net loses its wire and the route runs
    # again.
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $::drc_report -droute_end_iter 64 -verbose 1} message]} {
            break
        }
        if {$attempt == 2 || ![string match "*DRT-1231*" $message]} {
            error $message
        }
        set blocked 0
        foreach {- inst_name pin_name} [regexp -all -inline {(\S+)/(\S+)} $message] {
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                eco_touch [$iterm getNet]
                incr blocked
            }
        }
        if {!$blocked} {
            error $message
        }
        route_nets [unrouted_nets]
        break
    }
}

# ================================================================
# Routes
# ================================================================
set touched [unrouted_nets]
puts "eco_route: [llength $touched] nets to route"
route_nets $touched

# ================================================================
# Hold
# ================================================================
set hold_cells {}
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules
    read_spef $::env(ECO_PORTS_SPEF)
    set pins [dict create]
    foreach end [eco_path_ends $touched min fast $hold_floor] {
        dict set pins [get_full_name [$end pin]] [$end pin]
    }
    if {![dict size $pins]} break

    set added {}
    dict for {name pin} $pins {
        set load [sta::sta_to_db_pin $pin]
        set old_net [$load getNet]
        lassign [eco_center [$load getInst]] x y
        set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
                        -buffer_name eco_hold -net_name eco_hold_net \
                        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        set inst [sta::sta_to_db_inst $buffer]
        $inst setPlacementStatus PLACED
        lappend added $inst
        eco_touch $old_net
        eco_touch [[$inst findITerm X] getNet]
        lappend hold_cells "[$inst getName] before $name"
    }
    eco_legalize $added
    set nets [unrouted_nets]
    lappend touched {*}$nets
    route_nets $nets
}

set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
set antennas [check_antennas]

# ================================================================
# Fill and supply
# ================================================================
filler_placement -prefix FILLER_ECO_ $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)

set names [lsort -unique [lmap net $touched { $net getName }]]
set file [open $::env(ECO_TOUCHED) w]
puts $file [join $names "\n"]
close $file

set file [open $::env(ECO_REPORT) w]
puts $file "nets routed again      [llength $names]"
puts $file "hold delay cells       [llength $hold_cells]"
puts $file "router markers         $markers"
puts $file "antenna violations     $antennas"
foreach line $hold_cells {
    puts $file "  $line"
}
close $file
puts "eco_route: [llength $names] nets routed, [llength $hold_cells] hold cells, $markers router markers, $antennas antenna violations"
