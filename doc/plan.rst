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

FIR size
--------

``MAC_UNITS`` is 3, so the FIR has 12 taps. The first synthesis counted the
cells of every unit at the planned four units (58,107 cells) and at three
(55,887 cells), in *First synthesis and the FIR size* under ``runs/``. Three
units come nearest to the planned 38,000 cells, and five or six would only
add cells. Release 1.3 synthesizes to 53,905 cells (23,688 registers), 42%
above the plan, where release 1.2 had 57,338. The count stays above the plan
because the power windows are recomputed from their histories at every
decision, so that an upset word leaves the sums within one window, and
because every channel keeps its live status for the coherent snapshot. Those
two parts take 20,097 cells (``power_monitor`` 15,344, ``channel_status``
4,753) against the plan's 9,500 for the power monitor. The locked ceiling is
76,000 cells.

At 12 taps the FIR group delay is 2.2 us. The trip latency from the ADC is
then 5.1 us for the bench's step and, with the bench's filter, at most
5.94 us for a step that only just leaves the amplitude window, against the
bound of 8 us (*Trip path and latency*).

The RTL accepts 3 to 6 units (12 to 24 taps) on one frame schedule, so the
throughput and the trip path from the FIR output are the same at every size,
and only the tap count, the cells and the FIR group delay change. At 24 taps
the group delay is 4.6 us. The bench's step then trips 7,550 ns after its
first ADC sample, but with the bench's filter a step that only just leaves
the window trips up to 8,287.5 ns after it, which misses the 8 us bound. At
16 and 20 taps such a step still meets it. A fault inside the recommended
blanking misses the bound from 16 taps on (*Blanking settings*). ``make mac-sweep`` runs the
bench's short runs and synthesis at each size and writes *FIR size sweep*
under ``runs/``.

RTL freeze
----------

The RTL is frozen at commit 70661c6. The routed layout and the whole
sign-off run called for no further RTL change, the testbench reaches the
coverage bar, and the outline (die 3,181.82 x 2,121.60 um, 6,750,549 um2;
core 3,162.50 x 2,099.84 um) is fixed with it. From here on an RTL change
needs a reason from a report, a review or a failing test, given in its
commit message.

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
* at or above the floor also ``phase``, whether or not ``amplitude`` is
  reported, if Re <= 0 or 16384 abs(Im) > ``PHASE_TAN`` Re, with
  Re = aI wI + aQ wQ and Im = aQ wI - aI wQ;
* always ``cmd_range`` if ``AMP_HI`` W2 > 16384 x 32767^2.

Transition blanking
~~~~~~~~~~~~~~~~~~~

The FIR is symmetric, so the filtered wave starts to move up to about T/4
decisions before the aligned command steps. Blanking therefore starts from a
lead word u that runs e decisions ahead of w. With d the channel's delay and
``BLANKING.lead`` as they stand at the decision's fetch (see *Command
delay*), the effective lead is e = min(``BLANKING.lead``, d), and

    u[n] = Hsnap[n - d + e]

with Hsnap of a frame before frame 0 zero, so u = w when e is 0.

A decision n is a step when abs(uI[n] - uI[n-1]) or abs(uQ[n] - uQ[n-1]) is
above ``BLANKING.step``, or when it is the first decision fetched after a
write to the channel's ``DELAY`` or to ``BLANKING``, because either write
changes u. Here u[n-1] is the lead word of the channel's previous decision,
and zero after reset. With L = ``BLANKING.length``, remain[n] = e + L at a
step and max(remain[n-1] - 1, 0) otherwise, and the decision is blanked when
remain[n] > 0. A step of w at decision s is thus blanked from s - e to
s + L - 1, and a lead of 0 blanks from the step on. A blanked decision
reports no ``amplitude``, ``phase`` or ``floor``. The power limits are never
blanked.

Blanking can hide a real fault as long as the command keeps stepping, so the
channel counts consecutive blanked samples, and the 17th in a row reports
``blank_overrun``. A command waveform must therefore leave at least one sample
unblanked in every 17 (13.6 us), which the pulse sequencer's rules state. A
fault during continuous stepping is then caught after at most 17 samples plus
the trip path.

An isolated step blanks e + L decisions, so e + L must be at most 16. With
e + L from 17 to 22 every isolated step reports ``blank_overrun`` in its last
e + L - 16 blanked decisions, which trips an armed channel.

Blanking settings
~~~~~~~~~~~~~~~~~

The lead and length follow from the step response of the CIC and the FIR,
which the model gives (``edge_response`` and ``blanking_need``). We apply a
CW edge to the forward stream at each of the 64 phases of the frame, with the
command word sampled at the same input sample, and count decisions k from
the first frame whose copy holds the new word, so the aligned command steps
at k = d. The figures hold for the filter that the bench loads, an amplitude
window of 0.9 to 1.1 and an absolute floor at 1% of the pulse amplitude A
(``ABS_FLOOR`` = 10^-4 A^2). The bench's filter has h[i] proportional to
sinc(0.45 (i - (T - 1)/2)) times the T-point Hamming window, scaled to a sum
of 32,768 (a DC gain of exactly 1) with the rounding remainder on tap T/2.

.. list-table:: abs(a) / A over the 64 phases at 12 taps, negative where aI < 0
   :header-rows: 1

   * - k
     - Rising edge
     - Falling edge
   * - 0
     - -0.001 to 0.004
     - 0.996 to 1.001
   * - 1
     - -0.036 to -0.001
     - 1.001 to 1.036
   * - 2
     - -0.020 to 0.525
     - 0.475 to 1.020
   * - 3
     - 0.525 to 1.028
     - -0.028 to 0.475
   * - 4
     - 0.999 to 1.036
     - -0.036 to 0.001
   * - 5
     - 0.996 to 0.999
     - 0.001 to 0.004

The CIC and the FIR delay the wave by 45 + 16 (T - 1) input samples, 221 at
12 taps (3.45 frames), so the edge is half-way at k = 2 or 3. We take
DELAY = 3, which puts the aligned step at the first decision that is past
half-way at every phase. The decision before it then reads up to 52.5% of
the pulse against a zero command, which is the false floor trip that a lead
of 0 gives, and the one before that reads 3.6%. On the falling edge the
decision before the step can read 47.5% against the full command, and the
step and the decision after it read up to 47.5% and 3.6% against a zero
command. A lead of 2 and a length of 2 cover both edges. An amplifier whose
latency is not a whole number of frames can move the edge up to one
decision later, which needs a length of 3.

.. list-table:: Lead and length over every phase and latency, DELAY = T/4
   :header-rows: 1

   * - Floor
     - 12 taps
     - 16 taps
     - 20 taps
     - 24 taps
   * - 10%
     - 1, 2
     - 1, 2
     - 1, 2
     - 1, 2
   * - 3%
     - 2, 3
     - 2, 3
     - 2, 3
     - 2, 3
   * - 1%
     - 2, 3
     - 3, 4
     - 3, 4
     - 3, 4
   * - 0.3%
     - 3, 4
     - 3, 4
     - 4, 5
     - 5, 6

For the 12 taps that the block is built with we recommend DELAY = 3 plus the
amplifier's latency in whole frames, ``BLANKING.lead`` = 2 and
``BLANKING.length`` = 3. Each edge is then blanked for 5 decisions (4 us),
well inside the limit of 16. At 16 to 24 taps DELAY becomes T/4, and a lead
of 3 with a length of 4 holds the 1% floor. A lower floor needs up to one
more decision on each side, the lead is cut to the delay, and other
coefficients, an amplitude window narrower than the overshoot (3.6% at 12
taps, 6% at 24) or an amplifier edge slower than a decision need the figures
again from the model.

Blanking delays the detection of a fault that starts inside a blanked span.
With the recommended settings a 180 degree phase fault that starts one frame
after a rising edge trips at most 6.8 us after its first sample at 12 taps,
8.4 us at 16, 9.2 us at 20 and 10.0 us at 24 taps. These are the worst cases
over the 64 phases of the edge in the frame, with the edge at phase 8k + c
on channel c as in the bench's pulses and no amplifier latency
(``model/latency_figures.py``). Only 12 taps stay inside the 8 us bound.
From 4 MAC units on, the blanking settings must therefore be chosen against
both the floor and the 8 us bound, and the bench's blanking run fails at 5
and 6 units with the settings above (runs record *FIR size sweep*).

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

Frame schedule
--------------

The front end follows one fixed schedule, decoded from ``frame_cycle`` and
``frame_index``. Cycle *t* is the cycle after edge 520 + *t*, so it holds
input sample *t* in ``adc_capture`` and has frame cycle *t* mod 64. The
frame timer counts from the end of reset and reaches frame cycle 0 in the
cycle after edge 520, so the captures, the comb and the clip windows run
their schedule on zeros before sample 0 and need no reset of their own.
E is short for E_fir(c, n) = 520 + 64n + 96 + 8c of the interface document.

