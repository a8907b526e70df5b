Release 1.3
===========

Release 1.3 of ``rfpm`` is the layout that a fresh clone of commit
``8003bd0`` built with ten threads (``make signoff``): the area recovery of
the power monitor and the channel status at a density of 0.6, the watchdog
set fix in the trip latch, and the clock net reroute stage whose fault test
counts other nets' via pads, the grid's straps and the macros (run record
*Watchdog set inside a setup window*). It is signed off: the sign-off
command passes, with both goals of release 1.3, and so does every own check.
The commits after it change documents and run records.

Release run
-----------

``signoff run signoff/rfpm.toml -D layout=eco1 --release -j 10 --out
build/signoff/rfpm_release`` ran in the same clone, on the same layout,
after ``make signoff`` had written its record, in 74 minutes (4,426 s). Its
report reads ``release: true``, and every figure agreed with the record of
the ``make signoff`` run::

    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  bench        16 of 16 items passed, 72 s
    PASS  crossings    8 of 8 items passed, 442 s
    PASS  slack        45 of 45 items passed, 639 s
    PASS  clocks       16 of 16 items passed, 1309 s
    PASS  lvs          11 of 11 items passed, 2327 s
    PASS  mutants      2 of 2 items passed, 3207 s
    PASS  gatesim      24 of 24 items passed, 3902 s
    PASS  drc          3 of 3 items passed, 4426 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rfpm: 30 passed; not applicable: lock, frozen, levels, faults

Figures
-------

The sign-off command's figures of the release run, and the own checks of
the ``make signoff`` run before it (marked).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Value
   * - cells in synthesis, registers
     - about 38,000
     - 54,001, 23,699
   * - standard-cell area (um2)
     - at most 1,084,000
     - 1,076,995
   * - power at the workload, tt, and the clock's part (mW)
     - at most 191.8
     - 186.44, 40.03
   * - setup slack, ss, func / shift (ns)
     - met
     - +0.869 / +5.673
   * - hold slack, ff / ss (ns)
     - at least +0.010
     - +0.051 / +0.246
   * - mean clock arrival, clk_adc, ss / tt / ff (ns)
     - 
     - 2.880 / 1.605 / 1.089
   * - port register skew, clk_adc, ss (ns)
     - 
     - 0.191
   * - clock pin edge, tt (ps)
     - 
     - 138
   * - clk_adc at the registers, ss (own check, ns)
     - skew 0.6, insertion 3.5
     - 2.819 to 3.370, skew 0.551
   * - SRAM read ports within 0.3 ns (own check)
     - every one
     - 10 of 10
   * - clock slew, ss (own check, ns)
     - at most 0.4
     - 0.348
   * - clock nets above the leaves at double width (own check)
     - every one
     - 602 of 602
   * - static IR drop, VPWR / VGND
     - at most 3%
     - 0.76% / 0.67%
   * - DRC markers, LVS, antenna violations
     - clean
     - 0, clean, 0
   * - trip latency, RTL and routed netlist
     - 20 cycles, 8,000 ns
     - 14 cycles, 5,138 ns
   * - scan shift and reset simulations, routed netlist (own checks)
     - pass
     - pass

How it was built
----------------

* ``make signoff`` from the fresh clone, in one call of 112 minutes
  (6,736 s): the layout, the reroute stage, the widening stage, the
  committed hand-off views, the sign-off command with ``--record``
  (``SIGNOFF PASS rfpm: 29 passed``) and the own checks, which all passed.
* ``make handoff`` in the same clone; every check passed, the timing views
  within 3.8 ps of the block's own report.
* The release run above, in the same clone.
* Timing figures that rest on the SRAMs' typical-only views are estimates.

The layout of ``8e8875e``
-------------------------

The first layout of release 1.3 is the one that a fresh clone of commit
``8e8875e`` built with ten threads (``make signoff``): the area recovery of
the power monitor and the channel status (run record *Area recovery in the
power monitor*), placed at a density of 0.6, with the clock ECO's capture
windows for the SRAM read ports, the signal nets' diodes from the router's
repairs removed, and the clock net reroute stage that clears the way for
nets that keep a fault and makes room for diodes. The sign-off command
passed on it, the area and power goals included, and every own check passed
but one: the clock slew at the slow corner is 0.485 ns on one tap net,
against 0.4. The block was therefore not signed off on it, and release 1.3
was not made from it.

Sign-off
~~~~~~~~

``make signoff`` ran in one call in the fresh clone, on ten threads, in
6,954 s (116 minutes): synthesis, the layout with its clock ECO (six rounds
and five delay cells, sinks 2.731 to 3.277 ns at its end), the clock net
reroute (22, 13 and 0 nets with faults, three clock cells moved off met4
straps, one logic cell moved for a diode), the widening (14 long narrow
segments widened, hold +0.0387 ns), the sign-off command and the own
checks. The routed layouts of the flow, the reroute stage and the widening
were byte for byte those of the runs ``h60``, ``h60x`` and ``h60e`` on the
checkout, from which the committed hand-off views came, and the sign-off
command's ``rebuilt`` check passed on them.

