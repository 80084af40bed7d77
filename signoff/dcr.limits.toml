# Cumberland-DCR limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

# register port clock
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# pixel stream
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 5.53]
output_ns = [0.0, 5.53]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# result stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.83]
output_ns = [0.0, 3.83]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# test ports
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# decode time of a full dot list
[[goal]]
figure = "bench_decode_cycles"
max = 7999

# Block outline at RTL freeze. 1,132,153 um2 of standard cells and
# 845,807 um2 of SRAM at 53% utilization need 3.732 mm2 of core, which is
# 2,366 x 1,577 um at 1.5:1 and 3.818 mm2 of die with the core margins.
# The bounds hold the die within about 0.7% of that, which keeps the
# utilization between 52.6% and 53.4% at this cell area.
[[goal]]
figure = "die_area_um2"
min = 3790000
max = 3845000

# Power recovery. Total power at the typical corner on the bench's workload
# run was 85.6 mW in release 1.3 (commit 167cdf3). Its clock tree held 2,180
# balance delay cells, which at about 0.042 pJ a cycle each in the typical
# Liberty, with their loads, draw about 12 mW at 117.5 MHz. The bound is
# 7.6 mW (9%) under release 1.3.
[[goal]]
figure = "power_mw"
max = 78.0