Start-up
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Event
   * - 1, 2
     - still in reset; ``memory_init`` holds address 0 and ``busy``
   * - 2 to 513
     - ``memory_init`` gives address *a* (0 to 511) in the cycle after edge
       2 + *a*
   * - 4 to 515
     - the history macros take zeros on port 0, every word twice, because
       they see the low eight address bits
   * - 514
     - ``busy`` falls and ``done`` rises
   * - 520
     - ``run`` rises and sample 0 is registered; ``frame_index`` counts from
       here and holds 0 before
   * - 8 + 64k
     - ``heartbeat`` toggles, from the end of reset on

In the cycle after edge *e*, ``frame_cycle`` is (*e* + 56) mod 64.

CIC epoch
~~~~~~~~~

CIC output *m* of every stream is complete with input *t* = 32m + 31, and its
32-cycle epoch is handled as follows, with edges counted from 520 + 32m + 31.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Step
   * - +0
     - last input (Q) registered, already inverted where the mixer negates
   * - +1 to +3
     - integrator stages 1 to 3, low halves; each high half one edge later
   * - +4, +5
     - all sixteen captures take the low halves, then the high halves
   * - +5 + p
     - comb input takes position *p* (0 to 31), high half one edge later
   * - +4 + 4k
     - the captures shift one chain towards the comb (*k* = 1 to 7), high
       halves one edge later
   * - +10 + p
     - rounded comb output of position *p* registered
   * - +11 + p
     - write address and Q registered, for odd *p*, with I from one edge
       earlier
   * - +12 + p
     - the macro takes the write on port 0

Chains 0 to 7 shift east and chains 15 to 8 west, so the comb reads chain 7
and chain 8. Position 4k is I of stream 7 - k, 4k + 1 its Q, 4k + 2 I of
stream 8 + k and 4k + 3 its Q. Sample {I, Q} of output *m* goes to macro
(*m* mod 4), address 16s + ((*m* div 4) mod 16) for stream *s*. The write
edges of output *m* are then 520 + 32m + 43 + p for the Q position *p* of
each stream:

.. list-table::
   :header-rows: 1

   * - Stream
     - 7
     - 8
     - 6
     - 9
     - 5
     - 10
     - 4
     - 11
     - 3
     - 12
     - 2
     - 13
     - 1
     - 14
     - 0
     - 15
   * - 43 + p
     - 44
     - 46
     - 48
     - 50
     - 52
     - 54
     - 56
     - 58
     - 60
     - 62
     - 64
     - 66
     - 68
     - 70
     - 72
     - 74

All sixteen writes of one output go to one macro, on alternate cycles. At
three and four units port 0 of the history macros only writes. Writes start
at edge 522, with the zero outputs -2 and -1.

FIR slots
~~~~~~~~~

Channel *c* has one eight-cycle slot per output *n*, whose read addresses
are registered at edges E - 14 to E - 7. The slots of a frame run in the
order 6, 7, 0, 1, ..., 5, starting at frame cycle 2, so the slot of channel
*c* for output *n* starts in frame *n* + 1 at frame cycle 18 + 8c for
channels 0 to 5, and in frame *n* + 2 at frame cycle 8c - 46 for channels 6
and 7. Slot cycle *j* reads the forward stream 2c for even *j* and the
reflected stream 2c + 1 for odd *j*, in tap step q = j div 2.

In step *q* unit *u* takes tap i = 4u + (q + u) mod 4. Sample 2n - i lies in
macro (2n - q - u) mod 4, so the units of one cycle always read different
macros and every read port is read at most once a cycle. Unit *u* holds h[4u]
to h[4u + 3]. The tap that each macro gives, and to which unit, is:

.. list-table:: Reads for even *n* (unit, tap)
   :header-rows: 1

   * - Step
     - Macro 0
     - Macro 1
     - Macro 2
     - Macro 3
   * - 0
     - 0, h[0]
     - 3, h[15]
     - 2, h[10]
     - 1, h[5]
   * - 1
     - 3, h[12]
     - 2, h[11]
     - 1, h[6]
     - 0, h[1]
   * - 2
     - 2, h[8]
     - 1, h[7]
     - 0, h[2]
     - 3, h[13]
   * - 3
     - 1, h[4]
     - 0, h[3]
     - 3, h[14]
     - 2, h[9]

.. list-table:: Reads for odd *n* (unit, tap)
   :header-rows: 1

   * - Step
     - Macro 0
     - Macro 1
     - Macro 2
     - Macro 3
   * - 0
     - 2, h[10]
     - 1, h[5]
     - 0, h[0]
     - 3, h[15]
   * - 1
     - 1, h[6]
     - 0, h[1]
     - 3, h[12]
     - 2, h[11]
   * - 2
     - 0, h[2]
     - 3, h[13]
     - 2, h[8]
     - 1, h[7]
   * - 3
     - 3, h[14]
     - 2, h[9]
     - 1, h[4]
     - 0, h[3]

With three units the entries of unit 3 are idle and that macro is not
selected. Every read is registered as it leaves the macro, selected into the
unit's operand register, multiplied as two 16 x 8 partial products per
component, and added to one of the unit's two accumulators, which take turns
like the integrators. ``fir_sum`` adds the units, rounds and saturates the
forward pair one cycle before the reflected pair and holds it, so that both
are registered together at E.

A coefficient written by ``reg_wr`` in the cycle after edge *w* is used by
every output with E >= w + 14, that is every output whose slot starts in
that cycle or later. It waits in a staging register and enters its unit at
edge E - 12 of the first such slot. A read of the coefficient returns the
staged value at once. One write per eight cycles is enough, since the
register file gives one per ring access.

Five and six units add unit 4, which holds h[16] to h[19], and unit 5 with
h[20] to h[23]. Their taps fall in the macros that units 0 and 1 read in the same cycle, so they
read port 0, which the comb writes. The macros take the comb's writes on the
edges on which they take the reads of odd slot cycles, so port 0 of every
macro is free in the even slot cycles. In the even cycle of step *q*, unit
*u* of 4 and 5 reads both its taps of the step: the forward tap
4u + (q + u) mod 4 from macro (2n - q - u) mod 4, and the reflected tap
4u + (q + u + 2) mod 4 from the macro two places on. With v = (2n - q - k)
mod 4, the unit that port 1 of macro *k* serves, the ports of an even cycle
are used as follows:

.. list-table:: History reads in the even cycle of step *q* at six units
   :header-rows: 1

   * - v
     - Port 1
     - Port 0
   * - 0
     - unit 0, forward
     - unit 4, forward, h[16 + q]
   * - 1
     - unit 1, forward
     - unit 5, forward, h[20 + (q + 1) mod 4]
   * - 2
     - unit 2, forward
     - unit 4, reflected, h[16 + (q + 2) mod 4]
   * - 3
     - unit 3, forward
     - unit 5, reflected, h[20 + (q + 3) mod 4]

In the odd cycles port 1 serves units 0 to 3 on the reflected stream as
before, and port 0 only writes. At six units port 0 of every macro is thus
busy in every cycle, and at five units unit 5's two reads are left out.

Port 0 read data are registered at the macro pins like those of port 1. Each
unit of 4 and 5 takes its forward word from there and keeps the reflected
word for one cycle, so the reflected word reaches the multiplier in the odd
cycle with the coefficient two places on, and both streams keep their usual
accumulators. Each macro then has its own port 0 address register, which
takes the comb's write row or its read address. No cycle reads and writes
one address, because port 1 keeps its schedule and port 0 never reads in a
write cycle. The outputs are complete at the same edge E at every size.

Events of one output
~~~~~~~~~~~~~~~~~~~~

For output *n* of channel *c*, with p_I and p_Q the positions of a stream's
I and Q in the comb order:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - last input, t = 64n + 31
     - E - 65 - 8c
   * - clip window of the output closes
     - E - 64 - 8c
   * - integrator stage 3, low halves
     - E - 62 - 8c
   * - captures, low and high halves
     - E - 61 - 8c, E - 60 - 8c
   * - comb input, low half of I
     - E - 60 - 8c + p_I
   * - macro takes the write of sample 2n
     - E - 53 - 8c + p_Q
   * - read addresses of the slot, slot cycle *j*
     - E - 14 + j
   * - macro takes the read address
     - E - 13 + j
   * - coefficient update for the slot
     - E - 12
   * - read data, operands, partial products, accumulators
     - E - 12 + j to E - 9 + j
   * - sums of the forward and reflected streams
     - E - 2, E - 1
   * - outputs, ``fir_sat`` and ``fir_clip`` registered
     - E

The last write that a slot needs comes at least eleven edges before its
first read (channel 0, stream 0, at E - 24). The clip flag of channel 0 is
taken from the window that closes at E - 64, and that of the other channels
from the window before the one most recently closed.

Unit tests
~~~~~~~~~~

``make -C tests/unit/front`` lints the front end at 3 to 6 units and runs
it, with ``frame_timer``, ``memory_init`` and the models of the history
macros, against a golden model of the arithmetic above that is written in
Python from this document:

