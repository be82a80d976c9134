set platform $::env(FLOW_HOME)/platforms/asap7
set label $::env(TIMING_LABEL)
set reports $::env(TIMING_REPORTS)

# slow and fast corners, each library by its release
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT} {
        foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                          SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}
read_db $::env(TIMING_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(TIMING_SPEF) }

foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco timing %s %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner $setup $hold]
    report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 1 > $reports/${label}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1 > $reports/${label}_${corner}_hold.rpt
}
report_checks -path_delay max -corner slow -group_path_count 20 -format end -to [all_outputs] > $reports/${label}_slow_outputs.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end -from [all_inputs] > $reports/${label}_slow_inputs.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_electrical.rpt
if {[info exists ::env(TIMING_SDC_OUT)]} {
    write_sdc -no_timestamp $::env(TIMING_SDC_OUT)
}
