Runs
====

Every run of the synthesis and layout flow that decided something. Slack is
the flow's own, at the slow corner with the grade's derates and the flow's
wire estimates or extraction, unless the row names sign-off. Hold is the
count of ends that miss hold at the fast corner. Overflow is counted by the
global router against the capacity that its layer adjustments leave; in
every layout run all such edges still had free tracks, and no edge was over
its real capacity. DRC is the detailed router's count. Area is the cell area
that the flow reports after routing, macros included.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 8 8 12 6 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow (edges)
     - DRC
     - Area (um2)
   * - ``synth_first``
     - synthesis
     - +1.55 (netlist, ideal clocks)
     - 0.00
     - not judged
     -
     -
     - 55,887 cells
   * - ``floorplan``
     - global placement
     - +0.23
     - 0.00
     - not judged
     - estimate only
     -
     - 48.1% of the core
   * - ``trunk1``
     - GDS
     - +0.05
     - 0.00
     - 0
     - 97
     - 0
     - not kept
   * - ``stock``
     - GDS
     - +0.23
     - 0.00
     - 0
     - 90
     - 0
     - 3,298,833
   * - ``trunk2``
     - GDS
     - +0.12
     - 0.00
     - 0
     - 86
     - 0
     - 3,311,793
   * - ``trunk3``
     - clock tree
     -
     -
     -
     -
     -
     -
   * - ``base``
     - GDS
     - +0.15 (sign-off +0.419, hold +0.063)
     - 0.00
     - 0
     - 32
     - 0
     - 3,310,249
   * - ``cl32``
     - clock tree
     -
     -
     -
     -
     -
     -
   * - ``split``
     - GDS
     - -0.02
     - -0.02
     - 0
     - 18
     - 0
     - 3,287,820
   * - ``ck1``
     - clock tree stage (own tree, clkbuf_16 only)
     - +0.28 (estimate)
     - 0.00
     - not judged
     - 
     - 
     - not kept
   * - ``ck4``
     - GDS; sign-off slack, clocks, electrical
     - +0.09 (sign-off +0.260, hold +0.050)
     - 0.00
     - 0
     - 24
     - 0
     - 3,332,757
   * - ``ck5``
     - GDS; sign-off slack, clocks, electrical
     - +0.50 (sign-off +0.542, hold +0.049)
     - 0.00
     - 0
     - 26
     - 0
     - 3,327,016
   * - ``ck6``
     - GDS; sign-off slack, clocks, electrical
     - +0.39 (sign-off +0.497, hold +0.057)
     - 0.00
     - 0
     - 24
     - 0
     - 3,355,564
   * - ``ck7``
     - GDS; sign-off slack, clocks, electrical
     - +0.82 (sign-off +0.882, hold +0.057)
     - 0.00
     - 0
     - 17
     - 0
     - 3,361,282
   * - ``ck8``
     - GDS; sign-off slack, clocks, electrical
     - +0.56 (sign-off +0.676, hold +0.044)
     - 0.00
     - 0
     - 28
     - 0
     - 3,365,500
   * - ``ck9``
     - GDS; sign-off slack, clocks, electrical
     - +0.86 (sign-off +0.974, hold +0.040)
     - 0.00
     - 0
     - 27
     - 0
     - 3,364,361
   * - ``ck10``, ``ck11``, ``ck12``
     - GDS; sign-off slack, clocks, electrical (``ck10``, ``ck11``)
     - +0.47 to +0.86
     - 0.00
     - 0
     - 17 to 28
     - 0
     - about 3,365,000
   * - ``ck13`` to ``ck21``
     - GDS with the clock ECO (``ck15`` to ``ck21``); sign-off slack,
       clocks, electrical on ``ck17``
     - ECO's measurement +1.01 to +1.06 (``ck17`` sign-off: hold -0.017)
     - 0.00
     - 2 at ``ck17`` (sign-off), others judged by the ECO only
     - not recorded
     - 0
     - not recorded
   * - ``eco1`` (trunk ECO on the layout of ``e632063``, ``make signoff``
       at ``66f987f``)
     - metal-only ECO to GDS from a fresh clone, whole sign-off,
       ``SIGNOFF PASS``
     - sign-off +1.056, hold +0.0057
     - 0.00
     - 0
     - not routed globally
     - 0
     - 3,375,607 (no cell added)
   * - ``room1``
     - GDS with the clock ECO
     - ECO's measurement +0.942, hold +0.041
     - 0.00
     - 0
     - 13
     - 0
     - 3,369,915
   * - ``room2``
     - GDS with the clock ECO, which stopped with two leaves early
     - ECO's measurement +0.934, hold +0.025
     - 0.00
     - 0
     - 13
     - 0
     - 3,370,264
   * - ``room3``, widened (release 1.1)
     - GDS with the clock ECO and the widening stage; whole sign-off from a
       fresh clone (see record)
     - ECO's measurement +0.934, hold +0.035
     - 0.00
     - 0
     - 13
     - 0
     - 3,370,048
   * - ``reroute`` trial, widened
     - reroute stage and widening on the ``room3`` layout; sign-off slack
       and electrical (``--only``)
     - sign-off +0.929, hold +0.035
     - 0.00
     - 0
     - not routed globally
     - 0
     - 3,370,048 and 4 diodes
   * - ``reroute``, widened (release 1.2)
     - GDS with the reroute stage and the widening; whole sign-off from a
       fresh clone (see record)
     - sign-off +0.929, hold +0.035
     - 0.00
     - 0
     - not routed globally
     - 0
     - 3,370,048 and 4 diodes
   * - ``n13g``, ``d70`` to ``x80r``, ``p65`` (area recovery)
     - global route of the release 1.3 netlist's steps at densities 0.5 to
       0.9
     - +0.03 to +0.80; two runs -0.18 and -0.42
     - 0.00
     - not judged
     - 27 to 1,751
     - not routed
     - cells 1,047,573 to 1,125,896
   * - ``final`` (0.75), ``x80r``, ``p60``, ``p50``
     - GDS with the clock ECO; registers 2.608 to 3.451, 2.560 to 3.320,
       2.728 to 3.267 and 2.895 to 3.443 ns
     - +0.09 to +0.37 (clock ECO)
     - 0.00
     - 0
     - 27 to 359
     - 0
     - cells 1,079,574 (``p60``), 1,096,150 (``p50``)
   * - ``f60r``, ``h50``
     - reroute stage and widening: two clock nets and two antennas left at
       0.6; two kept pieces and a hold end of 0.0047 ns at 0.5
     - +0.37 (widening)
     - 0.00
     - 0 (one end at +0.0047 under the 0.010 margin)
     - not routed globally
     - 0
     - not finished
   * - ``g50``, widened
     - GDS with the reroute stage and the widening at 0.5, the finder of
       kept pieces and delay cells under 0.04 ns; the layout of release 1.3
     - +0.40 (widening), hold +0.045
     - 0.00
     - 0
     - 27
     - 0
     - see the release record
   * - ``h60``
     - GDS at 0.6 with the clock ECO's capture windows and the signal nets'
       diodes removed; registers 2.731 to 3.277 ns
     - +0.15 (clock ECO)
     - 0.00
     - 0
     - 75
     - 0
     - cells 1,078,720
   * - ``h60r`` to ``h60x``, ``h60e``
     - reroute stage at 0.6 as it stood, then with its fixes; widening on
       ``h60x``
     - +0.158 (widening), hold +0.0387
     - 0.00
     - 0
     - not routed globally
     - 0
     - as ``h60`` with moved cells and diodes
   * - ``final``, ``reroute``, ``eco1`` (fresh clone of ``8e8875e``)
     - GDS at 0.6 with the reroute stage and the widening, byte for byte
       ``h60``, ``h60x``, ``h60e``; whole sign-off, ``SIGNOFF PASS``, own
       clock slew check 0.485 ns at ss (see release record)
     - sign-off +0.226, hold +0.039
     - 0.00
     - 0
     - 75
     - 0
     - cells 1,078,745
   * - ``m60``, ``m60r``, ``m60e``
     - as ``h60`` to ``h60e`` with the flow's last antenna cure on metal
       bridges alone: no diode on a signal net, but ``u_fir_history_2``'s
       read port 0.527 ns from its capture registers; not taken
     - +0.157 (widening), hold +0.043
     - 0.00
     - 0
     - 75
     - 0
     - cells 1,078,685
   * - ``final``, ``reroute``, ``eco1`` (fresh clone of ``27aea94``)
     - GDS at 0.6 with the watchdog set fix; whole sign-off, ``SIGNOFF
       PASS``, own trunk report 601 of 602 nets (see *Watchdog set inside a
       setup window*)
     - sign-off +0.869, hold +0.051
     - 0.00
     - 0
     - 126
     - 0
     - cells 1,076,995
   * - ``reroute``, ``eco1`` (checkout, three trials of the reroute stage's
       fault test)
     - GDS; via pads of every net: trunk 601 of 602; and straps and macros:
       trunk 602 of 602 but clk_adc skew 0.616 ns; not kept
     - +0.668 (widening), hold +0.043
     - 0.00
     - 0
     - 126
     - 0
     - 
   * - ``final``, ``reroute``, ``eco1`` (fresh clone of ``8003bd0``)
     - GDS at 0.6 with the watchdog set fix and the reroute stage's test of
       other nets' via pads, straps and macros; whole sign-off, ``SIGNOFF
       PASS``, every own check passed; release run ``SIGNOFF PASS``
       (release 1.3)
     - sign-off +0.869, hold +0.051
     - 0.00
     - 0
     - 126
     - 0
     - cells 1,076,995
   * - ``final`` (layout of ``e632063``, sign-off at ``87d885b``)
     - GDS with the clock ECO from a fresh clone, whole sign-off,
       ``SIGNOFF PASS``
     - sign-off +1.020, hold +0.012
     - 0.00
     - 0
     - see record
     - 0
     - 3,375,607 (51% of the core)
   * - ``final`` (commit ``6499fdd``)
     - GDS, whole sign-off from a fresh clone, ``SIGNOFF PASS``
     - sign-off +0.564, hold +0.058
     - 0.00
     - 0
     - see record
     - 0
     - 3,288,265 (cells 1,196,549, 50.6% of the core)
   * - ``final``
     - GDS, whole sign-off
     - +0.11 (sign-off +0.124, hold +0.062)
     - 0.00
     - 0
     - 26
     - 0
     - 3,280,493

