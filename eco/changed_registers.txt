# Registers whose next state the patch changes only where many bits
# agree, taken as changed by the ECO's netlist compare whatever its
# random patterns show (flow/eco_patch.py --changed). A name pattern a
# line, as the synthesized netlist names the register.
#
# The pointer generator's overrun term: a reported fill of exactly 1,023
# in the frame after a new data flag now restarts the container. Every
# register of the decision written back for the container reads it:
# plan, wait, pending and slip flags, justification and hold count.
u_core.u_ptr_gen.g_cont[[]*[]].g_live.plan_q
u_core.u_ptr_gen.g_cont[[]*[]].g_live.wait_q
u_core.u_ptr_gen.g_cont[[]*[]].g_live.pending_q
u_core.u_ptr_gen.g_cont[[]*[]].g_live.slip_q
u_core.u_ptr_gen.g_cont[[]*[]].g_live.just_q[[]*[]]
u_core.u_ptr_gen.g_cont[[]*[]].g_live.hold_q[[]*[]]
