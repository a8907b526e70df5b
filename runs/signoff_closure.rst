Sign-off after the clock redesign
=================================

``make signoff`` ran from a fresh clone of the project, with an empty build
folder: synthesis, the layout flow to GDS, the whole sign-off command with
``--record``, and the project's own checks.

First fresh-clone run
---------------------

Commit ``8584dc8``, 10 threads, 69 minutes 16 seconds in all.

::

    SIGNOFF FAIL rfpm (not signed off): 25 passed; failed: gatesim, drc, electrical
    fail slew/func/ss_100C_1v60: 2 pins over; worst u_trip_path.u_complex_multiplier.u_real._4211_/Y 0.8275 ns (at most 0.8)
    fail rule/ct.1_b: 64 of 'ct.1_b : maximum length of mcon : 0.17um' at (902.63, 781.91) in rfpm, ...
    fail final/test=holdoff: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    fail final/test=power: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    figures: setup_slack_ns=0.94715 hold_slack_ns=0.034918 power_mw=190.54 die_area_um2=6.7505e+06

    clock       sinks  first_ns   last_ns   skew_ns  last pin
    clk_adc     23725     2.758     3.418     0.660  u_trip_path.u_power.g_channel[0].forward_blocks[24]$_DFF_PN0_/CLK
    FAIL  clk_adc skew 0.660 ns over 0.6 ns
    690 nets above the leaves: 87764 um on met4, 73588 um on met5, 6678 um of pin access below (27 fail)
    own checks failed: clock_tree trunk_report

The insertion delay (3.418 ns) and every SRAM clock pin met their limits,
and so did the clock edges, utilization, IR drop and the scan and reset
simulations. Causes and fixes of the rest:

* ``electrical``: sign-off's extraction put two pins of one complex
  multiplier net 3% over the 0.8 ns data edge, which the flow's estimate had
  under it. The repairs now keep 10% in hand (``SLEW_MARGIN = 10``); trial
  run ``ck11`` passed the check.
* ``drc``: 32 contact cuts 0.30 um long, each where the router put its own
  contact 0.13 um beside a cut of the cell, on the ``SET_B`` pins of
  ``sdfstp`` flops. The router does not see the merged cut. The LEF lists
  that pin with two li1 ports, one holding a cut, and a met1 port, and the
  cell joins the other li1 port to the met1 port with a cut that the LEF
  does not list. Taking the cut, and then the whole port, to the
  obstructions still left 16 and 23 such cuts (trial runs on ``ck12``), so
  the flow now reads a run-time copy of the cell LEF in which every signal
  pin with a met1 port keeps only that port (``scripts/pin_cuts.py``).
* ``gatesim``: the final netlist holds about 4,600 leaf gates and buffers,
  and the gate-level bench runs at 6.9 us of simulated time a second there,
  against 123 on the synthesized netlist, so the two 10 ms runs need about
  27 minutes against the 20 that a run is given. The configuration now
  sets ``patience = 2``.
* ``clock_tree``: the skew of 0.660 ns. The next commit moves leaves
  between taps to even the edges (trial run ``ck10``: 2.862 to 3.494 ns).
* ``trunk_report``: 27 of 690 nets above the leaves have a piece of met4 or
  met5 of single width, or a piece below met4 longer than a pin access.

Second fresh-clone run
----------------------

Commit ``6499fdd``, with the fixes above and the leaf moves, 10 threads,
60 minutes 35 seconds in all (the layout about 5 minutes, the sign-off
command 53, the own checks 3).

::

    SIGNOFF PASS rfpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed, 3100 s
    figures: setup_slack_ns=0.564246 hold_slack_ns=0.057505 clock_slew_ps=126.0
             port_skew_ns=0.2596 ir_drop_pct=0.7466 power_mw=191.9 drc_violations=0

    clock       sinks  first_ns   last_ns   skew_ns  last pin
    clk_adc     23725     2.896     3.515     0.619  u_trip_path.u_status.g_channel[6].snapshot[141]$_DFF_PN0_/CLK
    FAIL  clk_adc skew 0.619 ns over 0.6 ns
    FAIL  clk_adc insertion 3.515 ns over 3.5 ns
    u_deembed_coeff.u_sram/clk0      3.046        32     2.981     3.415
    FAIL  u_deembed_coeff.u_sram/clk0 more than 0.3 ns from a capture register
    684 nets above the leaves: 97208 um on met4, 87347 um on met5, 8308 um of pin access below
    own checks failed: clock_tree trunk_report

The sign-off command passes. The clock slew at every corner, utilization,
IR drop and the scan and reset simulations pass. Two own checks miss:

* ``clock_tree``: 15 ps over the insertion delay and 19 ps over the skew,
  and one SRAM clock pin 69 ps outside its window. The same script on the
  earlier commit gave 3.418 ns and 0.660 ns; the leaf moves shortened the
  spread in the trial run but not here, where the repairs with the larger
  slew margin changed the placement.
* ``trunk_report``: 80 of 684 nets fail. 33 are taps whose leaves all moved
  to other taps, so the tap drives nothing and its net has no wire: the
  moves must keep a leaf on every tap, or the empty taps must be removed.
  44 have a piece of single width on met4 or met5, where the detailed
  router gave up the double-width rule, and 3 are trim nets that never
  leave the pin access.

Against the first whole sign-off of the old tree (*Sign-off of the routed
block*):

.. list-table::
   :header-rows: 1

   * - Figure
     - Trunk and tree builder
     - Own tree, commit ``6499fdd``
   * - clk_adc insertion (ns)
     - 4.278
     - 3.515
   * - clk_adc skew (ns)
     - 0.642
     - 0.619
   * - SRAM clock pins over 0.3 ns
     - 2
     - 1
   * - nets above the leaves failing the trunk report
     - 744 of 764
     - 80 of 684
   * - setup slack, ss func (ns)
     - +0.136
     - +0.564
   * - hold slack, ff (ns)
     - +0.061
     - +0.058
   * - clock pin edge at the typical corner (ps)
     - 143
     - 126
   * - power (mW)
     - 160
     - 192

