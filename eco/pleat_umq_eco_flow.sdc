# ECO revision budgets for the request and result interfaces
set ::budget(request_input) 680
set ::budget(result_output) 625
source constraints/pleat_umq_flow.sdc
