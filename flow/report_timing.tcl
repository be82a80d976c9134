set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [concat [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_\[LR\]VT_SS_nldm_2*.lib*] \
                     $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner
report_tns
report_wns
report_checks -path_delay max -group_path_count 400 -format end -slack_max 0
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
