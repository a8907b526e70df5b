Sign-off of release 1.3
=======================

The layout of release 1.3 is the one that a fresh clone of commit
``a1628c2`` built with ten threads (``make signoff``): the area recovery of
the power monitor and the channel status (run record *Area recovery in the
power monitor*), with the flow of release 1.2 at its target density of 0.5,
the clock ECO's delay cells for every end under 0.04 ns of hold, and the
clock net reroute that also finds the narrow pieces that the widening would
keep. It is not signed off, and release 1.3 is not made from it: the
standard-cell area misses the goal of 1,084,000 um2, and the project's clock
check finds one SRAM read port 0.391 ns ahead of its last capture register.
Both stand in ``signoff/pending``. Every other check passed.

Sign-off
--------

``make signoff`` ran in one call in the fresh clone, on ten threads, in
6,692 s (112 minutes): synthesis, the layout with its clock ECO, the clock
net reroute (16, 12, 6, 1 and 0 nets with faults in four rounds, one round
of diodes), the widening (no long piece kept, hold +0.045 ns), the hand-off
views, the sign-off command and the own checks. The layouts were equal to
those of the run ``g50`` on the checkout, from which the committed views
came, and the sign-off command's ``rebuilt`` check passed on them.

::

    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  slack        45 of 45 items passed, 734 s
    PASS  clocks       16 of 16 items passed, 1460 s
    PASS  power        4 of 4 items passed, 1303 s
    PASS  lvs          11 of 11 items passed, 2226 s
    PASS  drc          3 of 3 items passed, 4029 s
    PASS  gatesim      24 of 24 items passed, 4216 s
    FAIL  goals        5 of 6 items passed, 0 s
    SIGNOFF FAIL rfpm (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, levels, faults, record
    clk_adc     23600     2.887     3.485     0.598  u_filter_chain.chain[11].u_integrator.capture_high_word[0]$_DFF_P_/CLK
    FAIL  u_command_delay_2.u_sram/clk0 more than 0.3 ns from a capture register
    pass  every clock net above the leaves on met4 and met5 at double width
    own checks failed: clock_tree

The goal that failed is ``cell_area_um2`` (1,095,473 against 1,084,000);
``power_mw`` met its goal (189.7 against 191.8). The run was made before the
two rows went into ``signoff/pending``, so it reads FAIL where the command
now reads the goal as open.

Before and after
----------------

Release 1.2 is the fresh clone of ``272f746`` (run record *Release 1.2*),
release 1.3 the fresh clone of ``a1628c2``. Both are the sign-off command's
figures unless the row names the project's own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.2
     - Release 1.3
   * - standard-cell area (um2)
     - at most 1,084,000
     - 1,204,702
     - 1,095,473
   * - placed cells
     - 
     - 79,099
     - 73,658
   * - cells in synthesis
     - about 38,000
     - 57,338
     - 53,896
   * - registers
     - 
     - 23,813
     - 23,688
   * - power at the workload, tt (mW)
     - at most 191.8
     - 191.77
     - 189.70
   * - of which the clock (mW)
     - 
     - 47.31
     - 43.30
   * - setup slack, ss, func / shift (ns)
     - met
     - +0.929 / +9.744
     - +0.402 / +6.102
   * - hold slack, ff / ss (ns)
     - at least +0.010
     - +0.035 / +0.279
     - +0.045 / +0.287
   * - clk_adc at the registers, ss (own check, ns)
     - skew 0.6, insertion 3.5
     - 2.897 to 3.476
     - 2.887 to 3.485
   * - SRAM read ports within 0.3 ns (own check)
     - every one
     - 10 of 10
     - 9 of 10
   * - clock slew, ss (own check, ns)
     - at most 0.4
     - 0.347
     - 0.364
   * - clock pin edge, tt (ps)
     - 
     - 137
     - 137
   * - port register skew, clk_adc, ss (ns)
     - 
     - 0.268
     - 0.273
   * - clock nets above the leaves at double width (own check)
     - every one
     - 744 of 744
     - 649 of 649
   * - IR drop, VPWR / VGND
     - at most 3%
     - 0.75% / 0.63%
     - 0.75% / 0.64%
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0
     - 0, clean, 0
   * - wire length (m)
     - 
     - 4.53
     - 4.14
   * - antenna diodes, clock nets / signal nets
     - 
     - 339 (and 1 on a leaf) / 50
     - 373 / 68
   * - start utilization (own check)
     - at most 46%
     - 46.29%
     - 44.99%
   * - bench: interval, trip from FIR, trip from ADC
     - 64, 20, 8,000 ns
     - 64, 14, 5,138 ns
     - 64, 14, 5,138 ns

What was run and what was not
-----------------------------

* No release run was made. With the area goal open, ``--release`` cannot
  pass, and the clock check's miss would keep release 1.3 from being made
  in any case.
* ``make handoff`` was not run after this sign-off, so the views' arc check
  and the largest arc gap of release 1.3 are not recorded. The committed
  views passed the sign-off command's ``rebuilt`` check.
* The SRAM read port that misses its window is port 0 of
  ``u_command_delay_2`` at 3.010 ns, with its 128 capture registers between
  2.911 and 3.401 ns. The flow's clock ECO ended with one leaf outside its
  window and no move for it, so no stage placed it nearer.
* The cure of the signal nets' antenna violations with metal bridges alone
  was not tried: the layout keeps 68 diodes on 61 signal nets.
* Timing figures that rest on the SRAMs' typical-only views are estimates.
