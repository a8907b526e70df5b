Floorplan and first placement
=============================

We derived the outline from the first full synthesis, placed the nine macros,
pins, grid and scan chains by script, and ran the flow through timing-driven
global placement (``make place``). The netlist is the one of *First synthesis
and the FIR size* at three MAC units: 55,998 cells, 23,248 of them registers.
Placement is timed at the slow corner (ss, 100 C, 1.60 V) with the grade's
OCV and aging derates, the SRAMs' typical views with their 10% derate, ideal
clocks and the functional constraints with ``scan_en`` and ``test_mode`` free.
Figures that rest on the SRAM views are estimates.

We ran the flow on 6 threads. It is repeatable: two runs, and a third on 4
threads, gave the same database after every stage (same hash of
``3_3_place_gp.odb``). From netlist to the placed DEF the flow takes about
40 s, 10 s of it in timing-driven global placement.

Outline
-------

The core follows from 46% utilization, counted as the floorplan counts it:
the cells' and macros' outline areas over the core. Every flop is counted at
the area of its scan twin, since the swap follows right after the floorplan.
The die is 3:2, with the core 9.66 um (21 sites) inside it at the sides and
10.88 um (4 rows) at top and bottom.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - From the netlist
   * - cell area, scan flops included (um2)
     - about 630,000
     - 957,731
   * - macro area (um2)
     - 2,091,717
     - 2,091,717
   * - core at 46% (um2)
     - about 5,900,000
     - 6,629,234
   * - core (um)
     - about 2,980 x 1,990
     - 3,160.20 x 2,099.84
   * - die (um)
     -
     - 3,179.52 x 2,121.60
   * - die area (um2)
     -
     - 6,745,670

The core is snapped up to whole sites and rows, which leaves the utilization
at 45.95%. The widest macro row, four 512x32 macros with five 40 um channels,
needs 2,932.40 um, so utilization and not the row sets the width. The
floorplan reports 44% before the scan swap and 46% after it, the taps bring
it to 47%, and the buffers of timing-driven placement to 48.1%.

Bands
-----

From north to south, in die coordinates (um):

.. list-table::
   :header-rows: 1

   * - Band
     - From
     - To
     - Height
   * - integrator band
     - 1,710.60
     - 2,110.72
     - 400.12
   * - channel
     - 1,670.60
     - 1,710.60
     - 40.00
   * - upper macro row
     - 1,273.10
     - 1,670.60
     - 397.50
   * - channel
     - 1,233.10
     - 1,273.10
     - 40.00
   * - datapath band
     - 510.00
     - 1,233.10
     - 723.10
   * - channel
     - 470.00
     - 510.00
     - 40.00
   * - lower macro row
     - 53.46
     - 470.00
     - 416.54
   * - channel to the south edge
     - 10.88
     - 53.46
     - 42.58

The integrator band is held at 400 um and the datapath band takes the rest.
Each row's top edge lies 0.8 um above a multiple of 6.9 um (1,669.8 =
6.9 x 242, 469.2 = 6.9 x 68), so the upper row was moved down and the lower
row up to the next such line.

Macros
------

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower left (um)
     - Orientation
   * - ``u_fir_history_0``
     - 49.66, 1,273.10
     - MX
   * - ``u_fir_history_1``
     - 569.44, 1,273.10
     - MX
   * - ``u_fir_history_2``
     - 1,089.22, 1,273.10
     - MX
   * - ``u_fir_history_3``
     - 1,609.00, 1,273.10
     - MX
   * - ``u_deembed_coeff``
     - 2,128.78, 1,273.10
     - MX
   * - ``u_command_delay_0``
     - 162.80, 53.46
     - MX
   * - ``u_command_delay_1``
     - 885.90, 53.46
     - MX
   * - ``u_command_delay_2``
     - 1,609.00, 53.46
     - MX
   * - ``u_command_delay_3``
     - 2,332.10, 53.46
     - MX

In the LEF of both macros, port 0 has its data, mask and most address pins
on the south edge and the rest (``csb0``, ``web0``, a few address bits) on
the west edge, while port 1 has its pins on the north and east edges. MX
turns port 0 to the north and port 1 to the south. The upper row starts one channel from the west core edge and leaves
561 um at the east end for the command path and the trip logic. The lower row
is not centred: its middle channel is lined up with the upper row's channel
between ``u_fir_history_2`` and ``u_fir_history_3`` (both at x = 1,589.0),
which leaves 153 and 155 um at its ends and lets one met4 lane run from the
``clk_adc`` pin through both rows.

Each macro has a hard placement blockage over itself and a 10 um halo, and
the rows stop at the halo. Soft blockages cover the side channels of both
rows and the channel under the lower row, so global placement keeps random
logic out of them while drivers at the macros' side pins can still be
legalized there. The channels that face the bands stay open.

The channel rows between two halos are 19.8 um wide. The tap grid is global,
and none of these 551 row pieces got a tap from the tap step, so the flow puts
one in the middle of each:

