# The hardened lane takes its default parameters, and the netlist readers downstream refuse a
# parameter list on an instance, so the black box instances drop theirs.
setparam -unset DESKEW_DEPTH -unset STORE_DEPTH -unset INSERT_DEPTH ptf_top/t:ptf_lane
