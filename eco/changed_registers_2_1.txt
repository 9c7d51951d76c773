# Registers whose next state release 2.1's patch changes only where many
# bits agree, taken as changed by the ECO's netlist compare whatever its
# random patterns show (flow/eco_patch.py --changed). A name pattern a
# line, as the synthesized netlist names the register.

# MBIST start: a START write in the cycle of the done pulse is now
# ignored, which needs the write, its data bit, DP_RESET and the pulse
u_core.u_spi_regs.mbist_start_q

# MBIST register read: bit 0 of the word loaded for a read of MBIST
u_core.u_spi_regs.shift_out[[]0[]]
