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

The block is signed off. `make signoff` from a fresh clone of commit
`272f746` ran in one call of 108 minutes on 10 threads: it built the
layout, routed again the clock nets that the flow had left with a long
piece below met4 or a notch, widened the narrow pieces, and gave
`SIGNOFF PASS rfpm: 29 passed` with signoff/rfpm.toml, and every own check
passed, the trunk report included. The release run of the sign-off command
on the same layout (`--release`) gave `SIGNOFF PASS rfpm: 30 passed`.
Every figure in the table comes from the `make signoff` run unless the row
names another.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Standard cells (estimate) | about 38,000 | 57,338 at `MAC_UNITS` = 3 (synthesis) | runs/mac_sweep.rst (6ae2a28) |
| Setup at ss 100 C 1.60 V, routed, with derates | met | +0.929 ns (func), +9.744 ns (shift) | make signoff (272f746) |
| Hold at ss and ff, routed | met | +0.035 ns (ff), +0.279 ns (ss) | make signoff (272f746) |
| Transition, 0.8 ns data and 0.4 ns clock | no violation | met at every corner; clock nets at most 0.347 ns at ss; register clock pins 137 ps at tt | make signoff (272f746) |
| Clock skew, clk_adc, ss | at most 0.6 ns | 0.579 ns (registers 2.897 to 3.476 ns) | own clock check, make signoff (272f746) |
| Clock insertion delay, clk_adc, ss | at most 3.5 ns | 3.476 ns | own clock check, make signoff (272f746) |
| SRAM clock pins against their capture registers | within 0.3 ns | 10 of 10 read ports | own clock check, make signoff (272f746) |
| Clock nets above the leaves on met4 or met5, double width | every net | 744 of 744 | own trunk report, make signoff (272f746) |
| Static IR drop on VPWR and VGND | at most 3% | 0.75% and 0.63% | make signoff (272f746) |
| Utilization at the start | 46% | 46.29% in the frozen outline (48.59% with the cells that layout adds) | make signoff (272f746) |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 | make signoff (272f746) |
| Power, workload, tt | none set | 191.8 mW | make signoff (272f746) |
| Sample interval of a channel | at most 64 cycles | 64 | bench `test=workload` (272f746) |
| Trip latency from the FIR output | at most 20 cycles | 14 on the RTL and on the routed netlist | bench and gate-level `test=latency` (272f746) |
| Trip latency from the ADC sample | at most 8,000 ns | 5,138 ns on the RTL and on the routed netlist | bench and gate-level `test=latency` (272f746) |

Timing figures that rest on the SRAMs' typical-only views carry a 10% derate
and are estimates. The outline is fixed since the RTL freeze: die
3,181.82 x 2,121.60 um (6,750,549 um2), core 3,162.50 x 2,099.84 um.

`MAC_UNITS` is 3 (12 FIR taps), the setting nearest the planned 38,000 cells;
the block accepts 3 to 6, and runs/mac_sweep.rst gives the cell counts and
the bench at each size (at 5 and 6 units the recommended blanking breaks the
8 us trip bound). The RTL was frozen at commit 70661c6; later RTL changes
give their reason in their commit messages (the leading blanking and the
5 and 6 unit schedule, from the second plan review and the requirements).

### Release 1.2

Release 1.2 is the layout that `make signoff` builds at commit `272f746`:
the release 1.1 flow, with a stage that routes the clock nets above the
leaves again where the flow left a met3 piece or a notch, and diodes under
the clock inputs that those routes leave over an antenna ratio, before the
widening stage. It is signed off (runs/release_1.2.rst). The commits after
it change documents and run records, and add a make target for the mean
clock arrivals that the next commit removes again.

runs/trunk_last.rst traces each of the eleven nets that release 1.1 left
and gives the fix. The attempts on the trunk rule, as the report now counts
(it walks the clock through antenna diodes, which it used to take for ends,
and takes a segment's width across its run):

| Attempt | Layout | Failing nets |
|---|---|---|
| Router settings (per-net layers, no empty taps, spacing rules) | release 1.0 | 269 of 751 |
| Widening ECO on the routed layout | release 1.0 | 249 of 751 |
| Room for the clock on met5, clock antenna step, widening stage | release 1.1 | 11 of 744 |
| Reroute stage for the last nets, widening stage | release 1.2 | 0 of 744 |

### Release 1.1

Release 1.1 is the layout that `make signoff` builds at commit `ee39d04`:
the release 1.0 netlist and outline, with met5 tracks laid for the clock,
the clock nets' antenna violations mended with diodes, and the widening
stage after the clock ECO. It passes the sign-off command, in the release
run too, and is not signed off, because the trunk report fails on 11 nets
(runs/release_1.1.rst). To build it again, check out commit `ee39d04` and
run `make eco NUM_CORES=10` for the layout, or `make signoff NUM_CORES=10`
for the layout and its sign-off.

### Release 1.0

Release 1.0 is the layout that a fresh clone of commit `e632063` built.
The sign-off command passed on it at commit `87d885b` (`SIGNOFF PASS rfpm:
30 passed`, runs/signoff_closure.rst) and in its release run at commit
`5306e43` (`SIGNOFF PASS rfpm: 31 passed`, runs/release_1.0.rst). It passes
the sign-off command and is not signed off. To build it again, check out
commit `e632063` and run `make layout NUM_CORES=10`; the trunk ECO on it and
its configuration stand at commit `15fd8e2`, where `make signoff` builds
both (runs/trunk_eco.rst).

### Open

- The layout keeps 50 antenna diodes on 43 signal nets, where metal bridges
  alone would serve (runs/trunk_last.rst). Sign-off times them as
  capacitance, and removing them means a new main route.
- The clock tree keeps 21 ps of skew and 24 ps of insertion delay to its
  limits at the slow corner.

## Hand-off views

`make handoff` writes the views from the widened layout into `build/handoff/`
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
  runs/release_1.2.rst, runs/release_1.1.rst and runs/release_1.0.rst are
  the release runs, runs/trunk_last.rst the trace and fix of the last
  eleven clock nets, runs/trunk_room.rst the third attempt on the trunk
  rule and runs/trunk_eco.rst the second.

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
`make equiv`, `make layout`, `make eco`, `make signoff`, `make handoff`,
`make mac-sweep`, `make ci`. `make layout` runs the flow to GDS, with the
clock ECO after detailed routing, and `make eco` on its result the reroute
stage of the clock nets above the leaves and then the widening stage.
`make signoff` rebuilds all of them, writes the committed hand-off views
from the widened layout, runs the whole sign-off command with `--record` on
it (signoff/rfpm.toml) and the project's own checks (clock slew at every corner, skew
and insertion with the SRAM clock pins, utilization, trunk layers, IR drop,
scan shift and four-state reset simulations), and fails while any of them
misses.
From a fresh clone of commit `272f746` `make signoff` ran in one call in
108 minutes on 10 threads, beside a CI run on the same machine: synthesis
and the layout 31.3 minutes, the reroute stage 1, the widening stage with
its GDS 4.6, the committed hand-off views 3.6, the sign-off command 62.4 and
the own checks 5.2. `make handoff` then built and checked the other views.
Build products go to `build/`, which is never committed.
