# ----------------------------------------------------------------
# pdn.tcl  Core supply grid of srm_chip
# ----------------------------------------------------------------
# First sized for 150 mW at 1.2 V (125 mA a rail). The workload draws
# 44.7 mW, so the straps now stand at twice the first pitch, which keeps
# static drop at 1.25 times that power under 1.8% of the 2% limit.

# ================================================================
# Supply nets
# ================================================================
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================
# Core grid
# ================================================================
# Ring of 10 um on TopMetal1 and TopMetal2: each of the five pads of a
# rail feeds about 31 mA at 1.25 times the first estimate, under the
# ring's 75 mA at half the limit even where one pad feeds a side alone.
# Its two rails stand 5 um apart, as the kit's rule TM2.bR asks beside
# a TopMetal2 line wider than 5 um over a run of more than 50 um.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
    -spacings {5.0 5.0} -core_offsets {6.0 6.0} -connect_to_pads

# Metal1 rails along the rows
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# TopMetal1 upright and TopMetal2 across, 6 um wide at a 180 um pitch,
# or at the pitch that the settings give in SRM_STRAP_PITCH (release
# 2.0 draws more power)
set strap_pitch [expr {[info exists ::env(SRM_STRAP_PITCH)] ? $::env(SRM_STRAP_PITCH) : 180.0}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch $strap_pitch -offset 75.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch $strap_pitch -offset 75.0 \
    -extend_to_core_ring

# Rail stacks four cuts wide: a stack across the whole strap left two
# Metal2 tracks under it, and global routing overflowed there
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ================================================================
# SRAM grid
# ================================================================
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over
# their whole height. Metal5 straps cross them and meet the core grid's
# TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
