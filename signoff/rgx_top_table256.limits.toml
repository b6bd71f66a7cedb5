kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0    # top share of the 3% static drop; the lane holds 1.0

[routing]
top_layer = "M7"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# PAGE INPUT
[[timing.port]]
name = "page_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# MATCH OUTPUT
[[timing.port]]
name = "match_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# FEEDTHROUGH
[[timing.port]]
name = "ft_in_*"
modes = ["func"]
input_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ft_out_*"
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# OTHER PORTS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_text_gbps"
min = 6.8

# OUTLINE, NO LARGER THAN THE SPECIFICATION'S DIE
# eight lanes of 103.68 x 142.56 um, 12 um channels, the spine and the west region
[[goal]]
figure = "die_area_um2"
max = 163410
