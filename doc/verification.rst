RF power monitor: verification
==============================

The block is verified by one self-checking testbench, ``rfpm_tb`` in
``tb/rfpm_tb.sv``, against a bit-exact reference model in
``model/rfpm_model.py``. Both are written from the design plan (*RF power
monitor: design plan*) and the interface document (*RF power monitor:
interface*) alone. The bench sees the design only at its ports. It drives the
ADC bus and the command bus, accesses the register ring as its master, and
watches the trip pins. It never reaches inside the design, and it sets
``MAC_UNITS`` only when it is built for another size (see *Running the
bench*).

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
* No edge on which port 0 of a macro writes the address that port 1 reads.
  The models of both macros raise an error there, in Verilator and in the
  four-state simulator. A model starts this check once port 0 has written
  every address in order on consecutive edges, as the memory initialisation
  does after a reset, because a random start, the cycles before the first
  reset and a scan shift can drive any controls.

The bench's own watchdog ends a run that overruns its time and reports it as
a failure. The last line is ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

Each run is selected by ``+test=NAME``. The times below are the CPU time of
Verilator 5.046 on one core, with the RTL at ``MAC_UNITS`` = 3, on a machine
shared with other jobs (load average 3 to 5). They add up to 29 s against
the budget of 40 s. The two 10 ms runs vary most with the load. Run in pairs
with the bench before the checks for the mutants (see *Mutants*), at load
average 14, the twelve runs took 35.3 s against 34.1 s, and nearly all of the
difference is the register map walk of the ``ring`` run. Sign-off's own
figure for the same runs was 32.7 s.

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
       About 100 snapshots match the model, nothing trips, no cause is
       recorded and ``MAX_INTERVAL`` reads 64. The snapshot registers read
       zero before the first read of ``SAMPLES``. In the last 310 decisions
       m00 of the active set of channels 2 and 5 is rewritten with its own
       value, 72 times each (see *Rewrites during traffic*).
     - R19, R20
     - ``sample_interval_cycles``
     - 1.3 s
   * - ``latency``
     - The forward signal of every channel steps to 1.25 times its amplitude
       (window 1.1) at input phase 0 to 63 of the frame, one phase per round.
       Each pin rises at E_fir + 14 of the model's first violating decision,
       and ``FIRST_TRIP`` names the model's first channel and its causes.
     - R14
     - ``trip_fir_cycles``, ``trip_adc_ns``
     - 1.4 s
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
     - 1.2 s
   * - ``reset_ring``
     - ``rst_ring_n`` is held for 30 us in mid-traffic and cuts a refused
       write. Both answers drop, a channel trips on time during the reset,
       the first access after it is acknowledged and nothing is replayed. A
       2-cycle reset then falls at 80 points of a write.
     - R2
     -
     - 0.9 s
   * - ``reset_both``
     - Both resets fall together at their minimum lengths from the start
       state, then at 80 points of a write, and traffic with snapshots
       follows each.
     - R2, R3
     -
     - 1.0 s
   * - ``watchdog``
     - ``clk_adc`` stops in mid-traffic. Every pin is high within 2 us of its
       last edge, an access is refused, and the latches stay set after the
       clock returns until a clear. With ``rst_ring_n`` held, a stopped clock
       raises no pin. With ``clk_adc`` stopped and ``test_mode`` high for
       3 us (``scan_en`` low) no pin rises, and after ``test_mode`` falls and
       the clock returns the pins stay low and ``STATUS`` shows neither a
       latch nor the watchdog set.
     - R1, R17
     -
     - 0.3 s
   * - ``ring``
     - Every field's width and reset value, a walk of the register map (see
       *Register map walk*), read-only and unused addresses, 5 to 9 cycles
       an access, ``HOLDOFF`` refused while armed, an odd
       number of transfers before each reset alone, resets with ``ring_ack``
       still high, and timeouts with ``clk_adc`` stopped at 16 points after a
       request, followed by the refusals until the late acknowledge falls.
       Before that, with all channels armed, 64 de-embedding writes start in
       every cycle of the frame (see *De-embedding writes at every cycle*).
     - R2
     -
     - 1.3 s
   * - ``holdoff``
     - Power at 1.98 times the 10 ms limit straddles a reset at the default
       hold-off. Every clear is refused, no pin falls before edge 800,000 and
       ``HOLDOFF_LEFT`` counts down. Right after the reset the FIR history
       must read zero (see *FIR history after a reset*). About 300 clears
       then meet a persistent
       fault, where the pin never falls, and faults on every other frame,
       where no clear wins against a violation in its cycle.
     - R3, R4
     -
     - 8.3 s
   * - ``power``
     - Steady power sits at 0.99, 1.00 and 1.01 of the 10 ms limits, forward
       and reflected. Two 100-sample bursts at samples 1,150 and 13,550 meet
       a limit of 150 bursts' worth, and 10 us bursts do and do not cross.
       About 170 snapshots include both sides of k = 1,250.
     - R5, R18
     -
     - 11.1 s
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
       The odd channels pulse 16 decisions after the even ones, so channels
       that follow each other in the decision order never blank together and
       each channel's blanking state must stay its own. Two more reset
       epochs follow with the recommended blanking (see *Blanking ahead of
       the step*).
     - R9, R15
     -
     - 0.8 s
   * - ``saturation``
     - A reflected wave over full scale through m11 = 1.5, an overshoot in
       the FIR, the ADC clipping case (m00 = 0.9, hi = 1.1, command 28,000,
       forward doubling on I only), a command over the cap and an incident
       wave of 34,500 through m00 = 1.2. Each trips with its cause in
       ``CAUSE`` and in ``FIRST_TRIP``. Channels 5 to 7 stay just inside
       their upper windows (see *Upper window edges*).
     - R10, R16
     -
     - 0.3 s

