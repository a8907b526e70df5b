kind = "block"
kit = "sky130hd"
cells = 76000                       # ceiling: twice the planned 38,000

[limits]
ir_drop_pct = 3.0                   # static drop on VPWR and VGND

[routing]
top_layer = "met5"                  # signals stop at met4; clock trunks use met4 and met5
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

[timing]
max_slew_ns = 0.8                   # data nets; clock nets 0.4 ns, measured by the project
max_delay_ns = 12.5                 # crossings and asynchronous inputs

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["clk_adc"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_ring"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 3.0]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = ["trip_*"]
modes = ["func"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# CLOCK AND RESET DRIVERS
[[timing.port]]
name = ["clk_adc", "clk_ring"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["rst_*"]
driver = "sky130_fd_sc_hd__buf_4"

# THROUGHPUT AND TRIP LATENCY, FROM THE BENCH
[[goal]]
figure = "bench_max_sample_interval_cycles"   # one de-embedded sample per channel every 64 cycles
max = 64

[[goal]]
figure = "bench_max_trip_fir_cycles"          # FIR output to registered trip pin
max = 20

[[goal]]
figure = "bench_max_trip_adc_ns"              # ADC sample to trip pin
max = 8000

# OUTLINE, FIXED AT RTL FREEZE
# 46% starting utilization gives a 3:2 die of 3,181.82 x 2,121.60 um.
[[goal]]
figure = "die_area_um2"
max = 6750600
