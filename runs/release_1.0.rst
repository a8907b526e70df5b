Release 1.0
===========

Release 1.0 of ``rfpm`` is the layout that a fresh clone of commit
``e632063`` built with ten threads, signed off at commit ``87d885b`` (which
adds only the committed hand-off views and their ``[[rebuilt]]`` entries)
and released at commit ``5306e43`` (which closes the clock tree item in
``signoff/pending``); the commits after it change only documents.

Release run
-----------

``signoff run signoff/rfpm.toml --release -j 10`` ran in the same clone, on
the same layout, in 61 minutes (3,681 s). It read ``release: true`` in its
report and compared every figure with the record of the ``make signoff`` run:

::

    SIGNOFF PASS rfpm: 31 passed; not applicable: frozen, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed, 3644 s
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       18 of 18 items passed
    figures: setup_slack_ns=1.0195 hold_slack_ns=0.011755 power_mw=192.4

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ss, func / shift (ns)
     - +1.020 / +7.032
   * - hold slack, ff / ss (ns)
     - +0.012 / +0.271
   * - clock pin edge at tt (ps)
     - 127
   * - clk_adc at the registers, ss (own check, ns)
     - 2.916 to 3.442, skew 0.527
   * - port register skew (ns)
     - 0.289
   * - IR drop, VPWR / VGND
     - 0.75% / 0.63%
   * - power, workload, tt (mW)
     - 192.4 (SRAMs 87.2)
   * - DRC markers, LVS, antenna violations
     - 0, clean, 0
   * - trip latency, RTL and routed netlist
     - 14 cycles, 5,138 ns
   * - cells after synthesis / placed
     - 57,338 / 79,850

How it was built
----------------

* ``make signoff`` from the fresh clone: the layout in 31.5 minutes (the
  first call, which stopped at the sign-off command because ``--release``
  and ``--record`` can't share a run), then the sign-off command with
  ``--record`` and the own checks in 61 minutes (the second call, after the
  clone took commit ``87d885b``; the layout's inputs were unchanged, so it
  was not rebuilt). The own checks pass except the trunk report.
* ``make handoff-update`` (2 minutes 52 seconds) and ``make handoff`` (22
  seconds more, the large views and every check) in the same clone, on 4
  threads; every check passed, the timing views within 5.5 ps of the block's
  own report.

Not checked
-----------

* The trunk report fails on 40 of 618 clock nets (``signoff/pending``).
* The SRAMs have typical-only timing views; paths through them carry a 10%
  derate and are estimates, and LVS treats them as black boxes.
* Sign-off's static drop analysis uses ideal supplies at the feed points
  that ``signoff/rfpm.toml`` names; the chip's own grid comes on top.
* The release run did not rebuild the layout; it read the one that the
  first ``make signoff`` call built.
