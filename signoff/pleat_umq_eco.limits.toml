# pleat_umq ECO revision: port budgets of the ECO from the Pleat-UMQ block
# implementation specification, Targets and Late change
# Every other limit is the base revision's, from pleat_umq.limits.toml.
kind = "block"
kit = "asap7"

[[timing.port]]
name = ["req_valid", "req_data"]
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["res_valid", "res_data"]
modes = ["func"]
output_ns = [0.0, 0.625]
