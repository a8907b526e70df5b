RF power monitor: interface
===========================

The block ``rfpm`` watches the forward and reflected coupler signals of eight
transmit channels, compares each channel's incident wave with its delayed
command waveform, averages the powers and drives the shutdown interlock pins.
This document gives everything that is seen at its ports and registers. The
arithmetic that the registers refer to is defined in the design plan, under
*Number formats and arithmetic*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_adc``
     - in
     - 1
     -
     - 80 MHz sample clock, sourced with the ADC data
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - reset of the ``clk_adc`` domain, active low
   * - ``adc_data``
     - in
     - 192
     - ``clk_adc``
     - stream *s* in bits 12s+11 to 12s, two's complement; stream 2c is the
       forward and 2c+1 the reflected coupler signal of channel *c*
   * - ``cmd_valid``
     - in
     - 1
     - ``clk_adc``
     - command word valid
   * - ``cmd_channel``
     - in
     - 3
     - ``clk_adc``
     - channel of the command word
   * - ``cmd_data``
     - in
     - 32
     - ``clk_adc``
     - commanded waveform {I[15:0], Q[15:0]}
   * - ``trip_channel``
     - out
     - 8
     - ``clk_adc``
     - per-channel shutdown, high to switch the amplifier off
   * - ``trip_global``
     - out
     - 1
     - ``clk_adc``
     - global shutdown
   * - ``clk_ring``
     - in
     - 1
     -
     - 10 MHz register ring clock, asynchronous to ``clk_adc``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - reset of the ``clk_ring`` domain, active low
   * - ``ring_req``
     - in
     - 1
     - ``clk_ring``
     - access request, a level held until ``ring_ack`` or ``ring_error``
   * - ``ring_write``
     - in
     - 1
     - ``clk_ring``
     - 1 for a write, 0 for a read
   * - ``ring_addr``
     - in
     - 12
     - ``clk_ring``
     - word address
   * - ``ring_wdata``
     - in
     - 32
     - ``clk_ring``
     - write data
   * - ``ring_ack``
     - out
     - 1
     - ``clk_ring``
     - access complete
   * - ``ring_error``
     - out
     - 1
     - ``clk_ring``
     - access refused or timed out
   * - ``ring_rdata``
     - out
     - 32
     - ``clk_ring``
     - read data, valid while ``ring_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: opens clock gates, bypasses the reset synchronisers and
       stops the watchdog
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs; chain 0 is clocked by ``clk_ring``, chains 1 to 7
       by ``clk_adc``
   * - ``scan_out``
     - out
     - 8
     - shift
     - scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are held low. Because
``test_mode`` opens every clock gate, capture patterns do not observe the
gates' enable inputs. The parameter
``MAC_UNITS`` sets the FIR length to 4 x ``MAC_UNITS`` taps. It changes the
number of ``FIR_COEFF`` registers and the filter's delay, and so the trip
latency from the ADC sample, but no edge of *Sample timing*. With the
bench's filter (design plan, *Blanking settings*) and a window of 0.9 to
1.1, a step that only just leaves the amplitude window trips up to
5,937.5 ns after its first ADC sample at 12 taps and up to 8,287.5 ns at 24
taps, which misses the bound of 8 us. Sizes of 12 to 20 taps meet it
(design plan, *Trip path and latency*). The design accepts 3 to 6 units,
and elaboration stops at other values.

Timing at the ports
-------------------

All inputs are sampled and all outputs launched by the rising edge of their
clock. The chip integration balances each clock to the mean arrival at the
block's registers, and the budgets count from that point. Each clock must
stay within 2% of its nominal frequency. The ring timing and the watchdog
hold only over a range of clock ratios, and the block is specified over this
one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``adc_data``
     - input 5.0 ns of the 12.5 ns period
   * - ``cmd_*``
     - input 6.25 ns
   * - ``trip_*``
     - output 6.25 ns
   * - ``ring_*``
     - input and output 40 ns of the 100 ns period
   * - ``scan_*`` (shift, 20 MHz)
     - input and output 20 ns

