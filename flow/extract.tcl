set platform $::env(FLOW_HOME)/platforms/asap7

# routed block from its DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library {L R SL SRAM} { read_lef $platform/lef/asap7sc7p5t_28_${library}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(EXTRACT_DEF)

# via resistance in ohms
# The technology LEF has none, and setRC.tcl gives it to the timer's
# estimates only. Sign-off puts these values on the cut layers before it
# extracts, and the same is done here so that the two extractions agree.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
