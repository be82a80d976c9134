set core_period 10000
set csr_period 10000
set scan_enable 1
source constraints/pleat_umq_common.sdc