::

    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  slack        45 of 45 items passed, 671 s
    PASS  clocks       16 of 16 items passed, 1237 s
    PASS  power        4 of 4 items passed, 1605 s
    PASS  lvs          11 of 11 items passed, 2132 s
    PASS  ir           2 of 2 items passed, 3079 s
    PASS  gatesim      24 of 24 items passed, 3527 s
    PASS  drc          3 of 3 items passed, 3542 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rfpm: 29 passed; not applicable: lock, frozen, levels, faults, record
    slow     clk_adc     36546     0.485       8  clock_macro_leaf_16/A
    clk_adc     23600     2.719     3.293     0.574  u_trip_path.u_power.g_channel[3].reflected_long_limit[4]$_SDFF_PP1_/CLK
    pass  every clock net above the leaves on met4 and met5 at double width
    own checks failed: clock_slew_func_slow clock_slew_shift_slow

The goals read 1,078,745 um2 of standard cells against at most 1,084,000,
and 185.6 mW at the workload against at most 191.8.

The clock slew miss
~~~~~~~~~~~~~~~~~~~

The eight pins over the limit in each mode are the output of
``clock_datapath_0_0_0_0`` (a ``clkbuf_16``) and the six inputs on its net,
all at 0.484 to 0.485 ns, so the driver's load and not the wire's
resistance sets the edge. The net reaches from the datapath band to the
south side of ``u_command_delay_0``: its leaves lie between 150 and
1,031 um in x and between 38 and 898 um in y. Two of them,
``clock_macro_leaf_16`` and ``_17``, clock the command delay's second port,
which has no reads. The tree script hangs such a port's leaf on the nearest
tap net, and with the logic gathered towards the middle of the bands at 0.6
that nearest net lies far from the macro. At 0.5 the worst clock pin of the
same check read 0.364 ns. The fix is for the tree script: a driver of its
own for the clock pins of ports without reads, or a load bound when it
picks the tap. It changes the layout from the tree on, so it needs a new
layout and sign-off, which that layout did not have.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2 is the fresh clone of ``272f746`` (run record *Release 1.2*),
then come the fresh clones of ``a1628c2`` at a density of 0.5 and of
``8e8875e``. All are the sign-off command's figures unless the row names the
project's own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.2
     - ``a1628c2`` at 0.5
     - ``8e8875e``
   * - standard-cell area (um2)
     - at most 1,084,000
     - 1,204,702
     - 1,095,473
     - 1,078,745
   * - placed cells
     - 
     - 79,099
     - 73,658
     - 71,941
   * - cells in synthesis
     - about 38,000
     - 57,338
     - 53,896
     - 53,896
   * - registers
     - 
     - 23,813
     - 23,688
     - 23,688
   * - power at the workload, tt (mW)
     - at most 191.8
     - 191.77
     - 189.70
     - 185.55
   * - of which the clock (mW)
     - 
     - 47.31
     - 43.30
     - 40.43
   * - setup slack, ss, func / shift (ns)
     - met
     - +0.929 / +9.744
     - +0.402 / +6.102
     - +0.226 / +5.685
   * - hold slack, ff / ss (ns)
     - at least +0.010
     - +0.035 / +0.279
     - +0.045 / +0.287
     - +0.039 / +0.139
   * - clk_adc at the registers, ss (own check, ns)
     - skew 0.6, insertion 3.5
     - 2.897 to 3.476
     - 2.887 to 3.485
     - 2.719 to 3.293
   * - SRAM read ports within 0.3 ns (own check)
     - every one
     - 10 of 10
     - 9 of 10
     - 10 of 10
   * - clock slew, ss (own check, ns)
     - at most 0.4
     - 0.347
     - 0.364
     - 0.485, **missed**
   * - clock pin edge, tt (ps)
     - 
     - 137
     - 137
     - 138
   * - port register skew, clk_adc, ss (ns)
     - 
     - 0.268
     - 0.273
     - 0.204
   * - clock nets above the leaves at double width (own check)
     - every one
     - 744 of 744
     - 649 of 649
     - 579 of 579
   * - IR drop, VPWR / VGND
     - at most 3%
     - 0.75% / 0.63%
     - 0.75% / 0.64%
     - 0.76% / 0.65%
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - wire length (m)
     - 
     - 4.53
     - 4.14
     - 3.87
   * - antenna diodes, clock nets / signal nets
     - 
     - 339 (and 1 on a leaf) / 50
     - 373 / 68 on 61 nets
     - 326 / 39 on 26 nets
   * - start utilization (own check)
     - at most 46%
     - 46.29%
     - 44.99%
     - 44.99%
   * - bench: interval, trip from FIR, trip from ADC
     - 64, 20, 8,000 ns
     - 64, 14, 5,138 ns
     - 64, 14, 5,138 ns
     - 64, 14, 5,138 ns

The setup slack at ss fell from +0.402 to +0.226 ns with the denser
placement, and hold at ss from +0.287 to +0.139 ns; both keep their limits.
The port register skew and the clock's share of the power fell with the
shorter tree.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The release run of the sign-off command (``signoff run signoff/rfpm.toml
  -D layout=eco1 --release -j 10``) ran in the same clone on the same
  layout, after ``make signoff``, in 3,734 s: ``SIGNOFF PASS rfpm: 30
  passed`` (``rebuilt`` 11 of 11, ``record`` 18 of 18). It cannot make the
  release, since the clock slew miss is the project's own check and the
  sign-off command does not read it.
* ``make handoff`` was not run after this sign-off, so the views' arc check
  and the largest arc gap of that layout are not recorded. The committed
  views passed the sign-off command's ``rebuilt`` check.
* The cure of the signal nets' antenna violations with metal bridges alone
  was tried (run ``m60``) and left no diode on a signal net, but that
  layout's clock ECO missed the read port of ``u_fir_history_2``, so it was
  not taken; 39 diodes stay on 26 signal nets.
* Timing figures that rest on the SRAMs' typical-only views are estimates.