* The sixteen streams carry tones, noise and rail codes, some of them on
  the first and last input of a clip window, and the ADC bus is unknown
  until shortly before sample 0.
* Coefficient writes come at least eight cycles apart at every phase of the
  slots, with reads, writes above the tap count and bursts that saturate the
  outputs.
* Every output value, ``fir_sat`` and ``fir_clip`` is checked at E and
  nowhere else, with the coefficients that the rule above gives, as are the
  read-back, every history write against the table of write edges, the
  start-up edges and the heartbeat.
* No cycle may read and write one address, and no output of the front end,
  the timer or ``memory_init`` may be unknown from the first edge in reset.
* A second reset of the minimum length in mid-traffic must give the same
  outputs again. One run is in two states from random register values.

Writes closer than eight cycles are not tested.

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
read from their macros before they are needed and held in registers at the
macro pins, so no macro read lies on the trip path.

From an ADC sample to the trip pin, the CIC group delay is about 0.56 us, the
FIR group delay (T - 1) x 0.2 us (3.0 us at 16 taps), and the decimation and
frame waits add up to about 1.2 us. The testbench measures the latency with a
step of the forward signal to 1.25 times its amplitude against an upper
window edge of 1.1, applied at every phase within the frame, and reports the
worst case as ``trip_adc_ns`` (5,138 ns at 12 taps, 7,550 ns at 24), with
``trip_fir_cycles`` counted from E_fir.

The pin rises 79 + 8c cycles after the last input sample of the first
violating FIR output of channel c. A step nearer the window edge is seen
later, because its filtered amplitude leaves the window later in the step
response of the CIC and the FIR, up to the decision at which that response
first reaches its settled value. The table holds for the bench's filter
(*Blanking settings*), a window of 0.9 to 1.1 written as ``AMP_LO`` =
13,271 and ``AMP_HI`` = 19,824 (0.81 and 1.21 x 16,384 rounded down),
matched commands (I 16,000, Q 0) and every channel armed and clear. Each
figure is the worst case over the 64 phases of the step in the frame and the
eight channels, from the first ADC sample of the step to the pin.

For a step that only just leaves the window, the worst case follows from
the unrounded step response in the limit of a step that ends just outside
the window's edge. It is the same at every carrier phase and from every
amplitude before the step that was tried (0.9 to 1.1 of the command, in
steps of 0.005). The model's rounded arithmetic reaches this figure and
gives none later, with the carrier at phase 0 (ADC samples A, 0, -A, 0) and
steps from every amplitude from 900 to 1,099 to the nearest codes outside
the window (1,100 and 899). The last column steps from 1,000 to 1% past the
edge (1,111 or 891) at carrier phase 0. ``python3 model/latency_figures.py``
prints both.

.. list-table::
   :header-rows: 1

   * - Taps
     - Step that only just leaves the window (ns)
     - Step 1% past the edge (ns)
   * - 12
     - 5,937.5
     - 5,737.5
   * - 16
     - 6,687.5
     - 6,512.5
   * - 20
     - 7,487.5
     - 7,312.5
   * - 24
     - 8,287.5
     - 8,112.5

At 24 taps both steps miss the 8 us bound. Other coefficients move these
figures, since such a step waits for the filter's step response to reach
its settled value.

Trip path schedule
------------------

The trip path takes one decision in each 8-cycle slot, channel after channel,
and every register of the pipeline is loaded at a fixed edge after
E = E_fir(c, n). A register loaded at E + k holds its value until the next
channel's decision loads it at E + k + 8, so a value that is needed more than
eight edges later is copied once on the way. The tables count edges from E.
``fir_valid``, the FIR outputs and the delayed command are present in the
cycle after E.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered at this edge
   * - E + 1
     - f, r, w and abs(wI), abs(wQ); the lead word u and e; the channel's
       settings (windows, floors, limits, blanking step and length);
       ``fir_sat``, ``fir_clip`` and the flag of a ``DELAY`` or ``BLANKING``
       write
   * - E + 2
     - first stage of m00 f and of abs(wI)^2; the step of u; 12,500 + k;
       partial forward history sums; 25 LIM_*_10US; R before this sample
   * - E + 3
     - m00 f + 2^13; first stage of m01 r and of abs(wQ)^2; wI^2; the
       channel's blanking counters (remain from e + L) and previous lead
       word; forward history sums (S10 and F without this sample);
       partial reflected history sums
   * - E + 4
     - row sum of a; first stage of m10 f and of (12,500 + k) LIM_REF_10MS;
       abs(w)^2; reflected history sums (S10 and F without this sample)
   * - E + 5
     - a, rounded and saturated; m10 f + 2^13; first stage of m11 r and of
       AMP_LO abs(w)^2; (12,500 + k) LIM_REF_10MS; command below the floor;
       copies of the blanking and filter flags
   * - E + 6
     - row sum of b; first stage of conj(w) a and of AMP_HI abs(w)^2;
       AMP_LO abs(w)^2
   * - E + 7
     - b, rounded and saturated; Re and Im; first stage of abs(a)^2 and of
       (12,500 + k) LIM_FWD_10MS; AMP_HI abs(w)^2
   * - E + 8
     - abs(a)^2, so Pf; first stage of abs(b)^2 and of PHASE_TAN Re;
       (12,500 + k) LIM_FWD_10MS; command range in halves
   * - E + 9
     - abs(b)^2, so Pr; PHASE_TAN Re; amplitude window in halves; absolute
       floor; S10, F and both limits of Pf; end of sub-block
   * - E + 10
     - phase window, low halves; S10, F and both limits of Pr
   * - E + 11
     - phase window, high halves
   * - E + 12
     - the twelve causes of the decision, blanking applied
   * - E + 13
     - trip latch, ``CAUSE``, ``FIRST_TRIP``; the channel's histories, its
       running sub-block sum, its live status and ``SAMPLES``; the
       sub-block store when k = 1250
   * - E + 14
     - trip pins

The 48-bit compares of the amplitude window and the command range are split
at bit 24 into a high-half compare, a high-half equality and a low-half
compare, which the cause logic combines. The phase window takes the signs of
PHASE_TAN Re - 16384 Im and PHASE_TAN Re + 16384 Im, 50 bits each, as the
borrow and carry of the low 25 bits at E + 10 and the high 25 bits at
E + 11. The command step and the limits of the power windows are tested on
the sign of one sum each, for example H + 2 Pf - 25 LIM_FWD_10US - 1 >= 0,
so that no compare follows an adder. The window sums are formed anew from
the history words at every decision, and no running total is kept, so an
upset in a history word leaves the window with that word. One set of adders
forms them for both powers. At E + 2 it adds the forward terms into two
partial sums for each window (the six newest words and the older six; R and
the five newest sub-blocks, and the other five), and at E + 3 it adds the
partial sums, while the reflected terms take the same adders one edge later.
The read selects the power for the ring's words, and the channel and the
power for R and the sub-block store. The reflected sums are ready at E + 4,
six edges before E + 10 uses them.

Shared multipliers
~~~~~~~~~~~~~~~~~~

One complex multiplier and one wide multiplier serve the whole trip path, and
every operand of their first stages comes from a register. Each is two
stages: the first forms the products split on the bytes of one factor, and
the second adds the two halves and, where the table says so, one more term.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - First stage in the cycle after
     - Complex multiplier (16 x 16, complex)
     - Wide multiplier (16 unsigned x 33 signed)
   * - E + 1
     - m00 f, then + 2^13
     - abs(wI)^2
   * - E + 2
     - m01 r, then + m00 f
     - abs(wQ)^2, then + wI^2
   * - E + 3
     - m10 f, then + 2^13
     - (12,500 + k) LIM_REF_10MS
   * - E + 4
     - m11 r, then + m10 f
     - AMP_LO abs(w)^2
   * - E + 5
     - conj(w) a
     - AMP_HI abs(w)^2
   * - E + 6
     - conj(a) a
     - (12,500 + k) LIM_FWD_10MS
   * - E + 7
     - conj(b) b
     - PHASE_TAN Re

The cycle after E + 8 is the next channel's E. The schedule needs consecutive
decisions at least eight cycles apart, which the frame schedule gives.

Coefficient prefetch
~~~~~~~~~~~~~~~~~~~~

Port 1 of ``u_deembed_coeff`` reads word j of the channel's active set at
edge E + j (j = 0 to 3, address 32 set + 4c + j). The word sits in the
coefficient register from E + j + 1, in time for the multiplier's first stage
in the cycle after that edge, so the read adds nothing to the trip path. The
address is registered at E - 1 + j from the schedule of ``frame_cycle``. The
set is taken from ``ACTIVE_SET`` with word 0 and held for words 1 to 3, so a
decision never mixes two sets, and a change of ``ACTIVE_SET`` that executes
by edge E - 2 applies to decision n.

