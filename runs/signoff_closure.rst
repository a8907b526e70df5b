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
