# floorplan view for the project's check, before the scan flops grow the cells
write_def $::env(RESULTS_DIR)/2_1_floorplan.def

source $::env(PROJECT_DIR)/flow/scan_swap.tcl
