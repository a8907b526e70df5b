RF power monitor: design plan
=============================

The monitor sits between the coupler ADC bank and the power amplifiers of an
eight-channel parallel-transmit controller. It takes the sixteen coupler
streams (forward and reflected of each channel), filters them to 1.25 MS/s
complex, de-embeds them to the incident and reflected waves at the coil,
compares the incident wave with the delayed command, averages the powers and
latches a trip. Everything runs on ``clk_adc`` (80 MHz) except the ring stop
and the watchdog, which run on ``clk_ring`` (10 MHz). The ports and registers
are specified in the interface document (*RF power monitor: interface*).

Every stream gives one output per 64 cycles (80 MHz / 1.25 MS/s), so a
64-cycle frame is the schedule of the whole datapath.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Module
     - Work
     - Storage
   * - ``adc_capture``
     - registers ``adc_data``, applies the fs/4 mixer, flags rail codes
     - 192 flops
   * - ``cic_integrator`` (16)
     - three interleaved integrator stages with a split carry, and the
       stream's capture register
     - 2 x 3 x 24 + 48 flops each
   * - ``cic_comb``
     - three comb stages for the 32 captured values, rounding to 16 bits
     - 3 x 32-deep delays
   * - ``fir_history``
     - writes each new sample to macro (index mod 4), reads taps
     - 4 x 256x32 SRAM
   * - ``fir_mac`` (``MAC_UNITS``)
     - coefficient times complex sample, forward and reflected alternating
     - coefficients, 2 accumulators
   * - ``fir_sum``
     - adds the partial sums, rounds and saturates
     -
   * - ``deembed``
     - the 2x2 complex matrix of a channel on one complex multiplier
     - 1 x 256x32 SRAM
   * - ``command_delay``
     - holding registers, once-a-frame write, prefetch 0 to 255 frames back
     - 4 x 512x32 SRAM
   * - ``waveform_compare``
     - amplitude, phase and floor checks, transition blanking
     -
   * - ``power_monitor``
     - 10 us and 10 ms windows and four limits per channel
     - power histories
   * - ``trip_latch``
     - channel latches, trip pins, clears, restart hold-off
     -
   * - ``ring_stop``, ``register_file``, ``watchdog``
     - register ring access across the clocks, ``clk_adc`` watchdog
     - configuration and status
   * - ``frame_timer``, ``memory_init``, ``reset_sync``, ``clock_gate``,
       ``sync_bit``, ``sram_256x32``, ``sram_512x32``
     - schedule, memory initialisation, wrappers
     -

Number formats and arithmetic
-----------------------------

This section defines every result bit-exactly. The reference model in
``model/`` follows it, and the testbench compares the design with the model.
Here >>> is an arithmetic right shift, sat16 clamps to [-32768, 32767], and
indices before the first sample read as zero.

Mixer
~~~~~

ADC samples x[t] are 12-bit two's complement. The mixer multiplies by
1, 0, -1, 0 for I and 0, -1, 0, 1 for Q, with t mod 4 counted from input
sample 0. Negation saturates -2048 to +2047. Each stream so gives

* I_k = x[2k] for even k, and -x[2k] for odd k,
* Q_k = -x[2k+1] for even k, and x[2k+1] for odd k,

so Q is sampled one input period (12.5 ns) after I, a fixed skew of 0.045
degrees at 10 kHz offset.

CIC
~~~

Third order, decimation 16 on the 40 MS/s I and Q sequences, differential
delay 1, with 24-bit wrap-around arithmetic and every register zero at input
sample 0. CIC output m of I is

    v[m] = sum over i = 0 .. 45 of g[i] I_{16m + 15 - i}

with g the coefficients of (1 + z^-1 + ... + z^-15)^3, and likewise for Q.
The gain is 16^3 = 4096, and since the mixer output lies in [-2048, 2047]
v fits 24 bits without overflow. The output sample is
c[m] = (v[m] + 128) >>> 8, which lies in [-32768, 32767]. Output m of a
stream contains input samples up to t = 32m + 31.

Each integrator stage is y[n] = y[n-2] + x[n], two registers in the loop with
I and Q interleaved. The 24-bit add is split into two 12-bit halves with the
carry registered between them, so the high half lags the low half by one
cycle through all three stages and into the capture. The longest integrator
path is then a 12-bit add.

FIR
~~~

The tap count is T = 4 x ``MAC_UNITS``. Coefficients h[i] are 16-bit Q1.15.
FIR output n of a stream, for I and Q alike, is

    y[n] = sat16((sum over i = 0 .. T-1 of h[i] c[2n - i] + 2^14) >>> 15)

The sum is exact (at most 36 bits). A saturation of any of the four values of
a channel (forward and reflected, I and Q) sets the channel's ``fir_sat``.

De-embedding
~~~~~~~~~~~~

With f and r the forward and reflected FIR outputs of a channel, and matrix
elements m00, m01, m10, m11 of the active set in Q2.14,

    a = m00 f + m01 r,   b = m10 f + m11 r

where each complex product (x + jy)(u + jv) = (xu - yv) + j(xv + yu) is
exact, the two products of a row are added exactly, and each of the four
real results is then sat16((s + 2^13) >>> 14). The identity matrix (m00 =
m11 = 16384 + 0j) gives a = f and b = r exactly. A saturation sets
``deembed_sat``.

Compare
~~~~~~~

With A2 = aI^2 + aQ^2 and W2 = wI^2 + wQ^2 (unsigned, exact) and the channel's
registers:

