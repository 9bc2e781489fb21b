# Settings that break the floorplan targets; checks/floorplan.tcl must fail on them
set utilization 0.60
set signal_layers M2-M8
set scan_chains 8
