# rfpm: RF power monitor and shutdown interlock

`rfpm` watches the forward and reflected coupler signals of the eight transmit
channels of an MRI parallel-transmit controller. It filters the sixteen 12-bit
80 MS/s streams to 1.25 MS/s complex, de-embeds them to the incident and
reflected waves at the coil, compares the incident wave with the delayed
command waveform, averages the powers over 10 us and 10 ms, and latches
per-channel and global trip outputs that switch the amplifiers off. It is a
long-life grade block on sky130hd at 80 MHz with nine SRAM macros.

![Routed layout](doc/images/rfpm_routed.png)

The routed block at commit `8003bd0`: the integrator band under the ADC pins on
the north edge, the FIR history and coefficient macros in the upper row, the
datapath band, and the command delay lines along the south edge.

## Status

The block is signed off, and release 1.3 is the layout that `make signoff`
builds at commit `8003bd0` (runs/release_1.3.rst): the RTL of the area
recovery with the watchdog set fix in the trip latch (runs/watchdog_set.rst).
`make signoff` from a fresh clone of that commit ran in one call of 112
minutes (6,736 s) on 10 threads. The sign-off command gave `SIGNOFF PASS
rfpm: 29 passed`, both goals of release 1.3 met (1,076,995 um2 of standard
cells against at most 1,084,000, and 186.4 mW against at most 191.8), and
every own check passed, so signoff/pending is empty. The release run of the
sign-off command (`--release`) in the same clone then gave `SIGNOFF PASS
rfpm: 30 passed`.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Standard cells (estimate) | about 38,000 | 54,001 at `MAC_UNITS` = 3 (synthesis; 57,338 in release 1.2) | make signoff (8003bd0) |
| Standard-cell area (release 1.3 goal) | at most 1,084,000 um2 | 1,076,995 um2 (1,204,702 in release 1.2) | make signoff (8003bd0) |
| Power, workload, tt (release 1.3 goal) | at most 191.8 mW | 186.4 mW (191.8 in release 1.2) | make signoff (8003bd0) |
| Setup at ss 100 C 1.60 V, routed, with derates | met | +0.869 ns (func), +5.673 ns (shift) | make signoff (8003bd0) |
| Hold at ss and ff, routed | met, at least +10 ps | +0.051 ns (ff), +0.246 ns (ss) | make signoff (8003bd0) |
| Transition, 0.8 ns data and 0.4 ns clock | no violation | met at every corner; clock nets at most 0.348 ns at ss, 0.219 at tt, 0.161 at ff | make signoff (8003bd0), own clock slew check |
| Clock skew, clk_adc, ss | at most 0.6 ns | 0.551 ns (registers 2.819 to 3.370 ns) | own clock check, make signoff (8003bd0) |
| Clock insertion delay, clk_adc, ss | at most 3.5 ns | 3.370 ns | own clock check, make signoff (8003bd0) |
| SRAM clock pins against their capture registers | within 0.3 ns | 10 of 10 read ports | own clock check, make signoff (8003bd0) |
| Clock nets above the leaves on met4 or met5, double width | every net | 602 of 602 | own trunk report, make signoff (8003bd0) |
| Static IR drop on VPWR and VGND | at most 3% | 0.76% and 0.67% | make signoff (8003bd0) |
| Utilization at the start | at most the 46% that sized the frozen outline | 44.92% (46.93% with the cells that layout adds) | own utilization check, make signoff (8003bd0) |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 | make signoff (8003bd0) |
| Sample interval of a channel | at most 64 cycles | 64 | bench `test=workload` (8003bd0) |
| Trip latency from the FIR output | at most 20 cycles | 14 on the RTL and on the routed netlist | bench and gate-level `test=latency` (8003bd0) |
| Trip latency from the ADC sample | at most 8,000 ns | 5,138 ns on the RTL and on the routed netlist for the bench's step; at most 5,937.5 ns for any step that only just leaves the window, with the bench's filter and a window of 0.9 to 1.1 (model) | bench and gate-level `test=latency` (8003bd0); model/latency_figures.py |

Timing figures that rest on the SRAMs' typical-only views carry a 10% derate
and are estimates. The outline is fixed since the RTL freeze: die
3,181.82 x 2,121.60 um (6,750,549 um2), core 3,162.50 x 2,099.84 um.

`MAC_UNITS` is 3 (12 FIR taps), the setting nearest the planned 38,000
cells; the block accepts 3 to 6, and runs/mac_sweep.rst gives the cell
counts and the bench at each size. Two cases break the 8 us trip bound at
larger sizes. With the bench's filter and a window of 0.9 to 1.1, a step
that only just leaves the amplitude window trips up to 8,287.5 ns after its
first ADC sample at 6 units. From 4 units on, a fault inside the recommended
blanking trips up to 8.4 us after its first sample at 4 units and up to 10.0
us at 6 (design plan, *Trip path and latency* and *Blanking settings*). The
RTL was frozen at commit 70661c6; later RTL changes give their reason in
their commit messages (the leading blanking and the 5 and 6 unit schedule,
from the second plan review and the requirements; the area recovery of
release 1.3, from its run record; the watchdog set fix, from the fault that
its run record gives).

