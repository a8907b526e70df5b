Clock trunk and tree
====================

The ``clk_adc`` pin sits at the top of the die, over the met4 spine between
``u_fir_history_2`` and ``u_fir_history_3``. The trunk is built by script
before the tree builder runs (``flow/clock_trunk.tcl``):

* a root ``clkbuf_16`` under the pin, at the top of the spine;
* twelve drivers on the spine, six in the middle of the integrator band
  (y = 1,910.7 um) and six on the datapath corridor (y = 871.6 um);
* twelve taps, one per driver, in six columns of 526.7 um across the core;
* every register, clock gate and SRAM clock pin on the nearest tap.

The trunk cells are legalized, held and kept from repair. The tree builder
then builds below the taps. All figures below are at the slow corner with the
grade's derates. "Builder" figures are the tree builder's own estimate after
placement; the last run also has the figures that our own check reads with
sign-off's extracted parasitics.

Trunk with the taps as separate trees
-------------------------------------

The first run handed the tap nets and every gated net to the tree builder as
separate nets (``-clk_nets``), with two row drivers per side feeding three
taps each.

::

    clock_trunk_datapath_east/X   fanout 3  cap 0.28  slew 0.43
    5.45 source latency  u_trip_path.u_power.g_channel[2].reflected_history[120]
    1.75 target latency  u_command_delay.command_data[17]

Each net got its own tree with no balance between them: registers behind a
clock gate sat a gate and three more levels behind those on a tap, 3.7 ns
apart. The row drivers, each loaded with 1,300 um of wire, gave 0.43 ns edges.

Fix: one driver per tap, and the tree builder run over the whole clock with
the trunk cells held, so that it takes them as the design's own buffers and
balances every branch, gated ones included, with the trunk counted.

SRAM clock pins
---------------

The SRAM clock pins were first taken off the clock during tree building and
hung on the tree afterwards, each on the leaf net that clocks most of the
registers capturing its read data. For port 0 of the four FIR history macros
these registers all sit in ``u_fir_history``, so all four pins landed on one
net that spans 1,600 um:

::

    u_fir_history_0.u_sram/clk0    slew 1.690  (limit 0.8, sign-off electrical)
    u_filter_chain.u_fir_history.read_channel[2]$_DFF_P_/CLK   slew 1.131

A copy of the leaf buffer at each macro, on the same input net, loaded the
upper net instead (0.68 ns edges). The pins now stay on the clock as sinks of
the tree builder, which balances them with the registers. On the final
layout our check puts 8 of the 10 pins of read ports within 0.3 ns of their
capture registers.

Edge at the typical corner
--------------------------

Sign-off holds register clock pins to 150 ps at the typical corner. With the
tree built for 0.25 ns at the slow corner, 17 of 23,248 pins read 150.36 ps.
The tree is now built for 0.23 ns, and the same check passes.

Insertion delay
---------------

The specification allows 3.5 ns. Three different approaches were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Builder latency (ns)
     - Builder skew (ps)
   * - ``stock``
     - tree builder from the pin, no trunk
     - 3.88 to 4.03
     - 154
   * - ``trunk2``
     - trunk, one driver per tap, builder below
     - 3.62 to 3.79
     - 167
   * - ``trunk3``
     - as ``trunk2``, leaf edge 0.30 ns
     - 3.52 to 3.82
     - 298
   * - ``cl32``
     - as ``trunk2``, 32 sinks per leaf cluster
     - 3.67 to 4.08
     - 416
   * - ``final`` before gate copies
     - trunk, SRAMs as sinks, leaf edge 0.23 ns
     - 3.36 to 3.77
     - 410
   * - ``final``
     - as above, large clock gates copied
     - 3.25 to 3.64
     - 392

The latest branch is always one behind a clock gate that clocks several
hundred registers: three trunk stages (1.35 ns), two levels to the gate, the
gate, and four levels behind it.

::

    clock_trunk_tap_datapath_3/X                     1.35
    clkbuf_leaf_0_clock_trunk_tap_datapath_3_out/X   2.09
    u_trip_path.u_sequencer.g_channel[2].u_commit_gate.u_cell/GCLK   2.52
    clkbuf_leaf_21_u_trip_path__0784_/X              4.36

The third approach cuts that last part: every clock gate with more than 160
registers is copied by ``flow/gate_split.tcl``, and its registers are shared
out among the copies by place (30 gates, 71 copies; the 641-register commit
gates of the trip sequencer become five copies each). It gained 0.12 ns in the
builder's estimate.

Measured by our own check on the final layout with sign-off's extracted
parasitics (late arrivals at the slow corner, derates included):

::

    clock       sinks  first_ns   last_ns   skew_ns
    clk_adc     23160     3.636     4.278     0.642
    clk_ring      106     2.162     2.199     0.037

