RF power monitor: integration
=============================

``rfpm`` is a hard block of 3,181.82 x 2,121.60 um on sky130hd. The coupler
ADC bus and the pulse sequencer's command bus enter on the north edge, the
trip pins leave on the east edge, and the register ring, the resets and scan
use the west edge. The south edge has no pins. The block routes its signals
on met1 to met4 and carries its power grid and the ``clk_adc`` trunk on met4
and met5. Ports and registers are specified in *RF power monitor: interface*.

These notes give what the chip needs to place, clock, power and test the
block. Figures read from the final layout or from its sign-off run are
marked where they stand, and are taken from that run's reports.

Clocks
------

The two clocks are asynchronous to each other, and the chip may take them
from unrelated sources.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (func / shift)
     - Uncertainty setup / hold
     - Mean arrival at the registers
   * - ``clk_adc``
     - north edge, between ``adc_data[95]`` and ``adc_data[96]``
     - 12.5 ns / 50 ns
     - 375 ps / 50 ps
     - 2.880 ns (ss), 1.605 ns (tt), 1.089 ns (ff)
   * - ``clk_ring``
     - west edge, between ``rst_adc_n`` and ``rst_ring_n``
     - 100 ns / 50 ns
     - 3 ns / 50 ps
     - 1.656 ns (ss), 0.899 ns (tt), 0.600 ns (ff)

The block's port budgets count from the mean clock arrival at its registers,
so the chip balances each clock to that point and not to the pin. The
arrivals above are sign-off's, with the grade's derates. Inside the block
``clk_adc`` runs on a trunk from its pin down the middle of the block, on
met4 in the channels and met5 over the macro rows, and ``clk_ring`` has a
small tree of its own near the west edge.

At the slow corner the ``clk_adc`` registers see the edge between 2.819 and
3.370 ns (skew 0.551 ns), and the ``clk_ring`` registers between 1.586 and
1.904 ns (skew 0.317 ns), by the project's own clock check on sign-off's
parasitics (``make signoff`` from a fresh clone of commit ``8003bd0``;
release 1.2 saw 2.897 to 3.476 ns). The mean arrivals above are the figures
of that sign-off run. The slowest clock edge is 0.348 ns at the slow
corner, against the 0.4 ns limit.

Resets
------

Both resets are active low, asserted without a clock and released through a
two-stage synchroniser in their own domain, so the chip needs no timed reset
tree. A reset must be held low for at least its minimum length, which
covers the synchroniser and every handshake that the reset must clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
   * - ``rst_adc_n``
     - west edge, between ``scan_out[7]`` and ``clk_ring``
     - 4 ``clk_adc`` cycles
   * - ``rst_ring_n``
     - west edge, between ``clk_ring`` and ``scan_in[0]``
     - 2 ``clk_ring`` cycles

Either reset may be applied alone, and a longer reset gives the same state.
What each one does at the ports is given in the interface document under
*Resets*, and its effect on the trip pins is summarised under *Trip pins*
below. After ``rst_adc_n`` the block initialises its memories until edge 520
(6.5 us), and the ring answers ``ring_error`` until then.

Port budgets
------------

The budgets are the block's share of each period, counted from the mean
clock arrival at the registers. An input budget is the latest time after that
edge at which the chip may deliver the data. An output budget is the time
that the block leaves to the chip after its output becomes valid. In scan
shift every port keeps its functional share of the 50 ns period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - ``adc_data``
     - ``clk_adc``
     - input 5.0 ns
     - input 20.0 ns
   * - ``cmd_valid``, ``cmd_channel``, ``cmd_data``
     - ``clk_adc``
     - input 6.25 ns
     - input 25.0 ns
   * - ``trip_global``, ``trip_channel``
     - ``clk_adc``
     - output 6.25 ns
     - output 25.0 ns
   * - ``ring_*``
     - ``clk_ring``
     - input and output 40 ns
     - input and output 20 ns
   * - ``scan_in``, ``scan_out``
     - ``clk_ring`` (chain 0), ``clk_adc`` (chains 1 to 7)
     - input and output 5.0 ns
     - input and output 20.0 ns
   * - ``scan_en``, ``test_mode``
     - ``clk_adc``
     - static
     - input 20.0 ns

Sign-off times every input with a ``sky130_fd_sc_hd__buf_4`` driving it, both
clock pins with a ``sky130_fd_sc_hd__clkbuf_8``, and 15 fF on every output.
The chip's drivers should be no weaker and its loads no larger. The
asynchronous resets are not timed to a clock. Their paths from the pins are
bounded to 12.5 ns, as the crossings between the two clocks are.

