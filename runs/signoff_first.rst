Sign-off of the routed block
============================

``make layout`` takes the synthesized netlist to a routed GDS in about
2.5 minutes on 8 threads, with the stages below. The whole sign-off command
then ran on that layout, in both modes and at the three corners, and the
project's own checks ran on its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - What it does
   * - floorplan, macros, taps, grid
     - 4
     - outline, macro rows, pins, power grid (earlier record)
   * - global placement
     - 15
     - scan swap and stitching, timing-driven placement
   * - repair and legalization
     - 8
     - buffering, ``buf_8`` drivers at 116 SRAM address and mask pins
   * - clock tree
     - 31
     - gate copies, trunk, tree builder, constraints again, setup and hold
       repair
   * - global route
     - 23
     - layers and adjustments, repair, antenna repair at a 30% margin
   * - detailed route
     - 9
     - 0 violations, 0 antenna faults
   * - fill and final report
     - 9
     - filler cells, extraction, final timing
   * - GDS
     - 15
     - merge with the kit's cells and the SRAMs, pin shapes to datatype 20

Outline: die 3,181.82 x 2,121.60 um (6,750,549 um2), core 3,162.50 x
2,099.84 um (6,640,744 um2), from the current netlist at 46% (45.98%).

First whole run
---------------

54 minutes, on the layout before the SRAM pin nets were held (below).

::

    SIGNOFF FAIL rfpm (not signed off): 26 passed; failed: mutants, equiv, rtl, record
    fail outputs: 8 of 51 outputs differ from the synthesised netlist: scan_out[0], ...
    fail registers: 21534 of 23248 registers' next states differ from the synthesised netlist
    fail macros: 4 of 521 macro inputs differ from the RTL: u_fir_history_3.u_sram/csb0, ...
    fail pending/all: nothing fails under the pending row rfpm:mutants:all: remove the row
    error run: runs/signoff.csv has no row for rfpm: run once with --record, and commit it

* ``equiv`` and ``rtl``: the scan flops and chains are added by the layout
  flow, so the configuration now lists them under ``[[inserted]]``
  (``scan_en`` held at 0, ``scan_in`` and ``scan_out`` not compared).
* ``mutants``: the bench now catches enough mutants, and the stale row was
  taken out of the open items.
* ``record``: the second run records its figures.

Everything else passed: DRC (236 KLayout rules, 0 markers), LVS (569,283
instances), routing (0 violations, 0 opens or shorts), antennas, grid, IR,
power, setup and hold at every corner in both modes, electrical, clocks,
constraints, crossings, gate simulation and coverage.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
   * - setup slack, ss (ns)
     - +0.124
   * - hold slack, ff (ns)
     - +0.062
   * - clock arrival clk_adc, ss / tt / ff (ns)
     - 3.68 / 2.06 / 1.37
   * - register clock pin slew, tt (ps)
     - 144.8 (limit 150)
   * - port register skew, ss (ns)
     - 0.316 (limit 0.5)
   * - power (mW)
     - 160.3, of it 87.2 in the SRAMs
   * - static drop VDD / VSS
     - 0.70% (12.5 mV) / 0.59% (10.6 mV)
   * - wire (mm), met1 / met2 / met3 / met4 / met5
     - 1,497 / 1,398 / 1,016 / 421 / 0.2
   * - utilisation (cells, taps, macros over the core)
     - 49.4%

Second whole run
----------------

On the layout with the SRAM pin nets held, the ``[[inserted]]`` entry and the
stale row gone, run with ``--record`` so that the record file holds its
figures (62 minutes):

::

    PASS  equiv        6 of 6 items passed, 383 s
    PASS  rtl          7 of 7 items passed, 1700 s
    PASS  drc          3 of 3 items passed, 3674 s
    SIGNOFF PASS rfpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable on the run that records. The sign-off command
passes; the block is still not signed off, because two of the project's own
checks fail (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
   * - setup slack, ss (ns)
     - +0.136 (func), +5.888 (shift)
   * - hold slack, ff (ns)
     - +0.061
   * - mean clock arrival clk_adc, ss (ns)
     - 3.69
   * - register clock pin slew, tt (ps)
     - 143.3 (limit 150)
   * - port register skew (ns)
     - 0.306 (limit 0.5)
   * - power (mW)
     - 160.3, of it 87.2 in the SRAMs
   * - static drop VDD / VSS
     - 0.70% (12.5 mV) / 0.59% (10.6 mV)
   * - DRC markers, router violations
     - 0, 0
   * - utilisation (cells, taps, macros over the core)
     - 49.4%

The scan shift simulation (``SCAN SHIFT PASS``, 6,741 shift cycles on
``clk_adc``) and the four-state reset simulation (``RESET SIM PASS``) passed
on the routed netlist.

SRAM address and mask pins
--------------------------

The kit limits these pins to 0.04 ns. The flow puts a ``buf_8`` beside each
pin whose net switches (116 pins; the rest are tied). In the first run hold
repair had put its delay cells between 10 of those buffers and their pins,
so those pins saw a ``buf_1`` or a ``dlygate``:

::

    u_fir_history_1.u_sram/addr1[6]    ss 0.289   tt 0.173   ff 0.124

The net from each buffer to its pin is now held, so that hold repair pads
the path ahead of the buffer. In the second run the worst address pin read
0.079 ns at ss (0.062 at best), 0.049 ns at tt and 0.036 ns at ff, so every
switching pin meets the kit's limit at the fast corner only. The pins stand
under ``[[timing.macro_pin]]`` with that reason.

Own checks
----------

``make signoff`` runs these after the sign-off command, on the final netlist
and the parasitics that sign-off extracted (``build/signoff/own`` holds the
reports). Each was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Final layout
     - Bad input
     - Seen on it
   * - clock slew, every clock tree pin, each corner and mode, 0.4 ns
     - pass; worst 0.368 ns (ss), 0.233 (tt), 0.170 (ff), 29,932 clk_adc
       pins
     - ``trunk2`` layout, four SRAM clock pins on one leaf net
     - ``slow clk_adc 28944 1.690 171 u_fir_history_0.u_sram/clk0``
   * - skew 0.6 ns and insertion 3.5 ns at ss, SRAM pins within 0.3 ns
     - fail; skew 0.642, insertion 4.278, 2 SRAM pins off
     - ``trunk2`` layout
     - ``FAIL clk_adc skew 0.978 ns``, ``FAIL clk_adc insertion 5.001 ns``
   * - utilization at the start, 46% within 0.5 points
     - pass; 46.03% (48.25% with the cells that layout added)
     - placed DEF with its lowest 40 rows removed
     - ``FAIL start utilization 46.69 %``
   * - trunk report
     - fail; 744 of 764 nets
     - the final layout itself
     - see *Clock nets on met4 and met5*
   * - IR report, VDD and VSS against 3%
     - pass; 0.70% and 0.59%
     - a voltage file with one VPWR pin at 1.72 V; a missing folder
     - ``FAIL VDD drops 4.44 %``; ``FAIL .../VDD.voltage.csv is missing``

The clock checks, the congestion picture and the two simulations of the
final layout ran while the sign-off command was still on its LVS and DRC
steps, once its parasitics and timing were done.

Pictures
--------

``make route-pictures`` draws the routed layout and a congestion map from the
routed DEF with OpenROAD. For the map the signal wires are taken off and
OpenROAD's own global router routes the nets again with the flow's layers and
adjustments, in five rounds, so it shows where the wiring is dense rather
than the flow's own route, which ended with no edge over its real capacity.
The macros read as full because they block met1 to met4. The densest areas
are the datapath band between the macro rows and the integrator band north
of them.
