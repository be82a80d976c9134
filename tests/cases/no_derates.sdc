# the ECO constraints with every derate set back to 1.0
source eco/pleat_umq_eco_func.sdc
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