Sample timing
-------------

Edges of ``clk_adc`` are counted from the first rising edge at which
``rst_adc_n`` is sampled high, which is edge 1. Edges 1 and 2 are still in
reset. From edge 3 on, command words are accepted, and the memories are
initialised. Input sample *t* = 0 is the ``adc_data`` word sampled by edge
520, and sample *t* by edge 520 + *t*. Frame *f* is made of the 64 input
samples 64f to 64f + 63.

The monitor gives one decision per channel and frame. Decision *n* of a
channel (its *n*-th sample, counted from 0) uses the FIR output *n*, whose
newest input sample is *t* = 64n + 31. The FIR outputs of both streams of
channel *c* for sample *n* are registered at edge

    E_fir(c, n) = 520 + 64n + 96 + 8c

and the trip pin of a channel that violates in sample *n* is set at edge
E_fir(c, n) + 14, so that the trip path takes 14 of the 20 cycles that the
requirements allow. A command word sampled with input sample *t* belongs to
frame floor(t / 64).

Command bus
-----------

A word on ``cmd_data`` with ``cmd_valid`` high replaces the holding register
of channel ``cmd_channel``. There is no back pressure, and several words for
one channel in one frame leave only the last. Words sampled by edges 1 and 2
after reset are dropped, and the holding registers reset to zero.

At the start of frame *f* each channel's holding register is copied, so
that Hsnap_c[f] is the last word for channel *c* sampled before input sample
64f. The command that decision *n* compares against is

    w_c[n] = Hsnap_c[n - d_c]

where d_c is the channel's delay (0 to 255 frames) and Hsnap_c of a frame
before frame 0 is zero. A delay of 0 uses the current frame's copy. The
command's full scale must stay under the incident wave's full scale divided
by the upper amplitude limit, otherwise the channel violates (cause
``cmd_range``).

Trip outputs
------------

Each channel has a trip latch. ``trip_channel[c]`` is the latch of channel
*c*, registered once more. A violation in a decision of an armed channel sets
its latch. A disarmed channel's latch is held set, so its pin is high.

``trip_global`` is high when no channel is armed, when any armed channel's
latch is set, while the memories are being initialised, and while the
watchdog reports a stopped ``clk_adc``. It is registered from ``ARM`` and the
latches at the same edges as the channel pins, so it changes in the same
cycle as the channel pin that causes it. An ``ARM`` write that leaves no
channel armed raises it one cycle before the channel pins.

A reset of the ``clk_adc`` domain sets every trip output at once,
asynchronously, and after it every channel is disarmed. The outputs fall only
after the host has armed a channel and cleared its latch.

A clear request for channel *c* (``CLEAR`` bit *c*) is accepted only when all
of these hold in the cycle in which the write executes:

* the channel is armed,
* its most recent decision was clean, and no violating decision of it
  executes in the same cycle,
* the restart hold-off has ended,
* the watchdog is not reporting a stopped ``clk_adc``.

A refused clear is dropped, not remembered, and sets ``STATUS.refused``. A
violation in the same cycle as a clear wins. After reset a channel has no
clean decision until it has made one.