.. list-table::
   :header-rows: 1

   * - Taps
     - Rows without a tap
     - Farthest site from a tap
   * - tap step alone
     - 551 of 2,190
     - no tap at all in those rows
   * - with the channel taps
     - 0
     - 14.0 um (limit 15 um)

Pins
----

The pin files under ``flow/pins`` hold the order, one port a line with a bus's
bits in their order along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Span (um)
     - Layer
   * - north
     - ADC bus, stream 0 to 15 west to east, bits 0 to 11 within a stream,
       with ``clk_adc`` between streams 7 and 8
     - 535.6 to 2,642.9, pitch 10.98
     - met2, ``clk_adc`` on met4
   * - north
     - command bus: ``cmd_valid``, ``cmd_channel[2:0]``, ``cmd_data[31:0]``
     - 2,655.7 to 3,162.7, pitch 14.48
     - met2
   * - east
     - ``trip_global``, ``trip_channel[0]`` to ``[7]``, north to south
     - 514 to 1,228
     - met3
   * - west
     - ``test_mode``, ``scan_en``, scan pairs 1 to 7, resets, ``clk_ring``,
       scan pair 0, ring handshake, address, write and read data
     - 510 to 1,233, pitch 7.16
     - met3
   * - south
     - none
     -
     -

``clk_adc`` sits exactly over the trunk lane (x = 1,589.3, on a met4 track),
and the ADC bus spreads evenly to both sides of it up to the start of the
command bus, one channel east of ``u_deembed_coeff``. The east and west pins
face the datapath band, where the trip latches and the ring stop sit.

Power grid and trunk tracks
---------------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch of a net (um)
   * - met1
     - rails along the rows
     - 0.48
     - one row
   * - met4
     - vertical straps, VDD and VSS 27.6 apart
     - 1.6
     - 55.2
   * - met5
     - horizontal straps, VDD and VSS 27.2 apart, block pins
     - 3.2
     - 54.4

The macros block met1 to met4, so the met4 straps stop at their halos and the
met5 straps cross them. A macro grid joins each macro's met4 ring sides to the
met5 straps, with 12 vias on the VDD ring and 16 on the VSS ring of each
macro.
``global_connect`` runs after every step that adds cells, and the flow checks
that every supply pin is on its net and that ``check_power_grid`` finds every
shape of VDD and VSS joined.

For the strap pitch we took the power at placement from the timer's vectorless
estimate at the typical corner, 0.2 toggle rate on the inputs: 166 mW of
logic, plus the specification's 6 mW for each of the nine macros, 220 mW in
all (122 mA). Fed only from the east and west edges over met5 (0.0285 ohm a
square), the drop in the middle of a strap is J p L^2 / 8 x R / w, about
11 mV or 0.6% of 1.8 V, and the met1 rails add microvolts.

We then legalized a copy of the placed database and ran the static drop
analysis at the typical corner with the same activity, fed at both ends of
every met5 strap. It found a worst drop of 24.6 mV (1.37%) on VDD and
26.1 mV (1.45%) on VSS for 208 mW. The SRAMs' views give each macro 3.7 mW
instead of the specification's 6 mW, and the missing 21 mW would raise the
drop by about a tenth, to some 28 mV against the 54 mV of the limit. This was
a single run outside the flow, and sign-off's own analysis with its sources
is still to come.

The future double-width ``clk_adc`` trunk has tracks that the grid leaves
free. Blockages hold them while the grid is built and are then removed.

.. list-table::
   :header-rows: 1

   * - Track
     - Layer and width
     - Place (um)
   * - spine
     - met4, 6 um
     - x 1,586.3 to 1,592.3, from the north die edge to the middle of the
       lower row (y 261.7)
   * - upper row channels
     - met4, 6 um
     - centred at x 549.4, 1,069.2 and 2,108.8, y 871.6 to 1,710.6
   * - lower row channels
     - met4, 6 um
     - centred at x 865.9 and 2,312.1, y 261.7 to 871.6
   * - row corridors
     - met5, 10 um
     - across the core, centred at y 1,471.9 (upper row) and 261.7 (lower
       row)
   * - datapath corridor
     - met5, 10 um
     - across the core, centred at y 871.6

No VDD or VSS strap lies in any of them. The trunk is not built yet.

Scan
----

Right after the floorplan every flop is rebuilt as its scan twin under the
same name, with ``SCE`` on ``scan_en`` and ``SCD`` on its own output:

.. list-table::
   :header-rows: 1

   * - Flop
     - Scan flop
     - Count
   * - ``dfrtp_1``, ``_2``, ``_4``
     - ``sdfrtp_1``, ``_2``, ``_4``
     - 15,613, 117, 34
   * - ``dfxtp_1``, ``_2``, ``_4``
     - ``sdfxtp_1``, ``_2``, ``_4``
     - 6,233, 84, 37
   * - ``dfstp_1``, ``_2``
     - ``sdfstp_1``, ``_2``
     - 1,093, 1
   * - ``edfxtp_1``
     - ``sedfxtp_1``
     - 36

