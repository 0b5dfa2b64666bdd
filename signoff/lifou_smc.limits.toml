# Lifou-SMC: the specification's limits for the block lifou_smc
kind = "block"
kit = "sky130hd"
cells = 76000                      # twice the planned 38,000 placed cells

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 10.0                # longest bound on a crossing or an asynchronous input

# Clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333                 # 75 MHz
uncertainty_ns = [0.05, 0.400]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 21.367                 # 46.8 MHz
uncertainty_ns = [0.05, 0.641]

[[timing.clock]]
name = "mem_clk"
modes = ["func"]
period_ns = 14.992                 # 66.7 MHz
uncertainty_ns = [0.05, 0.450]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 1.200]

# Port budgets, by interface and mode
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 11.5]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "mrd_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "mwr_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "comp_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 6.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

# Goals
[[goal]]
figure = "bench_capacity_msps"     # FIGURE capacity_msps of the bench's capacity run
min = 281

[[goal]]
figure = "macro_area_um2"          # eight 512x32 SRAMs of 284,538 um2
min = 2276000

[[goal]]
figure = "die_area_um2"            # 3:2 outline at 46% +-1 utilization of release 1.1's
min = 7570000                      # cells, taps and SRAMs (7.69 mm2 die at 46.28%)
max = 7910000
