# 1.20 ns round 1: setup by threshold swaps, worst path first
source [file join [file dirname [info script]] r1200_procs.tcl]

# Sort the thin endpoints by class
r1200_survey "before" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SURVEY)_before.tsv

# Swap the slowest cell-bound stages of each thin path, worst path first
# Swaps keep the footprint, the pins and every wire, so the round needs no placement or
# routing, and the sign-off parasitics stay exact but for the new pin capacitance. A cell keeps
# its flavour where its pins have less than 15 ps of hold at the fast corner.
file delete $::env(ECO_SURVEY)_wishes.txt
r1200_repair_setup $::env(ECO_SETUP_MARGIN) 40 15 $::env(ECO_SURVEY)_wishes.txt

# Swap the port paths to the margin and a guard of 6 ps
# The constraints count each port budget from the clock pin nearest the mean arrival, which
# the sign-off helper picks over the corners loaded. This session loads the slow and the fast
# corner, sign-off one at a time, and the picks differ: on the 1.25 ns revision's swapped layout
# a port path read 25.3 ps here and 20.0 ps in sign-off, the late arrivals of the two picks
# lying 4.6 to 5.6 ps apart. Register paths do not depend on the pick.
r1200_repair_setup [expr {$::env(ECO_SETUP_MARGIN) + 6}] 40 15 $::env(ECO_SURVEY)_wishes.txt ports

# Sort what is left
r1200_survey "after" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SURVEY)_after.tsv