Port 0 carries the initialisation and the ring. While ``init_busy`` is high it
writes the identity to the word at the low eight bits of ``init_addr``. A
ring write of ``DEEMBED`` is registered at once and goes to the macro in the
first cycle in which port 1 does not read, at most four cycles later. A ring
read goes to port 0 at once, and the word is in ``reg_rdata`` in the third
cycle after ``reg_rd``.

Snapshot
~~~~~~~~

Each channel keeps a live status (a, b, S10 and F of both powers, k and
``SAMPLES``) that is loaded at E + 13 of each of its decisions. A read of
``SAMPLES`` returns the count and, at the same edge, copies the live status
into the channel's snapshot registers. Both sides load at single edges, so
the snapshot always belongs to the decision that the count includes. Snapshot
and live status take about 2,700 flops of the 14,500 in the trip path.

Rotating histories
~~~~~~~~~~~~~~~~~~

The history words of the eight channels sit in a ring of eight places, which
moves one place at every commit (E + 13). The running sub-block sums R, the
sub-block store, the span and the limits stay with their channel. Decisions
and commits take the channels in turn, one every eight cycles, so when
channel c is read at E + 2 and E + 3 the last commit was that of channel
c - 2, at E - 3, and the next is that of channel c - 1, at E + 5. Channel c
is then at place 6. At its own commit it moves from place 7 to place 0, with
its new sample shifted in. The words therefore need no multiplexer over the
channels. Place 7 keeps only the eleven words that the commit shifts on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ring
   * - E - 3
     - channel c - 2 commits: c at place 6, c - 1 at place 7
   * - E + 2, E + 3
     - channel c is read at place 6 (forward words, then reflected)
   * - E + 5
     - channel c - 1 commits: c moves to place 7
   * - E + 13
     - channel c commits: place 7 moves to place 0 with Pf and Pr

After a clear every place is zero, so the first reads of channels 0 and 1
find empty windows wherever they stand, and from the first commit of
channel 0 on the order above holds. While the memories initialise the ring
moves at every edge, and the powers that it shifts in are zero, so twelve
turns (96 edges) empty it.

Nothing records which channel a place holds. A move that is lost or added,
for example by an upset of the commit strobe, leaves every channel on the
place of a neighbour from then on. Its words are the neighbour's until its
own twelve newest samples have replaced them, so the 10 us windows of the
following decisions are wrong for at most twelve decisions, as for an upset
in the words. Because R stays with its channel, the 10 ms window is not
touched.

The ring's 3,040 flops are clocked at every commit, 10 MHz, where each
channel's histories were clocked at its own commits, 1.25 MHz, so they take
about eight times the clock and data activity. They hang on one clock gate
instead of eight. The sign-off power at the workload includes them.

Storage without reset
~~~~~~~~~~~~~~~~~~~~~

The power windows and the channel status hold most of the trip path's
flops, and none of them can be seen at a port before edge 520: the register
file starts no access until ``run`` rises there, and the first decision
reads the windows at E_fir(0, 0) + 2 = 618. These registers therefore have
no reset. They are loaded with their reset values while the memories
initialise instead, that is while ``init_busy`` is high and ``run`` is low,
from the assertion of ``rst_adc_n`` to edge 514:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Registers
     - Flops
     - Loaded while ``init_busy`` is high and ``run`` is low
   * - history ring of both powers
     - 3,040
     - the ring moves at every edge and place 0 takes zero powers, so 96
       edges clear it
   * - sub-block store
     - 4,160
     - a zero shifted in at every edge, so 10 edges clear it
   * - running sub-block sums R
     - 416
     - zero
   * - span k
     - 88
     - zero
   * - the four limits
     - 512
     - FFFF from the write data
   * - ``SAMPLES``
     - 256
     - zero
   * - live status
     - 1,296
     - zero
   * - snapshot
     - 1,384
     - a copy of the live status and span, zero from the second edge on

The clear opens the ring's gate, the commit gates of ``trip_sequencer`` and
the sub-block, limit and snapshot gates of every channel. These gates load
nothing but the registers of this table, so no other register is clocked by
the clear.
The new power words, the running sums and the decision's results that feed
the history, the sub-block store, R and the live status are registers that
reset and that only a decision loads. The FIR gives no output while ``run``
is low, so no decision is made during the initialisation and these inputs
stay zero. Only the span, the count and the limits' write data are computed
from the storage itself, so these three buses are masked by the clear. The
unit test ``storage`` checks every register of the table at edge 515 from a
random start, so a change that let a decision run earlier would be caught.

``init_busy`` is set by the reset and ``run`` is cleared by it, so the clear
starts at the first edge inside the reset. After a reset of the minimum
length and its two release edges, the 512 edges of initialisation leave every
register of the table at the value that its reset gave before, from any
start state. In operation ``run`` is high, so one upset in ``init_busy``
clears nothing: it would take a second upset, in ``run``, in the same cycle.
The register bus and the pipeline registers of the decision still reset.

The window sums are still formed anew from the stored words at every
decision, so an upset word leaves the window with the word, as before. The
flops are scan flops without reset (``sdfxtp``), so scan and the clock gates
keep their structure.

Derived savings, from the cell areas of the kit's typical Liberty:

* 10,640 flops from ``sdfrtp_1`` (31.28 um2) to ``sdfxtp_1`` (26.28 um2)
  save 53,200 um2, and the 512 limit flops from ``sdfstp_1`` (33.78 um2)
  save 3,800 um2.
* The reset net loses 11,152 of its 16,975 flop pins. The layout of
  release 1.2 had 934 buffers (8,900 um2) on the reset pins of these two
  units, which mostly go as well.
* One set of history adders for both powers saves one of two adder trees
  of about 30 adds each, and 93 flops.
* The ring needs no read multiplexer for the 384 history bits of each
  channel, which took about 46 um2 for each bit read, and drops 32 flops at
  place 7.
* The masks and the wider gate enables add about 60 cells of 5 um2.

Synthesis gives 84,500 um2 less (2,921,057 to 2,836,522 um2 with the macros,
before scan): 58,000 from the storage without reset, 10,600 from the shared
adders and 15,900 from the ring. The candidates that we measured and did not
take are in *Area recovery in the power monitor* under ``runs/``.

Interlock
~~~~~~~~~

* The latch of channel c is set when the channel is disarmed, and at E + 13
  of a decision with any cause while ARM[c] is 1. An accepted clear resets
  it.
* A clear is judged in the cycle before the edge at which the write
  executes. A decision of the channel that commits at the same edge counts
  as its most recent one, so a clean one there lets the clear through and a
  violating one refuses it.
* ``FIRST_TRIP`` records the first decision with a cause of a channel that
  is armed at its commit and whose latch is clear before it, so a violation
  on a latch already set is not recorded. A record and a clear at the same
  edge leave the record.
* The hold-off ends at the first edge at which ``run`` is high and
  ``frame_index`` is at least ``HOLDOFF``, and it does not start again before
  the next reset. Until then ``HOLDOFF_LEFT`` reads ``HOLDOFF`` minus the
  ``frame_index`` of the cycle before.
* ``wd_fault`` asserts the set of every latch behind the pins and of the
  pins at once through a ``reset_sync`` instance, whose output rises on the
  second ``clk_adc`` edge after ``wd_fault`` falls. In test mode the
  synchroniser passes the watchdog's output, which is 0 there, so scan
  controls every set.
* The set can assert inside the setup window of any edge, so no register
  that it does not set reads it or the latches behind the pins. The rest of
  the unit sees the set through a ``sync_bit`` (``set_seen``), from the
  second or third edge after it asserts until two edges after its release,
  and reads a copy of the latches (``latch_state``, with every bit taken as
  set while ``set_seen`` is high) and of the global pin. ``FIRST_TRIP``,
  the clears, ``STATUS.refused`` and every ``STATUS`` field are taken from
  these, so each takes the set as it stood at one edge. Both copies of the
  latches take the same next value, and they are equal again from the
  release on.
* The pins are set by ``rst_n`` as well, so a reset raises every trip output
  without a clock.

Settings and decisions
~~~~~~~~~~~~~~~~~~~~~~

A decision takes the channel's settings as they stand after edge E, so a
write that executes at E or earlier applies to decision n and a later one to
decision n + 1. ``DELAY`` and ``BLANKING.lead`` are the exception, since the
command delay takes them at the decision's fetch. The arm bit that counts for a decision is the one that stands
before edge E + 13. ``SAMPLES`` counts a decision at E + 13, and
``MAX_INTERVAL`` measures the spacing of ``fir_valid`` cycles of one channel.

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

Clock tree
~~~~~~~~~~

``clk_adc`` reaches 23,743 sinks: about 6,300 registers straight from the
clock, about 17,400 behind 196 clock gates, and 18 SRAM clock pins. The pin
sits in the middle of the north edge, so the far corners of the datapath
band lie about 2,900 um (Manhattan) from it. The specification allows
3.5 ns of insertion delay and 0.6 ns of skew at the slow corner with the
grade's derates, puts every clock net above the leaves on met4 and met5 at
double width, and sign-off holds register clock pins to 150 ps at the
typical corner.

