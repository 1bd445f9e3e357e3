# ECO stage of rsd_part: not written yet

# No ECO has been needed so far, so this stage changes nothing and stops.
error "rsd_part: the ECO stage is not written yet"
