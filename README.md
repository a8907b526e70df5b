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

The RTL, testbench, constraints and the flow through global placement are in
place. The block is not signed off: clock trees, routing and the whole
sign-off run are the next work, and signoff/pending lists every open item.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells (estimate) | about 38,000 | 55,998 at `MAC_UNITS` = 3 | runs/synth_first.rst |
| Setup at ss 100 C 1.60 V, placed, ideal clocks | no worse than -0.63 ns at placement | +0.23 ns, TNS 0 | runs/floorplan.rst |
| Utilization at the floorplan | 46% | 45.95% (48.1% placed) | runs/floorplan.rst |
| Sample interval of a channel | at most 64 cycles | 64 | bench `test=workload` |
| Trip latency from the FIR output | at most 20 cycles | 14 | bench `test=latency` |
| Trip latency from the ADC sample | at most 8,000 ns | 5,138 ns | bench `test=latency` |
| Setup and hold at every corner, routed | met | not run yet | |
| Clock skew and insertion delay | 0.6 ns and 3.5 ns | not run yet | |
| Static IR drop on VPWR and VGND | 3% | not run yet | |

`MAC_UNITS` is 3 (12 FIR taps). At three units the design is nearest to the
planned 38,000 cells; the excess over the plan's estimate lies in the power
windows and the per-channel status (runs/synth_first.rst).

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
equivalence of the placed netlist with the RTL, the floorplan and scan check,
the sign-off command's function checks (`signoff run signoff/rfpm.toml
--only lock,design,bench,coverage,mutants`), and its early checks on the placed DEF.

The project needs the sign-off command `signoff` (only SIGNOFF PASS is signed
off), the sky130A kit with sky130_fd_sc_hd and the SRAM macros under
`$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Yosys,
Verilator and Python 3 with NumPy, and the team's synthesis, layout,
simulation and equivalence tools, which tools/README.rst lists with their
versions and steps.

Main targets: `make synth`, `make place`, `make check-floorplan`,
`make equiv`, `make layout-picture`, `make ci`. Build products go to
`build/`, which is never committed.
