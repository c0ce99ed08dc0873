# laypnr's hold repair otherwise keeps slack in hand at ends that already meet the hold margin,
# which put about 150 buffers on crossing paths that had 5 to 20 ps to spare
lappend hold_options -hold_missed_only
