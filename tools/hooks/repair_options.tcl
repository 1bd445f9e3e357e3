# Hold repair options
# laypnr's hold repair also pads ends that meet the margin narrowly, which took 615 buffers in
# one ECO of the partition where 5 ends missed. -hold_missed_only limits it to the ends that miss.
lappend ::hold_repair_args -hold_missed_only
