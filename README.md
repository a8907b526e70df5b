# rfpm: RF power monitor and shutdown interlock

`rfpm` watches the forward and reflected coupler signals of the eight transmit
channels of an MRI parallel-transmit controller. It filters the sixteen 12-bit
80 MS/s streams to 1.25 MS/s complex, de-embeds them to the incident and
reflected waves at the coil, compares the incident wave with the delayed
command waveform, averages the powers over 10 us and 10 ms, and latches
per-channel and global trip outputs that switch the amplifiers off. It is a
long-life grade block on sky130hd at 80 MHz with nine SRAM macros.

![Routed layout](doc/images/rfpm_routed.png)

The routed block: the integrator band under the ADC pins on the north edge,
the FIR history and coefficient macros in the upper row, the datapath band,
and the command delay lines along the south edge.

## Status

The RTL and the layout are rebuilt from a fresh clone by `make signoff`, and
the sign-off command gives `SIGNOFF PASS` on that layout (commit 6499fdd,
runs/signoff_closure.rst). The block is not signed off: two of the
project's own checks miss, the clk_adc clock tree (insertion delay and skew
just over their limits, one SRAM clock pin) and the trunk report, and
signoff/pending lists them with their figures and causes. The hand-off views
are not committed yet.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Standard cells (estimate) | about 38,000 | 57,338 at `MAC_UNITS` = 3 | runs/mac_sweep.rst (6ae2a28) |
| Setup at ss 100 C 1.60 V, routed, with derates | met | +0.564 ns (func), +7.201 ns (shift) | runs/signoff_closure.rst (6499fdd) |
| Hold at ss and ff, routed | met | +0.058 ns (ff), +0.274 ns (ss) | runs/signoff_closure.rst (6499fdd) |
| Transition, 0.8 ns data and 0.4 ns clock | no violation | met at every corner; register clock pins 126 ps at tt | runs/signoff_closure.rst (6499fdd) |
| Clock skew, clk_adc, ss | at most 0.6 ns | 0.619 ns (miss) | runs/signoff_closure.rst (6499fdd) |
| Clock insertion delay, clk_adc, ss | at most 3.5 ns | 3.515 ns (miss) | runs/signoff_closure.rst (6499fdd) |
| SRAM clock pins against their capture registers | within 0.3 ns | 9 of 10 read ports; u_deembed_coeff clk0 0.369 ns (miss) | runs/signoff_closure.rst (6499fdd) |
| Clock nets above the leaves on met4 or met5, double width | every net | 604 of 684 (miss) | runs/signoff_closure.rst (6499fdd) |
| Static IR drop on VPWR and VGND | at most 3% | 0.75% | runs/signoff_closure.rst (6499fdd) |
| Utilization at the start | 46% | 46.29% in the frozen outline (48.59% with the cells that layout adds) | runs/signoff_closure.rst (6499fdd) |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 | runs/signoff_closure.rst (6499fdd) |
| Sample interval of a channel | at most 64 cycles | 64 | bench `test=workload` (6499fdd) |
| Trip latency from the FIR output | at most 20 cycles | 14 | bench `test=latency` (6499fdd) |
| Trip latency from the ADC sample | at most 8,000 ns | 5,138 ns | bench `test=latency` (6499fdd) |

Timing figures that rest on the SRAMs' typical-only views carry a 10% derate
and are estimates. The outline is fixed since the RTL freeze: die
3,181.82 x 2,121.60 um (6,750,549 um2), core 3,162.50 x 2,099.84 um.

`MAC_UNITS` is 3 (12 FIR taps), the setting nearest the planned 38,000 cells;
the block accepts 3 to 6, and runs/mac_sweep.rst gives the cell counts and
the bench at each size (at 5 and 6 units the recommended blanking breaks the
8 us trip bound). The RTL was frozen at commit 70661c6; later RTL changes
give their reason in their commit messages (the leading blanking and the
5 and 6 unit schedule, from the second plan review and the requirements).

## Documents

- doc/plan.rst: the design plan and specification (units, arithmetic, frame
  schedule, trip path, clocks and the clock tree, resets, floorplan).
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
KLayout, Verilator and Python 3 with NumPy, and the team's synthesis, layout,
simulation and equivalence tools, which tools/README.rst lists with their
versions and steps.

Main targets: `make synth`, `make place`, `make check-floorplan`,
`make equiv`, `make layout`, `make signoff`, `make mac-sweep`,
`make handoff`, `make ci`. `make signoff` rebuilds the layout to GDS, runs
the whole sign-off command with `--record` and the project's own checks
(clock slew at every corner, skew and insertion with the SRAM clock pins,
utilization, trunk layers, IR drop, scan shift and four-state reset
simulations), and fails while any of them misses; from a fresh clone it took
60 minutes on 10 threads (runs/signoff_closure.rst). `make handoff` writes and checks the hand-off
views; its check of the timing views fails today, because their
clock-to-output arcs do not carry the grade's derates. Build products go to `build/`,
which is never committed.