### Release 1.3

Release 1.3 is the layout that `make signoff` builds at commit `8003bd0`
(check it out and run `make signoff NUM_CORES=10`, or `make eco
NUM_CORES=10` for the layout alone). A first layout of it, at commit
`8e8875e`, missed the clock slew limit and was not released
(runs/release_1.3.rst). The RTL of the area recovery changes no result,
cause or trip at the ports and no cycle of them, and the watchdog set fix
changes only when `FIRST_TRIP`, the clears and `STATUS` see a watchdog set
(interface document, *Trip outputs*). The bench, locked since release
1.2, passes every run with the same figures. From runs/area_recovery.rst:

- The storage of the power windows, the four limits and the channel status
  (11,152 flops) has no reset and takes its reset values while the memories
  initialise, with `run` low, so that one upset of `init_busy` clears
  nothing (doc/design_review.rst, S1 to S5).
- One set of history adders serves both powers, the reflected sums one edge
  later.
- The history words of the eight channels sit in a ring that moves at every
  commit, so the deciding channel is always at the same place and its words
  need no channel select; the running sums stay with their channel (S6).
- The placement density is 0.6 (0.5 before), which takes 16,700 um2 out of
  the layout: 20,900 um2 fewer repair buffers, clock gate copies and clock
  buffers, and 7,000 um2 more in the scan enable tree.
- The clock ECO finds an SRAM read port's capture registers as the clock
  check does and holds their leaves near the port's clock pin; the first
  layout at 0.5 had missed a command delay port by 0.391 ns.
- The clock net reroute routes again the nets beside a piece that a clock
  net keeps, moves clock cells off met4 straps, and moves a logic cell aside
  where a clock input's diode has no free site under its met4.
- The antenna diodes that the router's repairs put on signal nets are
  removed again (68 on 61 nets before, 39 on 26 left by the router's last
  cure).

Synthesis went from 2,921,057 to 2,836,522 um2 with the macros and from
57,338 to 53,896 cells. The area at sign-off went from 1,204,702 um2
(release 1.2) to 1,095,473 um2 with the RTL changes at the old density, and
to 1,078,745 um2 at 0.6.

### Release 1.2

Release 1.2 is the layout that `make signoff` builds at commit `272f746`
(check it out and run `make signoff NUM_CORES=10`, or `make eco
NUM_CORES=10` for the layout alone):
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

- The layout keeps 17 antenna diodes on 16 signal nets (counted on the
  final DEF), left by the router's last antenna cure. With that cure on
  metal bridges alone (run `m60`, on the release 1.3 layout) no signal net
  kept a diode, but that layout's clock ECO ended with the read port of
  `u_fir_history_2` 0.527 ns from its capture registers (limit 0.3), so it
  was not taken, and it was not tried again on this layout
  (runs/area_recovery.rst).
- The clock net reroute stage has no timing of its own. A change of its
  fault test alone moved the last `clk_adc` register by 56 ps and the skew
  over its limit, in a trial that was not kept (runs/watchdog_set.rst), so
  each new layout depends on the own clock check to catch such a move.
- An upset of a span k above 1250 lets the running sum wrap (design review
  S3), and an upset of `init_busy` still starts the memories'
  initialisation (S5); both are older than release 1.3.
- Hold at ff is +0.051 ns, against the margin of +10 ps.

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
  runs/watchdog_set.rst is the fix of the watchdog set and the sign-off of
  its layout, runs/area_recovery.rst the area recovery of release 1.3 and
  runs/release_1.3.rst its release run and its first layout; runs/release_1.2.rst,
  runs/release_1.1.rst and runs/release_1.0.rst are the release runs, runs/trunk_last.rst the trace and fix of the last
  eleven clock nets, runs/trunk_room.rst the third attempt on the trunk
  rule and runs/trunk_eco.rst the second.

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the flow through global placement with its checks, the
floorplan and scan check, the equivalence of the placed netlist with the
RTL, the testbench in the four-state simulator, the scan shift and reset
simulations, the unit test of the watchdog set inside a setup window
(tests/unit/trip), the sign-off command's function checks (`signoff run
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
scan shift and four-state reset simulations, both on the routed netlist),
and fails while any of them misses.
From a fresh clone of commit `8003bd0` `make signoff` ran in one call in
112 minutes (6,736 s) on 10 threads, and from one of commit `272f746`, for
release 1.2, in 108 minutes, after which `make handoff` built and checked
the other views of release 1.2.
Build products go to `build/`, which is never committed.
