source $::env(PROJECT_DIR)/flow/scan_swap.tcl

# floorplan view for the project's check, with the scan flops that placement receives
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
