Clock nets on met4 and met5
===========================

The specification puts every clock net above the leaf buffers on met4 and
met5 at double width. The flow gives each such net a non-default rule of
twice the width and spacing on both layers (``clock_double``, 0.6 um on met4
and 3.2 um on met5) after the tree is built, and sets the layer range for
clock nets before global routing:

::

    set_routing_layers -signal met1-met4 -clock met4-met5

The trunk report (``scripts/trunk_report.tcl``) reads the routed DEF and
follows each clock from its port through buffers and gates. A net that drives
no register or SRAM clock pin lies above the leaves. It passes when all its
wire is on met4 and met5 at double width, apart from pieces of at most 10 um
where it enters a pin.

What the router did
-------------------

On the first full layout only the spine kept to met4:

::

    net                              sinks   met4_um   met5_um lower_um  longest
    clock_trunk_root_out                 3    1229.1       0.0     17.1      3.8
    clock_trunk_datapath_2_out           1       2.0       0.0    293.4    140.4  FAIL
    clknet_0_clk_ring                    3       0.0       0.0    273.8     77.2  FAIL
    839 nets above the leaves: 73176 um on met4, 196 um on met5, 128494 um of pin access below

The route guides of global routing already hold these nets on met1 to met3,
so the range is not applied at that step. We ran global routing alone on the
clock-tree database with the range set in the same session, with the
non-default rule taken off, and with the nets' signal type set to clock: the
guides of ``clknet_0_clk_ring`` stayed on li1 to met2 every time. The router
takes the ``-clock`` range only for nets that reach no register clock pin
downstream, which no net of a tree does.

Per-net layers
--------------

The router's own per-net layer command holds the nets to met4 and met5. It
belongs with the tool settings, so the flow lists the nets above the leaves
in ``::clock_upper_nets`` (``flow/clock_layers.tcl``, before global and
detailed routing) and sources the script that ``CLOCK_LAYERS_TCL`` names. A
trial with such a script, outside the repository, routed the same design to
GDS:

.. list-table::
   :header-rows: 1

   * - Figure
     - No per-net layers (``final``)
     - Per-net layers (trial)
   * - met4 / met5 / lower (mm)
     - 61.6 / 0.2 / 122.4
     - 91.1 / 72.4 / 9.6
   * - nets failing the trunk report
     - 744 of 764
     - 168 of 690
   * - flow setup slack (ns)
     - +0.09
     - -0.02
   * - flow slew misses
     - 0
     - 218
   * - detailed route (s)
     - 9
     - 162

With the per-net layers most of the wire moved up, but 168 nets still failed,
on single-width met4 and met5 pieces longer than 10 um and on lower-layer
pieces up to 28 um. The longer clock wires also cost setup slack and slew.
That script is not part of the flow yet, so the released layout routes these
nets as signals, and the trunk report stands as an open item with its
figures.

This record is superseded there: from run ``ck4`` on (run record *Clock
tree*, *Sign-off's extraction*), the flow routes with the per-net layers
(``tools/clock_layers.tcl``, sourced by ``flow/clock_layers.tcl`` before
global and detailed routing), and so does release 1.0.

Not done
--------

* A pre-routed trunk (wires written into the database before detailed
  routing) was not tried.
* The timing cost of the per-net layers was not repaired.