Stage figures
^^^^^^^^^^^^^

The figures below are the slow corner's Liberty values with the late derate
of 1.113 (5% OCV and 6% aging), with the edges carried from stage to stage.
Sign-off's extraction gives the tree's double-width wires 0.20 fF/um on met4
and 0.22 fF/um on met5 over the logic, pins included, against 0.15 fF/um in
the platform's figures, because a wide wire couples to the signal wires
below it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (pF)
     - Delay (ns)
     - Edge (ns)
   * - ``clkbuf_16``, light net
     - 0.04
     - 0.36
     - 0.10
   * - ``clkbuf_16``, 0.13 pF net
     - 0.13
     - 0.47
     - 0.22
   * - ``clkinv_16``, 1,000 um of trunk
     - 0.25
     - 0.36
     - 0.26
   * - ``sdlclkp_4`` leaf, 8 to 16 registers
     - 0.040
     - 0.50 to 0.57
     - 0.24

* A ``clkinv_16`` keeps its edge under 0.3 ns up to about 0.28 pF, so one
  inverting stage carries the clock about 1,000 um of double-width wire,
  against 700 um for a ``clkbuf_16``, whose input is five times lighter
  but whose output is slower.
* A leaf must keep its load under about 0.045 pF, or the edge at the
  typical corner passes 150 ps. Gated registers lie spread among other
  logic, so a leaf gate clocks 8 to 16 registers, and the tree has about
  4,500 leaves.
* From the pin to the far half of the datapath band the clock needs four
  stages (root, band driver, repeater, half band), all inverting. From the
  half bands to 4,500 leaves with nets of at most 0.10 pF it needs three
  ``clkbuf_16`` stages (branch, row, tap), then the leaf.

So the tree has eight cells from the pin to every register: four inverters
of about 0.35 ns, three buffers of about 0.45 ns and the leaf of about
0.55 ns, or about 3.3 ns, under the specification's 3.5 ns. With
``clkbuf_16`` in the four trunk stages it would be about 4.0 ns.

Structure
^^^^^^^^^

``flow/clock_tree.tcl`` builds the whole tree after placement, by query,
and the tree builder keeps it (``-keep_tree``):

* Leaves: each clock gate is copied until every copy clocks at most 20
  registers, and the registers go to the copies by place. Registers
  straight on the clock get ``clkbuf_4`` leaves by the same rule. A leaf
  whose net exceeds 0.040 pF on the legal places is split again. Each SRAM
  clock pin gets a ``clkdlybuf4s15_2`` of its own beside the pin, on the tap
  that feeds the leaves of the registers capturing its read data, since a
  light ``clkbuf_4`` would clock the macro 0.2 ns ahead of them.
* Above the leaves, in each band, the leaves are split into groups of equal
  load: two halves, then three (datapath) or two (integrator) branches, four
  (datapath) or three (integrator) rows, and five (datapath) or four
  (integrator) taps. Each cell sits at the centre of what it drives.
* The root sits under the pin, and a band driver for each band sits on the
  spine. Each wire from a band driver to a half band gets one repeater
  half way.
* A net above the leaves whose estimated load passes 0.10 pF (0.24 pF for
  an inverter) gets a second driver on the same input, and the two share
  its loads by place, so no register changes its number of stages.
* The integrator band is next to the pin and would be early: ``clkbuf_8``
  cells ahead of its band driver bring its middle arrival 0.25 ns past the
  datapath band's in the estimate, which is what the extracted wires of the
  datapath band add. The cells stand 25 um apart, so that no net between
  them is only a pin's reach long.
* A leaf whose estimated edge lies more than 0.12 ns from the middle moves
  to a tap within 200 um (400 um for 0.24 ns) whose edge brings it nearest
  the middle, at most four leaves to a tap. A tap left with no leaf is
  removed, and so is a driver above it left with nothing to drive. A
  ``clkbuf_4`` leaf more than 0.25 ns early becomes a ``clkdlybuf4s15_2``
  if its net is under 0.018 pF. Early gates are left to the clock ECO.
* Every net above the leaves gets the non-default rule of double width at
  the layers' own spacing, and the router holds it to met4 and met5 by
  name. With double spacing as well, the router narrowed more of the wires
  in the datapath corridor.

Clock ECO after routing
^^^^^^^^^^^^^^^^^^^^^^^

The placement estimate prices the tap nets that the leaf moves lengthen
well under sign-off's extraction: on one built tree the tap nets ranged
from 0.013 to 0.238 pF as extracted, and the tap stage from 0.26 to 0.60 ns,
while the estimate had held every net near 0.10 pF. The spread that is left
after routing is taken out on the routed layout, where sign-off's figures
can be had exactly.

