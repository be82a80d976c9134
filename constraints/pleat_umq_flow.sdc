set core_period 1250
set csr_period 10000
set scan_enable ""
source constraints/pleat_umq_common.sdc
