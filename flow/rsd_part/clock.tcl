# Clock tree stage of rsd_part: not written yet

# The tree (trunks on Metal5 and TopMetal1 and the SRAMs' early clock) has no script so far,
# so this stage builds nothing and stops.
error "rsd_part: the clock tree stage is not written yet"
