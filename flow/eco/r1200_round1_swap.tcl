# 1.20 ns round 1: setup by threshold swaps, worst path first
source [file join [file dirname [info script]] r1200_procs.tcl]

# Sort the thin endpoints by class
r1200_survey "before" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SURVEY)_before.tsv

# Swap the slowest cell-bound stages of each thin path, worst path first
# Swaps keep the footprint, the pins and every wire, so the round needs no placement or
# routing, and the sign-off parasitics stay exact but for the new pin capacitance. A cell keeps
# its flavour where its pins have less than 15 ps of hold at the fast corner.
r1200_repair_setup $::env(ECO_SETUP_MARGIN) 40 15 $::env(ECO_SURVEY)_wishes.txt

# Sort what is left
r1200_survey "after" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SURVEY)_after.tsv
