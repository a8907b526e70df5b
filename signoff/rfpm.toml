include = "signoff/rfpm.limits.toml"
design = "design.json"

# Each of the 4,600 leaf clock gates and buffers is a cell of the final
# netlist, and the gate-level runs of the two 10 ms tests take about 27
# minutes there (6.9 us of simulated time a second, against 123 on the
# synthesized netlist), past the 20 minutes that a run is given.
patience = 2

# The layout is the flow's final variant unless -D layout=NAME names another.
[vars]
layout = "final"

[files]
synth = "build/synth/rfpm.v"
def = "build/flow/results/sky130hd/rfpm/$layout/final.def"
gds = "build/flow/results/sky130hd/rfpm/$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rfpm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfpm.sdc"]

# MACROS
# The layout was made with run-time copies of the LEFs that give each input
# pin a gate area, so that antenna repair sees the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# SRAM ADDRESS AND MASK PINS
[[timing.macro_pin]]
name = ["u_*.u_sram/addr0*", "u_*.u_sram/addr1*", "u_*.u_sram/wmask0*"]
reason = """The kit limits these pins to 0.04 ns of transition, which no cell meets into the pin's own 6.9 fF \
at the slow corner. A buf_8 beside each switching pin gives 0.062 to 0.079 ns there and up to 0.049 ns at the \
typical corner, and meets the limit at the fast corner. The pins are held to the SDC's 0.8 ns data limit."""

