# Round 1: setup margin by threshold swaps

# Sort the thin endpoints by class
eco_classes "before" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# Swap the slowest stages of the thin setup paths
# Swaps keep the footprint, the pins and every wire, so the round needs no placement or routing.
eco_swap_setup $::env(ECO_SETUP_MARGIN) 30 2 15

# Sort what is left
eco_classes "after" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
