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

## Release 1.0

Release 1.0 is the layout that a fresh clone of commit `e632063` built,
signed off at commit `87d885b` and released at commit `5306e43`; the later
commits change only documents. `make signoff` gives `SIGNOFF PASS rfpm: 30
passed` on it (runs/signoff_closure.rst, *Sign-off after the clock ECO*),
the release run of the sign-off command (`--release`) gives `SIGNOFF PASS
rfpm: 31 passed` (runs/release_1.0.rst), and the project's own checks pass except the trunk
report, which stays open (below). Every figure in the table comes from
those runs unless the row names another.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Standard cells (estimate) | about 38,000 | 57,338 at `MAC_UNITS` = 3 (synthesis) | runs/mac_sweep.rst (6ae2a28) |
| Setup at ss 100 C 1.60 V, routed, with derates | met | +1.020 ns (func), +7.032 ns (shift) | make signoff (87d885b) |
| Hold at ss and ff, routed | met | +0.012 ns (ff), +0.271 ns (ss) | make signoff (87d885b) |
| Transition, 0.8 ns data and 0.4 ns clock | no violation | met at every corner; register clock pins 127 ps at tt | make signoff (87d885b) |
| Clock skew, clk_adc, ss | at most 0.6 ns | 0.527 ns (registers 2.916 to 3.442 ns) | own clock check, make signoff (87d885b) |
| Clock insertion delay, clk_adc, ss | at most 3.5 ns | 3.442 ns | own clock check, make signoff (87d885b) |
| SRAM clock pins against their capture registers | within 0.3 ns | 10 of 10 read ports | own clock check, make signoff (87d885b) |
| Clock nets above the leaves on met4 or met5, double width | every net | 578 of 618 (open) | own trunk report, make signoff (87d885b) |
| Static IR drop on VPWR and VGND | at most 3% | 0.75% and 0.63% | make signoff (87d885b) |
| Utilization at the start | 46% | 46.29% in the frozen outline (48.59% with the cells that layout adds) | make signoff (87d885b) |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 | make signoff (87d885b) |
| Power, workload, tt | none set | 192.4 mW (SRAMs 87.2 mW) | make signoff (87d885b) |
| Sample interval of a channel | at most 64 cycles | 64 | bench `test=workload` (87d885b) |
| Trip latency from the FIR output | at most 20 cycles | 14 on the RTL and on the routed netlist | bench and gate-level `test=latency` (87d885b) |
| Trip latency from the ADC sample | at most 8,000 ns | 5,138 ns on the RTL and on the routed netlist | bench and gate-level `test=latency` (87d885b) |

Timing figures that rest on the SRAMs' typical-only views carry a 10% derate
and are estimates. The outline is fixed since the RTL freeze: die
3,181.82 x 2,121.60 um (6,750,549 um2), core 3,162.50 x 2,099.84 um.

`MAC_UNITS` is 3 (12 FIR taps), the setting nearest the planned 38,000 cells;
the block accepts 3 to 6, and runs/mac_sweep.rst gives the cell counts and
the bench at each size (at 5 and 6 units the recommended blanking breaks the
8 us trip bound). The RTL was frozen at commit 70661c6; later RTL changes
give their reason in their commit messages (the leading blanking and the
5 and 6 unit schedule, from the second plan review and the requirements).

### Open

- The trunk report: 40 of the 618 clock nets above the leaves are not on
  met4 and met5 at double width all the way. 39 have single-width pieces of
  10.5 to 33 um (982 um in all, against 179,890 um on met4 and met5) where
  the router narrowed the wire on its way into a pin, and one has a 13 um
  piece below met4. The router reports this itself and keeps no per-net
  setting against it; signoff/pending gives the attempts so far. Sign-off
  extracts the wires as drawn, so every timing figure includes these
  pieces.
- Hold at ff is met by 12 ps. The clock ECO and its hold repair leave it
  there; a parent that adds skew across the block's ports should keep
  that in mind.

## Hand-off views

`make handoff` writes the views from the routed layout into `build/handoff/`
and checks them: the ports of the LEF and of each Liberty file against the
netlist, every LEF pin on its planned edge in its planned order, the
Liberty's clock-to-output, setup and hold arcs on six named ports against
the block's own timing of the same corner (within 10 ps or 0.5%), and each
corner's clock-to-output figures below the next slower corner's. The small
text views stand committed in `handoff/`, and sign-off compares them with a
fresh build.

| View | File | Committed |
|---|---|---|
| Routed GDS | `rfpm.gds` | no |
| Scan-inserted netlist, with and without supply pins | `rfpm.v`, `rfpm_power.v` | no |
| Scan chain order | `scan_chains.txt` | no |
| Abstract LEF | `rfpm.lef` | yes |
| Timing models at ss 100 C 1.60 V (with the grade's derates), tt 25 C 1.80 V and ff -40 C 1.95 V | `rfpm_<corner>.lib` | yes |
| Parasitics at the max, nom and min extraction corners | `rfpm_<rc>.spef` | no |
| Constraints of each mode and the grade script | `rfpm_func.sdc`, `rfpm_shift.sdc`, `rfpm.sdc`, `grade.tcl` | yes |
| Pin orders of the north, east and west edges | `pins_<edge>.txt` | yes |
| IR report and clock trunk report | `ir.rpt`, `trunk.rpt` | no |

doc/integration.rst gives the clocks, resets, port budgets, pin orders, feed
points and drop, power, scan chains and the views for chip integration.

## Documents

- doc/plan.rst: the design plan and specification (units, arithmetic, frame
  schedule, trip path, clocks, the clock tree and its ECO, resets,
  floorplan).
- doc/interface.rst: ports, ring protocol and register map.
- doc/integration.rst: notes for chip integration.
- doc/design_review.rst: the review findings and the test or run that covers
  each.
- doc/verification.rst: the testbench's runs.
- runs/: the table of runs and a record of each run that decided something;
  runs/release_1.0.rst is the release run.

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
`make equiv`, `make layout`, `make signoff`, `make handoff`,
`make mac-sweep`, `make ci`. `make layout` runs the flow to GDS, with the
clock ECO after detailed routing. `make signoff` rebuilds the layout,
writes the committed hand-off views, runs the whole sign-off command with
`--record` and the project's own checks (clock slew at every corner, skew
and insertion with the SRAM clock pins, utilization, trunk layers, IR drop,
scan shift and four-state reset simulations), and fails while any of them
misses.
From a fresh clone the layout took 31.5 minutes on 10 threads (synthesis
1 minute, placement under 1, the clock tree and global routing 1.5, detailed
routing with the clock ECO 28), and the sign-off command with the own checks 61 more. `make handoff` took about 3 minutes on 4 threads. Build products go to `build/`, which is never committed.