# FUNCTIONAL PORTS IN SCAN SHIFT
# The functional budgets keep their share of the shift clock's 50 ns period.
[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = ["trip_*"]
modes = ["shift"]
output_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# SCAN PORTS IN FUNCTIONAL MODE
# Scan ports keep the same share of the period as in shift; chain 0 is on clk_ring.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# STATIC DROP
# The block is fed at the east and west ends of its met5 straps, where the
# parent's grid joins it, and not over the whole length of every strap.
[power]
sources.VDD = [
  ["met5", 10.66, 51.68], ["met5", 3168.86, 51.68],
  ["met5", 10.66, 106.08], ["met5", 3168.86, 106.08],
  ["met5", 10.66, 160.48], ["met5", 3168.86, 160.48],
  ["met5", 10.66, 214.88], ["met5", 3168.86, 214.88],
  ["met5", 10.66, 323.68], ["met5", 3168.86, 323.68],
  ["met5", 10.66, 378.08], ["met5", 3168.86, 378.08],
  ["met5", 10.66, 432.48], ["met5", 3168.86, 432.48],
  ["met5", 10.66, 486.88], ["met5", 3168.86, 486.88],
  ["met5", 10.66, 541.28], ["met5", 3168.86, 541.28],
  ["met5", 10.66, 595.68], ["met5", 3168.86, 595.68],
  ["met5", 10.66, 650.08], ["met5", 3168.86, 650.08],
  ["met5", 10.66, 704.48], ["met5", 3168.86, 704.48],
  ["met5", 10.66, 758.88], ["met5", 3168.86, 758.88],
  ["met5", 10.66, 813.28], ["met5", 3168.86, 813.28],
  ["met5", 10.66, 922.08], ["met5", 3168.86, 922.08],
  ["met5", 10.66, 976.48], ["met5", 3168.86, 976.48],
  ["met5", 10.66, 1030.88], ["met5", 3168.86, 1030.88],
  ["met5", 10.66, 1085.28], ["met5", 3168.86, 1085.28],
  ["met5", 10.66, 1139.68], ["met5", 3168.86, 1139.68],
  ["met5", 10.66, 1194.08], ["met5", 3168.86, 1194.08],
  ["met5", 10.66, 1248.48], ["met5", 3168.86, 1248.48],
  ["met5", 10.66, 1302.88], ["met5", 3168.86, 1302.88],
  ["met5", 10.66, 1357.28], ["met5", 3168.86, 1357.28],
  ["met5", 10.66, 1411.68], ["met5", 3168.86, 1411.68],
  ["met5", 10.66, 1520.48], ["met5", 3168.86, 1520.48],
  ["met5", 10.66, 1574.88], ["met5", 3168.86, 1574.88],
  ["met5", 10.66, 1629.28], ["met5", 3168.86, 1629.28],
  ["met5", 10.66, 1683.68], ["met5", 3168.86, 1683.68],
  ["met5", 10.66, 1738.08], ["met5", 3168.86, 1738.08],
  ["met5", 10.66, 1792.48], ["met5", 3168.86, 1792.48],
  ["met5", 10.66, 1846.88], ["met5", 3168.86, 1846.88],
  ["met5", 10.66, 1901.28], ["met5", 3168.86, 1901.28],
  ["met5", 10.66, 1955.68], ["met5", 3168.86, 1955.68],
  ["met5", 10.66, 2010.08], ["met5", 3168.86, 2010.08],
  ["met5", 10.66, 2064.48], ["met5", 3168.86, 2064.48],
]
sources.VSS = [
  ["met5", 10.66, 24.48], ["met5", 3169.66, 24.48],
  ["met5", 10.66, 78.88], ["met5", 3169.66, 78.88],
  ["met5", 10.66, 133.28], ["met5", 3169.66, 133.28],
  ["met5", 10.66, 187.68], ["met5", 3169.66, 187.68],
  ["met5", 10.66, 242.08], ["met5", 3169.66, 242.08],
  ["met5", 10.66, 296.48], ["met5", 3169.66, 296.48],
  ["met5", 10.66, 350.88], ["met5", 3169.66, 350.88],
  ["met5", 10.66, 405.28], ["met5", 3169.66, 405.28],
  ["met5", 10.66, 459.68], ["met5", 3169.66, 459.68],
  ["met5", 10.66, 514.08], ["met5", 3169.66, 514.08],
  ["met5", 10.66, 568.48], ["met5", 3169.66, 568.48],
  ["met5", 10.66, 622.88], ["met5", 3169.66, 622.88],
  ["met5", 10.66, 677.28], ["met5", 3169.66, 677.28],
  ["met5", 10.66, 731.68], ["met5", 3169.66, 731.68],
  ["met5", 10.66, 786.08], ["met5", 3169.66, 786.08],
  ["met5", 10.66, 840.48], ["met5", 3169.66, 840.48],
  ["met5", 10.66, 894.88], ["met5", 3169.66, 894.88],
  ["met5", 10.66, 949.28], ["met5", 3169.66, 949.28],
  ["met5", 10.66, 1003.68], ["met5", 3169.66, 1003.68],
  ["met5", 10.66, 1058.08], ["met5", 3169.66, 1058.08],
  ["met5", 10.66, 1112.48], ["met5", 3169.66, 1112.48],
  ["met5", 10.66, 1166.88], ["met5", 3169.66, 1166.88],
  ["met5", 10.66, 1221.28], ["met5", 3169.66, 1221.28],
  ["met5", 10.66, 1275.68], ["met5", 3169.66, 1275.68],
  ["met5", 10.66, 1330.08], ["met5", 3169.66, 1330.08],
  ["met5", 10.66, 1384.48], ["met5", 3169.66, 1384.48],
  ["met5", 10.66, 1438.88], ["met5", 3169.66, 1438.88],
  ["met5", 10.66, 1493.28], ["met5", 3169.66, 1493.28],
  ["met5", 10.66, 1547.68], ["met5", 3169.66, 1547.68],
  ["met5", 10.66, 1602.08], ["met5", 3169.66, 1602.08],
  ["met5", 10.66, 1656.48], ["met5", 3169.66, 1656.48],
  ["met5", 10.66, 1710.88], ["met5", 3169.66, 1710.88],
  ["met5", 10.66, 1765.28], ["met5", 3169.66, 1765.28],
  ["met5", 10.66, 1819.68], ["met5", 3169.66, 1819.68],
  ["met5", 10.66, 1874.08], ["met5", 3169.66, 1874.08],
  ["met5", 10.66, 1928.48], ["met5", 3169.66, 1928.48],
  ["met5", 10.66, 1982.88], ["met5", 3169.66, 1982.88],
  ["met5", 10.66, 2037.28], ["met5", 3169.66, 2037.28],
  ["met5", 10.66, 2091.68], ["met5", 3169.66, 2091.68],
]

# CROSSINGS BETWEEN CLK_ADC AND CLK_RING
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_timer.running", "u_frame_timer.toggle", "u_register_file.cross_acknowledge", "u_register_file.cross_idle", "u_ring_stop.cross_request"]
reason = "levels (ready bit, heartbeat, acknowledge, idle, request), each through a two-stage sync_bit"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring_sync.stage1", "u_rst_ring_sync.stage2"]
reason = "asserted without a clock at the pin, released through reset_sync on clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_rst_adc_sync.stage1", "u_rst_adc_sync.stage2"]
reason = "asserted without a clock at the pin, released through reset_sync on clk_adc"

