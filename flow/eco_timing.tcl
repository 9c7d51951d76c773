# ----------------------------------------------------------------
# eco_timing.tcl  Setup and hold of a routed layout and its ECO paths
# ----------------------------------------------------------------
# ECO_START is a routed database, timed on extracted wires with the
# board-side nets of ECO_PORTS_SPEF, as the final report times them.
# With ECO_TOUCHED, a list of nets, the paths through those nets and
# the paths of registers on touched clock nets are timed on their own
# and held to ECO_SETUP_FLOOR and ECO_HOLD_FLOOR.

source [file join [file dirname [info script]] eco_common.tcl]
eco_load $::env(ECO_START) $::env(ECO_SDC)
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules
read_spef $::env(ECO_PORTS_SPEF)

set report [open $::env(ECO_REPORT) w]
set figures [list \
    setup_slow [worst_slack -max -corner slow] \
    hold_fast  [worst_slack -min -corner fast]]

# ================================================================
# Paths of the ECO
# ================================================================
set failed 0
if {[info exists ::env(ECO_TOUCHED)] && $::env(ECO_TOUCHED) ne ""} {
    set nets {}
    set file [open $::env(ECO_TOUCHED)]
    foreach name [split [string trim [read $file]] "\n"] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    close $file

    foreach {label delay corner floor} [list \
        setup max slow $::env(ECO_SETUP_FLOOR) \
        hold  min fast $::env(ECO_HOLD_FLOOR)] {
        set end [eco_worst_end [eco_path_ends $nets $delay $corner]]
        if {$end eq ""} continue
        set worst [sta::time_sta_ui [$end slack]]
        lappend figures eco_$label $worst
        puts $report "== worst $label path of the ECO, $corner corner"
        with_output_to_variable text {report_checks -path_delay $delay -corner $corner \
            -to [$end pin] -digits 3 -fields {slew cap fanout}}
        puts $report $text
        if {$worst < $floor} {
            puts $report [format "FAIL %s slack %.3f ns below %.3f ns" $label $worst $floor]
            incr failed
        }
    }

    # Slew, load and fan-out limits of the pins on touched nets
    set touched [dict create]
    foreach net $nets {
        dict set touched [$net getName] 1
    }
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[dict exists $touched [[$iterm getNet] getName]]} {
            puts $report "FAIL limit $line"
            incr failed
        }
    }
}

# ================================================================
# Summary
# ================================================================
puts $report "summary"
foreach {label value} $figures {
    puts $report [format "%-16s %8.3f ns" $label $value]
}
close $report
if {$failed} {
    utl::error FLW 970 "eco_timing: $failed ECO path checks fail, see $::env(ECO_REPORT)"
}
