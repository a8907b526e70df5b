RF power monitor: design review
===============================

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it. Each row gives the failing case, its
severity, the fix that the design carries, and the bench run or flow step
that covers it. Bench runs are named by their plusargs (``test=NAME``). A row
whose covering run has not been made yet says so.

Findings on the first draft
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``clk_adc`` stops with the channels armed and clear. All trip flops are
       on ``clk_adc``, so the pins stay low and RF runs unmonitored.
     - serious
     - Watchdog on ``clk_ring`` watching a once-a-frame heartbeat; after 16
       cycles without a toggle it sets every trip pin asynchronously.
       ``test_mode`` stops it.
     - ``test=watchdog``: clock stopped in mid-traffic, every pin high within
       2 us
   * - R2
     - With a toggle handshake, ``rst_adc_n`` alone replays the last held
       ring write (a trip clear) after release; ``rst_ring_n`` alone gives a
       phantom access, and a timeout leaves the toggles out of step.
     - serious
     - Four-phase level handshake; the ``clk_adc`` side accepts a request
       only after seeing it low after its reset; ``ring_error`` on reset or
       timeout; address and data held until the acknowledge is low; a
       timed-out write may have taken effect.
     - ``test=ring``, ``test=reset_adc``, ``test=reset_ring``
   * - R3
     - After ``rst_adc_n`` the power histories restart at zero, so 5 ms at
       1.98 times the limit before the reset and 5 ms after a quick clear
       never trip. The memories also hold words never written since reset.
     - serious
     - ``memory_init`` zeroes the FIR history and the delay lines and loads
       identity coefficients before the first frame; a restart hold-off of
       12,500 frames refuses clears, with a length register that is writable
       only while every channel is disarmed.
     - ``test=holdoff`` (straddling pattern at the default hold-off); the
       four-state check after reset
   * - R4
     - A clear written one cycle after a violating decision drops the pin
       for a frame (0.8 us of RF during a known violation).
     - serious
     - A clear is accepted only after a clean decision, and a violation in
       the same cycle wins.
     - ``test=holdoff`` (clear during a persistent violation)
   * - R5
     - Ten whole sub-blocks plus the running one trip a steady 95% load a
       fraction into every sub-block.
     - serious
     - Replaced by the span-normalised compare of R18, which is exact for
       steady power at every sample.
     - ``test=power``: steady 0.99 and 1.01 of the limit
   * - R6
     - The command prefetch for a frame runs in the frame before, where a
       read before the write returns the word of 256 frames earlier for
       delay 1.
     - serious
     - Write before read within the frame, prefetch address
       (frame + 1 - delay) mod 256, delay 0 from the frame copy.
     - ``test=delay``: delays 0, 1, 2, 254 and 255
   * - R7
     - The SRAM Liberty limits address and mask pins to 0.04 ns of
       transition, which no register or buffer meets at the slow corner.
     - serious
     - A strong driver placed at each pin; pins that still miss are listed
       under ``[[timing.macro_pin]]`` with an SDC limit.
     - sign-off electrical check at every corner on the routed layout:
       ``buf_8`` drivers at the 116 switching pins, all 188 pins listed
       under ``[[timing.macro_pin]]`` (runs/signoff_first.rst)
   * - R8
     - The 2 x 2 delay-line block does not fit its region with 40 um
       channels around macros that have pins on all four edges.
     - serious
     - Two macro rows with 40 um channels on every side; the outline is at
       least as wide as the widest row.
     - the floorplan check in CI (macro spacing, keep-outs,
       orientation) and the placed layout picture
   * - R9
     - A rectangular command pulse fails the amplitude or floor check at
       every edge, because the filters' step response puts samples between
       10% and 90%.
     - serious
     - Transition blanking of the amplitude, phase and floor checks for a
       programmable number of samples after a command step larger than a
       programmable size; power limits are never blanked.
     - ``test=blanking``: pulses at every phase pass, a fault during a pulse
       trips
   * - R10
     - With hi = 1.1 and w = 30,000 a fault giving 34,500 saturates a at
       32,767, which stays inside the window.
     - serious
     - Every saturation in ``fir_sum`` or ``deembed`` is a violation; the
       command's full scale is capped at a's full scale over hi.
     - ``test=saturation``
   * - R11
     - A central capture bank in the comb pulls 576 wires through a narrow
       window beside the FIR macros.
     - serious
     - Each chain holds its own capture register and the captures shift
       from chain to chain towards the comb.
     - global-route congestion map of the routed layout: no edge over
       its real capacity (doc/images/rfpm_congestion.png)
   * - R12
     - The cell area of the plan leaves too little per cell for the logic.
     - minor
     - Area derived from flop counts by unit, outline redone from the first
       synthesis.
     - the first synthesis record and the floorplan record in ``runs/``
   * - R13
     - A met4 clock spine from the pin to the die centre runs into the
       macros' met4 obstruction.
     - minor
     - Trunk on met4 in the channels and on met5 over the macro rows.
     - the trunk report of ``make signoff``: every one of the 602 clock
       nets above the leaves on met4 and met5 at double width (layout of
       commit ``8003bd0``)
   * - R14
     - Counted from the forward stream, the trip path was 18 of 20 cycles.
     - minor
     - Forward and reflected of a channel share one slot and complete
       together.
     - ``test=latency``: ``FIGURE trip_fir_cycles``

