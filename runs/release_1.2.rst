Release 1.2
===========

Release 1.2 of ``rfpm`` is the layout that a fresh clone of commit
``272f746`` built with ten threads (``make signoff``): the release 1.1 flow,
netlist, constraints and outline, then the reroute stage of the clock nets
above the leaves and the widening stage. The commits after it change
documents and run records, and add a make target for the mean clock
arrivals that the next commit removes again. It is signed off: the sign-off command passes,
and so does every project check, the trunk report included (run record
*The last eleven clock nets*).

Release run
-----------

``signoff run signoff/rfpm.toml -D layout=eco1 --release -j 10 --out
build/signoff/rfpm_release`` ran in the same clone, on the same layout,
after ``make signoff`` had written its record, in 67 minutes
(4,002 s). It read ``release: true`` in its report and compared
every figure with the record of the ``make signoff`` run:

::

    SIGNOFF PASS rfpm: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  rebuilt      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed, 3975 s
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       18 of 18 items passed
    figures: setup_slack_ns=0.92917 hold_slack_ns=0.035143 power_mw=191.77

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ss, func / shift (ns)
     - +0.929 / +9.744
   * - hold slack, ff / ss (ns)
     - +0.035 / +0.279
   * - clock pin edge at tt (ps)
     - 137
   * - clk_adc at the registers, ss (own check, ns)
     - 2.897 to 3.476, skew 0.579
   * - clk_ring at the registers, ss (own check, ns)
     - 1.563 to 1.749, skew 0.186
   * - mean clock arrival, clk_adc, ss / tt / ff (ns)
     - 2.975 / 1.657 / 1.122
   * - port register skew, clk_adc, ss (ns)
     - 0.268
   * - IR drop, VPWR / VGND
     - 0.75% / 0.63%
   * - power, workload, tt (mW)
     - 191.8
   * - DRC markers, LVS, antenna violations
     - 0, clean, 0
   * - trip latency, RTL and routed netlist
     - 14 cycles, 5,138 ns
   * - clock nets above the leaves failing the trunk report
     - 0 of 744

How it was built
----------------

* ``make signoff`` from the fresh clone, in one call of 108 minutes: the
  layout, the reroute stage, the widening stage, the committed hand-off
  views, the sign-off command with ``--record`` (``SIGNOFF PASS rfpm: 29
  passed``) and the own checks, which all passed.
* ``make handoff`` in the same clone (28 seconds, since sign-off had built
  most views); every check passed, the timing views within 4.2 ps of the
  block's own report.
* The release run above, in the same clone.

Not checked
-----------

* The SRAMs have typical-only timing views; paths through them carry a 10%
  derate and are estimates, and LVS treats them as black boxes.
* The lock check does not apply in a clone outside the project's folder.
* The integration notes gave release 1.0's mean clock arrivals through
  release 1.1 (clk_adc 3.010 ns at ss, against 2.969 ns on release 1.1);
  they now give release 1.2's.
