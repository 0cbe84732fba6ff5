# 1.20 ns round 2: hold margin by delay buffers, input ports with ideal edges
# The round reads the constraints without the neighbour's drivers, so the hold into each input
# port is the one that hand-off timing sees. It then pads, as the 1.25 ns revision's hold round
# did, every endpoint under the hold margin at the fast corner.
source [file join [file dirname [info script]] r1200_procs.tcl]

r1200_port_hold "before" "with ideal edges" $::env(ECO_HOLD_MARGIN)
source [file join [file dirname [info script]] round2_hold.tcl]
r1200_port_hold "after" "with ideal edges" $::env(ECO_HOLD_MARGIN)