Two runs last 10 ms. The hold-off keeps its default length there, and the
power windows need 12,500 decisions of history, so neither can be cut. Every
other run shortens the hold-off to two frames through ``HOLDOFF`` before it
arms, and polls ``STATUS`` until the hold-off has ended.

Register map walk
~~~~~~~~~~~~~~~~~

The ``ring`` run writes a value of its own to every RW register: ``ARM``,
``HOLDOFF``, ``ACTIVE_SET``, ``BLANKING``, ``FIR_COEFF`` 0 to 31, the ten RW
registers of every channel and the 256 de-embedding words. The value is the
address times an odd constant plus an offset, so registers of one width never
share a value. Nothing is read back until the whole map has been written, so
a register that also loads on a write to another address reads that
address's value. A second pass writes the complements, without the
de-embedding words, so that every register bit is seen at both levels.
``ARM`` is cleared before each pass and written last, because ``HOLDOFF`` is
writable only while ``ARM`` is zero.

FIR history after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The memory initialisation must clear the FIR history. The coefficients also
reset to zero, so a stale history normally reaches no output before the ring
has loaded them. In the ``holdoff`` run channel 0 carries power up to the
reset and is silent after it. The first access after the reset loads the
last tap with 0x7FFF, and the bench checks that it lands before decision 4
of channel 0. Decisions up to 4 read that tap from samples before -2, which
no comb write has replaced since the reset. With no command and the reset
windows, a zero incident wave gives exactly the phase cause, so ``CAUSE`` of
channel 0 must read 0x002 after decision 6. History left from before the
reset would add the amplitude cause.

Rewrites during traffic
~~~~~~~~~~~~~~~~~~~~~~~

Port 1 of the coefficient macro reads each word of a channel's active set
once a frame, and a ring write must wait for a cycle in which port 1 does not
read. The ``workload`` run rewrites m00 of the active set of channels 2 and 5
with the value it holds, 72 times each, with requests exactly 16 ``clk_ring``
cycles apart. That is 128.9 ``clk_adc`` cycles, 0.9 cycles more than two
frames, so the write steps through every cycle of the frame and meets the
prefetch of its own word. A write in the same cycle as that read makes the
read data undefined in the macro model, and the channel trips. The matrix
keeps its value, so every decision must still match the model.