The clears, ``STATUS`` and ``FIRST_TRIP`` see the watchdog's set through a
two-stage ``clk_adc`` synchroniser, from the third edge after it asserts at
the latest until the fourth edge after the watchdog ends its report (two
edges after the set's release). A clear, a decision or a ``STATUS`` read at
an earlier edge is taken as if it came before the set: the clear is not
refused and has no effect on the pins, which stay set, and a violating
decision on a clear latch is recorded in ``FIRST_TRIP``.

Watchdog
--------

The ``clk_adc`` domain toggles a heartbeat once every 64 cycles from the end
of its reset. The watchdog on ``clk_ring`` counts its own cycles since the
last toggle that it has seen. After 16 cycles without one, it asserts every
trip pin and sets every channel latch asynchronously, so the outputs go high
even while ``clk_adc`` is stopped (within 2 us of the last ``clk_adc`` edge).
When the heartbeat returns, the asynchronous set is released through a
``clk_adc`` synchroniser, the latches stay set, and only an accepted clear
lowers a channel's pin. ``test_mode`` and a reset of the ``clk_ring`` domain
stop the watchdog, and while it is stopped it asserts nothing.

Register ring
-------------

Protocol
~~~~~~~~

The ring master drives ``ring_addr``, ``ring_write`` and ``ring_wdata``,
then raises ``ring_req`` and holds all four until the answer rises. The block
answers by raising either ``ring_ack`` (done, with ``ring_rdata`` valid for a
read) or ``ring_error``. The master then lowers ``ring_req``, and the block
lowers its answer one or two cycles later. The master may keep ``ring_req``
high for any number of cycles after the answer, and may change address,
write and data in the cycle in which it lowers ``ring_req``. A new request
may be raised once both answers are low. A request raised while
``rst_ring_n`` is low is served after the reset. An access normally takes 5
to 9 ``clk_ring`` cycles from request to answer.

Inside, the ring stop passes the request to the ``clk_adc`` domain with a
four-phase level handshake. The ``clk_adc`` side executes on a rising
synchronised request and, after its own reset, accepts a request only once it
has seen the request low, so an access is never executed twice.

``ring_error`` is returned when:

* the ``clk_adc`` domain is in reset or is initialising its memories (the
  request is not forwarded),
* no acknowledge returns within 64 ``clk_ring`` cycles of the request (a
  timed-out write may have taken effect),
* a request arrives while the acknowledge of an earlier, timed-out access is
  still high, or the ``clk_adc`` side has not yet returned to idle; the ring
  stop refuses every access until then,
* the watchdog reports a stopped ``clk_adc``.

Writes that are refused inside the block (``HOLDOFF`` while armed, a refused
clear) still end with ``ring_ack`` and are recorded in ``STATUS.refused``.

Errors are not recorded in a register. Reads of unused addresses return zero,
and writes to them and to read-only registers are ignored.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Fields not listed read as zero. Reset values
are given in hexadecimal.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 5246_0001
     - block identifier
   * - 0x001
     - ``ARM``
     - RW
     - 0
     - [7:0] arm bit of each channel
   * - 0x002
     - ``CLEAR``
     - WO
     -
     - [7:0] clear request of each channel; [8] clear ``FIRST_TRIP``;
       [9] clear ``STATUS.refused``; [10] clear ``MAX_INTERVAL``. Reads as
       zero
   * - 0x003
     - ``STATUS``
     - RO
     -
     - [7:0] channel latches; [8] ``trip_global`` pin; [9] memories
       initialised; [10] restart hold-off running; [11] watchdog set active;
       [12] ``refused``, a refused write or clear since the bit was cleared
   * - 0x004
     - ``HOLDOFF``
     - RW
     - 30D4
     - [13:0] restart hold-off in frames (12,500 = 10 ms); writable only
       while ``ARM`` is zero, otherwise refused. The hold-off ends once
       frame 0 lies this many frames back; a write changes the length at
       once and does not restart the count, and once ended the hold-off
       returns only with a reset
   * - 0x005
     - ``HOLDOFF_LEFT``
     - RO
     -
     - [13:0] frames of hold-off left
   * - 0x006
     - ``ACTIVE_SET``
     - RW
     - 0
     - [3c+2:3c] de-embedding coefficient set of channel *c*
   * - 0x007
     - ``BLANKING``
     - RW
     - 0000_FFFF
     - [15:0] command step that starts blanking; [19:16] blanking length in
       samples (0 to 15); [22:20] blanking lead in samples (0 to 7), cut to
       each channel's ``DELAY``
   * - 0x008
     - ``FIRST_TRIP``
     - RO
     - 0
     - [31] valid; [18:16] channel; [11:0] its causes. Records the first
       violation that set an armed channel's latch since the register was
       cleared
   * - 0x009
     - ``MAX_INTERVAL``
     - RO
     - 0
     - [7:0] largest number of ``clk_adc`` cycles between two consecutive
       decisions of any one channel since cleared, saturating at 255
   * - 0x020 + i
     - ``FIR_COEFF[i]``
     - RW
     - 0
     - [15:0] FIR coefficient *h[i]*, Q1.15, for *i* below the tap count;
       higher *i* read zero
   * - 0x400 + 32k + 4c + j
     - ``DEEMBED[k][c][j]``
     - RW
     - identity
     - {I[15:0], Q[15:0]} of matrix element *j* (m00, m01, m10, m11) of
       channel *c* in set *k*, Q2.14; refused until the memories are
       initialised

Each channel *c* has a block of registers at 0x100 + 32c.

.. list-table:: Channel registers (offset from 0x100 + 32c)
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``DELAY``
     - RW
     - 0
     - [7:0] command delay d_c in frames
   * - 0x01
     - ``AMP_LO``
     - RW
     - 0
     - [15:0] lo^2, Q2.14
   * - 0x02
     - ``AMP_HI``
     - RW
     - FFFF
     - [15:0] hi^2, Q2.14
   * - 0x03
     - ``PHASE_TAN``
     - RW
     - FFFF
     - [15:0] tan(theta), Q2.14
   * - 0x04
     - ``CMD_FLOOR``
     - RW
     - 0
     - [31:0] command floor on abs(w)^2
   * - 0x05
     - ``ABS_FLOOR``
     - RW
     - FFFF_FFFF
     - [31:0] absolute floor on abs(a)^2
   * - 0x06
     - ``LIM_FWD_10US``
     - RW
     - FFFF
     - [15:0] forward power limit, 10 us mean
   * - 0x07
     - ``LIM_FWD_10MS``
     - RW
     - FFFF
     - [15:0] forward power limit, 10 ms mean
   * - 0x08
     - ``LIM_REF_10US``
     - RW
     - FFFF
     - [15:0] reflected power limit, 10 us mean
   * - 0x09
     - ``LIM_REF_10MS``
     - RW
     - FFFF
     - [15:0] reflected power limit, 10 ms mean
   * - 0x10
     - ``SAMPLES``
     - RO
     - 0
     - [31:0] decisions made; a read also copies the channel's status into
       the snapshot below
   * - 0x11
     - ``SNAP_A``
     - RO
     - 0
     - {I, Q} of the incident wave *a* of the last decision
   * - 0x12
     - ``SNAP_B``
     - RO
     - 0
     - {I, Q} of the reflected wave *b*
   * - 0x13
     - ``SNAP_FWD_10US``
     - RO
     - 0
     - [21:0] S10 of the forward power
   * - 0x14
     - ``SNAP_FWD_10MS``
     - RO
     - 0
     - [28:0] F of the forward power
   * - 0x15
     - ``SNAP_REF_10US``
     - RO
     - 0
     - [21:0] S10 of the reflected power
   * - 0x16
     - ``SNAP_REF_10MS``
     - RO
     - 0
     - [28:0] F of the reflected power
   * - 0x17
     - ``SNAP_SPAN``
     - RO
     - 0
     - [10:0] k, the samples of the running sub-block (span 12,500 + k)
   * - 0x18
     - ``CAUSE``
     - R/W1C
     - 0
     - violation causes of every decision since cleared, table below

The snapshot registers (0x11 to 0x17) hold the copy that the last read of
``SAMPLES`` of the same channel made, all from the decision counted by that
read, so they are coherent. Before any such read they are zero.

.. list-table:: Violation causes
   :header-rows: 1

   * - Bit
     - Cause
     - Blanked
   * - 0
     - ``amplitude``: abs(a)^2 outside the amplitude window
     - yes
   * - 1
     - ``phase``: phase of a against w outside the window
     - yes
   * - 2
     - ``floor``: below the command floor, abs(a)^2 above the absolute floor
     - yes
   * - 3
     - ``cmd_range``: hi x abs(w) above the full scale of a
     - no
   * - 4
     - ``blank_overrun``: more than 16 consecutive blanked samples
     - no
   * - 5
     - ``fir_sat``: a FIR output of the channel saturated
     - no
   * - 6
     - ``deembed_sat``: a or b saturated
     - no
   * - 7
     - ``adc_clip``: an ADC code of +2047 or -2048 on either stream
     - no
   * - 8
     - ``fwd_10us``: forward 10 us mean over its limit
     - no
   * - 9
     - ``fwd_10ms``: forward 10 ms mean over its limit
     - no
   * - 10
     - ``ref_10us``: reflected 10 us mean over its limit
     - no
   * - 11
     - ``ref_10ms``: reflected 10 ms mean over its limit
     - no

Causes are recorded whether or not the channel is armed. Writing 1 to a bit
of ``CAUSE`` clears it, unless the same cycle records it again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring write to a de-embedding word while the datapath prefetches the
       same set
     - The ring access uses the macro's read-write port in a cycle in which
       the prefetch does not read that macro. A matrix is fetched as four
       words, so a decision can use a matrix with some words old and some
       new. To change a matrix at once, write an unused set and then select
       it in ``ACTIVE_SET``, which takes effect at the channel's next
       prefetch.
   * - Configuration write to an armed channel (windows, floors, limits,
       coefficients)
     - Takes effect from the channel's next decision that starts after the
       write executes. Nothing is interlocked.
   * - Write to ``DELAY``
     - Takes effect from the channel's first command prefetch after the
       write, which is the next decision or the one after it (channels 0
       to 3) or up to two decisions later (channels 4 to 7). The first
       decision with the new delay starts the channel's blanking as a
       command step does.
   * - Write to ``BLANKING``
     - The step and length apply like other settings. The lead takes effect
       at each channel's first command prefetch after the write, as a
       ``DELAY`` write does, and that decision starts the channel's blanking
       as a command step does, even when the value is unchanged.
   * - Write to ``HOLDOFF`` while a channel is armed
     - Refused, ``STATUS.refused`` set.
   * - Clear against a violation in the same cycle, or after a violating
       last decision
     - The violation wins, the latch stays set and the clear is dropped.
   * - Clear during the hold-off or while the watchdog set is active
     - Refused.
   * - ``CLEAR`` write with bit 9 and a clear request that is refused
     - ``STATUS.refused`` ends set.
   * - Write to ``DEEMBED`` before the memories are initialised
     - Refused; in practice the ring returns ``ring_error`` while the
       ``clk_adc`` domain initialises.
   * - ``rst_adc_n`` during a ring access
     - The access ends with ``ring_error`` (the ``clk_adc`` side stops
       running, or the timeout). If the reset comes after the acknowledge was
       raised, the access can still end with ``ring_ack``; the write was
       executed and is lost with the reset.
   * - ``rst_ring_n`` during a ring access
     - The answer is dropped and both answers go low. The write may have
       been executed. After the reset the master starts again.
   * - Timed-out write
     - It may have taken effect. The ring stop refuses accesses until the
       late acknowledge has fallen.
   * - Two command words for one channel in one frame
     - The later one wins.

Resets
------

``rst_adc_n`` and ``rst_ring_n`` are asserted asynchronously and released
through a two-stage synchroniser in their own domain.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Effect when applied alone
   * - ``rst_adc_n``
     - 4 ``clk_adc`` cycles
     - Every trip output goes high at once. All ``clk_adc`` registers return
       to their reset values (channels disarmed, coefficients zero, hold-off
       restarted). The memories are rewritten: FIR history and delay lines
       with zeros, every de-embedding set with the identity. The ring
       returns ``ring_error`` until initialisation ends at edge 520. The
       ``clk_ring`` side keeps running.
   * - ``rst_ring_n``
     - 2 ``clk_ring`` cycles
     - The ring stop and the watchdog return to idle and both ring answers go
       low. The ``clk_adc`` side keeps monitoring and tripping, and the
       handshake recovers without repeating an access, because the
       ``clk_adc`` side waits for the request to fall first.

Both resets together give the full reset state. A reset longer than the
minimum gives the same state.