``flow/clock_eco.tcl`` runs after detailed routing, in rounds. Each round
writes the layout as DEF, and ``flow/clock_measure.tcl`` has OpenROAD
extract and time it as sign-off does (the kit's rules at the slow and fast
corners, the kit's cut resistances, the functional constraints with the
grade's derates). On the same layout this gives sign-off's clock arrivals
to 0.1 ps and its worst hold slack exactly. The measurement picks a window 0.55 ns wide whose top is at most
3.45 ns, which leaves 0.05 ns under each of the specification's limits. A
leaf with a sink outside the window moves to the tap of a leaf within
80 um (200 um if no tap that near takes it) whose input arrival brings it
0.08 ns inside the window. The
prediction adds 0.05 ns for the branch that the receiving tap gains, and a
tap takes a leaf only if its own latest sink stays in the window with that
added. A tap takes at most one leaf in a round and gives at most three, and
an SRAM clock pin's window is narrowed to 0.28 ns from every register that
captures its read data, with a reach of 250 um, since its leaf stands
beside the macro. The capture registers are found as the clock check finds
them, the first registers on each path from the read data through at most
eight gates, and their own leaves are held within 0.28 ns of the clock pin
in turn. The command delay's read data reach 128 registers through the
prefetch multiplexers, and on the first layout of release 1.3 they spread
from 2.911 to 3.401 ns. That left a window of 0.07 ns for the clock pins of
``u_command_delay_0`` to ``_3``. The ECO then followed the read data
through four gates only, found fewer registers and counted every pin inside
its window, so ``u_command_delay_2`` clk0 stayed 0.391 ns ahead of its last
capture register. A leaf that comes later takes hold slack from the paths
that its registers capture, and one that comes earlier from those they
launch. The shift at the fast corner is taken as half that at the slow
one. The other leaves of both taps must keep 0.02 ns of hold slack on the
side that loses (for the bias of 0.05 ns, or half of it on the giving
tap), and the moving leaf may fall to -0.12 ns. The giving tap's check
leaves out its other leaves outside the window, which move as well: two
early leaves of one tap had held each other in place. Once the moves are over,
every end with under 0.04 ns of hold slack at the fast corner gets a
``dlygate4sd1_1`` ahead of its pin, which adds about 0.16 ns there, if the
end has at least 1 ns of setup slack, and the layout is measured once
more. The threshold leaves 0.03 ns over the 0.01 ns that the trunk ECO
keeps, since the clock net reroute and the widening move the clock: on the
release 1.3 netlist one scan hop of the live status went from above
0.02 ns to 0.0047 ns through them. Moves without any hold check left two ends 0.017 ns short on one
layout. The changed tap nets are routed again, and a tap
left without a leaf is removed, with any driver above it left with nothing
to drive. Eight rounds are allowed; the flow log gives each round's spread,
moves, worst setup and hold, and the delay cells.

On the released layout (a fresh clone of ``e632063``) the ECO started from
194 leaves outside the window, 2.847 to 3.565 ns, took six rounds of moves and ten
delay cells, and left the ``clk_adc`` registers between 2.916 and 3.442 ns
(skew 0.527 ns), with every SRAM clock pin within 0.3 ns of its capture
registers. Rounds can undo part of the last: the fourth measurement read 4
leaves outside and the fifth 126, after a round that had removed an empty
tap with the row and branch drivers above it and so routed a half band's
net again. The run record *Sign-off after the clock ECO* gives the sign-off
figures.

``clk_ring`` gets the same leaves, a root at its pin, one driver and three
taps.

Pin access allowance
^^^^^^^^^^^^^^^^^^^^

The trunk report holds every wire of a net above the leaves on met4 and
met5 at the rule's width (0.6 um on met4, 3.2 um on met5), except the wire
that a via stack from met4 into a clock cell's pin needs. That wire runs
below met4, or at the layer's own width, and each piece of it may be at most
as long as the stack's geometry requires on the kit's rules:

* The pins that these nets reach (``clkbuf_4``, ``clkbuf_8``,
  ``clkbuf_16``, ``clkinv_16``, ``clkdlybuf4s15_2``, ``clkdlybuf4s25_2``,
  ``sdlclkp_4`` and one ``buf_1``) are on li1, some with met1 as well,
  under the mcon, via, via2 and via3 of the stack. The stack may stand
  anywhere on the pin, so it needs no wire on the way up.
* The via3 must carry a double-width met4 wire. Where a grid strap (1.6 um
  of met4) covers the pin, the via3 has to stand off the strap's centre line
  by half the strap (0.8 um), the met4 spacing (0.3 um) and half the rule's
  width (0.3 um), which is 1.4 um, and then on the next met4 track, at most
  one pitch (0.92 um) further. That step is taken on met3 (or met1) between
  the via2 and the via3.
* The piece that makes the step carries an end extension of half its width
  at each end (0.15 um on met3), 0.3 um in all.

So a piece of pin access is at most 1.4 + 0.92 + 0.3 = 2.62 um long
(``scripts/trunk_rule.tcl``), and the report fails a net with a longer piece
below met4, or a longer piece on met4 or met5 below the rule's width. The
earlier 10 um was a round figure without this derivation. On the release
1.0 layout it let through 424 narrow pieces on met4 and met5 and 74 pieces
below met4 between 2.62 and 10 um that no via stack needs (run record
*Trunk ECO on the release 1.0 layout*).

Room for the clock
^^^^^^^^^^^^^^^^^^

After the trunk ECO, most of the narrow pieces that were left lay beside
another clock net above the leaves on met5, and most of the pieces below
met4 were met3 runs under met4 wires. We therefore planned the room that
the clock needs on met4 and met5 before changing the flow, from the release
1.0 layout (``scripts/trunk_room.tcl``, ``make trunk-room``).

The grid's met5 straps are 3.2 um wide at a pitch of 54.4 um, and met5's own
tracks are 3.4 um apart, with a width and spacing of 1.6 um. A double-width
wire (3.2 um) needs 4.8 um between its centre and that of another such wire,
and 4.8 um from a strap's centre. So at 3.4 um only every other track can
carry a wide wire beside another, and the router, which lays wires on the
tracks, put wide wires on neighbouring tracks and narrowed one of them.

The table counts the met5 tracks that a double-width wire can take across
each band, clear of the straps (the fewest over the band's length), and the
clock's demand: the largest and the mean number of clock wires above the
leaves that a cut across the band meets on the release layout, with their
met5 length.

.. list-table:: met5, release 1.0 layout
   :header-rows: 1

   * - Band
     - Height (um)
     - Tracks at 3.4 um
     - Tracks at 5.44 um
     - Demand, largest
     - Demand, mean
     - Clock met5 (um)
   * - integrator band
     - 421.6
     - 78
     - 62
     - 29
     - 7.8
     - 24,616
   * - upper macro row
     - 416.0
     - 78
     - 61
     - 12
     - 0.7
     - 2,206
   * - datapath band
     - 788.9
     - 148
     - 117
     - 59
     - 28.3
     - 90,519
   * - lower macro row
     - 473.3
     - 90
     - 71
     - 3
     - 0.1
     - 430

Of the tracks at 3.4 um only about half can hold wide wires side by side,
74 in the datapath band, where the clock needs up to 59. At 5.44 um every
track can, and the datapath band keeps 117, twice its largest demand.

met4 is shared with the signals. Across the datapath band about 3,095 met4
tracks are clear of the straps for a double-width wire, and the clock's
wires meet a horizontal cut at most 227 times (mean 127), so the clock takes
under 8% of met4. Its met4 pieces were narrowed at pins and beside single
signal wires, which is a local matter of pin access and not of capacity.

We chose these measures:

* met5 gets horizontal tracks at 5.44 um, a tenth of the strap pitch, laid
  by query with one track on each strap's centre line
  (``flow/trunk_tracks.tcl``, before global routing). It is the smallest
  pitch of at least 4.8 um that divides the strap pitch, so every track but
  the one under the strap keeps its spacing to the straps, and no two clock
  wires can lie 3.4 um apart. This is meant to remove the pieces beside a
  clock net on the next track and most of those beside a strap, and to
  leave the router less reason to narrow wires at all.
* met5 keeps 2 um off the die's edges, after a trial in which a clock net
  from a west pin climbed to met5 0.35 um from the edge.
* The widening stage after the clock ECO keeps the narrow wire's end
  extension (half the layer's width) at each end of a widened segment, so
  that a wider end no longer reaches a line end on the same track. This is
  meant for the pieces at line ends and part of the notches. The trunk
  report then takes a segment's width across its run, so that a short wide
  piece with the shorter extensions reads as wide.
* The clock nets' antenna violations are mended with diodes
  (``flow/clock_antennas.tcl``). A leaf's met4 island with two via4 cuts
  over one ``clkbuf_4`` input (0.213 um2 of gate) has a via4 ratio of 6.01
  against the kit's 6, and the router's own cure of such a violation routed
  the whole net again on met1 to met3: on the first layout with the new
  tracks, 13 nets above the leaves lay almost wholly below met4 for this
  reason. The main route now leaves antennas alone. The router's diode
  repair then mends most of them, each input still over the ratio on a net
  above the leaves gets a diode beside its cell, and the router's cure runs
  last for the signal nets. The clock ECO repeats the step after each of its
  routes. Since release 1.3 the diodes that the global route's repair and
  the router's diode repair put on signal nets are removed again at once.
  The router's last cure can still add cells: on the layout of release 1.3
  it left 39 diodes on 26 signal nets (68 on 61 before). With its option
  for metal bridges alone it left none, but that layout's clock ECO missed
  an SRAM read port, so the option is not used yet.
* The clock walk that the trunk report, the layer settings and the widening
  share treats an antenna diode as no end. Before, a net above the leaves
  that the router had given a diode counted as a leaf net, and neither the
  report nor the per-net layers covered it (133 nets on the release 1.0
  layout).

Routing the clock nets first, with the router's own option for nets that
are routed first and give way last, was tried by detailed routing alone on
the release 1.0 database with the new tracks: with timing it gave the same
wires, and without timing the failing nets rose from 30 to 81. We
left the clock cells where the tree script places them, since only 7 of the
pieces left by the trunk ECO lay beside a strap.

Clock net reroute
^^^^^^^^^^^^^^^^^

The main route lays every net at once, and the clock nets above the leaves
take their way into a pin through whatever the gcell of the pin still
offers on met1 to met3. On the release 1.1 layout that left 8 nets with a
met3 piece of 2.8 to 8.8 um: an input or output under a met4 strap whose
access point the router took under it, a branch that crossed under a strap
or another clock net's met4 to reach a pin on the far side, and bridges
between two met4 branches of one net under a met5 strap. Two more nets
had met5 jogs between centre lines 4.76 um apart, which no widening can
bring to the rule's width without a notch, and one net lay on met1 to met3
after the router's antenna cure (run record *The last eleven clock nets*).

A stage on the flow's routed layout (``eco/trunk_reroute.tcl``, part of
``make eco`` and ``make signoff``) therefore finds each clock net above the
leaves that has a piece below met4 longer than the pin access allowance,
or a narrow met4 or met5 piece that would lie closer than the spacing to
its own net at the rule's width, and routes it again with every other net
held, the clock nets first. The other narrow pieces count at the rule's
width too, and so does a narrow piece that would come within the spacing
of another clock net above the leaves (its wires and its via pads), a grid
strap or a macro's pin or obstruction, since the widening moves none of
these out of its way. A notch against one of the net's own via pads is
left to the widening, which fills notches within a net.
The router moves some held wires to make way,
and the clock nets among them can show faults of their own, so the stage
repeats this for up to eight rounds. A net that keeps a piece below met4
from one round to the next is hemmed in at a pin, and from the second round
the nets with wires within 2 um of that piece are routed again with it.
Where the pin lies within 1.5 um of a met4 strap, its cell first moves to
the nearest free span off the strap. On the first layout at a density of
0.6 a clock leaf stood between the two straps of an SRAM grid in the
channel below the upper macro row, 1.16 um apart, and its input's piece on
met3 came to 3.29 um in every round.

A clock input that the new wires leave over an antenna ratio gets a diode
under the met4 that its via stack reaches, since the router joins a new
diode to the net's nearest metal and a diode beside the cell was joined to
the met5 wire over it. Where every site under that met4 is taken, a small
logic cell there moves to the nearest free span within 15 um and its nets
are routed again. A diode that still joins another island leaves the input
over, and its net is then routed again whole before the next diode, for up
to five rounds. Signal nets that the router moved get their antenna cure
with metal alone. The stage fills the freed sites with the layout's own
fill cells, checks the rules, and hands its layout to the widening. The
netlist stays the flow's, with the moved cells at their new places.

Trunk ECO
^^^^^^^^^

The router narrows double-width segments to the layer's own width near
pins, and on the release 1.0 layout also where it found them crowded. A
metal-only stage after the reroute stage (``eco/``, part of ``make signoff``)
gives such a segment the rule's width on its own centre line wherever
nothing but signal and leaf clock wires lies within the spacing, routes
those wires again, joins notches against the same net with fills, and
leaves alone any clock net on the paths of an end that would fall short of
10 ps of hold. The widened segment keeps the narrow wire's end extension. A
segment beside a grid strap, a macro or another clock net above the leaves
keeps its width. The stage adds, removes and moves no cell, and sign-off
takes its layout whole with ``signoff/rfpm.toml``. On the release 1.0
layout, with met5 tracks 3.4 um apart, it could widen only 258 of 482 long
narrow pieces; with the tracks of *Room for the clock* the router left 19,
and the stage widened 16 of them.

Ring, watchdog and command delay
--------------------------------

The ring stop on ``clk_ring`` takes each ring access into its own registers
and passes it to the register file on ``clk_adc`` with a four-phase level
handshake. The register file runs the access on the register bus, which
reaches the filter chain, the trip path and the command delay. The watchdog
on ``clk_ring`` watches the frame timer's heartbeat. The command delay keeps
the command words of each channel in the four 512x32 delay-line macros.

Crossings
~~~~~~~~~

Every crossing is one of three kinds: a level through ``sync_bit``, data
held still by the handshake and sampled only after a synchronised level, or
an asynchronous set released through a ``clk_adc`` reset synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signal
     - Direction
     - Kind
   * - ``cross_request``
     - ring to adc
     - level, synchronised in the register file
   * - ``cross_write``, ``cross_addr``, ``cross_wdata``
     - ring to adc
     - held from the request's rise until the next accepted access, taken
       when the synchronised request starts the access
   * - ``cross_acknowledge``, ``cross_idle``
     - adc to ring
     - levels, synchronised in the ring stop
   * - ``cross_rdata``
     - adc to ring
     - held from the acknowledge's rise until the next read, taken when the
       synchronised acknowledge answers a read
   * - ``run`` (ready bit)
     - adc to ring
     - level, synchronised in the ring stop
   * - ``heartbeat``
     - adc to ring
     - level, synchronised in the watchdog
   * - ``wd_fault``
     - ring to adc
     - asynchronous set of the trip latches behind the pins and of the
       pins, released through a reset synchroniser in the trip path; the
       set reaches the rest of the trip latch unit only through a
       ``sync_bit``

The three synchronisers of the ring stop and the held access have no reset,
so after ``rst_ring_n`` they show the true state of the ``clk_adc`` side at
once. The held read data in the register file has no reset either, so that a
``clk_adc`` reset cannot change it while the ring stop samples it.

A normal access
~~~~~~~~~~~~~~~

We count ``clk_ring`` edges from the one that launches ``ring_req`` (edge 0)
and ``clk_adc`` edges from the first one that samples the request high.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Step
   * - ring 1
     - the ring stop registers ``ring_req``
   * - ring 2
     - it accepts the access, holds ``ring_write``, ``ring_addr`` and
       ``ring_wdata`` and raises the request
   * - adc 1, 2
     - the request passes the register file's synchroniser
   * - adc 3
     - the register file starts the access, registers address and data on
       the bus, drives ``reg_wr`` or ``reg_rd`` for one cycle and lowers idle
   * - adc 5 (7)
     - it takes the read data of the units and raises the acknowledge (edge
       7 for 0x400 to 0x4FF)
   * - ring 3, 4
     - the acknowledge passes the ring stop's synchroniser
   * - ring 5
     - the ring stop launches ``ring_ack`` with ``ring_rdata`` and lowers the
       request
   * - adc +3
     - three edges after the request falls, the register file lowers the
       acknowledge and raises idle
   * - ring 6
     - a master that registers ``ring_ack`` lowers ``ring_req``
   * - ring 8
     - the ring stop lowers ``ring_ack``

The ``clk_adc`` part takes at most 62.5 ns (87.5 ns for 0x400 to 0x4FF), so
the answer comes on edge 5. The slow reads can move it to edge 6 at the least
favourable phase of the clocks, and the first access after ``rst_ring_n``
answers on edge 6 because of the reset's two release edges. The answer falls
two edges after the master lowers the request. A new request can follow at
once, since the acknowledge has fallen by then.

Refusals and timeout
~~~~~~~~~~~~~~~~~~~~

The ring stop forwards a request only to a ``clk_adc`` side that is running,
idle and not acknowledging. Otherwise it answers ``ring_error`` on edge 2
without forwarding. Once forwarded, a request is given up with
``ring_error`` when ``run`` falls, or on edge 64 if no acknowledge has come.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition at the ring stop
     - Answer
   * - synchronised ``run`` low (reset, memories initialising)
     - ``ring_error`` on edge 2
   * - ``wd_fault`` high (``clk_adc`` stopped)
     - ``ring_error`` on edge 2
   * - synchronised idle low or acknowledge high (an earlier access still in
       the register file, such as a late acknowledge)
     - ``ring_error`` on edge 2
   * - any of the three above, for the first access after ``rst_ring_n``
     - ``ring_error`` on edge 3, one edge late, as an accepted first access
       answers on edge 6
   * - ``run`` falls while the request is forwarded
     - ``ring_error``, request lowered
   * - no acknowledge by edge 64
     - ``ring_error`` on edge 64, request lowered

``ring_error`` falls on the second edge after the master lowers
``ring_req``, like ``ring_ack``.

The idle level and the watchdog refusal are there for a stopped ``clk_adc``.
A clock that stops in the middle of an access freezes the register file with
the access started and the request synchroniser holding its last value. A new
access forwarded then would be answered with the old acknowledge when the
clock restarts, before the register file had even seen the new request. The
watchdog refusal covers a stop that lasts longer than its 16 cycles, and the
idle level covers the first cycles after ``rst_ring_n``, before the restarted
watchdog has counted. A forwarded access to a stopped clock still runs into
the 64-cycle timeout, and a timed-out write can take effect when the clock
restarts.

Resets
~~~~~~

* ``rst_ring_n`` returns the ring stop to idle at once, with both answers and
  the request low. The register file sees the request fall. An access that
  it has started completes on the bus, so a write takes effect, but it gets
  no acknowledge. An access that it has not started is never started. The
  request falls at once, and the register file has settled within 4
  ``clk_adc`` cycles, far inside the 2-cycle minimum and the two release
  edges.
* ``rst_adc_n`` resets the register file, the bus and the units at once: no
  acknowledge, idle high, disarmed. ``run`` falls with it and stays low until
  edge 520, so the ring stop sees a side that is not ready 2 or 3
  ``clk_ring`` cycles later. It refuses new accesses and gives up a forwarded
  one. If the acknowledge was raised just before the reset, the ring stop can
  see it before it sees ``run`` fall and answer ``ring_ack``. Such a write
  was executed and is lost with the reset.

No access is replayed, because the register file starts an access only on a
request that it sees high after having seen it low since its last start, and
only while ``run`` is high:

* After ``rst_adc_n`` it stays disarmed until edge 520, long after the ring
  stop has given up any request that was high at the reset.
* After ``rst_ring_n`` or a timeout the request falls, and the next rise
  belongs to a new access with new held data.
* A request that falls while the register file waits for read data gets no
  acknowledge.

Register bus
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Width
     - Meaning
   * - ``reg_wr``, ``reg_rd``
     - 1
     - one-cycle pulse in the cycle after the start
   * - ``reg_addr``, ``reg_wdata``
     - 12, 32
     - registered at the start, held until the next access starts
   * - ``reg_rdata`` of a unit
     - 32
     - read data in the cycle after ``reg_rd`` (the third for 0x400 to
       0x4FF), zero in every other cycle and when not addressed

The register file ORs the three units' read data with its own ``ID`` (0x000)
and takes the result on the edge after the data's cycle. The command delay
answers ``DELAY`` and the lead field of ``BLANKING``, and the trip path the
rest of ``BLANKING``. Writes to unused and read-only addresses give a
``reg_wr`` pulse that no unit takes. A refused write or clear is recorded in
``STATUS.refused`` by the trip path and still answered with ``ring_ack``, so
the trip path's ``reg_refused`` is left unconnected at the top.

Watchdog
~~~~~~~~

The watchdog synchronises the heartbeat, marks a toggle when it differs from
its value one cycle earlier, and counts ``clk_ring`` cycles since the last
toggle, up to 16. ``wd_fault`` is a register that rises on the edge on which
the count reaches 16 and falls on the next toggle. A toggle at the heartbeat
register thus gives the fault 18 ``clk_ring`` cycles later (1.8 to 1.9 us):
two synchroniser edges, one to mark it, and 16 counted. The last heartbeat
toggle comes at or before the last ``clk_adc`` edge, so every trip pin is set
within 1.9 us of it plus the trip path's set path.

``wd_fault`` goes to the trip path and to the ring stop. ``test_mode`` clears
the count and masks the output after the register, because a scan shift can
load any value into it. ``rst_ring_n`` clears the watchdog.

Command delay
~~~~~~~~~~~~~

The command bus is registered on every edge, and the holding register of
``cmd_channel`` takes the word on the following edge. The input register is
in reset through edges 1 and 2, which drops the words sampled there. In the
cycle of frame cycle 0 of frame *f* (after edge 520 + 64f) all eight holding
registers are copied, and because of the input register the copy holds
exactly the words sampled up to edge 520 + 64f - 1, which is Hsnap_c[f].

Macro *k* holds channel 2k at addresses 0 to 255 and channel 2k + 1 at 256 to
511, the low eight bits being the frame number mod 256. The delay lines use
port 0 only, and port 1 is deselected. Every frame, all four macros run the
same sequence, listed by the frame cycle in which the command delay
registers the macro's controls (the macro takes them on the next edge):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Frame cycle
     - Port 0 of macro *k* in frame *f*
   * - 56
     - write Hsnap of channel 2k at {0, f mod 256}
   * - 57
     - write Hsnap of channel 2k + 1 at {1, f mod 256}
   * - 58
     - read {0, (f - d_2k) mod 256}
   * - 59
     - read {1, (f - d_2k+1) mod 256}
   * - 60
     - read {0, (f - d_2k + e_2k) mod 256}, the lead word of channel 2k
   * - 61
     - read {1, (f - d_2k+1 + e_2k+1) mod 256}, the lead word of channel
       2k + 1
   * - 60, 61
     - the read data of channel 2k, then 2k + 1, is registered straight
       from the macro pins
   * - 62, 63
     - the lead words of channel 2k, then 2k + 1, are registered the same
       way
   * - 32
     - the words and lead words of channels 4 to 7 fetched in the frame
       before move to a second register

The fetch of frame *f* thus gives w_c[f] = Hsnap_c[f - d_c] and the lead
word u_c[f] = Hsnap_c[f - d_c + e_c], with e_c = min(``BLANKING.lead``,
d_c). With delay 0 it reads back the frame copy written two cycles before,
and with delay 255 it reads address (f + 1) mod 256 before frame *f* + 1
overwrites it. Because e_c is at most d_c, the lead address is never newer
than frame *f*, whose copy is already written, and with e_c = d_c it reads
that copy. Addresses that belong to frames before frame 0 hold the zeros of
the memory initialisation.

Decision *n* of channel *c* is registered on edge E_fir(c, n), so
``cmd_w_valid`` is high in the cycle of ``fir_valid`` and the other
``cmd_w_*`` outputs hold until the next decision, as do the lead word
(``cmd_u_i``, ``cmd_u_q``) and e_c (``cmd_w_lead``). The word is loaded in frame
cycle 31 + 8c of frame *n* + 1 for channels 0 to 4 and in frame cycle
8c - 33 of frame *n* + 2 for channels 5 to 7. Channels 0 to 3 decide
before the next fetch at cycles 60 and 61 and take the fetched word. Channels
4 to 7 decide after it, so they take the second register. Two flags record
that frames 0 and 1 have passed, so decisions start with decision 0 and go
on when ``frame_index`` wraps at 65,536.

The delay and lead of a decision are the ``DELAY`` and ``BLANKING.lead``
values in its fetch cycle (frame cycle 58 or 59 of frame *n*). The lead
address and e_c are registered in that cycle, so a write between the two
reads of a channel changes neither. ``cmd_w_new_setting`` marks the first
decision fetched after a write to the channel's ``DELAY`` or to
``BLANKING``, also one of an unchanged value.
This is the rule of ``ACTIVE_SET``, which takes effect at the next prefetch.
A decision of channels 0 to 3 is presented 38 to 61 cycles after its fetch,
and one of channels 4 to 7 70 to 93 cycles after it. A write can thus take
effect at the decision after the next one for channels 0 to 3, and up to
two decisions later than the next for channels 4 to 7.

While ``init_busy`` is high, every macro writes zero on port 0 at
``init_addr``, one edge later than ``memory_init`` gives it, because the
controls are registered. The last of these writes is taken on edge 515.

Unit tests
~~~~~~~~~~

``make -C tests/unit/ring`` runs three testbenches of their own, which check
the rules of this section and of the interface document:

* ``ring_tb`` runs normal traffic to units with the first and the third
  read latency and checks answer and fall times. It applies each reset alone
  at its minimum length, and both together, at 56 or 64 points over a write
  or read, with an access in the first cycle after each reset. It also
  covers the timeout, ``clk_adc`` stopped at 48 points of an access, a stop
  inside the register file followed by ``rst_ring_n`` and a new access, the
  watchdog's delay after a toggle and after a stop, and ``test_mode``. Every
  write carries a unique token, so a write executed twice, after a reset or
  without its acknowledge fails. The ``clk_ring`` period is 26 ps off an
  exact 8:1 ratio, so the phase of the clocks walks through each sweep. Two
  runs start from random register values.
* ``delay_tb`` checks the command delay against a model of Hsnap and
  E_fir, with delays 0, 1, 2, 254, 255, 128, 3 and 253, random words, every
  lead from 0 to 7, 60 ``DELAY`` and ``BLANKING`` writes at random points of
  the frame, 48 more in the cycles of the aligned read, between the two
  reads and of the lead read, register reads, and a reset in the middle with
  words at edges 1 and 2. It checks w, the lead word, e and the flag of about
  8,900 decisions over 1,100 frames, of which about 3,800 have a lead above
  the delay.
* ``top_tb`` runs the top with every unit, at ``MAC_UNITS`` 3 and 4. It reads
  one register of each unit, writes and reads ``DELAY``, compares
  ``cmd_w_valid`` with ``fir_valid`` in every cycle, and checks that the trip
  outputs go high after ``clk_adc`` stops with the channels armed and
  cleared (1.42 us in the run).

Each rule was seen to fail on a changed copy of the RTL: the replay after
``rst_adc_n``, a start while the memories initialise, a forward without the
idle check, the watchdog refusal, the timeout count, the read latency, the
watchdog limit and ``test_mode``, five changes of the fetch and write
cycles of the command delay, and seven changes of the lead read (the cut to
the delay, the held address, the fetch cycle, the move, the flag of a
``BLANKING`` write, the held lead and the read-back). Not covered: a ``frame_index`` wrap, which
needs 52 ms of simulated time, and metastable outcomes of the synchronisers,
which simulation does not show.

Floorplan
---------

The outline was set at the RTL freeze from 46% utilization of the netlist of
that time (three MAC units), with every flop counted at its scan flop's
area, and it is fixed since then (``flow/outline.tcl`` takes it from
``flow/plan.tcl``). The die is 3:2 with the long edge north, and the core
lies 9.66 um inside it at the sides and 10.88 um at top and bottom. The
netlist with the leading blanking fills 46.3% of it at the start.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 3,181.82
     - 2,121.60
     - 6,750,549
   * - core
     - 3,162.50
     - 2,099.84
     - 6,640,744

The core is wider than the widest macro row (2,932.40 um). The bands, north
to south, in die coordinates:

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Height (um)
   * - integrator band
     - 1,710.60 to 2,110.72
     - 400.12
   * - upper macro row, 40 um channels above and below
     - 1,273.10 to 1,670.60
     - 397.50
   * - datapath band
     - 510.00 to 1,233.10
     - 723.10
   * - lower macro row, 40 um channel above
     - 53.46 to 470.00
     - 416.54
   * - channel to the south edge
     - 10.88 to 53.46
     - 42.58

All nine macros are mirrored (MX) so that port 0 faces north. The upper row
starts one channel from the west core edge. The lower row's middle channel
lies under the upper row's channel between ``u_fir_history_2`` and
``u_fir_history_3``, where ``clk_adc`` enters, so the trunk's met4 spine runs
straight through both rows. The run record *Floorplan and first placement*
gives the macro places, pins, grid, trunk tracks and scan chains.

The area recovery of release 1.3 leaves the outline as it is. The netlist
fills 44.92% of the core at the start (46.93% with the cells that layout
adds), and the utilization check now holds it under the 46% that sized the
outline. The bands keep their places and heights, and the logic in each
covers less of its band. The placer's target density is 0.6, up from 0.5,
so the logic of each band gathers towards its middle: the datapath band's
cells (2nd to 98th percentile in x) span 759 to 2,587 um, against 631 to
2,815 um at 0.5, and the integrator band's 788 to 2,045 um, against 663 to
2,113 um. The west end of the datapath band then carries only the wires of
the ring stop and the register file, and the logic keeps about 230 um more
from the trip pins, whose 6.25 ns budget still holds. The shorter nets need
fewer repair buffers, and each clock gate's registers lie closer together,
so on the layout of release 1.3 the tree had 2,942 gate copies instead of
3,117 and its latest register came about 0.19 ns earlier at sign-off (3.293
against 3.485 ns; 3.370 ns on the layout of commit ``8003bd0``). Above 0.6 the tree splits more tap nets for
load, some of them come out light and early, and the clock ECO no longer
closes its window (*Area recovery in the power monitor* under ``runs/``).