Trial: a leaf on every tap
--------------------------

The leaf moves were then kept from emptying a tap (a tap gives up a leaf
only while it has another), on a fresh clone of the commit above with that
change alone, and the layout was judged with sign-off's extraction before
the run was stopped:

::

    701 nets above the leaves: 99254 um on met4, 87179 um on met5, 7368 um of pin access below
    no tap without a load; 37 nets fail
    clk_adc     23725     2.829     3.567     0.737

The trunk report improved from 80 to 37 failing nets, but the clock spread
grew from 0.619 to 0.737 ns, because fewer leaves could move. The change is
not in the flow; the moves need a rule that keeps both, which is the next
clock work.

Sign-off after the clock ECO
----------------------------

The clock ECO (*Clock trunk and tree*, *Clock ECO on the routed layout*)
was then run from a fresh clone of ``e632063`` with ten threads. The first
``make signoff`` built the layout in 31.5 minutes and stopped at the
sign-off command, which refuses ``--release`` and ``--record`` in one run
(``SIGNOFF ERROR: CI and releases compare figures with the record``). The
hand-off views were written from that layout and committed (``87d885b``),
the clone was brought to that commit, and ``make signoff`` ran again with
its default arguments; the layout's inputs had not changed, so it went
straight to the sign-off command and the own checks, in 61 minutes (clock slew at every corner, clock tree, utilization, IR, scan shift and both reset simulations pass).

The ECO's rounds, from the layout log:

::

    clock ECO: round 0, sinks 2.847 to 3.565 ns, window 2.900 to 3.450 ns, 194 leaves outside, 85 moves, worst setup 1.058 ns and hold 0.051 ns
    clock ECO: round 1, sinks 2.749 to 3.521 ns, ..., 64 leaves outside, 37 moves, ... hold -0.067 ns
    clock ECO: round 2, sinks 2.787 to 3.499 ns, ..., 45 leaves outside, 32 moves, ... hold -0.033 ns
    clock ECO: round 3, sinks 2.748 to 3.455 ns, ..., 4 leaves outside, 3 moves, ... hold -0.045 ns
    clock ECO: round 4, sinks 2.935 to 3.494 ns, ..., 126 leaves outside, 57 moves, ... hold -0.055 ns
    clock ECO: round 5, sinks 2.910 to 3.456 ns, ..., 4 leaves outside, 4 moves, ... hold -0.050 ns
    clock ECO: round 6, sinks 2.914 to 3.444 ns, window 2.894 to 3.444 ns, 0 leaves outside, 0 moves, ... hold -0.032 ns
    (ten dlygate4sd1_1 ahead of ends from -0.032 to +0.010 ns of hold)
    clock ECO: round 7, sinks 2.916 to 3.443 ns, window 2.893 to 3.443 ns, 0 leaves outside, 0 moves, worst setup 1.020 ns and hold 0.012 ns

Round 3's moves emptied a tap, and the ECO removed it with the row and
branch drivers above it, so a half band's net was routed again and 126
leaves moved out of the window; two more rounds brought them back. The
router ended every round with no violation.

::

    SIGNOFF PASS rfpm: 30 passed; not applicable: frozen, levels, faults, record
    PASS  rebuilt      11 of 11 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=1.0195 (ss func) hold_slack_ns=0.0118 (ff) clock_slew_ps=127.5
             port_skew_ns=0.2893 ir_drop_pct=0.7472 power_mw=192.4 drc_violations=0

    clock       sinks  first_ns   last_ns   skew_ns  last pin
    clk_adc     23725     2.916     3.442     0.527  u_trip_path.u_power.g_channel[6].forward_blocks[26]$_DFF_PN0_/CLK
    clk_ring      106     1.527     1.713     0.186  u_ring_stop.ring_rdata[1]$_DFF_PN0_/CLK
    u_deembed_coeff.u_sram/clk0      3.299        32     3.059     3.377
    618 nets above the leaves: 95768 um on met4, 84122 um on met5, 5906 um of pin access below
    own checks failed: trunk_report

.. list-table::
   :header-rows: 1

   * - Figure
     - Own tree, ``6499fdd``
     - With the clock ECO, ``87d885b``
   * - clk_adc insertion (ns)
     - 3.515
     - 3.442
   * - clk_adc skew (ns)
     - 0.619
     - 0.527
   * - SRAM clock pins over 0.3 ns
     - 1
     - 0
   * - nets above the leaves failing the trunk report
     - 80 of 684
     - 40 of 618
   * - setup slack, ss func (ns)
     - +0.564
     - +1.020
   * - hold slack, ff (ns)
     - +0.058
     - +0.012
   * - clock pin edge at the typical corner (ps)
     - 126
     - 127
   * - power (mW)
     - 192
     - 192

The clock tree check now passes. The trunk report still fails on 40 nets:
39 carry single-width pieces of 10.5 to 33 um on met4 or met5 (58 pieces,
982 um), and one a 13 um piece below met4. The router's own log counts
2,357 um of wire of 193 nets written at the layer's own width, and it keeps
no per-net setting against that (tools/README.rst). No tap is left without
a load, and no net lies within a pin's reach, which were 36 of the 80
failures before. Setup rose to +1.020 ns at ss; we did not trace
which change of the clock moved the worst path. Hold at ff fell to 12 ps,
which is what the ECO's hold repair (ends under 10 ps get a delay cell)
leaves.