[[crossing]]
scheme = "reset"
from = ["u_watchdog.fault"]
to = ["u_trip_path.u_latch.u_watchdog_sync.stage1", "u_trip_path.u_latch.u_watchdog_sync.stage2"]
reason = "the watchdog's fault clears only the trip latch's reset synchroniser, whose output sets the latches behind the pins and the pins asynchronously and is released on clk_adc; the rest of the unit takes the set through a two-stage sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.cross_rdata"]
to = ["u_ring_stop.ring_rdata"]
reason = "read data held from the acknowledge's rise until the next read, taken when the synchronised acknowledge answers a read"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.cross_wdata", "u_ring_stop.cross_write", "u_ring_stop.cross_addr"]
to = ["u_register_file.reg_wdata", "u_register_file.reading", "u_register_file.reg_rd", "u_register_file.reg_wr", "u_register_file.countdown", "u_register_file.reg_addr"]
reason = "access held from the request's rise until the next accepted access, taken when the synchronised request starts it"

# SCAN
# Every flop is swapped for its scan twin after the floorplan and the chains
# are stitched after the first placement, so the synthesized netlist and the
# RTL have neither. scan_en at 0 is functional mode.
# RELEASE 1.3 GOALS
# Standard-cell area 10% under release 1.2's 1,204,702 um2, at no more power
# than release 1.2's 191.77 mW at the workload.
[[goal]]
figure = "cell_area_um2"
max = 1084000

[[goal]]
figure = "power_mw"
max = 191.8

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# HAND-OFF VIEWS
# The committed views in handoff/ against those that make handoff writes from the final layout
[[rebuilt]]
committed = "handoff/rfpm.lef"
built = "build/handoff/rfpm.lef"

[[rebuilt]]
committed = "handoff/rfpm_ss_100C_1v60.lib"
built = "build/handoff/rfpm_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/rfpm_tt_025C_1v80.lib"
built = "build/handoff/rfpm_tt_025C_1v80.lib"

[[rebuilt]]
committed = "handoff/rfpm_ff_n40C_1v95.lib"
built = "build/handoff/rfpm_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "handoff/rfpm_func.sdc"
built = "build/handoff/rfpm_func.sdc"

[[rebuilt]]
committed = "handoff/rfpm_shift.sdc"
built = "build/handoff/rfpm_shift.sdc"

[[rebuilt]]
committed = "handoff/rfpm.sdc"
built = "build/handoff/rfpm.sdc"

[[rebuilt]]
committed = "handoff/grade.tcl"
built = "build/handoff/grade.tcl"

[[rebuilt]]
committed = "handoff/pins_north.txt"
built = "build/handoff/pins_north.txt"

[[rebuilt]]
committed = "handoff/pins_east.txt"
built = "build/handoff/pins_east.txt"

[[rebuilt]]
committed = "handoff/pins_west.txt"
built = "build/handoff/pins_west.txt"
