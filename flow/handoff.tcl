# ----------------------------------------------------------------
# handoff.tcl  Abstract, parasitics and timing models of the die
# ----------------------------------------------------------------
# HANDOFF_STEP extract reads the final DEF and writes the LEF abstract,
# the netlist and a SPEF for each RC corner. HANDOFF_STEP model reads the
# DEF again with one corner's Liberty and SPEF and writes that
# corner's timing model. A session holds one corner, because with several
# loaded the fast model takes the slow corner's delays.

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
if {$::env(HANDOFF_STEP) eq "model"} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(HANDOFF_DEF)

set out_dir $::env(HANDOFF_DIR)
set top     [[ord::get_db_block] getName]

# ================================================================
# Abstract, netlist and parasitics
# ================================================================
if {$::env(HANDOFF_STEP) eq "extract"} {
    write_abstract_lef -bloat_occupied_layers [file join $out_dir $top.lef]
    write_verilog [file join $out_dir $top.v]

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

    # The kit has one rule set, at nominal. The maximum and minimum corners
    # scale ground and coupling capacitance by the factors of sign-off's own
    # RC corners and keep nominal resistance. adjust_rc takes each factor
    # against the extracted values, not against the last adjustment.
    set rules [file tail $::env(HANDOFF_RULES)]
    foreach {corner factor title} $::env(HANDOFF_RC_CORNERS) {
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        set spef [file join $out_dir ${top}_$corner.spef]
        write_spef $spef.raw

        set raw [open $spef.raw]
        set out [open $spef w]
        while {[gets $raw line] >= 0} {
            puts $out $line
            if {[string match {\*L_UNIT *} $line]} break
        }
        puts $out "// $title RC corner of $top, from [file tail $::env(HANDOFF_DEF)]"
        puts $out "// extracted with $rules, the kit's only rule set, which is nominal."
        puts $out "// Ground and coupling capacitance times $factor of nominal, resistance nominal."
        fcopy $raw $out
        close $raw

        # The pad and its bond pad abut, so no wire joins a port to its
        # pad and the extraction writes no net for it. These nets are
        # taken from the layout flow's own file, with the pins joined.
        set board [open $::env(HANDOFF_PORTS_SPEF)]
        set nets [read $board]
        close $board
        puts $out "\n// Board-side nets, pins joined directly"
        puts -nonewline $out [string range $nets [string first "*D_NET" $nets] end]
        close $out
        file delete $spef.raw
    }
    exit
}

# ================================================================
# Timing model of one corner
# ================================================================
read_spef $::env(HANDOFF_SPEF)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name ${top}_$corner [file join $out_dir ${top}_$corner.lib]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
