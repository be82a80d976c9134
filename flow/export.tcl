# layout and netlist of one stage, for the checks that read DEF and Verilog
set stage $::env(EXPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog $::env(RESULTS_DIR)/$stage.v
