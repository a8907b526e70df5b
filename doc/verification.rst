RF power monitor: verification
==============================

The block is verified by one self-checking testbench, ``rfpm_tb`` in
``tb/rfpm_tb.sv``, against a bit-exact reference model in
``model/rfpm_model.py``. Both are written from the design plan (*RF power
monitor: design plan*) and the interface document (*RF power monitor:
interface*) alone. The bench sees the design only at its ports. It drives the
ADC bus and the command bus, accesses the register ring as its master, and
watches the trip pins. It never reaches inside the design and overrides no
parameter.

Reference model
---------------

The model follows *Number formats and arithmetic* of the design plan step by
step: the fs/4 mixer with saturating negation, the third-order CIC from a zero
state at input sample 0, the FIR of 4 x ``MAC_UNITS`` taps, the de-embedding
matrix of the active set, the compare with its floors, transition blanking and
``blank_overrun``, the ADC clip window, the saturation causes, both powers with
their 10 us and span-normalised 10 ms sums, and the command alignment
w_c[n] = Hsnap_c[n - d_c]. The CIC and FIR run on NumPy int64, which is exact
for these word lengths, and the per-decision rules run on Python integers. Ten
milliseconds of all sixteen streams take a few seconds.

The stimulus is procedural, so that the bench rebuilds it from a few records:

* each stream is a piecewise fs/4 CW whose samples repeat as
  [c, -s, -c, s], switched at given input samples,
* an optional 32-bit xorshift noise, advanced once per input sample, adds a
  few LSBs to every stream,
* commands are a list of (input sample, channel, word), at most one a cycle.

Case files
----------

``model/gen_cases.py`` runs the model for each bench run and writes
``tests/cases/<run>.hex``, which the bench reads with ``$readmemh``. The
record format is described at the top of the generator. A file holds the
register writes, the stimulus, the snapshot reads with the model's values for
the decisions that each read can land on, every run of violating decisions
with its causes, and the few numbers that the run's own steps use. The files
are regenerated, never edited::

    python3 model/gen_cases.py              # all runs, for the design's MAC_UNITS
    python3 model/gen_cases.py --mac-units 4 workload

The FIR coefficients depend on the tap count, so every case file names it. The
bench writes the last coefficient and the one after it before it configures,
and stops with a message when the design's tap count differs.

Testbench
---------

Clocks and sample timing
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_adc`` runs at ``+period_ns`` (12.5 ns unless given) and ``clk_ring`` at
100.7 ns, 3.01 ns late, so the two clocks drift through every phase and their
edges never coincide. The bench counts ``clk_adc`` edges as *Sample timing*
of the interface document does: edge 1 is the first rising edge with
``rst_adc_n`` high, input sample t is sampled by edge 520 + t, and
E_fir(c, n) = 616 + 64n + 8c. Inputs change on the falling edge and outputs
are sampled there.

Every run starts with both resets released for four ring cycles before the
first reset is applied. A two-state simulation starts every flop at a fixed
or random value, so this gives the internal reset nets a real falling edge.

Checks made in every run
~~~~~~~~~~~~~~~~~~~~~~~~

* The trip pins are compared with the model edge by edge. A pin must be high
  after every violating decision, may rise only at E_fir(c, n) + 14 of a
  violating decision n, and may fall only while a clear of its channel is
  under way. Rises are excused only around a reset, a disarm or a stopped
  clock.
* ``trip_global`` is high with no channel armed and with any armed channel's
  pin high, and low when every armed pin is low, within one edge.
* At each scheduled snapshot the bench reads ``SAMPLES`` and then
  ``SNAP_A`` to ``SNAP_SPAN`` of that channel, and compares all seven with the
  model's values for decision ``SAMPLES`` - 1. A count outside the window that
  the read can reach fails.
* At the end of an epoch ``CAUSE`` of every channel must hold the causes that
  the model says were certainly recorded since the last clear, and no cause
  that could not have been.
* The ring answers come only for a request, never both at once, fall one or
  two cycles after the request falls, and fall at once on ``rst_ring_n``.
* No unknown value on the trip pins, the ring answers or the read data once
  the resets have acted (in the four-state simulator).

The bench's own watchdog ends a run that overruns its time and reports it as
a failure. The last line is ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

