set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(VIEW_DIR)
set top $::env(VIEW_TOP)
set corner_tag [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
set suffix [string tolower $corner_tag]

# one corner per session, so no view takes another corner's arcs
# The list is sorted because the written constraints name the libraries in
# the order they were read.
foreach library [concat [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_\[LR\]VT_${corner_tag}_nldm_2*.lib*]] \
                     $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib] {
    read_liberty $library
}
read_db $::env(VIEW_DB)
source $platform/setRC.tcl

set ::clock_tree_built 1
if {$::env(VIEW_KIND) eq "timing"} {
    set ::view_without_drivers 1
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

switch $::env(VIEW_KIND) {
    timing {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/${top}_$suffix.spef
        read_spef $out/${top}_$suffix.spef
        file delete $out/${top}_$suffix.spef
        write_timing_model -library_name ${top}_$suffix $out/${top}_$suffix.lib
    }
    layout {
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/$top.spef
    }
    constraints {
        write_sdc -no_timestamp $out/${top}_$::env(VIEW_MODE).sdc
    }
}
