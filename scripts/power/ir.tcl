# ----------------------------------------------------------------
# ir.tcl  Static IR drop of each core rail against its limit
# ----------------------------------------------------------------
# openroad -exit scripts/power/ir.tcl, with POWER_GRID_DIR (written by
# grid.tcl) and POWER_IR_REPORT set.

source [file join [file dirname [info script]] figures.tcl]

set ir_limit_pct 2.0
set listed       10
set case [apply_case]

set grid_dir $::env(POWER_GRID_DIR)
set figures  [read_figures $grid_dir]
set supply   [dict get $figures supply_v]

# ================================================================
# Drop at the cell pins
# ================================================================
# VDD drops below the supply and VSS rises above ground; both are
# taken as a share of the supply.
set results {}
set failures 0
foreach net {VDD VSS} {
    set path [file join $grid_dir $net.voltage.csv]
    if {![file readable $path]} {
        power_fail "no voltages for $net"
    }
    set file [open $path]
    gets $file
    set pins {}
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst term layer x y volts
        set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
        lappend pins [list $drop $inst $term $x $y]
    }
    close $file
    if {![llength $pins]} {
        power_fail "no cell pins on $net"
    }
    set pins [lsort -real -decreasing -index 0 $pins]
    set worst [lindex $pins 0 0]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex $pin 0]}]
    }
    set pct [expr {100.0 * $worst / $supply}]
    set status [expr {$pct <= $ir_limit_pct ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failures
    }

    # Worst pin of each instance. Fill and tap cells draw nothing and are
    # left out of the list.
    set instances {}
    set seen [dict create]
    foreach pin $pins {
        set inst [lindex $pin 1]
        if {[dict exists $seen $inst] || [regexp {^(FILLER|TAP|PHY)_} $inst]} continue
        dict set seen $inst 1
        lappend instances $pin
        if {[llength $instances] == $listed} break
    }
    dict set results $net [list $status $worst $pct [expr {$sum / [llength $pins]}] [llength $pins] $instances]
}
set worst_pct [tcl::mathfunc::max {*}[lmap {net result} $results {lindex $result 2}]]

# ================================================================
# Report
# ================================================================
set report [open $::env(POWER_IR_REPORT) w]
puts $report "srm_chip static IR drop at [dict get $figures load_factor] times the workload's peak"
puts $report ""
puts $report [format "%-20s %s" layout "[dict get $figures layout] ([dict get $figures stage])"]
puts $report [format "%-20s %s" grid [dict get $figures grid]]
puts $report [format "%-20s %s" activity [dict get $figures activity]]
puts $report [format "%-20s %.2f mW (peak %.2f mW), pads left out" load [dict get $figures load_mw] [dict get $figures core_mw]]
puts $report [format "%-20s %.2f V, technology LEF resistances" supply $supply]
set lines [peak_lines $figures]
puts $report [format "%-20s %s" peak [lindex $lines 0]]
foreach line [lrange $lines 1 end] {
    puts $report [format "%-20s %s" "" $line]
}
if {$case ne ""} {
    puts $report [format "%-20s %s" case $case]
}
puts $report ""
puts $report "Sources, one on the bond pad of each core supply pad:"
puts $report ""
puts $report [format "  %-4s %-16s %-6s %9s %9s" net pad side x_um y_um]
foreach source [dict get $figures sources] {
    puts $report [format "  %-4s %-16s %-6s %9.1f %9.1f" {*}$source]
}
puts $report ""
puts $report "Drop at the cell pins, against the limit of $ir_limit_pct % of the supply:"
puts $report ""
puts $report [format "  %-4s %8s %9s %8s %8s %6s" net pins worst_mv worst_% mean_mv result]
dict for {net result} $results {
    lassign $result status worst pct mean count
    puts $report [format "  %-4s %8d %9.2f %8.3f %8.2f %6s" $net $count [expr {$worst * 1000.0}] $pct \
        [expr {$mean * 1000.0}] $status]
}
dict for {net result} $results {
    puts $report ""
    puts $report "Instances with the highest drop on $net, at their worst pin:"
    puts $report ""
    puts $report [format "  %8s %7s %9s %9s  %s" drop_mv drop_% x_um y_um instance/pin]
    foreach pin [lindex $result 5] {
        lassign $pin drop inst term x y
        puts $report [format "  %8.2f %7.3f %9.1f %9.1f  %s/%s" [expr {$drop * 1000.0}] \
            [expr {100.0 * $drop / $supply}] $x $y $inst $term]
    }
}
puts $report ""
if {$worst_pct > 0.0} {
    set growth [expr {$ir_limit_pct / $worst_pct}]
    puts $report "Glitch power is left out, because the activity comes from a simulation without"
    puts $report [format "delays. Static drop follows the load, so the worst rail reaches the limit at %.2f" $growth]
    puts $report [format "times the analysed load (%.0f mW), which leaves %.0f mW for glitches that spread" \
        [expr {$growth * [dict get $figures load_mw]}] [expr {($growth - 1.0) * [dict get $figures load_mw]}]]
    puts $report "as the rest of the load does."
    puts $report ""
}
dict for {net result} $results {
    lassign $result status worst pct
    puts $report [format "%s ir %s %.3f %% (limit %.2f %%)" $status $net $pct $ir_limit_pct]
}
close $report

dict for {net result} $results {
    lassign $result status worst pct
    puts [format "%s ir %s %.3f %% (limit %.2f %%)" $status $net $pct $ir_limit_pct]
}
exit [expr {$failures > 0}]
