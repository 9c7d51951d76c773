# ----------------------------------------------------------------
# figures.tcl  Reading the grid analysis record
# ----------------------------------------------------------------
# Sourced by ir.tcl and em.tcl. A POWER_CASE file, where set, is
# sourced after the judging script's own settings.

proc power_fail {message} {
    puts "FAIL $message"
    exit 1
}

proc read_figures {dir} {
    set path [file join $dir grid.figures]
    if {![file readable $path]} {
        power_fail "no grid analysis in $dir (make the grid first)"
    }
    set figures [dict create sources {} rings {}]
    set file [open $path]
    while {[gets $file line] >= 0} {
        set key [lindex $line 0]
        set value [lrange $line 1 end]
        if {$key in {source ring}} {
            dict lappend figures ${key}s $value
        } else {
            dict set figures $key [join $value]
        }
    }
    close $file
    foreach key {layout grid supply_v load_factor limit_fraction core_mw load_mw} {
        if {![dict exists $figures $key]} {
            power_fail "grid analysis record lacks $key"
        }
    }
    return $figures
}

proc apply_case {} {
    if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
        uplevel #0 [list source $::env(POWER_CASE)]
        return [file tail $::env(POWER_CASE)]
    }
    return ""
}

# Peak of the analysis, from the workload run's own figures
proc peak_lines {figures} {
    if {[string match estimate* [dict get $figures activity]]} {
        return [list "activity rates set by hand, not the workload run"]
    }
    if {![info exists ::env(POWER_WORKLOAD_LOG)] || ![file readable $::env(POWER_WORKLOAD_LOG)]} {
        power_fail "no workload run log to state the peak"
    }
    set file [open $::env(POWER_WORKLOAD_LOG)]
    set log [read $file]
    close $file
    if {![regexp -line {^FIGURE containers (\d+)} $log -> containers]
        || ![regexp -line {^FIGURE payload_mbps ([0-9.]+)} $log -> payload]} {
        power_fail "workload run log [file tail $::env(POWER_WORKLOAD_LOG)] has no container or payload figure"
    }
    list \
        "the workload's sustained run, with all $containers built containers carried at the top" \
        "profile, justifications staggered so that one falls in every frame, and scrambled" \
        "payload ($payload Mb/s). The specification names twelve containers and the chip is" \
        "built with $containers, so the peak is that of $containers containers."
}
