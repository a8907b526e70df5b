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

The block is not signed off. The sign-off command passes on its layout,
but the project's trunk report fails: 190 of the 618 clock nets
above the leaves keep pieces below met4, or at the layer's own width on met4
and met5, longer than a via stack into a pin needs (2.62 um, derived in
doc/plan.rst, *Clock tree*). signoff/pending gives the figures and the
attempts.

`make signoff` from a fresh clone of commit `66f987f` ran in one call of
90 minutes: it rebuilt the release 1.0 layout, ran the trunk ECO on it, and gave
`SIGNOFF PASS rfpm_eco1: 30 passed` with the ECO's configuration (signoff/rfpm_eco1.toml), and
every own check passed but the trunk report. The release run of the
sign-off command on the same layout (`--release`) gave `SIGNOFF PASS
rfpm_eco1: 31 passed`; no release is made from it. Every figure in the
table comes from the `make signoff` run unless the row names another.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Standard cells (estimate) | about 38,000 | 57,338 at `MAC_UNITS` = 3 (synthesis) | runs/mac_sweep.rst (6ae2a28) |
| Setup at ss 100 C 1.60 V, routed, with derates | met | +1.056 ns (func), +9.731 ns (shift) | make signoff (66f987f) |
| Hold at ss and ff, routed | met | +0.0057 ns (ff), +0.256 ns (ss) | make signoff (66f987f) |
| Transition, 0.8 ns data and 0.4 ns clock | no violation | met at every corner; register clock pins 127 ps at tt | make signoff (66f987f) |
| Clock skew, clk_adc, ss | at most 0.6 ns | 0.525 ns (registers 2.914 to 3.440 ns) | own clock check, make signoff (66f987f) |
| Clock insertion delay, clk_adc, ss | at most 3.5 ns | 3.440 ns | own clock check, make signoff (66f987f) |
| SRAM clock pins against their capture registers | within 0.3 ns | 10 of 10 read ports | own clock check, make signoff (66f987f) |
| Clock nets above the leaves on met4 or met5, double width | every net | 428 of 618; 190 fail (open) | own trunk report, make signoff (66f987f) |
| Static IR drop on VPWR and VGND | at most 3% | 0.75% and 0.63% | make signoff (66f987f) |
| Utilization at the start | 46% | 46.29% in the frozen outline (48.59% with the cells that layout adds) | make signoff (66f987f) |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 | make signoff (66f987f) |
| Power, workload, tt | none set | 192.3 mW (SRAMs 87.2 mW) | make signoff (66f987f) |
| Sample interval of a channel | at most 64 cycles | 64 | bench `test=workload` (66f987f) |
| Trip latency from the FIR output | at most 20 cycles | 14 on the RTL and on the routed netlist | bench and gate-level `test=latency` (66f987f) |
| Trip latency from the ADC sample | at most 8,000 ns | 5,138 ns on the RTL and on the routed netlist | bench and gate-level `test=latency` (66f987f) |

Timing figures that rest on the SRAMs' typical-only views carry a 10% derate
and are estimates. The outline is fixed since the RTL freeze: die
3,181.82 x 2,121.60 um (6,750,549 um2), core 3,162.50 x 2,099.84 um.

`MAC_UNITS` is 3 (12 FIR taps), the setting nearest the planned 38,000 cells;
the block accepts 3 to 6, and runs/mac_sweep.rst gives the cell counts and
the bench at each size (at 5 and 6 units the recommended blanking breaks the
8 us trip bound). The RTL was frozen at commit 70661c6; later RTL changes
give their reason in their commit messages (the leading blanking and the
5 and 6 unit schedule, from the second plan review and the requirements).

### Release 1.0

Release 1.0 is the layout that a fresh clone of commit `e632063` built.
The sign-off command passed on it at commit `87d885b` (`SIGNOFF PASS rfpm:
30 passed`, runs/signoff_closure.rst) and in its release run at commit
`5306e43` (`SIGNOFF PASS rfpm: 31 passed`, runs/release_1.0.rst). It passes
the sign-off command and is not signed off, because the trunk report
failed: on 40 of 618 nets against the old 10 um allowance, and on 218
against the derived one.

### Trunk ECO

`make eco` (eco/) is a metal-only change on the release 1.0 database. It
gives the clock segments that the router narrowed the rule's width on their
own centre line wherever no grid strap, macro or other clock net above the
leaves is in the way, fills notches against the same net, routes the signal
and leaf clock nets in the way again, checks the result with the router's
rule check and times it as sign-off does. In about 5 minutes it widened 258 of the
482 long narrow pieces (454 segments in all), routed 30 nets again
(sign-off counts 208 nets rerouted), added no cell, and kept
hold by leaving the 15 clock nets of one end as the flow routed them. Most
of what is left is another clock net at a line end on the same met5 track
or on the next track, where two double-width wires do not fit, and met3
runs under met4 wires. The line ends might yield to widening without the
longer end extension: a trial of the choice alone widened 368 of the 482
long segments, but it was not routed, timed or signed off, and the trunk
report must first measure width across a segment's path. The rest needs the
clock nets routed again, which the router here did not do within the
rule. No release 1.1 is made while the trunk report fails. runs/trunk_eco.rst
gives the cause of each piece, the ECO's rounds and what is left.

### Open

- The trunk report: 190 of the 618 clock nets above the leaves fail
  against the pin access allowance of 2.62 um (27 against the old 10 um).
  224 narrow pieces on met4 and met5 and 76 pieces below met4 are longer
  than a pin access. Sign-off extracts the wires as drawn, so every timing
  figure includes them.
- Hold at ff is met by 6 ps (+0.0057 ns). A parent that adds skew across the block's
  ports should keep that in mind.

## Hand-off views

`make handoff` writes the views from the trunk ECO's layout into `build/handoff/`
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
  runs/release_1.0.rst is the release run and runs/trunk_eco.rst the trunk
  ECO.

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
clock ECO after detailed routing, and `make eco` the trunk ECO on its
result. `make signoff` rebuilds both, writes the committed hand-off views
from the ECO's layout, runs the whole sign-off command with `--record` on
it (signoff/rfpm_eco1.toml) and the project's own checks (clock slew at every corner, skew
and insertion with the SRAM clock pins, utilization, trunk layers, IR drop,
scan shift and four-state reset simulations), and fails while any of them
misses.
From a fresh clone `make signoff` ran in one call in 90 minutes on 10
threads: synthesis and the layout 27 minutes, the trunk ECO with its GDS 5,
the sign-off command 53 and the own checks 5.5. `make handoff` then took
18 seconds, since sign-off had built the views it compares. Build products
go to `build/`, which is never committed.