Findings on the revised plan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - A pulse steps a channel's command every 4 samples with 8-sample
       blanking. Each step restarts the hold-off, so the waveform checks of
       that channel stay off for the whole pulse, and a 180 degree phase
       fault at the right amplitude never trips.
     - serious
     - Each channel counts consecutive blanked samples, and the 17th in a
       row is a violation (``blank_overrun``). A command must leave one
       sample in 17 unblanked.
     - ``test=blanking``
   * - R16
     - With m00 = 0.9, hi = 1.1 and a command of 28,000, the amplifier
       doubles its output on the I axis. The ADC clips at 2,047, abs(a) reads
       29,477, below the limit, nothing saturates and four times the power
       passes.
     - serious
     - Codes +2047 and -2048 are flagged per stream and count as a
       violation (``adc_clip``) in the decision whose FIR output first holds
       them.
     - ``test=saturation``
   * - R17
     - The watchdog sets the pins, but not the latches. When ``clk_adc``
       returns, the set is released asynchronously and the next edge loads
       the clear latches into the pins, so an intermittent clock switches
       the amplifiers on and off without a clear.
     - serious
     - The watchdog sets the channel latches as well as the pins, and its
       set is released through a ``clk_adc`` synchroniser; only a ring clear
       lowers a pin afterwards.
     - ``test=watchdog``
   * - R18
     - Two 100-sample bursts at the end of sub-block 0 and in sub-block 10
       lie in one 12,500-sample window, but the weighting of the oldest
       sub-block counts 8% of the first burst, so a window 33% over the
       limit reads under it.
     - serious
     - The oldest sub-block counts at full weight until it has left, and
       the limit is compared against the mean over the span that the sum
       covers (12,500 to 13,750 samples). Steady power is exact, and no
       pattern reads more than 9.1% low.
     - ``test=power``: the burst pattern trips
   * - R19
     - With ``trip_global`` as the OR of all channel latches and a disarmed
       channel's latch held set, any unused channel keeps ``trip_global``
       high for good.
     - serious
     - ``trip_global`` is the OR of the armed channels' latches, high also
       when no channel is armed, during memory initialisation and while the
       watchdog set is active.
     - ``test=reset_adc``, ``test=workload``
   * - R20
     - The bench sees the datapath only through pins and registers, so the
       throughput figure had no source.
     - minor
     - ``MAX_INTERVAL`` records the largest interval between two decisions
       of one channel.
     - ``test=workload``: ``FIGURE sample_interval_cycles``
   * - R21
     - With ``DELAY`` matched to the group delay, the symmetric FIR moves the
       filtered wave up to T/4 decisions before the delayed command steps.
       The decision just ahead of a rising edge reads up to 52% of the pulse
       against a zero command and trips the floor check; a shorter
       ``DELAY`` moves every comparison off by the same amount.
     - serious
     - ``BLANKING`` gains a lead e of up to 7 decisions. Steps are detected
       on a second read of the delay line e decisions ahead of the aligned
       command, and blanking runs from e decisions before the step to
       ``length`` after it. Lead 2 and length 3 cover the 12-tap filter.
     - ``test=blanking``: rising edges at the matched delay do not trip,
       a 180 degree fault in a pulse trips within 8 us; command-delay and
       trip-path unit tests
   * - R22
     - A ring write to a ``DEEMBED`` word that port 1 of
       ``u_deembed_coeff`` reads in the same cycle has no defined result in
       the macro.
     - serious
     - The write waits for the first cycle in which port 1 does not read,
       as the plan states (at most four cycles).
     - ``test=ring``: ``DEEMBED`` writes arriving in all 64 phases of the
       frame; the SRAM models flag a read and a write of one address in
       one cycle

