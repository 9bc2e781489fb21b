# Baseline of the compact derivative (Runs, release 1.7): the 1.25 GHz grade's settings in
# the derivative's outline, for make GRADE=compact FLOW_GRADE_TCL=flow/compact_baseline.tcl
set outline_rows 427
set utilization 0.65
