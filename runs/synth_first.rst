First synthesis and the FIR size
================================

We synthesized the RTL as soon as it compiled, counted the cells of each unit
at the planned four MAC units, and then chose ``MAC_UNITS`` from the count.
Synthesis runs at the slow corner (ss, 100 C, 1.60 V) with every register of
the RTL kept and every module kept as a level, so each cell belongs to exactly
one unit. The constraints are those of the flow (functional clocks, scan
controls free). Cell counts are standard cells, ties and buffers included,
without the nine SRAM macros.

Count by unit
-------------

The first run used medium effort and no margin for layout. We then raised the
effort and built with 5% more late derate than the grade gives (see *Timing*
below), and counted again at four and at three MAC units on one state of the
RTL (sources hashed to ``0a1f1ce8434f``). The first run saw an earlier state of
the same RTL, so its column differs a little in most units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - 4 MAC, first run
     - 4 MAC
     - 3 MAC
   * - ``adc_capture``
     - 1
     - 845
     - 847
     - 837
   * - ``cic_integrator``
     - 16
     - 5,834
     - 6,267
     - 6,293
   * - ``cic_comb``
     - 1
     - 2,683
     - 2,696
     - 2,691
   * - ``fir_history``
     - 1
     - 371
     - 368
     - 369
   * - ``fir_coeff``
     - 1
     - 289
     - 264
     - 205
   * - ``fir_mac``
     - 4 or 3
     - 8,531
     - 8,157
     - 6,103
   * - ``fir_sum``
     - 1
     - 713
     - 652
     - 626
   * - ``deembed``
     - 1
     - 687
     - 661
     - 658
   * - ``complex_multiplier``
     - 1
     - 898
     - 802
     - 716
   * - ``command_delay``
     - 1
     - 2,037
     - 2,137
     - 2,140
   * - ``waveform_compare``
     - 1
     - 4,295
     - 4,213
     - 4,203
   * - ``product_pair``
     - 2
     - 3,275
     - 4,244
     - 4,104
   * - ``limit_multiplier``
     - 1
     - 2,304
     - 2,479
     - 2,616
   * - ``power_monitor``
     - 1
     - 17,872
     - 17,696
     - 17,720
   * - ``trip_latch``
     - 1
     - 858
     - 832
     - 793
   * - ``trip_path``, ``trip_sequencer``
     - 1 each
     - 218
     - 153
     - 186
   * - ``channel_status``
     - 1
     - 4,996
     - 4,873
     - 4,888
   * - ``register_file``, ``ring_stop``, ``watchdog``
     - 1 each
     - 322
     - 321
     - 323
   * - ``frame_timer``, ``memory_init``
     - 1 each
     - 118
     - 110
     - 112
   * - ``clock_gate``
     - 203 or 198
     - 203
     - 203
     - 198
   * - ``reset_sync``, ``sync_bit``, SRAM wrappers, ``filter_chain``, ``rfpm``
     -
     - 116
     - 132
     - 106
   * - total
     -
     - 57,465
     - 58,107
     - 55,887
   * - of which registers
     -
     - 23,570
     - 23,570
     - 23,226

``build/synth/cells_by_unit.txt`` holds the same count for the last run, and
``build/synth/usage.txt`` the cells of each module.

MAC_UNITS
---------

The block is well above the specification's estimate of about 38,000 cells
at every legal size. One MAC unit is worth about 2,000 cells, so three units
come nearest, at 55,887. Five and six units would add cells, and the RTL
refuses them because it has no port arbiter for the history macros. We set ``MAC_UNITS`` to 3
(``Makefile``), which gives 12 taps.

Most of the excess over the plan's estimate of 44,000 is in
``power_monitor`` (17,700 against about 9,500), ``channel_status`` (4,900,
which the plan counted with the register file) and the two product pairs of
the trip path. Registers are 42% of the cells. The count stays below the
ceiling of 76,000 in the limits, but the floorplan's cell area and outline
must be redone from it.

Timing
------

By its own estimate of the layout, synthesis meets 12.5 ns at three MAC units
with 0.002 ns to spare, while building for a late derate 5% above the grade.
Timed on the netlist at the slow corner with the grade's derates, in func
mode, ideal clocks and no wire loads:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Worst endpoint
   * - ``clk_adc``
     - +1.55
     - ``u_filter_chain.chain[6].u_integrator.high2[11]``
   * - ``clk_ring``
     - +56.07
     - ``ring_error`` (output)
   * - crossings (``set_max_delay``)
     - +10.67
     - ``u_register_file.countdown[1]``

The 12-bit integrator adds are the longest register paths, as the plan
expected. At medium effort and without the extra derate the same paths had
only +0.76 ns, so we kept the margin. The reset nets stay unbuffered until
layout, so their recovery checks fail in this timing and say nothing yet.

What was checked and what was not
---------------------------------

* ``make equiv`` proved the three-unit netlist equal to the RTL
  (exit 0, nine macros compared at their pins, ``scan_en`` held at 0).
* The early sign-off run from the checkout stopped at the missing
  ``design.json``. On a copy with a provisional ``design.json``, the
  ``constrained`` and ``exceptions`` checks passed in both modes, and ``sdc``
  failed only because the limits give no port budgets for the functional
  ports in shift mode.
* Hold, clock slew and the transition limits were not judged, since the
  netlist has no clock tree, reset buffers or wires yet.
