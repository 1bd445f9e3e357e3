# Layout settings of the deep-ring partition rsd_part_deep, on top of those of rsd_part

source flow/rsd_part/setup.tcl

set design rsd_part_deep
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/rsd_part_deep"}]
set netlist $results_dir/synth.v

# Floorplan
# All seven macros are 512x64. The ring's six are told from the event buffer by name, and every
# instance of the derivative sits one level down, under u_part.
set ring_sram_master $sram_512_master
set event_buffer_pattern {*u_event_buffer.*}

# The core is 21 TopMetal1 strap pitches wide (846.72 um). At an aspect of 3.5 the width rounds to
# 22 pitches, and four such partitions in a row make a top 1.12 times as wide as tall, against the
# near-square outline of the top. An aspect of 3.6 gives 21 pitches and a top within 3% of square.
set aspect_ratio 3.6

# The derivative's own outline limit, below its locked goal of 2,853,000 um2. The first layout
# came to 866.88 x 3,182.76 um (2,759,071 um2).
set outline_limit 2820000.0

# Spare cells
# The standard-cell area is 15% larger than rsd_part's. With rsd_part's 30 clusters its farthest
# point lay 178.6 um from a cluster centre, against the limit of 165 um, and 36 bring it to 153 um.
set spare_clusters 36

# Clock tree
# Each SRAM clock pin leads the registers within sram_lead_radius of it by sram_lead at the slow
# corner. The 512x64 has the hold tables of the 256x64, so the lead stays at rsd_part's 1.3 ns,
# which the fast corner's input hold binds. The ring reads now live on it as well: 7.8125 ns less
# up to 7.35 ns of derated access, 0.25 ns of uncertainty and 0.31 ns of the capture flop's setup
# leaves nothing for wire and skew, and the lead adds 1.3 ns to that. The pin registers and the
# self-test's inputs launch from the later registers into the early macro and lose the lead, but
# the macros' input setup is negative at the slow corner and those paths keep over 4 ns.
set sram_lead 1.3

# Final stage
# The clock is balanced again on extracted wires by the level's own eco.tcl, and the port
# captures get their useful skew in the same passes.
set extracted_balance rebalance_partition_clock
