# HOLD REPAIR OF THE FUNCTIONAL ECO
# Without -hold_missed_only the repair also pads ends that meet the hold margin but that it judges too narrow for
# coupling and variation (RSZ-9495). On a routed base these are ends of the base all over the block, such as scan
# inputs, lane chains and the channel buffer's write data, which the patch never touched. Only ends that miss
# the margin are repaired, so that the revision changes no more of the base than its patch needs.
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp -hold_missed_only
