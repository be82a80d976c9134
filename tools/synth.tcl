lassign $argv top out_dir
set sources [lrange $argv 2 end]
set_thread_count $::env(SYNTH_THREADS)

foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as the source names them, for the rtl check and scan
set_reset_inputs core_rst_n csr_rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# optimised flat, but every cell keeps the path of its module
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/$top.v