What each run changed:

* The runs of commits ``27aea94`` and ``8003bd0`` and the trials between
  them: the watchdog set fix of the trip latch and the reroute stage's fault
  test (*Watchdog set inside a setup window*). The layout of ``8003bd0`` is
  release 1.3 (*Release 1.3*).
* ``n13g`` to ``g50``: the area recovery of release 1.3, its density runs
  and the changes to the stages after routing (*Area recovery in the power
  monitor*).
* ``h60`` to ``h60e``: the layout at 0.6 with the clock ECO's capture
  windows, the signal nets' diodes removed and the reroute stage's fixes;
  ``m60`` to ``m60e``: the same with the last antenna cure on metal bridges
  alone (*Area recovery in the power monitor*, *Density 0.6 after the
  reroute stage's fixes*).

* ``synth_first``, ``floorplan``: *First synthesis and the FIR size*,
  *Floorplan and first placement*.
* ``trunk1``: the designed trunk, with the tap nets and the gated nets as
  separate trees. ``stock``: the tree builder from the pin, no trunk.
  ``trunk2``: one trunk driver per tap and the tree builder over the whole
  clock, SRAM clock pins hung on leaf nets afterwards. ``trunk3``: leaf edge
  of 0.30 ns. ``base``: SRAM clock pins left as sinks. ``cl32``: 32 sinks per
  leaf cluster. See *Clock trunk and tree*.
* ``split``: large clock gates copied, and a trial of per-net layers for the
  clock nets above the leaves (*Clock nets on met4 and met5*).
* ``reroute``: the stage between the flow and the widening that routes
  again the clock nets above the leaves with a long piece below met4 or a
  notch against their own net (*The last eleven clock nets*).
* ``room1`` to ``room3``: met5 tracks at 5.44 um with edge clearance, then
  the clock antenna step, then the clock ECO's check that lets two early
  leaves of one tap move; the widening stage with the narrow wire's end
  extension on ``room3`` (*Room for the clock on met4 and met5*).
* ``eco1``: the metal-only trunk ECO on the release 1.0 layout, with the
  derived pin access allowance and the trial that routed the failing clock
  nets again (*Trunk ECO on the release 1.0 layout*).
* ``ck13`` to ``ck21`` and the latest ``final``: the clock ECO on the
  routed layout, which measures as sign-off does and moves leaves between
  taps (*Clock trunk and tree*, *Clock ECO on the routed layout*;
  *Sign-off after the clock ECO*).
* ``ck10`` to ``ck12``: leaf moves between taps, a 10% slew margin in the
  repairs, and the cell LEF with met1-only pins against merged contact cuts.
  The last ``final`` row is the second fresh-clone sign-off
  (*Sign-off after the clock redesign*).
* ``final`` (first whole sign-off): large clock gates copied, leaf edge of
  0.23 ns, no per-net layers (*Sign-off of the routed block*).
* ``ck1`` to ``ck9``: the own clock tree of ``flow/clock_tree.tcl``, from
  clkbuf_16 stages only (``ck1``, ``ck4``) to inverting trunk stages
  (``ck5``), on the frozen outline with split heavy leaves (``ck6`` to
  ``ck8``) and with light delay-cell trims (``ck9``); ``ck4`` and ``ck5``
  ran on an outline that the new netlist had grown, before it was frozen
  in the flow. See *Clock trunk and tree*.