De-embedding writes at every cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ``ring`` run every channel carries steady forward and reflected CW,
and each of the four words of its active set has two values. The model gives
a and b for each of the 16 states of a channel's matrix, and every state is
clean. Port 1 reads word j of channel c at edge E_fir(c, n) + j. Each write
toggles the word that port 1 reads at the edge on which the register file
starts the access, or else the next word that it reads. The bench works out
that edge from the table of a normal access in the design plan, checks it
against the clock edges that follow the request, and waits for a
``clk_ring`` cycle whose access starts in a cycle of the frame that has not
had one. A ring period of 100.7 ns is 8.056 ``clk_adc`` cycles, so the start
moves through the frame by 0.056 cycles a ring period, and 64 writes cover
the frame in about 390 decisions with the clock left as it is. After each
write the word must read back, and the snapshot of
the first decision whose read of the word comes 8 edges after the start
must give the model's a and b of the new state.

A write that did not wait for a cycle without a port 1 read, in a private
copy of the RTL, collides with the read in 8 of the 64 writes. The macro
model stops the run at the first, and without that check the pins and
``CAUSE`` show the corrupted matrix.

Blanking ahead of the step
~~~~~~~~~~~~~~~~~~~~~~~~~~

Epochs 1 and 2 of the ``blanking`` run follow *Blanking settings* of the
design plan. The command word is sampled with the amplifier's input, and the
RF follows after a latency of 0 on channels 0 to 3 and 21, 45, 63 and 94
input samples on channels 4 to 7. ``DELAY`` is T/4 frames plus the latency in
whole frames, the absolute floor is 1% of the pulse amplitude, and
``BLANKING`` has the recommended lead and length (2 and 3 at 12 taps).

* Epoch 1 runs eight pulses on each channel. Pulse k of channel c rises at
  phase 8k + c of the frame and falls at phase 8k + c + 37, so both edges
  meet every phase, and nothing may trip. One more pulse on each channel
  turns the RF by 180 degrees 1 + c frames after its rising edge, and the
  pin must rise at the model's decision and within 8 us of the first ADC
  sample of the fault.
* Epoch 2 repeats the first pulse with a lead of 0. The decisions around the
  aligned step then report ``floor``, and every channel that the model trips
  must trip. At 12 taps that is all eight.

A private copy of the RTL with the lead forced to 0 trips falsely in epoch
1, and one with the lead held at 2 misses the trips of epoch 2.

The fault of channel 0 starts one frame after its rising edge, both at phase
0 of the frame, and waits for the end of the edge's blanking. At 12 taps its
pin rises 6.2 us after its first sample, and at 16 taps 7.8 us. At 20 and 24
taps, with a lead of 3 and a length of 4, it takes 8.6 and 9.4 us, so the run
fails at those sizes. The run places a fault one frame after the edge at this
phase only. At the worst phase such a fault trips later and misses the bound
from 16 taps on (design plan, *Blanking settings*).

Upper window edges
~~~~~~~~~~~~~~~~~~

In the ``saturation`` run channels 5 to 7 have ``AMP_HI`` of 0x4E00, 0x5A6C
and 0x4481. Their commands put 16384 abs(a)^2 above (``AMP_HI`` - b)
abs(w)^2 and not above ``AMP_HI`` abs(w)^2, with b the weight of the lowest
set bit of ``AMP_HI``. The channels must stay clean, and a window that lost
any set bit of ``AMP_HI`` would trip them. The generator checks the ratio at
every decision.

Test mode
~~~~~~~~~

``test_mode`` opens every clock gate, so the bench never runs ``clk_adc``
with it high. In the ``watchdog`` run it stops ``clk_adc`` with every pin
low, raises ``test_mode`` for 3 us, which is longer than the watchdog needs
to fire, and checks that no pin rises. It then lowers ``test_mode`` and
restarts the clock within one period, before the watchdog has counted its 16
cycles, and the pins must stay low.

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

``tb/run_bench.sh`` builds the bench with Verilator into ``build/verif/``, or
the folder that ``BENCH_OUT`` names, and runs every run, or those named, from
the project root as sign-off does. It
prints each run's time, verdict and figures. The bench reads its case files
from ``tests/cases/`` unless ``+cases=DIR`` names another folder, which
``BENCH_CASES`` sets for the script. ``BENCH_MAC_UNITS=N`` builds the design
with N MAC units. The bench then passes its own ``MAC_UNITS`` parameter to
the design, under a define that only this setting gives, so the bench that
sign-off builds overrides no parameter. Every run except ``holdoff`` and
``power`` is short enough for a sweep over the sizes. The
four-state simulator runs the same file list with the same plusargs, and
``reset_both`` also from a random two-state start of ``rfpm``. Its commands
are kept in ``tools/``.

