# Repair constraints of the top's third routed pass (flow/top.mk)
# The pass mends only the slew that the second pass's reroute broke, so
# that the router takes few nets and keeps every other wire. flow/eco.tcl
# repairs hold with a 13 ps margin, so the hold uncertainty here is 13 ps
# below the functional 8 ps, and hold buffers go only where the functional
# constraints miss hold. The final stage and sign-off read the functional
# constraints.
source constraints/lmu_top.func.sdc
set_clock_uncertainty -hold -5 [get_clocks clk]
set_clock_uncertainty -hold -5 [get_clocks ring_clk]