Pins
----

Every signal pin sits on the edge and in the order that the pin files in
``flow/pins`` give, and ``make handoff`` checks the abstract and the pin
tables read back from the layout against them. The pin tables
(``pins_north.txt``, ``pins_east.txt`` and ``pins_west.txt`` in the views)
give each pin's layer and its position along the edge.

* North, west to east: ``adc_data[0]`` to ``adc_data[95]``, ``clk_adc``,
  ``adc_data[96]`` to ``adc_data[191]`` in the ADC bank's order, then
  ``cmd_valid``, ``cmd_channel[2:0]`` from bit 2 down and
  ``cmd_data[31:0]`` from bit 31 down, in the sequencer's order.
* East, north to south: ``trip_global``, then ``trip_channel[0]`` to
  ``trip_channel[7]``.
* West, north to south: ``test_mode``, ``scan_en``, the ``scan_in`` and
  ``scan_out`` pairs of chains 1 to 7, ``rst_adc_n``, ``clk_ring``,
  ``rst_ring_n``, ``scan_in[0]``, ``scan_out[0]``, ``ring_req``,
  ``ring_write``, ``ring_ack``, ``ring_error``, then ``ring_addr``,
  ``ring_wdata`` and ``ring_rdata``, each from its top bit down.

Positions are pin centres in the block's coordinates, with the origin at its
south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Centres (um)
     - Pitch (um)
   * - north
     - ``adc_data[0]`` to ``adc_data[95]``
     - met2
     - x = 535.67 to 1,578.49
     - 10.58 or 11.04
   * - north
     - ``clk_adc``
     - met4
     - x = 1,589.30
     - 10.81 to either neighbour
   * - north
     - ``adc_data[96]`` to ``adc_data[191]``
     - met2
     - x = 1,600.11 to 2,642.93
     - 10.58 or 11.04
   * - north
     - ``cmd_valid`` to ``cmd_data[0]`` (36 pins)
     - met2
     - x = 2,655.81 to 3,165.03
     - 14.26 or 14.72
   * - east
     - ``trip_global`` to ``trip_channel[7]`` (9 pins)
     - met3
     - y = 1,228.42 to 514.42
     - 89.08 or 89.76
   * - west
     - ``test_mode`` to ``ring_rdata[0]`` (101 pins)
     - met3
     - y = 1,269.22 to 474.30
     - 7.48 or 8.16

Each row is spread evenly and every pin is then snapped to a track of its
layer (0.46 um on met2, 0.68 um on met3), so neighbours lie at one of two
distances. The command bus starts 12.88 um east of ``adc_data[191]``. The
met2 pins are 0.14 um wide and reach 0.49 um into the block, and the met3
pins and ``clk_adc`` are 0.30 um wide and 0.80 um deep. The east and west
rows lie between the two macro rows, beside the trip latches and the ring
stop.

The abstract closes met1 to met5 over the whole outline, since the block's
signals fill met1 to met4 and its grid and clock trunk take met4 and met5.
The chip routes no wire across the block.

Power
-----

``VDD`` and ``VSS`` are the block's supply pins. They are horizontal met5
straps, 3.2 um wide, across the whole core from x = 9.66 to 3,172.16 um, so
they end 9.66 um inside the die at the east and west edges. VDD and VSS
alternate 27.2 um apart, and the straps of each net repeat every 54.4 um.
The SRAMs' ``vccd1`` and ``vssd1`` are on ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Supply
     - Straps
     - Centres (um)
   * - ``VSS``
     - 39
     - y = 24.48 to 2,091.68
   * - ``VDD``
     - 35
     - y = 51.68 to 2,064.48, without 269.28, 867.68 and 1,466.08

VDD has no strap at those three places because they lie in or beside the
10 um met5 corridors kept for the clock trunk, along the lower macro row,
the datapath band and the upper macro row (centred at y = 261.7, 871.6 and
1,471.9 um).

The chip's grid joins every strap at both ends. Sign-off's drop analysis
feeds each strap there, and not along its length, so the figures below hold
only for a chip grid that feeds both ends of every strap. The feed points lie
on the centre line of every strap, at x = 10.66 um, 1.0 um from its west end,
and at x = 3,168.86 um on VDD and 3,169.66 um on VSS, 3.3 and 2.5 um from its
east end. That gives 70 feed points on VDD and 78 on VSS.