Every check was seen to fail once. The checks against the model's values
failed on private copies of the case files with one value broken (a snapshot
word, a violation run one decision early or late, a cause, the tap count, a
malformed, unordered or missing file). The other checks failed in a private
copy of the bench in which each expected value or stimulus could be broken by
a plusarg. The checks of the sections from *Register map walk* to *Test
mode* failed on private copies of the RTL, each with the mutant that it aims
at (table below), and the bench's checks of the timing of its own steps on a
private copy of the bench. None of these copies is kept.

Every run passes against the current RTL, in Verilator and in the four-state
simulator.

Mutants
-------

Sign-off's mutant check runs all twelve runs against single-bit changes of
the RTL. The last run, with the default draw, caught 28 of 30 mutants drawn
over all modules (26 needed) and 19 of 20 in control logic (14 needed). These
survivors of the run before the checks above were added are now caught:

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Mutant
     - Caught by
     - Check
   * - Channel 1's blanking registers load on every decision but its own
       (``trip_sequencer``)
     - ``blanking``
     - staggered pulses, pin monitor
   * - History not cleared by the memory initialisation (``fir_history``)
     - ``holdoff``
     - FIR history after a reset
   * - Watchdog set held in test mode (``reset_sync``)
     - ``watchdog``
     - test mode
   * - Bit 9 of ``AMP_HI`` lost (``limit_multiplier``)
     - ``saturation``
     - upper window edges
   * - Ring write that does not wait for a cycle without a prefetch read
       (``deembed``)
     - ``workload``
     - rewrites during traffic
   * - Channel 4's ``AMP_LO`` loads on the channel's other addresses
       (``waveform_compare``)
     - ``ring``
     - register map walk
   * - Channel 1's ``LIM_REF_10US`` never loads (``power_monitor``)
     - ``ring``
     - register map walk

No test at the ports can catch the following survivors, because they change
nothing that the ports or the registers show:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - Delay-line macro 3 selected in every cycle (``command_delay``)
     - The macro is then read in every idle cycle at the address of its last
       read. The read data is registered only in the cycle after each
       scheduled read, and the repeated reads return the same word, so no
       register takes a different value.
   * - Bit 10 of ``CLEAR`` no longer clears ``MAX_INTERVAL``
       (``channel_status``)
     - Every channel decides exactly once in 64 cycles, so
       ``MAX_INTERVAL`` holds 64 from the second decision after a reset. A
       clear drops it to 0 only until the next decision of any channel, at
       most 8 cycles later, which writes 64 again. A read executes at least
       one ring access, tens of ``clk_adc`` cycles, after the clear.
   * - Channel 7's interval counter starting at 0 (``channel_status``)
     - Channel 7's intervals are then never counted. ``MAX_INTERVAL`` is the
       largest interval over the channels, and every channel's interval is
       the same 64 cycles, so the maximum does not change.

Not checked
-----------

* Scan shift and ``scan_en``, which the bench holds low. ``test_mode`` is
  raised only while ``clk_adc`` is stopped.
* The cycle in which a configuration write or an ``ACTIVE_SET`` change
  takes effect. The model applies the configuration from the first decision,
  so every write lands before the stimulus starts. A de-embedding word
  written during traffic is checked from 8 edges after the start of its
  access, and a decision that reads it earlier is not compared.
* The cycle in which a write to ``BLANKING`` starts blanking, since the bench
  writes it only before the stimulus.
* The first 16 or so decisions after a reset, because the FIR coefficients
  reset to zero and the ring needs that long to load them. The CIC's zero
  start is therefore seen only through the later outputs, and the cleared
  history only through the one tap that the ``holdoff`` run loads early.
* ``adc_clip`` for inputs before sample 0, which the bench never drives to
  the rails.
* ``STATUS.refused`` for a clear refused while the watchdog is set, which
  cannot be timed from the ring against a clock that has just returned.
* Gate-level runs, which sign-off makes from the same runs.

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
* No register behaviour is specified for a running ``clk_adc`` with
  ``test_mode`` high, since every clock gate is open. The bench raises
  ``test_mode`` only with the clock stopped and every pin low, and expects
  the pins to hold, because the watchdog is stopped and no clock edge
  arrives.
