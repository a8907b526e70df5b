# rfpm: RF power monitor and shutdown interlock

`rfpm` watches the forward and reflected coupler signals of the eight transmit
channels of an MRI parallel-transmit controller. It filters the sixteen 12-bit
80 MS/s streams to 1.25 MS/s complex, de-embeds them to the incident and
reflected waves at the coil, compares the incident wave with the delayed
command waveform, averages the powers over 10 us and 10 ms, and latches
per-channel and global trip outputs that switch the amplifiers off. It is a
long-life grade block on sky130hd at 80 MHz with nine SRAM macros.

![Placed layout](doc/images/placed.png)

The picture shows the placed design: the integrator band under the ADC pins
on the north edge, the FIR history and coefficient macros in the upper row,
the datapath band, and the command delay lines along the south edge.

## Status

The RTL is frozen at commit 70661c6: from there on an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. The block is routed to a GDS, and the sign-off command passes on it
(`SIGNOFF PASS`, runs/signoff_first.rst). The block is not signed off: two of
the project's own checks miss their targets, the clk_adc insertion delay and
skew, and the trunk report, and signoff/pending lists them with their figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells (estimate) | about 38,000 | 55,998 at `MAC_UNITS` = 3 | runs/synth_first.rst |
| Setup at ss 100 C 1.60 V, placed, ideal clocks | no worse than -0.63 ns at placement | +0.23 ns, TNS 0 | runs/floorplan.rst |
| Setup at ss 100 C 1.60 V, routed, with derates | met | +0.136 ns (func), +5.888 ns (shift) | runs/signoff_first.rst |
| Hold at ss and ff, routed | met | +0.061 ns (ff) | runs/signoff_first.rst |
| Transition, 0.8 ns data and 0.4 ns clock | no violation | met; worst clock pin 0.368 ns | runs/signoff_first.rst |
| Clock skew, clk_adc, ss | at most 0.6 ns | 0.642 ns (miss) | runs/clock_tree.rst |
| Clock insertion delay, clk_adc, ss | at most 3.5 ns | 4.28 ns (miss) | runs/clock_tree.rst |
| Clock nets above the leaves on met4 or met5, double width | every net | 20 of 764 nets wholly on met4 and met5 (miss) | runs/clock_layers.rst |
| Static IR drop on VPWR and VGND | at most 3% | 0.70% and 0.59% | runs/signoff_first.rst |
| Utilization at the start | 46% | 45.98% (49.4% routed) | runs/signoff_first.rst |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 | runs/signoff_first.rst |
| Sample interval of a channel | at most 64 cycles | 64 | bench `test=workload` |
| Trip latency from the FIR output | at most 20 cycles | 14 | bench `test=latency` |
| Trip latency from the ADC sample | at most 8,000 ns | 5,138 ns | bench `test=latency` |

Timing figures that rest on the SRAMs' typical-only views carry a 10% derate
and are estimates. The outline is die 3,181.82 x 2,121.60 um (6,750,549 um2),
core 3,162.50 x 2,099.84 um.

`MAC_UNITS` is 3 (12 FIR taps). At three units the design is nearest to the
planned 38,000 cells; the excess over the plan's estimate lies in the power
windows and the per-channel status (runs/synth_first.rst).

![Routed layout](doc/images/rfpm_routed.png)

## Documents

- doc/plan.rst: the design plan and specification (units, arithmetic, frame
  schedule, trip path, clocks and resets, floorplan).
- doc/interface.rst: ports, ring protocol and register map.
- doc/design_review.rst: the review findings and the test or run that covers
  each.
- doc/verification.rst: the testbench's runs.
- runs/: the table of runs and a record of each run that decided something.

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the flow through global placement with its checks, the
floorplan and scan check, the equivalence of the placed netlist with the
RTL, the testbench in the four-state simulator, the scan shift and reset
simulations, the sign-off command's function checks (`signoff run
signoff/rfpm.toml --only lock,design,bench,coverage,mutants`), and its early
checks on the placed DEF.

The project needs the sign-off command `signoff` (only SIGNOFF PASS is signed
off), the sky130A kit with sky130_fd_sc_hd and the SRAM macros under
`$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Yosys,
Verilator and Python 3 with NumPy, and the team's synthesis, layout,
simulation and equivalence tools, which tools/README.rst lists with their
versions and steps.

Main targets: `make synth`, `make place`, `make check-floorplan`,
`make equiv`, `make layout`, `make signoff`, `make layout-picture`,
`make ci`. `make signoff` rebuilds the layout to GDS, runs the whole sign-off
command and the project's own checks (clock slew, skew and insertion,
utilization, trunk layers, IR drop, scan shift and four-state reset
simulations), and fails while any of them misses. Build products go to
`build/`, which is never committed.
