Watchdog set inside a setup window
==================================

The watchdog on ``clk_ring`` sets every trip latch and trip pin
asynchronously when ``clk_adc`` stops, and the set is released through a
``clk_adc`` reset synchroniser. It can therefore assert inside the setup
window of any ``clk_adc`` edge, for instance when ``clk_adc`` stops for
about 1 us and runs again, so that the watchdog's fault rises about 0.7 us
after the restart, while decisions commit every 8 cycles.

The fault
---------

In the trip latch unit of release 1.3, three groups of registers that the
set does not set took the set, or the latches that it sets, as data:

* ``first_valid``, ``first_channel`` and ``first_causes`` (``FIRST_TRIP``)
  through the record condition, which reads the latch of the committing
  channel;
* ``refused`` (``STATUS.refused``) through the clear acceptance, which reads
  the synchroniser's output;
* the read data of ``STATUS``, which reads the latches, the ``trip_global``
  pin and the synchroniser's output.

A set inside the setup window of a committing violation could therefore
leave ``FIRST_TRIP`` valid with channel 0 and no cause, or an older channel
under a new valid bit. A ``CLEAR`` at that edge could set ``STATUS.refused``
from the set alone, and a ``STATUS`` read could mix latch bits from before
and after the set. A zero-delay simulation has no setup window, so neither
the bench nor the unit tests could show it, and the sign-off command does
not judge reset-domain crossings. The crossing entry of the watchdog's fault
had no list of what it may reach.

The fix
-------

The set now reaches the rest of the unit through a two-stage ``sync_bit``
(``set_seen``), which rises at the second or third edge after the set
asserts and falls two edges after the release. The logic reads a copy of
the latches (``latch_state``, with every bit taken as set while
``set_seen`` is high) and a copy of the global pin. ``FIRST_TRIP``, the
clear acceptance, ``STATUS.refused`` and every ``STATUS`` field come from
these. The latches behind the pins and the pins keep the asynchronous set
and take the same next value as the copy, so both are equal again from the
release on. The crossing entry of ``u_watchdog.fault`` now lists the two
stages of the reset synchroniser as the only registers that the fault
reaches.

A first version also registered the ``trip_global`` pin from the copy of
the latches. The trip path unit test then failed (seed 1, edge 851): when
the set had asserted and ended with ``clk_adc`` stopped, the synchroniser's
release and ``set_seen`` rose at the same edge, the copy had not yet taken
the set, and the pin fell for one cycle. The pin reads the latches behind
the pins again, which the set holds.

Tests
-----

The unit test ``set-window`` (``make -C tests/unit/trip set-window``, part
of ``make ci``) drives the trip latch unit in four states. Since the
simulator has no setup window, it makes the nodes that the set drives (the
reset synchroniser and the registers that it sets) unknown from 0.4 ns
before an edge to 0.2 ns after it, then holds them set with the real fault.
A synchroniser's first stage that captures an unknown value is resolved to
0 and to 1 in turn. It sweeps the window over six edges around a violating
decision, a ``CLEAR`` write and a ``STATUS`` read, 40 cases in all, and
requires ``FIRST_TRIP`` to read the whole record or none, and ``STATUS``
and ``STATUS.refused`` to read known and coherent afterwards.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - trip latch of ``d56f13f`` (release 1.3)
     - 16 errors, all with the set at the event's edge::

           the FIRST_TRIP record condition is unknown at the edge
           unknown output: ... reg_refused x
           STATUS reads 0000X3ff
           STATUS read at E mixes latches: xxxxxxxx

   * - ``e7d1102``
     - ``40 cases, 5321 checks, 37 first-stage captures resolved, 0 errors``

Five private copies of the new RTL, each with one of the old faults put
back (the record reading the latches behind the pins, the clears reading
the synchroniser's output, the status reading the latches or the pin, no
``sync_bit``), each failed the test. The trip path unit test's model now
has the synchronised set, and its runs (three random seeds, the 10 ms
window, the storage runs) pass. The bench, its cases and its figures are
unchanged and pass, and the mutant check of the sign-off command kept the
three survivors listed in the verification document.

Reset simulation on the routed netlist
--------------------------------------

``make signoff`` ran the four-state reset simulation on the synthesized
netlist, since its own-check loop passed only the scan simulation's
netlist. It now passes the routed netlist too (run record *Four-state reset
simulation*).

Layout and sign-off
-------------------

The change was laid out by a new run of the flow: the RTL adds eleven
registers (the copy of the latches, the copy of the global pin and the
synchroniser), and synthesis gives 54,001 cells against 53,896. Every stage
of the flow ran as for release 1.3, at a density of 0.6 and ten threads.

