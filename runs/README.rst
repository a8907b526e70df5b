Runs
====

Every run of the synthesis and layout flow that decided something. Slack is
the flow's own, at the slow corner with the grade's derates and the flow's
wire estimates or extraction, unless the row names sign-off. Hold is the
count of ends that miss hold at the fast corner. Overflow is counted by the
global router against the capacity that its layer adjustments leave; in
every layout run all such edges still had free tracks, and no edge was over
its real capacity. DRC is the detailed router's count. Area is the cell area
that the flow reports after routing, macros included.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 8 8 12 6 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow (edges)
     - DRC
     - Area (um2)
   * - ``synth_first``
     - synthesis
     - +1.55 (netlist, ideal clocks)
     - 0.00
     - not judged
     -
     -
     - 55,887 cells
   * - ``floorplan``
     - global placement
     - +0.23
     - 0.00
     - not judged
     - estimate only
     -
     - 48.1% of the core
   * - ``trunk1``
     - GDS
     - +0.05
     - 0.00
     - 0
     - 97
     - 0
     - not kept
   * - ``stock``
     - GDS
     - +0.23
     - 0.00
     - 0
     - 90
     - 0
     - 3,298,833
   * - ``trunk2``
     - GDS
     - +0.12
     - 0.00
     - 0
     - 86
     - 0
     - 3,311,793
   * - ``trunk3``
     - clock tree
     -
     -
     -
     -
     -
     -
   * - ``base``
     - GDS
     - +0.15 (sign-off +0.419, hold +0.063)
     - 0.00
     - 0
     - 32
     - 0
     - 3,310,249
   * - ``cl32``
     - clock tree
     -
     -
     -
     -
     -
     -
   * - ``split``
     - GDS
     - -0.02
     - -0.02
     - 0
     - 18
     - 0
     - 3,287,820
   * - ``final``
     - GDS, whole sign-off
     - +0.11 (sign-off +0.124, hold +0.062)
     - 0.00
     - 0
     - 26
     - 0
     - 3,280,493

What each run changed:

* ``synth_first``, ``floorplan``: *First synthesis and the FIR size*,
  *Floorplan and first placement*.
* ``trunk1``: the designed trunk, with the tap nets and the gated nets as
  separate trees. ``stock``: the tree builder from the pin, no trunk.
  ``trunk2``: one trunk driver per tap and the tree builder over the whole
  clock, SRAM clock pins hung on leaf nets afterwards. ``trunk3``: leaf edge
  of 0.30 ns. ``base``: SRAM clock pins left as sinks. ``cl32``: 32 sinks per
  leaf cluster. See *Clock trunk and tree*.
* ``split``: large clock gates copied, and a trial of per-net layers for the
  clock nets above the leaves (*Clock nets on met4 and met5*).
* ``final``: large clock gates copied, leaf edge of 0.23 ns, no per-net
  layers. This is the layout that the whole sign-off judged
  (*Sign-off of the routed block*).