Every flop type of the kit has a twin with the same reset or set (``sdfrtp``,
``sdfstp``, ``sdfbbn``) or enable (``sedfxtp``). The kit's latches (``dlx*``,
``dlr*``) have none, and the netlist has no latch. The 198 clock gates stay as
they are.

After a first placement without timing, the chains are stitched by place.
Chain 0 takes the 106 ``clk_ring`` flops. The ``clk_adc`` flops are cut into
seven bands of equal count from north to south, and each chain runs a
serpentine through its band in an even number of rows, so it starts and ends
at the west side where the scan pins are. A chain whose last flop would be a
synchroniser's first stage (``stage1`` of ``sync_bit`` or ``reset_sync``)
ends one flop earlier. The tie on each ``scan_out`` is removed and a buffer
drives the port from the last flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Wire between flops (um)
   * - 0
     - ``clk_ring``
     - 106
     - 2,161
   * - 1 to 7
     - ``clk_adc``
     - 3,306 each
     - 35,338 to 55,314

``scan_en`` drives a tree of 1,171 buffers: groups of at most 40 pins on a
``buf_4``, groups of at most 12 of those on a ``buf_8``, and one ``buf_16`` at
the root. The tree is held through timing-driven placement, which would
otherwise remove it, and handed on free.

Timing at placement
-------------------

::

    worst slack max 0.23
    tns max 0.00

All groups meet, so the target of -0.63 ns holds with 0.86 ns to spare. The
worst ``clk_adc`` paths with under 1 ns of slack, by unit:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Ends
     - From
     - To
   * - +0.234
     - 3
     - ``chain[5].u_integrator.high2_delayed[0]``
     - ``chain[5].u_integrator.high2[11]``
   * - +0.264
     - 8
     - ``chain[0].u_integrator.high1[0]``
     - ``chain[0].u_integrator.high2[11]``
   * - +0.358
     - 52
     - ``u_trip_path.u_sequencer.decision_channel[2]``
     - ``u_trip_path.u_power.reflected_near[26]``
   * - +0.441
     - 10
     - ``u_trip_path.u_deembed.reflected[19]``
     - ``u_trip_path.u_complex_multiplier.u_imag.low[18]``
   * - +0.481
     - 10
     - ``u_trip_path.u_sequencer.stage_valid[2]``
     - ``u_trip_path.u_complex_multiplier.u_imag.high[24]``
   * - +0.560
     - 5
     - ``u_trip_path.u_compare.reflected_square[3]``
     - ``u_trip_path.u_power.reflected_long_over``
   * - +0.571
     - 3
     - ``u_filter_chain.u_adc_capture.operand[72]``
     - ``chain[6].u_integrator.carry1``

The integrator paths are the 12-bit ripple adds of the split carry: twelve
``fa_1`` carries at about 0.97 ns each with the derates, behind a scan flop
whose setup is 0.69 ns. With the lower row centred, the same netlist placed
with only +0.06 ns on one of them, so these chains are the ones to watch as
the clock tree comes in. ``clk_ring``, the crossings and the asynchronous checks have 1.7 ns or
more. Global placement estimated the routing at 1.0 of capacity in the worst
1% of its tiles, and at 0.89 horizontal and 0.78 vertical in the worst 5%.

Checks
------

The flow stops on each of the following, and each was seen to fail once on a
bad input, run on the stand-in netlist or on a copy of a stage's database:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - every constraint query matches
     - ``get_ports command_*`` for ``cmd_*``
     - ``matches nothing: get_ports command_*``
   * - every endpoint constrained
     - no output delay on ``trip_*``
     - ``check endpoints constrained: 9 faults``
   * - macros apart, on grid, in the core
     - ``u_fir_history_0`` moved 300 um east, 3 nm east, 60 um west
     - overlap, off the manufacturing grid, outside the core
   * - every supply pin on its net
     - one cell's ``VPWR`` disconnected
     - ``check supplies connected: 1 faults``
   * - grid shapes joined
     - the vias onto the VDD ring of ``u_fir_history_0`` removed
     - the grid check of VDD fails, the ring cut off from the grid
   * - ``scripts/check_floorplan.tcl``
     - the placed DEF with ``u_fir_history_2`` turned from FS to N
     - ``FAIL orientation u_fir_history_2 R0, port 0 at -184 um``

An early sign-off run on the placed DEF passed its tap rule, ``constrained``
and ``exceptions``. Its ``sdc`` group failed, as in the synthesis record,
because the limits give no port budgets for the scan ports in func and for
the functional ports in shift.

The floorplan check passes on the placed design. It also holds the outline,
utilization, macro rows and channels, keep-outs, taps, pin order and layers,
signal layers, the free trunk tracks, the chains (traced from each
``scan_in`` to its ``scan_out``, clocks, balance, last flops) and the
``scan_en`` tree.

Not run or not judged
---------------------

* Legalization, the clock tree, routing and hold are later steps. Before
  legalization 0.5% of the cells still stand over a keep-out.
* Only the slow corner is loaded, and the SRAM paths rest on typical views.
* The trunk is not built, and the IR drop was analysed once, outside the
  flow, on a legalized copy.
* The chains were not simulated.