Each run is selected by ``+test=NAME``. The times below are Verilator 5.046
on one core, with the RTL at ``MAC_UNITS`` = 3 on a machine shared with other
jobs (load average about 7). They add up to 28 s against the budget of 40 s.
On a quiet machine the two 10 ms runs took 8.7 s each and the total was 26 s.

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 14 10

   * - Run
     - What it checks
     - Review
     - Figures
     - Time
   * - ``workload``
     - All eight channels are armed for 1,500 decisions with slowly changing
       CW commands, delays of 2 to 6 frames, a different matrix in each
       channel's own set, noise on every stream and finite power limits.
       About 120 snapshots match the model, nothing trips, no cause is
       recorded and ``MAX_INTERVAL`` reads 64. The snapshot registers read
       zero before the first read of ``SAMPLES``.
     - R19, R20
     - ``sample_interval_cycles``
     - 1.4 s
   * - ``latency``
     - The forward signal of every channel steps to 1.25 times its amplitude
       (window 1.1) at input phase 0 to 63 of the frame, one phase per round.
       Each pin rises at E_fir + 14 of the model's first violating decision,
       and ``FIRST_TRIP`` names the model's first channel and its causes.
     - R14
     - ``trip_fir_cycles``, ``trip_adc_ns``
     - 1.5 s
   * - ``reset_adc``
     - ``rst_adc_n`` falls alone in mid-traffic with a write in flight. The
       pins rise at once, the access ends with ``ring_error``, an access in
       the first ring cycle after the reset is refused, and every register
       and de-embedding word reads its reset value. Command words at edges 1
       and 2 are dropped and the one at edge 3 is kept. A delay of 255 reads
       the zeroed delay line. A disarmed, violating channel records its
       causes and leaves ``trip_global`` low. A 4-cycle reset then falls at
       80 points of a write.
     - R2, R3, R19
     -
     - 1.0 s
   * - ``reset_ring``
     - ``rst_ring_n`` is held for 30 us in mid-traffic and cuts a refused
       write. Both answers drop, a channel trips on time during the reset,
       the first access after it is acknowledged and nothing is replayed. A
       2-cycle reset then falls at 80 points of a write.
     - R2
     -
     - 0.5 s
   * - ``reset_both``
     - Both resets fall together at their minimum lengths from the start
       state, then at 80 points of a write, and traffic with snapshots
       follows each.
     - R2, R3
     -
     - 1.0 s
   * - ``watchdog``
     - ``clk_adc`` stops in mid-traffic. Every pin is high within 2 us of its
       last edge, an access times out after 64 ring cycles, and the latches
       stay set after the clock returns until a clear. With ``rst_ring_n``
       held, a stopped clock raises no pin.
     - R1, R17
     -
     - 0.3 s
   * - ``ring``
     - Every field's width and reset value, read-only and unused addresses,
       5 to 9 cycles an access, ``HOLDOFF`` refused while armed, an odd
       number of transfers before each reset alone, resets with ``ring_ack``
       still high, and timeouts with ``clk_adc`` stopped at 16 points after a
       request, followed by the refusals until the late acknowledge falls.
     - R2
     -
     - 0.8 s
   * - ``holdoff``
     - Power at 1.98 times the 10 ms limit straddles a reset at the default
       hold-off. Every clear is refused, no pin falls before edge 800,000 and
       ``HOLDOFF_LEFT`` counts down. About 300 clears then meet a persistent
       fault, where the pin never falls, and faults on every other frame,
       where no clear wins against a violation in its cycle.
     - R3, R4
     -
     - 10.7 s
   * - ``power``
     - Steady power sits at 0.99, 1.00 and 1.01 of the 10 ms limits, forward
       and reflected. Two 100-sample bursts at samples 1,150 and 13,550 meet
       a limit of 150 bursts' worth, and 10 us bursts do and do not cross.
       About 170 snapshots include both sides of k = 1,250.
     - R5, R18
     -
     - 9.3 s
   * - ``delay``
     - Delays of 0, 1, 2, 7, 128, 254 and 255 carry random commands placed at
       the edges of their frames, some frames with two words. Back-to-back
       clears make every decision visible at the pins. A ``DELAY`` write on
       an armed channel, of its old and of a new value, blanks a persistent
       fault for 12 decisions.
     - R6
     -
     - 0.7 s
   * - ``blanking``
     - Rectangular pulses at all 64 phases of the frame pass with 8-sample
       blanking, a 180 degree fault in a pulse trips, and a command stepping
       every 4 samples reports ``blank_overrun`` at its 17th blanked sample.
     - R9, R15
     -
     - 0.6 s
   * - ``saturation``
     - A reflected wave over full scale through m11 = 1.5, an overshoot in
       the FIR, the ADC clipping case (m00 = 0.9, hi = 1.1, command 28,000,
       forward doubling on I only), a command over the cap and an incident
       wave of 34,500 through m00 = 1.2. Each trips with its cause in
       ``CAUSE`` and in ``FIRST_TRIP``.
     - R10, R16
     -
     - 0.5 s

