# Routed patch of the b0 top (flow/route_eco.tcl)
# Flat timing of release 1.3 (6460129) read setup -0.1 ps at SS on u_scheduler.u_dequeue.candidate_bank_busy[3]/D.
# On that path rebuffer48735, an RVT INVx2 driving 20.4 fF, takes 91.6 ps with a 167 ps output slew; its LVT twin,
# with the same outline and pins, is faster and changes no wire.
set route_eco_hold {}
set route_eco_faster {rebuffer48735}
