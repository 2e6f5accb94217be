# laypnr's trace of opens and shorts on the routed nets
set wiring_faults [check_wiring]
