Four-state reset simulation
===========================

``make reset-sim`` checks that a reset from an unknown state leaves no
control output unknown. It runs the RTL (at ``MAC_UNITS`` 3) and a netlist
(``RESET_NETLIST``) in four states, each register starting unknown. ``make
signoff`` gives it the routed netlist of the signed-off layout, with its
scan flops, clock tree, clock gate copies and the clock ECO's hold cells,
and ``make ci`` the synthesized netlist. The netlist runs on the kit's
functional cell models, with 1 ns from clock or set to output in each flop,
and both runs use the project's SRAM models.

The run
-------

Both clocks run at their functional rates, ``clk_adc`` at 80 MHz and
``clk_ring`` at 10 MHz with no fixed phase between them. Random known words
drive the ADC bus and the command bus (``cmd_valid`` included) in every
``clk_adc`` cycle, the ring is idle, and ``scan_en`` and ``test_mode`` are 0.

.. list-table::
   :header-rows: 1

   * - Time
     - Step
   * - 0 to 226 ns
     - clocks and traffic on an unknown state. At least one control output
       must be unknown at 226 ns, or the run did not start unknown
   * - 226.25 ns
     - ``rst_adc_n`` and ``rst_ring_n`` asserted together, 5 ns ahead of the
       next ``clk_adc`` edge because of the 1 ns in the cell models
   * - 276.25 ns
     - ``rst_adc_n`` released after its minimum of 4 ``clk_adc`` cycles
   * - 426.25 ns
     - ``rst_ring_n`` released after its minimum of 2 ``clk_ring`` cycles
   * - about edge 612
     - ring read of ``DEEMBED[0][0][0]`` (0x400), then of ``STATUS``
       (0x003)
   * - edge 1,000
     - end, past the first decisions of every channel (the last trip pin
       decision is due at edge 686)

Edges count ``clk_adc`` rising edges from the release of ``rst_adc_n``, as
the interface document does (*Sample timing*). From the first rising edge of
its clock after the assertion, each output is sampled at both edges of that
clock:

* ``trip_channel`` and ``trip_global`` on ``clk_adc`` must be known and high,
  since the interface document (*Trip outputs*) sets them at reset and holds
  them while every channel is disarmed,
* ``ring_ack`` and ``ring_error`` on ``clk_ring`` must be known, and low
  except during the two reads.

Each read must end with ``ring_ack``, and ``ring_rdata`` must be known while
``ring_ack`` is high. The values are checked too: the identity's first word
(0x4000_0000) shows that the memory initialisation reached the coefficient
macro, and ``STATUS`` must read 0x0000_07FF (every latch set, the
``trip_global`` pin high, memories initialised, hold-off running).

Results
-------

The RTL of commit ``8003bd0`` and the routed netlist of its layout
(``eco1/6_final.v``, SHA-256 ``a37e420e43d4``), in ``make signoff`` from a
fresh clone of that commit:

.. list-table::
   :header-rows: 1

   * - Output
     - Checked from (ns)
     - Samples
     - Unknown, RTL
     - Unknown, netlist
     - Wrong value, either
   * - ``trip_channel``
     - 231.25
     - 2,008
     - 0
     - 0
     - 0
   * - ``trip_global``
     - 231.25
     - 2,008
     - 0
     - 0
     - 0
   * - ``ring_ack``
     - 287.3
     - 250
     - 0
     - 0
     - 0
   * - ``ring_error``
     - 287.3
     - 250
     - 0
     - 0
     - 0

::

    read DEEMBED[0][0][0] (0x400): 40000000 after 5 clk_ring cycles
    read STATUS (0x003): 000007ff after 5 clk_ring cycles
    RESET SIM PASS

Both runs gave the same lines, and so did the synthesized netlist of the
same RTL in ``make ci``. Both runs together take about 2 s.

A first netlist run asserted the resets 0.25 ns before a ``clk_adc`` edge.
The trip outputs were then still unknown at that edge, because the cell
models need 1 ns from set to output. The testbench now asserts the resets
5 ns ahead of the edge.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - RTL with ``ring_ack`` left out of the ring stop's reset
     - ``ring_ack`` unknown in 165 of 250 samples from 287.3 ns,
       ``RESET SIM FAIL``
   * - synthesized netlist with the set of the ``trip_global`` flop tied
       off
     - ``trip_global`` unknown at 231.25 ns, ``RESET SIM FAIL``
   * - routed netlist (``a37e420e43d4``) with ``SET_B`` of
       ``u_trip_path.u_latch.trip_global`` tied to 1
     - ``trip_global`` unknown in 1 of 2,008 samples, at 231.2 ns,
       ``RESET SIM FAIL``
   * - RTL whose coefficient macro is not written during initialisation
     - ``read DEEMBED[0][0][0] (0x400): xxxxxxxx``, ``ring_rdata unknown``,
       while every output stays known
   * - the RTL started with every register at zero
     - ``every control output is known before the reset, so the state did
       not start unknown``

The changed RTL files were given through ``RTL_FILES`` and the changed
netlist through ``RESET_NETLIST``.

Not checked
-----------

* Each reset alone, resets in mid-traffic and accesses in the first cycle
  after a reset. The testbench and the ring unit tests run those.
* Outputs between clock edges, and the first 5 ns after the assertion.
* ``scan_out``, and ``ring_rdata`` outside the two reads.
* Register values from a random two-state start. Only the unknown start is
  run.
* The RTL run is optimistic where an unknown condition meets an ``if``, so
  the netlist run is the stricter of the two. Neither shows metastability.
* Only ``MAC_UNITS`` 3, the value that is built.