Findings on the clock structure
-------------------------------

The own clock tree changed the clock architecture, so the changed plan
(*Clock tree* in the plan) was reviewed the same way, from the requirements
and the plan alone, with hand calculations from the kit's Liberty tables.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With ``clkbuf_16`` in all eight stages, the carried edges make every
       stage after the root 0.47 to 0.52 ns, about 4.0 ns in all. The plan
       called 3.5 ns unreachable, but ``clkinv_16`` in the four trunk
       stages (an even count) gives about 3.0 ns under the same rules.
     - serious
     - Root, band drivers, repeaters and half bands are ``clkinv_16``, four
       on every path.
     - run ``ck5`` and the final layout: our clock check at sign-off's
       extraction
   * - C2
     - A leaf of 20 registers is about 0.05 pF, which gives 159 ps at the
       typical corner against sign-off's 150 ps; 20 ``sdfrtp`` pins alone
       are 0.051 pF.
     - serious
     - A leaf net over 0.040 pF on the legal places is split again by place.
     - sign-off ``clocks``: clock-pin edge at the typical corner
   * - C3
     - A scan link between registers whose clocks share only the root, one
       on a light leaf and one on a full one, misses hold at the fast
       corner by 0.05 ns without repair.
     - serious
     - Hold is repaired at both corners after the tree (flow step after
       the tree, and again after global routing), and sign-off times hold
       at ss and ff in both modes.
     - sign-off ``slack``: hold in func and shift at ss and ff
   * - C4
     - The deselected ``clk1`` pins of the delay lines sit on the macros'
       south faces and have no capture registers, so the rule of the
       capture registers' tap does not place them.
     - minor
     - A port without reads takes the nearest tap. The pins stay clocked,
       as the macro's view requires; tying them off is an RTL change left
       out at this stage.
     - our clock check lists them as ``no reads``
   * - C5
     - One ``clkbuf_8`` pad ahead of the integrator band moves it by
       0.32 ns, more than the leaf trim margin, and the pad does not track
       the trunk across corners.
     - minor
     - The pads are added one at a time against the estimate with the
       offset taken from the extracted tree (0.25 ns), and the result is
       judged at sign-off's extraction at every corner.
     - our clock check; sign-off ``clocks`` port skew at ss, tt and ff
   * - C6
     - ``test_mode`` forces every gate copy open, so stuck-at faults on the
       1,100 to 2,200 GATE pins and on logic that feeds only them are not
       observed in capture.
     - minor
     - None at this stage: the scan architecture of the plan keeps
       ``test_mode`` on SCE, since the reset bypass needs it in capture.
       The loss of coverage on enables is stated in the interface.
     - not covered
   * - C7
     - The plan gave two outlines, 3,181.82 um (*RTL freeze*) and
       3,179.52 um (*Floorplan*).
     - minor
     - The *Floorplan* section now gives the frozen outline, which
       ``flow/outline.tcl`` takes from ``flow/plan.tcl``.
     - ``make check-floorplan``; sign-off goal ``die_area_um2``

Findings on the storage without reset
-------------------------------------

