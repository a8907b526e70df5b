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