Two runs last 10 ms. The hold-off keeps its default length there, and the
power windows need 12,500 decisions of history, so neither can be cut. Every
other run shortens the hold-off to two frames through ``HOLDOFF`` before it
arms, and polls ``STATUS`` until the hold-off has ended.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - ``sample_interval_cycles``
     - 64
     - 64
   * - ``trip_fir_cycles``
     - 14
     - 20
   * - ``trip_adc_ns``
     - 5,138 (step at phase 11 of the frame, 12 taps)
     - 8,000

Running the bench
-----------------

``tb/run_bench.sh`` builds the bench with Verilator into ``build/verif/`` and
runs every run, or those named, from the project root as sign-off does. It
prints each run's time, verdict and figures. The bench reads its case files
from ``tests/cases/`` unless ``+cases=DIR`` names another folder. The
four-state simulator runs the same file list with the same plusargs, and
``reset_both`` also from a random two-state start of ``rfpm``. Its commands
are kept in ``tools/``.

Every check was seen to fail once. The checks against the model's values
failed on private copies of the case files with one value broken (a snapshot
word, a violation run one decision early or late, a cause, the tap count, a
malformed, unordered or missing file). The other checks failed in a private
copy of the bench in which each expected value or stimulus could be broken by
a plusarg. Neither copy is kept.

Open failures
-------------

These runs fail against the current RTL and stay in until the specification
or the design changes.

* ``watchdog``: with ``clk_adc`` stopped and the watchdog set, an access gets
  ``ring_error`` after 2 ring cycles. The interface document lists three
  reasons for ``ring_error``, and a stopped clock that is not in reset is none
  of them, so the access should be forwarded and time out after 64 cycles.
* ``saturation``: after ``FIRST_TRIP`` is cleared while channel 0 stays
  latched by a persistent fault, the design records that channel's next
  violation. The bench reads *the first violation that set an armed channel's
  latch* as a violation of a channel whose latch was clear, so it expects the
  next channel to trip.

Not checked
-----------

* Scan shift, ``scan_en`` and ``test_mode``, including the watchdog being
  stopped by ``test_mode``. The bench holds them low.
* The cycle in which a configuration write, an ``ACTIVE_SET`` change or a
  ring write to a de-embedding word takes effect. The model applies the
  configuration from the first decision, so every write lands before the
  stimulus starts. Words written while a matrix is prefetched are not
  checked.
* The first 16 or so decisions after a reset, because the FIR coefficients
  reset to zero and the ring needs that long to load them. The CIC's zero
  start is therefore seen only through the later outputs.
* ``adc_clip`` for inputs before sample 0, which the bench never drives to
  the rails.
* ``STATUS.refused`` for a clear refused while the watchdog is set, which
  cannot be timed from the ring against a clock that has just returned.
* Gate-level runs and mutants, which sign-off makes from the same runs.

Decisions where the specification is silent
-------------------------------------------

* A write of ``HOLDOFF`` shortens a running hold-off. The bench accepts either
  a restart from the new length or an end when the frames since the reset
  reach it, and takes the hold-off's start anywhere from edge 1 to edge 700.
* Above the command floor the amplitude and phase checks are both made, so a
  decision may report both causes.
* A write of ``DELAY`` with the value it already holds starts blanking too.
* An access cut by ``rst_ring_n`` leaves nothing to refuse, so the first
  access after the reset must be acknowledged.
* After ``rst_adc_n`` in mid-access, a write that timed out may take effect
  once the memories are initialised. One answered by a fast ``ring_error``
  must not.
* ``MAX_INTERVAL`` may read 0 or 64 soon after a reset, since decisions start
  at edge 616.
* The first reset of a run is judged once it has acted. The pins are checked
  high when it ends, not at the moment it falls, because a simulation starts
  inside it.
* The latency step is 1.25 times the nominal amplitude against an upper
  window of 1.1. A larger step crosses earlier and reads shorter.
