# ----------------------------------------------------------------
# handoff.tcl  Abstract, parasitics and timing models of the die
# ----------------------------------------------------------------
# HANDOFF_STEP extract reads the final DEF and writes the LEF abstract,
# the netlist and the SPEF. HANDOFF_STEP model reads them back with one
# corner's Liberty and writes that corner's timing model. A session holds
# one corner, because with several loaded the fast model takes the slow
# corner's delays.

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
    write_spef [file join $out_dir $top.spef]
    exit
}

# ================================================================
# Timing model of one corner
# ================================================================
read_spef [file join $out_dir $top.spef]

# The pad and its bond pad abut, so no wire joins a port to its pad. The
# pins' own metal still extracts as 1.6 to 1.9 pF on each of these nets,
# which the board load already covers, so they are read again with the
# pins joined directly, as in the final timing of the layout flow.
read_spef $::env(HANDOFF_PORTS_SPEF)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name ${top}_$corner [file join $out_dir ${top}_$corner.lib]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