The area recovery of release 1.3 takes the reset from the power windows and
the channel status and clears them while the memories initialise. A reader
who had only the requirements and the changed plan worked resets in
mid-traffic, both resets, scan, four-state simulation and upsets through it.
The cases that found no fault (flop counts, sizes, savings, resets at each
edge of a decision and at a sub-block end, a reset inside the
initialisation, glitch-free gate enables, scan, the port promises) are not
repeated here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the clear on ``init_busy`` alone, one upset of that register in
       operation opens every limit gate with FFFF and empties the windows,
       SAMPLES and the live status, so no power cause can be raised until
       the host writes the limits again.
     - serious
     - The clear is ``init_busy & ~run``. ``run`` is high in
       operation, so a single upset clears nothing.
     - unit test ``storage``: ``init_busy`` forced high for 1 and 20 cycles
       with traffic running, every register and later decision unchanged
   * - S2
     - The plan did not say what else the opened commit gates load. A
       register on them with an open data path (``CAUSE``, the trip
       latch) would take the pipeline's values during the initialisation.
     - moderate
     - The commit gates load only the registers of the table in *Storage
       without reset*, which the plan now says. The latch, ``CAUSE`` and
       ``FIRST_TRIP`` are on the stage clocks and reset.
     - unit test ``storage``: reads of ``CAUSE``, ``FIRST_TRIP`` and
       ``STATUS`` at the first access after a reset from a random start
   * - S3
     - An upset of a span k to a value above 1250 runs the sub-block on to
       2,047 and through zero, so R can sum 3,296 samples and wrap in 26
       bits, and F reads low for up to 12.6 ms.
     - moderate
     - None in this release. The weakness is older than the change, which
       keeps every result as it was. Closing the sub-block at k >= 1250 is
       a function change of its own, listed as open in the README.
     - not covered
   * - S4
     - The plan said that the live status takes zeros because its window
       sums come from registers that reset, but not why no decision loads
       them during the initialisation. If the pipeline ran then, the live
       status would end on whatever the memories held.
     - minor
     - The plan now says that the FIR gives no output while ``run`` is low,
       so no decision is made before edge 520, and which buses are masked
       for that reason and which are not.
     - unit test ``storage``: every register of the table at its reset
       value at edge 515 from a random start; four-state reset simulation
       (``make reset-sim``)
   * - S5
     - One upset of ``init_busy`` in operation still starts the memories'
       initialisation: it writes the identity over a de-embedding word and
       zeros over FIR history and delay line words, as before the change.
     - moderate
     - None in this release. The memories' write enables are older than
       the change and keep ``init_busy`` alone. Listed as open in the README.
     - not covered

Findings on the history ring and the shared adders
--------------------------------------------------

The history ring and one set of history adders for both powers were reviewed
the same way, from the requirements and the changed plan alone, with a cycle
model of the ring's reads and moves. The first frames after a clear, a
steady frame, a sub-block end, resets at every edge of a decision, scan,
four-state simulation, the timing of the sums and the flop counts found no
fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S6
     - With R in the ring, one lost or added move (an upset of the commit
       strobe or of the ring's gate) hands every later channel its
       neighbour's running sum. R keeps it to the end of the sub-block and
       the store for ten more, so F reads up to 9% low for about 11 ms.
     - moderate
     - R stays with its channel and is read through the channel select, so
       a lost move disturbs only the twelve words of the 10 us window, for
       at most twelve decisions.
     - unit test ``storage``: R of the deciding channel checked at every
       E + 2, the words at place 6 checked against the model
   * - S7
     - The plan claimed far fewer gate copies for the ring. The tree's rule
       of 20 registers a copy gives at least 152 copies for 3,040 flops, so
       the saving rests on the registers' spread, and the ring's flops take
       eight times the clock activity.
     - minor
     - The claim is taken out. The plan gives the activity, and the sign-off
       power at the workload measures it.
     - sign-off ``power`` against the goal of 191.8 mW
   * - S8
     - "In halves" reads as a split by bits elsewhere in the plan, and the
       plan said both that the read selects the channel and that the ring
       needs no channel select.
     - minor
     - The plan names the partial sums and what the read selects for the
       ring's words, for R and for the store.
     - ``make bench``, unit tests ``random`` and ``window``
