{
 "top": "rfpm",
 "files": [
  "rtl/clock_gate.v",
  "rtl/sync_bit.v",
  "rtl/reset_sync.v",
  "rtl/sram_256x32.v",
  "rtl/sram_512x32.v",
  "rtl/frame_timer.v",
  "rtl/memory_init.v",
  "rtl/adc_capture.v",
  "rtl/cic_integrator.v",
  "rtl/cic_comb.v",
  "rtl/fir_history.v",
  "rtl/fir_coeff.v",
  "rtl/fir_mac.v",
  "rtl/fir_sum.v",
  "rtl/filter_chain.v",
  "rtl/product_pair.v",
  "rtl/complex_multiplier.v",
  "rtl/limit_multiplier.v",
  "rtl/deembed.v",
  "rtl/waveform_compare.v",
  "rtl/power_monitor.v",
  "rtl/channel_status.v",
  "rtl/trip_latch.v",
  "rtl/trip_sequencer.v",
  "rtl/trip_path.v",
  "rtl/command_delay.v",
  "rtl/register_file.v",
  "rtl/ring_stop.v",
  "rtl/watchdog.v",
  "rtl/rfpm.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_adc",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "clk_ring",
   "period_ns": 100.0,
   "target_ns": 100.0
  }
 ],
 "reset": {
  "port": "rst_adc_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rfpm_tb",
  "files": [
   "tb/rfpm_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=reset_adc",
   "+test=reset_ring",
   "+test=reset_both",
   "+test=watchdog",
   "+test=ring",
   "+test=holdoff",
   "+test=power",
   "+test=delay",
   "+test=blanking",
   "+test=saturation"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/rfpm_model.py",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8",
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/rfpm.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}