The analysis runs at the typical corner (1.80 V) with the workload's
activity. To the power that the SRAMs' own views give for the workload it
adds 6 mW in each of the nine macros (54 mW in all), the figure assumed for
an active macro.

.. list-table::
   :header-rows: 1

   * - Supply
     - Block's own static drop
     - Limit for the block and the chip together
   * - ``VDD`` (VPWR)
     - 13.6 mV (0.76%), at ``u_fir_history_2``
     - 3%
   * - ``VSS`` (VGND)
     - 12.0 mV (0.67%), in the integrator band
     - 3%

Sign-off puts the block's power for the workload at 186.4 mW at the
typical corner (``make signoff``, commit ``8003bd0``; 191.8 mW on release
1.2).

The drops of the block and of the chip's grid up to the feed points add, so
the chip may take for its own grid only what the block leaves of the 3% on
each supply.

Scan
----

The block's 23,813 flops are all on eight chains, stitched by placement.
Each chain is on one clock, so no chain needs a lockup latch, and no chain
ends on a synchroniser's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0
     - ``clk_ring``
     - 106
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 7
     - ``clk_adc``
     - 3,386 (chains 1 and 4) or 3,387 (chains 2, 3, 5, 6 and 7)
     - ``scan_in[k]``, ``scan_out[k]``

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at
20 MHz. ``test_mode`` forces every clock gate open, bypasses the reset
synchronisers and stops the watchdog. The trip pins are driven by flops on
the chains, so they change with the shifted data, and the chip must hold the
amplifiers off by other means while ``test_mode`` is high. ``test_mode`` is
static and must be set while the clocks are stopped. In functional use both are held at 0. Capture patterns do not
observe the clock gates' enable inputs, because ``test_mode`` opens the gates.

The order of the flops on each chain is ``scan_chains.txt`` in the views,
with position 1 next to ``scan_in``. It changes with every layout, so the
test program must be generated from the file of the layout that is built
into the chip.

Trip pins
---------

A trip pin high switches its amplifier off. ``trip_channel[c]`` is the
latch of channel *c*, registered once more, and ``trip_global`` is high when
no channel is armed, when any armed channel's latch is set, while the
memories are initialised and while the watchdog reports a stopped
``clk_adc``. In normal operation a channel's pin rises 14 ``clk_adc`` cycles
after the FIR output of the sample that violates, within the 20 cycles and
8 us that the requirements allow.

.. list-table::
   :header-rows: 1

   * - Event
     - Trip pins
   * - ``rst_adc_n`` low, alone or with ``rst_ring_n``
     - Every pin rises at once, without a clock, and every channel is
       disarmed. The pins fall only after the host has armed a channel and
       cleared its latch, and the restart hold-off refuses every clear for
       12,500 frames (10 ms) after the reset.
   * - ``rst_ring_n`` low alone
     - The pins keep their state, and the ``clk_adc`` side keeps monitoring
       and tripping. The watchdog is held in reset and sets nothing while
       the reset lasts.
   * - ``clk_adc`` stops
     - The watchdog on ``clk_ring`` sets every pin and every channel latch
       asynchronously within 2 us of the last ``clk_adc`` edge. When the
       clock returns, the pins stay high until a clear is accepted.
   * - Both clocks stop
     - The watchdog needs ``clk_ring``, so the pins keep their last state.
   * - ``test_mode`` high
     - The watchdog is stopped and sets nothing.

The watchdog acts only while ``clk_ring`` runs, ``rst_ring_n`` is high and
``test_mode`` is low. The chip must keep ``clk_ring`` running whenever the
amplifiers can transmit.

Views
-----

``make handoff`` writes the views below into ``build/handoff`` from the final
routed database and checks them. Each view is written in a session of its
own, and each timing view in a session with only its corner loaded. The
small text views are committed in ``handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Committed
   * - routed GDS, pins also on datatype 20
     - ``rfpm.gds``
     - no
   * - scan-inserted netlist, without and with supply pins
     - ``rfpm.v``, ``rfpm_power.v``
     - no
   * - scan chain order
     - ``scan_chains.txt``
     - no
   * - abstract
     - ``rfpm.lef``
     - yes
   * - timing views, functional mode
     - ``rfpm_ss_100C_1v60.lib``, ``rfpm_tt_025C_1v80.lib``,
       ``rfpm_ff_n40C_1v95.lib``
     - yes
   * - parasitics at max, nominal and min RC
     - ``rfpm_max.spef``, ``rfpm_nom.spef``, ``rfpm_min.spef``
     - no
   * - constraints: the SDC, the grade script and one file for each mode
     - ``rfpm.sdc``, ``grade.tcl``, ``rfpm_func.sdc``, ``rfpm_shift.sdc``
     - yes
   * - pin orders
     - ``pins_north.txt``, ``pins_east.txt``, ``pins_west.txt``
     - yes
   * - static drop and clock trunk reports
     - ``ir.rpt``, ``trunk.rpt``
     - no