* below the floor (W2 < ``CMD_FLOOR``): ``floor`` if A2 > ``ABS_FLOOR``;
* otherwise ``amplitude`` if 16384 A2 < ``AMP_LO`` W2 or
  16384 A2 > ``AMP_HI`` W2;
* otherwise also ``phase`` if Re <= 0 or 16384 abs(Im) > ``PHASE_TAN`` Re,
  with Re = aI wI + aQ wQ and Im = aQ wI - aI wQ;
* always ``cmd_range`` if ``AMP_HI`` W2 > 16384 x 32767^2.

Transition blanking
~~~~~~~~~~~~~~~~~~~

A sample n is a step when abs(wI[n] - wI[n-1]) or abs(wQ[n] - wQ[n-1]) is
above ``BLANKING.step``, or when it is the first decision after a write to
``DELAY``. With L = ``BLANKING.length``, remain[n] = L at a step and
max(remain[n-1] - 1, 0) otherwise, and the sample is blanked when
remain[n] > 0. A blanked sample reports no ``amplitude``, ``phase`` or
``floor``. The power limits are never blanked.

Blanking can hide a real fault as long as the command keeps stepping, so the
channel counts consecutive blanked samples, and the 17th in a row reports
``blank_overrun``. A command waveform must therefore leave at least one sample
unblanked in every 17 (13.6 us), which the pulse sequencer's rules state. A
fault during continuous stepping is then caught after at most 17 samples plus
the trip path.

ADC clipping
~~~~~~~~~~~~

A code of +2047 or -2048 means that the ADC may have clipped, and a clipped
stream can hide an over-amplitude that stays on one axis. Decision n reports
``adc_clip`` when either stream of the channel had such a code at any input
sample t with 64n - 32 <= t <= 64n + 31, which are the inputs that are new in
FIR output n.

Power
~~~~~

Each decision gives the forward power Pf = (aI^2 + aQ^2) >> 16 and the
reflected power Pr = (bI^2 + bQ^2) >> 16, 16-bit unsigned. For each of the
sixteen powers P:

* The 10 us window is 12.5 samples, 12 whole and half of the thirteenth:
  S10[n] = 2 (P[n] + ... + P[n-11]) + P[n-12]. Its limit is exceeded when
  S10 > 25 x limit.
* The 10 ms window uses sub-blocks of 1250 samples. With j = n div 1250 and
  k = (n mod 1250) + 1, R is the sum of the k samples of sub-block j up to n,
  B_j the sum of the complete sub-block j, and
  F[n] = R + B_{j-1} + ... + B_{j-10}, which covers 12,500 + k samples.
  Its limit is exceeded when F > (12,500 + k) x limit.

So both limits compare the mean over the span that the sum covers. For steady
power the 10 ms check is exact at every sample. The span is 10 to 11 ms, so a
burst pattern can read at most 9.1% below the mean of the last 12,500 samples
(12,500 / 13,750), and never less than that; the limits are set with that
margin. An earlier draft weighted the oldest sub-block by (1250 - k)/1250,
which is also exact for steady power but reads almost half low for a burst
near the end of the oldest sub-block.

Trip path and latency
---------------------

Cycles count from the edge that registers a channel's FIR outputs (forward
and reflected complete together, at E_fir of the interface document) to the
edge that sets its trip pin.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - de-embedding: four complex products on a 2-stage multiplier, two
       accumulates, rounding
     - 7
   * - compare and power: products, window sums, limit compares
     - 5
   * - trip decision and latch
     - 1
   * - registered trip pin
     - 1
   * - total, against a bound of 20
     - 14

The de-embedding coefficients of a channel and its delayed command word are
read in the frame before they are needed, so no macro read lies on the trip
path.

From an ADC sample to the trip pin, the CIC group delay is about 0.56 us, the
FIR group delay (T - 1) x 0.2 us (3.0 us at 16 taps), and the decimation and
frame waits add up to about 1.2 us. The testbench measures the latency with a
step of the forward signal that takes the filtered amplitude out of its
window, applied at every phase within the frame, and reports the worst case
as ``trip_adc_ns``, with ``trip_fir_cycles`` counted from E_fir.

Trip, clear and hold-off
------------------------

* A violation in a decision of an armed channel sets its latch. A disarmed
  channel's latch is held set.
* A clear is accepted only when the channel's last decision was clean, and a
  violation in the same cycle wins (interface document, *Trip outputs*).
* After ``rst_adc_n`` a restart hold-off refuses clears for 12,500 frames
  (10 ms), so that no 10 ms window can hold both power from before the reset
  and power after a clear. Its length resets to 12,500 and can be written
  only while every channel is disarmed.
* The watchdog sets every latch and pin asynchronously when ``clk_adc``
  stops, and the set is released through a ``clk_adc`` synchroniser, so only
  a clear from the ring lowers a pin again.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Uncertainty setup / hold
   * - ``clk_adc``
     - 12.5 ns
     - 50 ns
     - 375 ps / 50 ps
   * - ``clk_ring``
     - 100 ns
     - 50 ns
     - 3 ns / 50 ps

The clocks are asynchronous. The crossings are the ring request and
acknowledge, the ring address and data held by the handshake, the
``clk_adc`` ready bit, the heartbeat, the watchdog's set and the two resets.
Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
at most 12.5 ns with ``set_false_path -hold``. There are no clock groups.

In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at
20 MHz, and every flop is on one of 8 chains: chain 0 on ``clk_ring`` and
chains 1 to 7 on ``clk_adc``, balanced and stitched by placement. No chain
ends on a synchroniser's first stage. ``test_mode`` forces the clock gates
open, bypasses the reset synchronisers and stops the watchdog.

Clock gating uses ``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate``
wrapper wherever a register group has an enable.