The first fresh clone (commit ``27aea94``) ran ``make signoff`` in one call
of 5,517 s. The sign-off command passed (``SIGNOFF PASS rfpm: 29 passed``),
with setup +0.869 ns at ss and hold +0.051 ns at ff, and every own check
passed but the trunk report, which failed on one of 602 nets::

    clock_datapath_1_0_2_4_d268_out    8   190.7   131.9   12.2   1.7   0.50  FAIL
    pieces longer than the pin access allowance of 2.62 um: 1 narrow met4, ...

The widening had kept 10.5 um of met4 of that net narrow, because the met4
pad of a via of ``clock_datapath_1_0_2_3_d81_out`` lay 0.26 um from where
the widened piece would run. The reroute stage had passed the net, since
its fault test read the other clock nets' wires but not their via pads.
The clock slew that release 1.3 missed passed on this layout (0.348 ns at
ss), because the tap net of the ports without reads is another one here.

We then made the reroute stage's test see what the widening keeps its
distance from. Trials in the checkout, each from the same routed layout:

.. list-table::
   :header-rows: 1

   * - Test of the reroute stage
     - Nets with faults by round
     - Trunk report
     - clk_adc at the registers, ss
   * - wires only (``27aea94``)
     - 27, 4, 1, 0
     - 601 of 602
     - 2.804 to 3.361 ns
   * - and every via pad, own ones too
     - 30, 6, 1, 0
     - 601 of 602 (a met5 piece beside a VSS strap)
     - not measured
   * - and the straps and the macros
     - 30, 7, 1, 0
     - 602 of 602
     - 2.801 to 3.417 ns, skew 0.616 ns
   * - other nets' via pads, straps and macros (``33ce860``)
     - 28, 3, 3, 2, 0
     - 602 of 602
     - 2.819 to 3.370 ns, skew 0.551 ns

The own via pads added three notches to the first round, and the nets
routed again after them lengthened two tap nets of the integrator band, so
that the skew missed its limit by 16 ps. The widening had kept no piece
narrow for an own via pad, and the stage now leaves those notches to it.
The reroute stage has no timing of its own, so its result at another
layout can still move the clock; sign-off and the own clock check judge
it.

The second fresh clone (commit ``8003bd0``) ran ``make signoff`` in one
call of 6,736 s (112 minutes) on ten threads. Its routed layouts were byte
for byte those of the last trial in the checkout, from which the committed
hand-off views came, and the sign-off command's ``rebuilt`` check passed.
The sign-off command passed with both goals of release 1.3, and every own
check passed::

    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  crossings    8 of 8 items passed, 427 s
    PASS  gatesim      24 of 24 items passed, 3679 s
    PASS  drc          3 of 3 items passed, 4298 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rfpm: 29 passed; not applicable: lock, frozen, levels, faults, record
    clk_adc     23611     2.819     3.370     0.551  u_filter_chain.chain[10]...
    602 nets above the leaves: 89808 um on met4, 93284 um on met5, 4838 um of pin access below
    RESET SIM PASS
    own checks passed
    make signoff: passed

``make handoff`` in the same clone then built and checked the other views:
the largest gap between a view's arc and the block's own report is 3.8 ps
(ss, ``trip_global``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.3 (``8e8875e``)
     - ``27aea94``
     - ``8003bd0``
   * - cells in synthesis
     - about 38,000
     - 53,896
     - 54,001
     - 54,001
   * - standard-cell area (um2)
     - at most 1,084,000
     - 1,078,745
     - 1,076,995
     - 1,076,995
   * - power at the workload, tt (mW)
     - at most 191.8
     - 185.55
     - 186.45
     - 186.44
   * - setup slack, ss, func / shift (ns)
     - met
     - +0.226 / +5.685
     - +0.869 / +5.673
     - +0.869 / +5.673
   * - hold slack, ff / ss (ns)
     - at least +0.010
     - +0.039 / +0.139
     - +0.051 / +0.246
     - +0.051 / +0.246
   * - clk_adc at the registers, ss (own check, ns)
     - skew 0.6, insertion 3.5
     - 2.719 to 3.293
     - 2.804 to 3.361
     - 2.819 to 3.370
   * - SRAM read ports within 0.3 ns (own check)
     - every one
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - clock slew, ss (own check, ns)
     - at most 0.4
     - 0.485
     - 0.348
     - 0.348
   * - trunk report (own check)
     - every net
     - 579 of 579
     - 601 of 602
     - 602 of 602
   * - static IR drop, VDD / VSS
     - at most 3%
     - 0.76% / 0.65%
     - 0.76% / 0.67%
     - 0.76% / 0.67%
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
   * - scan shift and reset simulations
     - pass
     - pass (reset on the synthesized netlist)
     - pass (routed netlist)
     - pass (routed netlist)

The block is signed off on this layout, and ``signoff/pending`` is empty.
The release run of the sign-off command passed on it, and it is release 1.3
(run record *Release 1.3*).

Not run
-------

* The old RTL was not laid out again, so the fault was not shown on a
  netlist.
* No timing simulation. The test models the setup window in a zero-delay
  simulation, and only at the set's assertion, since its release is
  synchronous.
