The last eleven clock nets
==========================

Release 1.1 passed the sign-off command, but the trunk report failed on 11
of the 744 clock nets above the leaves: 8 with a met3 piece of 2.83 to
8.81 um, 2 with narrow met5 pieces that the widening kept for a notch
against their own net, and one that the router's antenna cure had routed on
met1 to met3. We traced each on the flow's layout, which is the layout of
release 1.1 before the widening (the flow's files are unchanged since
``ee39d04``), and then fixed them with a stage between the flow and the
widening (the plan, *Clock net reroute*).

Trace
-----

We read the wires, vias, grid straps and cells around each failing piece
from the layout (OpenROAD queries on the DEF), the main global route's
guides, the route log and the clock antenna step's reports. The main
global route's guides, the only ones that the flow saves, hold met3 at 3 of
the 8 met3 pieces and at part of a fourth, in the gcell of a pin. The clock
antenna step and the clock ECO route nets again with guides that are not
saved, and the router may leave its guides, so the guides tell nothing
about the other four. The table gives what the layout shows at each
place.

.. list-table:: Failing pieces on the flow's layout (um)
   :header-rows: 1
   :widths: 22 14 64

   * - Net
     - Piece
     - What the router went round, and the route after the reroute stage
   * - ``clock_datapath_0_d403_out``
     - met3 2.83 at x 1622.3, y 936.7
     - The input ``clock_datapath_0_1/A`` (clkbuf_16) lies under a VSS met4
       strap (x 1623.46 to 1625.06), and the router took the pin at an
       access point under it. The first track east of the strap holds
       ``clock_datapath_0_d401_out``'s met4, so the stack stepped west past
       the strap. After: the pin is taken 0.46 um further west, and the
       step is 2.37 um.
   * - ``clock_datapath_1_1_out``
     - met3 2.83 at x 2329.8, y 880.3
     - No strap. The met5 track over the input ``clock_datapath_1_1_0_d335/A``
       was taken by ``clock_datapath_1_1_0_3_d203_out`` (wire and via from
       x 2332.9), so a riser at the pin could not turn onto met5 there, and
       the router joined the pin on met3 to the net's own riser 2.5 um west.
       After: the net has its own met5 wire over the pin and rises at it.
   * - ``clock_datapath_1_1_1_d313_out``
     - met3 3.06 at x 2589.9, y 918.3
     - The output ``clock_datapath_1_1_1_d313/X`` (clkbuf_16) was taken at an
       access point under a VDD met4 strap (x 2589.46 to 2591.06), so met3
       ran to the first track east of it. After: the output is taken at
       x 2588.4, west of the strap, and rises straight to met5.
   * - ``clock_datapath_0_1_1_2_d43_out``
     - met3 4.44 at x 1930.2, y 738.1
     - The net's riser stood at x 1930.4, between a VDD strap and the met4
       of ``clock_datapath_0_2_0_3_d59_out``, which feeds the clock gate in
       the row below. The input (``u_snapshot_gate.u_cell_leaf10/CLK``) lies
       east of that wire, so the net crossed under it on met3. After: the
       net has a met5 wire over the pin and rises at it. It took three
       rounds, since the moves of its neighbours left steps of 5.36 and
       2.83 um in rounds 2 and 3.
   * - ``clock_datapath_1_0_1_0_d81_out``
     - met3 8.81 at x 2518.1, y 647.7
     - A bridge between the net's two met4 branches to the clock gates
       ``u_cell_leaf67`` and ``u_cell_leaf68``, crossing the met4 of
       ``clock_datapath_1_0_d384_out`` and of a signal net just under a VDD
       met5 strap (y 648.48 to 651.68), where met5 is the strap. After: both
       branches run down on met4 to a met5 wire at y 643.0 to 646.2, below
       the strap (pictures below).
   * - ``clock_datapath_1_0_1_2_d83_out``
     - met3 3.98 at x 2450.3, y 695.3
     - The input ``u_cell_leaf30/CLK`` lies east of a VSS met4 strap
       (x 2451.46 to 2453.06) and the net came from the west, so it crossed
       under the strap on met3. A crossing under a 1.6 um strap with the
       double-width wire's spacing on both sides needs at least 2.8 um.
       After: the net reaches the pin from a met4 riser east of the strap.
   * - ``clock_datapath_1_1_0_4_out``
     - met3 4.44 at x 2264.9, y 972.7
     - A bridge from the pin of ``u_cell_leaf48/CLK`` to a second met4 branch
       of the net 4 um west, under a VDD met5 strap (y 974.88 to 978.08) and
       beside the net's own met5 wire. After: one riser at the pin goes north
       and the second branch is gone.
   * - ``clock_datapath_1_1_0_3_d203_out``
     - met3 4.21 at x 2340.6, y 920.4
     - The output ``clock_datapath_1_1_0_3_d203/X`` lies beside a VSS met4
       strap (x 2341.06 to 2342.66), and a branch to sinks east of it
       crossed under the strap on met3. After: the output is taken west of
       the strap, and the branches east leave through met5.
   * - ``clock_integrator_1_0_0_3_out``
     - 27 pieces on met1 to met3, longest 98.3
     - The router's antenna cure routed the net on met1 to met3 (ANT-9404),
       see below.
   * - ``clock_datapath_0_0_3_3_d157_out``
     - narrow met5 7.12 at x 1079.7, y 1073.7
     - A jog between two met5 wires of the net whose centre lines lie
       4.76 um apart (y 1068.96, and 1073.72, 0.68 um off the 5.44 um
       tracks). At the rule's width they would stand 1.56 um apart against
       1.6, a notch, and the widening found no fill that closes it, so it
       kept the piece narrow. The jog on the next track (5.44 um
       apart, 2.24 um at the rule's width) would close it. After: the net
       routed again has no narrow piece.
   * - ``clock_datapath_0_2_3_4_d75_out``
     - two narrow met5 3.90 at x 2209.5 and 2211.8
     - The same geometry: met5 centre lines at y 1204.96 and 1209.72, 4.76 um
       apart, joined by a 5.06 um met4 jog. After: no narrow piece.

The integrator net had four ``clkbuf_4`` inputs over the via4 ratio (6.01
against 6) after the main route and after the router's diode repair, the
same four after the flow's own diodes and a second route, and one,
``clock_leaf_3556/A``, after the third round (``clock_antennas_route_1.rpt``
to ``_3.rpt``). Its diodes landed east of the cell (``ANTENNA_39`` abutting
at x 1235.56, ``clock_antenna_10`` beside it and ``clock_antenna_23`` in the
row below), while the input lies at the cell's west end (x 1233.4). The
router joined each diode through its own via stack to a met4 stub and a
via4 up to the met5 wire over the cell, an island of its own. The input's
island was a 58 um met4 run (x 1232.96 to 1233.56, y 1977 to 2032) that
reaches met5 through two via4 cuts: 6.01 on via4 and 430.7 against 400 of
met4 side area. The cure then routed the whole net again on met1 to met3.

Fix
---

The stage routes each clock net with a fault again, first and without
timing, with every other net held (``eco/trunk_reroute.tcl``, ``make eco``).
The router moves some held wires to make way, and clock nets among them can
show faults of their own, so the stage repeats until none is left:

::

    trunk reroute: round 1, 12 clock nets with faults
    trunk reroute: round 2, 4 clock nets with faults
    trunk reroute: round 3, 4 clock nets with faults
    trunk reroute: round 4, 0 clock nets with faults
    trunk reroute: antennas, round 1, 4 clock inputs, 7 signal nets over a ratio
    trunk reroute:   clock_diode_3 at (1232.80 2020.96) for clock_leaf_3556/A on clock_integrator_1_0_0_3_out
    trunk reroute: antennas, round 2, 0 clock inputs, 0 signal nets over a ratio
    trunk reroute: 0 rule violations

The twelfth net of round 1, ``clock_datapath_1_0_0_0_d76_out``, had a narrow
piece 0.36 um from its own net, which the widening had widened in release 1.1.

Routed on its layers, the integrator net again left ``clock_leaf_3556/A``
over the ratio, and ``clock_leaf_3561/A`` too. A first version of the stage
put the diodes beside the cells, and the router joined the one beside
``clock_leaf_3556`` to the met5 wire above, as in the flow. The stage now
puts a diode under the met4 that the input's own via stack reaches:
``clock_diode_3`` lies three rows under the input, below the 58 um run, and
joins that island. With it the input reads 6.01 against 21.65 on via4 and
430.7 against 2,773.9 of met4 side area (``check_antennas -verbose``). The
seven signal nets that the router had moved were cured with metal alone.
The stage adds four diodes and no other cell, and moves none.

.. figure:: ../doc/images/trunk_last_flow.png
   :width: 60%

   ``clock_datapath_1_0_1_0_d81_out`` on the flow's layout: the met3 bridge
   (olive) between two met4 branches (red) under the VDD met5 strap (wide
   band). Signal nets are not drawn.

.. figure:: ../doc/images/trunk_last_widened.png
   :width: 60%

   The same place after the reroute stage and the widening: the branches
   join on a met5 wire below the strap.

Before and after
----------------

The trunk report on each layout, the failing nets and the pieces longer
than the pin access allowance of 2.62 um by class:

.. list-table::
   :header-rows: 1

   * - Layout
     - Failing nets
     - Narrow met4
     - Narrow met5
     - Below met4 on met1 / met2 / met3
   * - The flow's
     - 18 of 744
     - 8
     - 11
     - 6 / 10 / 19
   * - Release 1.1 (the flow's, widened)
     - 11 of 744
     - 0
     - 3
     - 6 / 10 / 19
   * - After the reroute stage
     - 6 of 744
     - 4
     - 5
     - 0 / 0 / 0
   * - Release 1.2 (rerouted, widened)
     - 0 of 744
     - 0
     - 0
     - 0 / 0 / 0

The widening then widened all 9 long narrow pieces and 11 short ones,
routed no other net again, and its rule check found nothing. The router's
rule check after the reroute stage found nothing, and neither did its
antenna check. On the widened layout the widening's own timing read setup
+0.929 ns and hold +0.035 ns at the fast corner.

Antenna diodes
--------------

The layout has 390 diodes: 339 on clock nets above the leaves (308 from the
router's repairs, 27 from the flow's clock antenna step, 4 from the reroute
stage), 1 on a leaf clock net and 50 on 43 signal nets. With the signal
nets' diodes taken off, 36 nets broke a ratio, and the router's cure with
metal bridges alone then mended all 36. So the signal nets do not
need their diodes. We left them, because they add only their junction
capacitance, which sign-off times, and removing them means a new main
route. Release 1.1's README put the diodes at about 1,400, a figure from
the log of an earlier trial layout; the release 1.1 layout has 386.

Clock tree
----------

The reroute changed the clock nets' wires, and with them the arrivals. We
timed the widened layout with sign-off's own extraction (``signoff run
--only slack,electrical``) and the project's clock check: clk_adc reaches
its registers from 2.897 to 3.476 ns (skew 0.579 ns), against 2.887 to
3.432 ns on release 1.1. The mean arrival moved by +7 ps (standard
deviation 12 ps). The sinks under the rerouted nets moved most, up to
+121 ps, and the latest are the capture registers of integrator chain 5
under ``clock_integrator_1_0_0_3_out``, 61 ps later than on release 1.1.
Every SRAM read port's clock pin stayed within 0.3 ns of its capture
registers.

Sign-off
--------

``make signoff`` from a fresh clone of commit ``272f746`` ran in one call of
108 minutes on ten threads: synthesis and the layout 31.3 minutes, the
reroute stage 1, the widening with its GDS 4.6, the committed hand-off
views 3.6, the sign-off command 62.4 and the own checks 5.2. The flow's
layout and the widened one came out byte for byte as in the checkout.

::

    SIGNOFF PASS rfpm: 29 passed; not applicable: lock, frozen, levels, faults, record
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... power_mw=191.77 period_ns=12.5 setup_slack_ns=0.92917 hold_slack_ns=0.035143 ...
    744 nets above the leaves: 116409 um on met4, 119815 um on met5, 5875 um of pin access below
    pieces longer than the pin access allowance of 2.62 um: 0 narrow met4, 0 narrow met5, 0 below met4 on met1, 0 below met4 on met2, 0 below met4 on met3
    pass  every clock net above the leaves on met4 and met5 at double width
    own checks passed
    make signoff: passed

Every own check passed, the trunk report included. The release run of the
sign-off command on the same layout gave ``SIGNOFF PASS rfpm: 30 passed``
(run record *Release 1.2*). The figures against release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, ss, func / shift (ns)
     - +0.934 / +9.744
     - +0.929 / +9.744
   * - hold slack, ff / ss (ns)
     - +0.035 / +0.279
     - +0.035 / +0.279
   * - clk_adc at the registers, ss (ns)
     - 2.887 to 3.432, skew 0.546
     - 2.897 to 3.476, skew 0.579
   * - SRAM read ports within 0.3 ns of their capture registers
     - 10 of 10
     - 10 of 10
   * - clock slew, slow corner, clk_adc / clk_ring (ns)
     - 0.352 / 0.290
     - 0.347 / 0.290
   * - clock pin edge at tt (ps)
     - 137
     - 137
   * - port register skew, clk_adc, ss (ns)
     - 0.261
     - 0.268
   * - IR drop, VPWR / VGND
     - 0.75% / 0.63%
     - 0.75% / 0.63%
   * - power, workload, tt (mW)
     - 191.7
     - 191.8
   * - DRC markers, LVS, antenna violations
     - 0, clean, 0
     - 0, clean, 0
   * - clock nets failing the trunk report
     - 11 of 744
     - 0 of 744

Not checked
-----------

* The stage's result depends on the router's moves, and so on its thread
  count, which ``make`` holds at ten.
* The margins of the clock tree to its limits shrank, to 21 ps of skew and
  24 ps of insertion delay.
* The 50 diodes on signal nets stay, as above.