The ``base`` layout, before the gate copies, read 4.519 ns and 0.434 ns. The
copies took 0.24 ns off the insertion delay, but the spread grew past the
0.6 ns limit by 0.042 ns. Both figures stay listed as open items, with the
two SRAM clock pins that lie more than 0.3 ns before their capture registers
(``u_command_delay_0`` clk0 by 0.49 ns, ``u_deembed_coeff`` clk0 by
0.46 ns). Setup and hold pass at every corner in both modes, and sign-off's
port register skew is 0.32 ns against its 0.5 ns.

Gates at the leaves
-------------------

A fourth structure was built by ``flow/clock_tree.tcl`` (run ``ck1``, on the
placed database of ``final``; select it with ``PRE_CTS_TCL``): every clock
gate copied down to the leaves, each copy clocking 8 to 16 registers with no
buffer behind it, clkbuf_4 leaves for the ungated registers, a clkbuf_4
beside each SRAM clock pin on the net that feeds its capture registers'
leaves, and above the leaves a balanced tree of clkbuf_16 cells with the same
number of stages to every tap: root, band driver, half band, branch, row and
tap. Three clkbuf_8 cells ahead of the integrator band's driver bring its
middle arrival to the datapath band's.

::

    clock tree: 247 taps, 3192 leaves, 18 macro clock pins, 15 clk_ring leaves
    clock nets above the leaves: 270

    clk_adc (in)                               0.03
    clock_root/X              0.18 pF  0.29    0.47
    clock_datapath/X          0.23 pF  0.36    1.09
    clock_datapath_0/X        0.21 pF  0.33    1.72
    clock_datapath_0_0/X      0.23 pF  0.37    2.36
    clock_datapath_0_0_0/X    0.16 pF  0.26    2.93
    clock_datapath_0_0_0_0/X  0.45 pF  0.68    3.77   (29 leaves)
    u_mac_gate.u_cell_leaf11/GCLK  0.06 pF  0.32   4.58

The tool's estimate after the stage put the registers at 2.81 to 4.43 ns
(1.62 ns of skew), with the leaves' middle 98% within 0.43 ns. Every
transport stage cost 0.55 to 0.65 ns with 0.2 pF nets, and the gate at the
leaf 0.5 to 0.8 ns. The same estimate gave 3.25 to 3.64 ns for the
structure in use. Earlier versions of the same script, with 16 and 72 taps,
overloaded the taps (0.45 to 0.88 pF) and reached 3.7 to 4.3 ns. The tree
builder from the pin with its own gate copies (``-clone_clock_gates``) built
13 levels and reached 3.57 to 4.49 ns. The layout tool's own clock repair
changed no cell of either tree.

Sign-off's extraction
---------------------

Run ``ck4`` took the same script, with two more steps (heavy nets get a
second driver, leaves more than 0.25 ns early get a ``clkbuf_2``), on the
netlist with the leading blanking, to GDS with the router's per-net layers,
and through sign-off's ``slack``, ``clocks`` and ``electrical`` groups.
Setup and hold passed; our check read the extracted tree:

::

    clock       sinks  first_ns   last_ns   skew_ns
    clk_adc     23725     3.395     4.157     0.762

    integrator taps max-arrival median 3.594, datapath 3.926

The tool's estimate had put the same tree at 3.29 to 3.86 ns. Sign-off's
extraction gives the double-width trunk wires 0.20 to 0.26 fF/um with their
pins, against about 0.13 fF/um in the estimate, so the long datapath
stages were 0.1 ns slower each, and the integrator band came out 0.33 ns
early. Sign-off's clock check also failed the edge at the typical corner:
3,440 register clock pins over 150 ps, up to 197 ps, on leaves of more than
0.047 pF.

Fixes, in ``ck5`` to ``ck7``:

* The tree's estimates use the extracted figures for met4 and met5
  (``trunk_cap_met4`` and ``trunk_cap_met5`` in ``flow/plan.tcl``), and the
  platform's come back before the timing repairs.
* Root, band drivers, repeaters and half bands are ``clkinv_16``, which
  drives 0.23 pF in 0.29 ns against 0.48 ns for ``clkbuf_16`` at 0.18 pF.
  Every path has four of them (one repeater in each wire from a band driver
  to a half band), so no register sees an inverted clock. This came from
  the review of the changed plan (C1).
* The band balance aims the integrator band 0.25 ns later than the estimate
  gives, which is the difference that ``ck4``'s extraction showed between
  the bands' long and short wires.
* A leaf net over 0.040 pF on the legal places is split, with a copy of the
  gate or buffer on the same tap (review C2).
* SRAM clock pins get a ``clkdlybuf4s25_2`` leaf, and early ``clkbuf_4``
  leaves become ``clkdlybuf4s15_2``, so that no net above the leaves is a
  few microns long.