The netlist without supply pins leaves out the cells that have no signal pin
(taps, decaps and fill). ``rfpm_func.sdc`` and ``rfpm_shift.sdc`` select the
mode and read ``rfpm.sdc`` beside them, which reads ``grade.tcl``.

Timing views
~~~~~~~~~~~~

OpenROAD extracts the parasitics of each corner from the final DEF, in a
session of its own, with the kit's rules for that corner (max RC at ss,
nominal at tt, min RC at ff) and the kit's resistances of the cuts. This is
the extraction that sign-off runs, so the hand-off SPEF equals sign-off's.
The corner's timing session reads that SPEF back, and stops if a net with a
load has no parasitics in it. It reads the functional constraints from a
copy of the SDC without its ``set_driving_cell`` lines, so that no outside
driver is counted into the arcs, reports the worst late and early paths
through a few named ports and writes the view. The library's ``comment``
says what the view holds. The SRAMs have typical timing only, so every
figure that rests on them is an estimate.

Every arc carries the grade's derates, late figures the late ones (1.05 on
nets, 1.05 x 1.06 on cells, 1.10 x 1.06 on the SRAMs) and early figures the
early one (0.95, 0.90 on the SRAMs). The view writer puts them into the setup
and hold arcs but leaves them out of the clock-to-output arcs, so the session
times each output once with the derates and once without, and scales that
port's clock-to-output tables by the ratio of the two arrivals: the late
tables by the late ratio and the early ones by the early ratio. The early
clock-to-output figures stand in the timing groups with an ``sdf_cond``.
The clock tree paths of the clock pins give the earliest and latest register
arrival without derates.

A parent that times with these views must not derate the ``rfpm`` instance
again. A parent that sources ``grade.tcl`` for the whole chip sets the cell
delay derates of the ``rfpm`` library cell to 1.0, early and late, since a
derate on a library cell replaces the design's own for that cell.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Tolerance
   * - ports
     - the pins of the abstract and of each timing view, with their
       directions, against the ports of the netlists (supplies against the
       netlist with supply pins and the views' ``pg_pin`` groups)
     - exact
   * - pins
     - the edge and order of every pin of the abstract, and the pin tables
       from the layout, against the pin files; met1 to met5 closed in the
       abstract
     - exact
   * - timing
     - the late and early clock-to-output arcs of ``trip_global``,
       ``trip_channel[0]`` and ``ring_ack``, and the setup and hold arcs of
       ``adc_data[0]``, ``cmd_valid`` and ``ring_req``, rising and falling,
       at the slew and load of the block's own report from the same session
     - 10 ps or 0.5%, whichever is larger
   * - corners
     - every clock-to-output figure of each view, late and early, at a clock
       slew of 0 and 0.05 pF, against the view of the next slower corner
     - lower by more than 10 ps

The timing view and the report come from one timing graph, so they differ
only by the interpolation between the view's load points and by rounding.
The faults that the timing check is there for are far larger: a missing
derate (about 11% late and 5% early) or the view of another corner. The
corner check catches a view that holds a slower corner's delays, which would
hide hold misses at the parent.

On the layout of commit ``8003bd0`` the largest gap between a view's arc
and the block's own report was 3.8 ps, at ss on ``trip_global`` (``make
handoff`` after ``make signoff`` in the same fresh clone; 4.2 ps on
releases 1.2 and 1.1, and 5.5 ps at ss on release 1.0).

Rebuilding
~~~~~~~~~~

After a new layout, ``make layout`` and ``make signoff`` come first, since the
static drop report reads sign-off's drop analysis of the layout. Then
``make handoff`` builds and checks the views, and fails if any check fails.
It takes about three minutes on 4 threads. Once it has passed,
``make handoff-update`` copies the small views into ``handoff/`` for the
commit.

Open items
----------

``signoff/pending`` holds no row: on the layout of commit ``8003bd0``
(release 1.3) the sign-off command, its release run included, and every own
check pass.

The hand-off adds one item:

* The supply straps end at the core edge, 9.66 um inside the die edge and
  under the abstract's met5 obstruction. The chip's grid must be allowed to
  reach into the outline there to join them.
