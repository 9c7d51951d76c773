# ----------------------------------------------------------------
# stage_report.tcl  Timing, size and clock report of a layout stage
# ----------------------------------------------------------------
# Sourced by the stage hooks after placement. stage_report NAME writes
# RESULTS_DIR/NAME.timing.rpt: the worst paths, the clock trees and a
# closing summary of slacks, cells and utilization that flow.mk prints.
# Setup is read at the slow corner and hold at the fast one, with the
# parasitics that the stage has set.

proc stage_report {stage {extra {}}} {
    set block [ord::get_db_block]
    set report [open [file join $::env(RESULTS_DIR) $stage.timing.rpt] w]

    # ============================================================
    # Paths and clocks
    # ============================================================
    foreach {title command} {
        "setup, slow corner"
            {report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3}
        "hold, fast corner"
            {report_checks -path_delay min -corner fast -group_path_count 3 -digits 3}
        "setup endpoints by group, slow corner"
            {report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 3}
        "hold endpoints by group, fast corner"
            {report_checks -path_delay min -corner fast -group_path_count 1 -format end -digits 3}
        "clock latency, slow corner"
            {report_clock_latency -corner slow -digits 3}
        "clock skew, slow corner"
            {report_clock_skew -corner slow -digits 3}
        "limits"
            {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    } {
        with_output_to_variable text $command
        puts $report "== $title"
        puts $report $text
    }

    # ============================================================
    # Cells and utilization
    # ============================================================
    # Standard cells without fill, pads and SRAMs, as the run table
    # counts them
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    # ============================================================
    # Summary
    # ============================================================
    puts $report "summary"
    foreach {label value} [list \
        "setup wns slow" [worst_slack -max -corner slow] \
        "setup tns slow" [total_negative_slack -max -corner slow] \
        "setup wns fast" [worst_slack -max -corner fast] \
        "hold  wns fast" [worst_slack -min -corner fast] \
        "hold  tns fast" [total_negative_slack -min -corner fast] \
        "hold  wns slow" [worst_slack -min -corner slow]] {
        puts $report [format "%-24s %10.3f ns" $label $value]
    }
    puts $report [format "%-24s %10d" "standard cells" $cells]
    puts $report [format "%-24s %10.0f um2" "standard cell area" $cell_area]
    puts $report [format "%-24s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    foreach {label value} $extra {
        puts $report [format "%-24s %10s" $label $value]
    }
    close $report

    if {[info exists ::env(SRM_STAGE_VIEWS)] && $::env(SRM_STAGE_VIEWS)} {
        stage_views $stage
    }
}

# ================================================================
# Stage views
# ================================================================
# NAME.def, and before detailed routing the parasitic estimate of the
# stage as NAME_slow.spef, so that the clock script can read the tree
# at each stage. Routed stages are extracted by the script itself.
proc stage_views {stage} {
    set base [file join $::env(RESULTS_DIR) $stage]
    write_def $base.def
    switch -glob -- $stage {
        4_* { estimate_parasitics -placement -spef_file $base.spef }
        5_1_* { estimate_parasitics -global_routing -spef_file $base.spef }
    }
}