``ck5`` (inverters and the calibrated balance, before the leaf split) at
sign-off:

::

    clk_adc     23725     2.804     3.368     0.564
    regs 23725 min 2.804 p1 2.905 p50 3.131 p99 3.314 max 3.368
    integrator taps max-arrival median 3.155, datapath 3.165
    461 nets above the leaves: 62154 um on met4, 55093 um on met5, 4594 um below; 23 fail

Clock ECO on the routed layout
------------------------------

After the second fresh-clone sign-off (``6499fdd``) ``clk_adc`` read 2.896
to 3.515 ns. We read the leaves of that layout with sign-off's parasitics,
one line a leaf: tap input, leaf input, leaf output, earliest and latest
sink, and the tap's fanout. The latest leaves were all gates on taps with
11 to 15 leaves, 0.55 ns behind the tap input; the earliest were on taps
with 2 to 6 leaves, 0.26 to 0.35 ns behind it:

::

    leaf                                   tapin  leafin  max    tap fanout
    ...status.g_channel[6]...u_cell_leaf20 2.437  2.964   3.515  15
    ...power.g_channel[1]...u_cell_leaf2_h0 2.159 2.497   2.896   6

The extracted tap nets ranged from 0.013 to 0.238 pF. The placement
estimate had held them near 0.10 pF, and it read the leaf inputs 0.212 ns
early on average with a spread of 0.086 ns from leaf to leaf (0.072 and
0.056 at global route), underestimating most the long nets that the leaf
moves had made. Balancing before routing can't get under that spread.

A first change in the tree script (``ck13``: moves in six rounds, each
timed afresh, with a middle for each band) read 2.789 to 3.650 ns, worse,
because every round piled more far leaves on the taps that the estimate
saw as early; it was taken back. ``ck14`` keeps the single round of moves
and adds three changes: drivers left with no load are removed (33 taps on
``6499fdd``), early gates get no buffer ahead of them (three nets of a few
microns), and the clock rule keeps double width at the layers' own spacing.
It read 2.773 to 3.472 ns.

OpenROAD, reading the routed DEF with the kit's rules and cut resistances,
gives sign-off's arrivals to 0.1 ps; the router's own extraction reads them
0.25 ns later with a spread of 0.04 ns. So the ECO
(``flow/clock_eco.tcl`` after detailed routing, ``flow/clock_measure.tcl``
for the measurement) measures with OpenROAD and moves leaves between taps
on the routed layout:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Result (ns, at sign-off's extraction)
   * - ``ck15``
     - moves aim at the window's centre
     - 2.739 to 3.431; round 2 read 93 leaves outside, after 61
   * - ``ck16``
     - moves aim just inside the window, 0.05 ns added for the new branch
     - round 1: 102 leaves outside after 40; the router had moved tap nets
       that the ECO had not touched, up to 0.147 ns
   * - ``ck16`` again
     - as above, clock nets routed first and without timing
     - 40, 14 and 8 leaves outside; untouched leaves moved 0.008 ns
   * - ``ck17``
     - a tap gives up to three leaves, empty taps removed
     - 2.907 to 3.446 (skew 0.538); hold at ff -0.017 ns on two ends
   * - ``ck21``
     - band balance cells 25 um apart; hold slack checked for each move at
       the fast corner (0.02 ns after half the shift), a delay cell ahead of
       any end left short
     - from 194 leaves outside (2.847 to 3.565) to 3 after six rounds, but
       2.752 to 3.439 (skew 0.687): three early gates could not move for
       hold; three delay cells ended hold at -0.003 ns
   * - final
     - the moving leaf may fall to -0.12 ns of hold, which the delay cell
       makes up; eight rounds
     - see *Sign-off after the clock ECO*

In the first round of ``ck16``'s second run the prediction for a moved leaf
was 0.022 ns early on average (0.046 standard deviation); the other leaves
of a receiving tap came 0.021 ns later and those of a giving tap 0.017 ns
earlier. ``ck17``'s moves were not checked for hold, and two ends of
channel 0's ``forward_history`` shift register fell 0.017 and 0.010 ns
short at ff, from +0.05 ns before the ECO.

In ``ck21`` the three early gates (``u_block_gate`` leaves of channels 4, 6
and 7 of the power unit) sat on a tap whose input came 0.45 ns ahead of its
neighbours'. Every tap within reach would have moved them by more than
0.4 ns, which the check did not allow on their 0.209 ns of capture hold,
and one of them had only 0.029 ns of launch hold, which the check counted
against the others as a member of the giving tap. The round counts also
show that a round can undo part of the last: 22 leaves outside after the
third, 71 after the fourth, 4 after the sixth.

Not tried
---------

* A second clock port or a pin nearer the middle of the die, which the pin
  order does not allow.
* Cloning at the tree builder, which the flow's open commands do not offer.
