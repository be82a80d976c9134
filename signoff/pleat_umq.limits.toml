# pleat_umq: limits from the Pleat-UMQ block implementation specification
kind = "block"
kit = "asap7"

# about 50,000 cells planned; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk", "csr_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets, base revision
[[timing.port]]
name = ["hdr_valid", "hdr_data"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["req_valid", "req_data"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_valid", "res_data"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["csr_req", "csr_write", "csr_addr", "csr_wdata"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["csr_ack", "csr_rdata"]
modes = ["func"]
output_ns = [0.0, 5.0]

# outline fixed at RTL freeze: die 244.458 x 138.24 um (core 240.138 x 133.92 um at 48% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 33794

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_append_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_hop_rate_per_bank"
min = 1.0

[[goal]]
figure = "bench_first_hit_latency_cycles"
max = 8

[[goal]]
figure = "bench_extra_hop_cycles"
max = 2
