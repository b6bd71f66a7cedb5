kind = "block"
kit = "asap7"
cells = 31000        # twice the lane's measured size (15,525 cells at REPLAY_WIDTH 8)

[limits]
ir_drop_pct = 1.0    # lane share of the 3% static drop; the top holds 2.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0
# The table macro reads a 256-bit row, two 256x128 rows' worth, at their 3.5 mW each
macro_mw.fakeram7_256x256 = 7.0

# MAIN CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.010, 0.035]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# OUTLINE, NO LARGER THAN THE SPECIFICATION'S LANE
# (2,638 um2 of scan-inserted cells + 5,056 um2 of macros) / 0.52
[[goal]]
figure = "die_area_um2"
max = 14796

# LITERAL MATCH LATENCY
[[goal]]
figure = "bench_match_latency"
max = 8
