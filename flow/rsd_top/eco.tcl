# ECO stage of rsd_top: not written yet

# No ECO has been needed so far, so this stage changes nothing and stops.
error "rsd_top: the ECO stage is not written yet"
