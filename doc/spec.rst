Aoede-DBE specification
=======================

Aoede-DBE is the digital back end of one 562.5 MHz sub-band of a
dual-polarization sideband-separating receiver. It takes four 8-bit sample
streams at 1.125 GS/s (the two mixer IF outputs of each polarization),
channelizes each into 512 channels every 1,024 cycles, pairs the streams into
two polarizations, separates the upper and lower sideband of each with
per-channel complex weights, and accumulates auto and cross power for the
host. The polyphase channelizer followed by integrated power spectra is the
arrangement described in *Digitizing MEXART - System Overview and
Verification*, Section "Digital backend"; per-channel complex calibration
coefficients follow the same paper, Section "Calibration".

The design is built in ASAP7 as two levels. The channelizer slice
(``dbe_slice``) is hardened once and placed four times. The top
(``dbe_top``) holds the slices, the crossbar, the sideband combiners, the
accumulators, the register ring node, the control registers, the TAP and the
memory BIST. Ports, registers and memory maps are in the interface document (*Aoede-DBE interface*).
This page describes revision 2.0. What earlier releases did differently is
in *History of releases* at the end.

.. contents::
   :local:
   :depth: 1

Clocks, resets and modes
------------------------

========== =========== ============================================
Clock      Frequency   Domain
========== =========== ============================================
core_clk   1.125 GHz   datapath, control registers, BIST engines
ring_clk   200 MHz     register ring node
tck        50 MHz      TAP
========== =========== ============================================

The three clocks are mutually asynchronous. Each has an active-low reset port
(``core_rst_n``, ``ring_rst_n``, ``trst_n``). The core and ring resets pass
through a synchronizer at the top that asserts asynchronously into two
flip-flops and then through two plain flip-flops, so that the reset seen by
the domain's logic is asserted and released on a clock edge. All core and
ring logic uses synchronous reset. The slices get the core reset as a
registered signal (``rst_n``). The TAP resets asynchronously on ``trst_n``,
as IEEE 1149.1 allows.

In test mode (``test_mode`` = 1) each synchronizer's output is taken from its
reset port, so scan controls every reset. The modes are:

========= =========== ========= ==============================================
Mode      test_mode   scan_en   Clocks
========= =========== ========= ==============================================
func      0           0         functional periods
mbist     0           0         functional periods, BIST engines running
shift     1           1         core_clk and ring_clk at 100 MHz in phase
capture   1           timed     functional periods (at-speed capture)
========= =========== ========= ==============================================

``tck`` runs at 50 MHz in every mode.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the others running and correct.

``core_rst_n`` alone
  Every core register, the staging register and the slices return to their
  reset state. The sideband outputs show ``sb_valid`` = 0 until the first
  valid spectrum. While the core logic is in reset, the ring node answers
  every request with status ERROR. A request whose core handshake overlaps
  a core reset is answered ERROR, or OK with data read before the reset
  (see "Register ring node"). A write answered ERROR may or may not have
  taken place, because the reset can arrive after the write. Memory contents
  survive a core reset. After the reset ends, the frame counter starts at 0
  and the spectra that follow are invalid as described below. Position 0 of
  frame 0 is the sample at the ports in the cycle after the fourth
  ``core_clk`` edge at which ``core_rst_n`` is high. ``flag_frame_out``
  stays 0 until channel 0 of frame 0's spectrum. Channels that left
  ``sb_*`` in the last few cycles before the reset may not reach the sums,
  so an integration that the reset interrupts holds partial sums.

``ring_rst_n`` alone
  The node drops any message it is receiving, sending or holding, and
  after its reset ends it waits for an idle input cycle before taking a
  message. A request that the node had taken before the reset is still
  performed in the core exactly once (a write takes place), but no
  response is sent for it. Until its handshake has ended the node answers
  every new request BUSY, so a response always belongs to the request it
  answers, in any order of a ring reset, a new request and a stop of
  ``core_clk`` (see "Register ring node"). Core logic is not disturbed.

``trst_n`` alone
  The TAP goes to Test-Logic-Reset with IDCODE selected. A BIST run
  already started continues. The status seen through MBIST_STATUS is that
  of the core engines, which a TAP reset does not clear.

No port accepts a transfer while the logic behind it is in reset: the ring
node ignores ``ring_in_valid`` while the ring domain is in reset, the TAP
ignores ``tms`` while ``trst_n`` is low, and the core ignores samples and
flags while it is in reset.

Data flow and timing
--------------------

Samples enter at the west edge, one per ``core_clk`` cycle on each of
``adc0_data`` to ``adc3_data``. Stream *i* feeds slice *i*. A frame is 1,024
consecutive samples. The top's frame counter counts 0 to 1,023. The frame
pulse ``flag_frame_in`` marks the first sample of a frame, in the same cycle
as that sample at the ports.

A pulse that arrives when the counter is not at 1,023 (so that the pulse
disagrees with the counter's next value of 0) realigns the counter: the
sample with the pulse becomes position 0 of a new frame and the frame in
progress ends short. A missing pulse changes nothing; the counter runs on.
The STATUS register counts realignments.

The sample register, the coefficient register and ``samp_frame`` reach all
four slices in the same cycle, so sample *p* of a frame always meets the
coefficients of position *p*.

Each slice emits exactly 512 channels every 1,024 cycles, one every other
cycle, and all four slices are cycle-aligned. The crossbar, combiners and
output registers add a fixed latency. The first channel of the spectrum of
input frame *m* leaves on ``sb_*`` exactly ``TOP_LATENCY`` cycles after the
first sample of frame *m* was at the ``adc`` ports (see the interface document (*Aoede-DBE interface*)).

Polyphase filter
----------------

For input frame *m* and position *p* (0 to 1,023) the filter output is

.. math::

   y_m[p] = \mathrm{sat}_{16}\left(\left\lfloor
   \frac{\sum_{t=0}^{T-1} c_t[p]\, x_{m-t}[p] + 128}{256}
   \right\rfloor\right)

where *T* is ``TAPS``, :math:`x_{m-t}[p]` is sample *p* of the frame *t*
frames earlier (8-bit two's complement), and :math:`c_t[p]` is the 16-bit
two's complement coefficient of tap *t* for position *p*, given on
``win_coef[16t+15:16t]``. :math:`\mathrm{sat}_{16}` clips to -32,768 and
32,767. Samples of frames older than those held (after a reset or a
realignment) are whatever the delay memory holds; such spectra are invalid.

The tap delay holds 8 samples a word in two ``fakeram_256x64`` macros, 512
words, which is four frames. Sample *n* of the stream (counted from the frame
counter's frame and position) is at word (128 *m* + *p* / 8) mod 512, byte
*p* mod 8. With ``TAPS`` = 5 the word of frame *m* - 4 is read before the new
word of frame *m* overwrites it.

The packed FFT input is :math:`z_m[n] = y_m[2n] + j\, y_m[2n+1]`, *n* = 0 to
511, one complex word every other cycle. A frame ended short after an even
sample drops that sample. A frame of one sample gives no word, and its start
reaches the FFT as a realignment in the cycle in which its word would have
entered.

FFT
---

The FFT is a 512-point radix-2\ :sup:`2` single-path delay feedback FFT,
decimation in frequency, natural order in and bit-reversed order out, at one
complex word every two cycles. Numerically it is defined stage by stage as
below; the RTL and the reference model follow this definition bit for bit.

Rounding is round half up: :math:`\mathrm{rnd}(v, s) = \lfloor (v +
2^{s-1}) / 2^s \rfloor`, and :math:`\mathrm{rnd}(v, 0) = v`.
:math:`\mathrm{sat}_w` clips to the *w*-bit two's complement range. Each
operation is applied to the real and imaginary parts separately.

The schedule ``fft_shift`` is sampled once per frame, when the frame's first
complex word enters the FFT, and travels with the frame, so each frame is
transformed with one schedule. Bit *s*-1 belongs to stage *s*.

Stages come in pairs (1, 2), (3, 4), (5, 6), (7, 8), then stage 9 alone. For
the pair starting at odd stage *s*, the block length is :math:`L = 2^{10-s}`
(512, 128, 32, 8) and :math:`Q = L/4`. Within each block at base *b*, for
*i* = 0 to *Q*-1, with :math:`x_k = x[b + i + kQ]`:

Stage *s* (BF2I, span 2\ *Q*)
  :math:`y_0 = x_0 + x_2,\ y_2 = x_0 - x_2,\ y_1 = x_1 + x_3,\ y_3 = x_1 - x_3`

Stage *s* + 1 (BF2II, span *Q*)
  :math:`y_3' = -j\,y_3` (real part :math:`\mathrm{Im}\,y_3`, imaginary part
  :math:`\mathrm{sat}_{18}(-\mathrm{Re}\,y_3)`), then
  :math:`z_0 = y_0 + y_1,\ z_1 = y_0 - y_1,\ z_2 = y_2 + y_3',\ z_3 = y_2 - y_3'`

Twiddle after stage *s* + 1
  :math:`z_k` is written back to position :math:`b + i + kQ` after
  multiplication by :math:`W_L^{i\,r_k}` with :math:`r = (0, 2, 1, 3)`.
  The product takes stage *s* + 1's words after that stage's rounding.

Stage 9 is a radix-2 butterfly over neighbours, :math:`(x_0 + x_1, x_0 -
x_1)`, with no twiddle.

Word widths and scaling:

======== ========== ==================================================
Stage    Width      After the butterfly
======== ========== ==================================================
1        16 + 16    :math:`\mathrm{sat}_{16}(\mathrm{rnd}(v, 1 + \mathrm{fft\_shift}[0]))`
2 to 9   18 + 18    :math:`\mathrm{sat}_{18}(\mathrm{rnd}(v, \mathrm{fft\_shift}[s-1]))`
======== ========== ==================================================

Stage 2 reads stage 1's 16-bit words sign-extended to 18 bits. Twiddles are
16-bit two's complement with 14 fraction bits:
:math:`W_{512}^e = (\lfloor 16384 \cos(2\pi e/512) + 0.5 \rfloor,
\lfloor -16384 \sin(2\pi e/512) + 0.5 \rfloor)`, and :math:`W_L^{k} =
W_{512}^{k \cdot 512 / L}`. A twiddle product is :math:`\mathrm{sat}_{18}(
\mathrm{rnd}(a \cdot w, 14))` per part, where the complex product is formed
at full precision before rounding. The FFT output is
:math:`\mathrm{sat}_{16}(\mathrm{rnd}(v, 2))`.

Output word *n* of a frame (*n* = 0 to 511) is bin :math:`k =
\mathrm{bitrev}_9(n)`.

Stage 1's delay is a ``fakeram7_256x32`` (16 + 16 bits), stage 2's a
``fakeram7_128x64`` (18 + 18 bits in the low 36 bits). The delays of stages 3
to 9 (127 words) are flip-flops behind a clock gate that runs at half rate.
Each single-port memory alternates read and write cycles. Each complex
multiplier uses two real multipliers over the two cycles of a word.

Reorder
-------

The reorder writes FFT output in place into two ``fakeram7_256x32`` banks:
bins 0 to 255 into bank 0 at address *k*, bins 256 to 511 into bank 1 at
address *k* - 256. Bank 0 is written on FFT output cycles 0 mod 4, bank 1 on
2 mod 4. It then reads channel pairs. Pair *j* is bins (*k*, 512 - *k*) with

* *k* = 2 *j* for *j* = 0 to 127 (even pairs), and
* *k* = 2 (*j* - 128) + 1 for *j* = 128 to 255 (odd pairs).

Pair 0 is bins 0 and 256. A pair is one read from each bank: bank 0 at *k*,
bank 1 at 256 - *k* (0 for pair 0). Even pairs are read from cycle 512 of
the FFT output frame, odd pairs from cycle 1,024, one pair every four
cycles. The read phase is fixed against the write of the FFT output. The tightest
cases are the first odd pair (bins 1 and 511, pair 128), read a few cycles
after bin 511 is written, and the last pair (bins 255 and 257, pair 255),
read a few cycles before the next frame overwrites bin 257. The slice
bench checks every channel of consecutive spectra, which covers both ends.

Real-to-complex split
---------------------

For pair *j* with bins :math:`Z_k` and :math:`Z_m`, *m* = 512 - *k*, *k* =
1 to 255:

.. math::

   A = Z_k + \overline{Z_m},\quad B = Z_k - \overline{Z_m},\quad
   P = j\,W_{1024}^{k}\,B

   X[k] = \mathrm{sat}_{16}(\mathrm{rnd}(2^{14} A - P, 15)),\quad
   X[512-k] = \overline{\mathrm{sat}_{16}(\mathrm{rnd}(2^{14} A + P, 15))}

where *P* is kept at full precision (:math:`W_{1024}^k` is 16 bits with 14
fraction bits, rounded as the FFT's twiddles, with 1,024 in place of 512),
and the conjugate of a saturated value negates its imaginary part with
saturation. Pair 0 gives channel 0 as :math:`(\mathrm{sat}_{16}(\mathrm{Re}
Z_0 + \mathrm{Im} Z_0), \mathrm{sat}_{16}(\mathrm{Re} Z_0 - \mathrm{Im}
Z_0))`, which is DC in the real part and the Nyquist bin in the imaginary
part, and channel 256 as :math:`\overline{Z_{256}}`.

A frame ended short by a realignment gives no spectrum: the slice emits no
``chan_first`` for it and ``chan_valid`` stays 0 where its channels would
have been. If it lasted 33 samples or fewer, the frame before it is lost as
well, because that frame's first FFT output word had not yet left when the
realignment came (the FFT's latency is 1,058 cycles, 34 more than a frame).
A frame of one sample is a frame ended short like any other, so it gives no
spectrum, and the frame before it ends short at the pulse that began it.
The spectrum of that earlier frame is invalid in any case; the top still
marks it with ``flag_frame_out`` and ``sb_valid`` = 0. A slice counts its own frames from the first cycle after its
reset and runs on without ``samp_frame``, as the top's counter does.

Each pair gives channel *k* and then channel 512 - *k*, one every other
cycle, so a spectrum is 0, 256, 2, 510, 4, 508, ... 254, 258, 1, 511, 3,
509, ... 255, 257. ``chan_first`` marks channel 0. ``chan_ovf`` is 1 with
the last channel of a spectrum (257) when any value of that spectrum was
saturated in the FFT's output rounding or in the split, and 0 on every other
channel.

Top datapath
------------

Crossbar
  Four 4-to-1 selects pick the stream 1 and stream 2 of polarization A
  (``S1a``, ``S2a``) and of B (``S1b``, ``S2b``) from any slice, as set in
  XBAR. The hop from a slice's output register to the combiner's input
  register is one cycle. A write to XBAR takes effect a few cycles after
  its commit, so the spectrum leaving then changes streams at one channel.

Combiners
  For each polarization and channel *c*,
  :math:`U = \mathrm{sat}_{16}(S_1 + \mathrm{rnd}(W_u S_2, 14))` and
  :math:`L = \mathrm{sat}_{16}(S_2 + \mathrm{rnd}(W_l S_1, 14))`, per part,
  with the complex product at full precision. Weights are 16 + 16 bits with
  14 fraction bits. Weights are read from the active bank at the pair's
  address ahead of the data. A swap requested in BANK takes effect at the
  next spectrum boundary at the combiners. Until then BANK shows the swap
  as pending and standby writes are answered BUSY.

Accumulators
  One per sideband (USB and LSB). For channel *c*, with *A* and *B* the two
  polarizations' outputs for that sideband, the products are
  :math:`|A|^2`, :math:`|B|^2`, :math:`\mathrm{Re}(A\bar B)` and
  :math:`\mathrm{Im}(A\bar B)`, at full precision (33 bits). Each is shifted
  right arithmetically by ACC_SHIFT, saturated to 32 bits, and added to its
  sum with saturation to 32 bits. The first accepted spectrum of an
  integration writes the products instead of adding them.

Noise tagging
  A frame is *on* if ``flag_noise_in`` was 1 for every one of its samples,
  *off* if 0 for every one, and *mixed* otherwise (a frame ended short counts
  the samples it had). A spectrum is *on* or *off* if all ``TAPS`` frames
  that fed it (frames *m* - ``TAPS`` + 1 to *m*) are, and *mixed* otherwise.
  ``flag_noise_out`` gives the tag of the spectrum leaving (00 off, 01 on,
  10 mixed) on every cycle of its 1,024. After a core reset the first
  sample at the ports is position 0 of frame 0, and frames from before the
  reset count as mixed.

Invalid spectra
  An invalidating event is the end of a core reset, a realignment, every
  cycle of a BIST run, a write to FFT_SHIFT or a committed write to a window
  memory. At such an event, every spectrum that has not yet begun to leave
  on ``sb_*`` becomes invalid, and so does the spectrum of each of the next
  ``TAPS`` + 1 input frames after the frame in progress. Since a frame's
  spectrum begins to leave ``TOP_LATENCY`` cycles after the frame begins,
  an event invalidates at least ``TAPS`` + 2 spectra. An invalid spectrum is
  never accumulated, and ``sb_valid`` stays 0 for every one of its channels.
  ``flag_frame_out`` and ``flag_noise_out`` still mark it.

  A frame pulse at the ports in cycle *p* that realigns the counter acts as
  an event in cycle *p* + 1 at the datapath: channels reaching ``sb_*`` from
  cycle *p* + 3 on belong to the new rule. Register and memory writes act
  within a few cycles of their commit in the core.

Dropped frames
  A frame ended short by a realignment gives no spectrum at the top either:
  no ``flag_frame_out`` and no channel with ``sb_valid`` = 1 where it would
  have left. It still counts as one of the ``TAPS`` frames that feed the
  later spectra, with the noise state of the samples it had, and it is not
  counted among the invalid spectra that STATUS shows.

Cut spectra
  A realignment, and every cycle of a BIST run, also cut the spectrum that
  is leaving at that moment: the slices drop the frame in their FFT, so the
  spectrum's later channels are stale. Its channels from the event on leave
  with ``sb_valid`` = 0 and are not accumulated. If that spectrum was being
  accumulated, the integration restarts: the accepted count returns to 0
  and the next accepted spectrum writes every sum. While BIST runs, no
  channel leaves with ``sb_valid`` = 1.

Integration
  Writing ACC_CTRL with START = 1 starts an integration at the next
  spectrum boundary at the accumulators, with the ACC_COUNT, ACC_SHIFT and
  noise selection that ACC_CTRL and the registers hold at that moment. A
  spectrum is *accepted* when it is valid, not mixed, matches the noise
  selection (either state, on only, off only), and the integration is
  running. The first accepted spectrum writes, the others add. When the
  number accepted reaches ACC_COUNT, the integration stops and its sums are
  held until the next start. ACC_STATUS gives running, done and the number
  accepted. A start while an integration runs restarts it. A START write
  sets running and clears done and the count at once. The count rises as
  channel 0 of an accepted spectrum leaves, and done is set once the last
  accepted spectrum's sums are written.

Status flags
  FLAGS holds twelve sticky bits that tell the host of saturation in the
  data it receives and of a slice that has fallen out of step. Each bit is
  set by an event in the core and cleared by the host writing 1 to it;
  writing 0 leaves a bit as it is, and a core reset clears them all. Where
  an event and a clear of the same bit meet in one cycle, the bit stays
  set, so no event is lost: a host that reads FLAGS and then clears the
  bits it saw loses nothing that happened after its read.

  Slice saturation (one bit per slice): set when a slice reports
  saturation (``chan_ovf``) for a spectrum whose last channel, 257, leaves
  on ``sb_*`` with ``sb_valid`` = 1. The bit belongs to the slice whatever
  XBAR selects. An invalid or cut spectrum sets nothing, since its channels
  reach neither the outputs as valid nor the accumulators.

  Combiner saturation (one bit per polarization): set when the real or
  imaginary part of *U* or *L* was saturated to 16 bits in a channel that
  leaves with ``sb_valid`` = 1.

  Accumulator saturation (one bit per sideband): set when, for a channel of
  an accepted spectrum, a product was saturated to 32 bits after its shift,
  or a sum was saturated when the product was added.

  Slice alignment (one bit per slice): set when a slice's channel outputs
  disagree with what the top's frame counter predicts for them. The top
  stamps every frame of full length with the cycle at which its spectrum
  must leave the slices (``SLICE_LATENCY`` after its first sample), and
  expects ``chan_first`` exactly there, ``chan_valid`` on every other cycle
  of a spectrum that the slices emit, ``chan_index`` giving the channel of
  each such cycle in the order above, and ``chan_ovf`` only with channel
  257. A frame that the slices lose at a realignment of 33 samples or fewer
  (see *Real-to-complex split*) is predicted lost as well, so it sets
  nothing. A slice whose frame counter or pipeline has slipped against the
  others, through a glitch on its frame or reset input, sets its bit with
  its next spectrum. The check starts with the first spectrum that the top
  predicts after a core reset, that is the spectrum of the first frame that
  begins after the reset, and stops when a BIST run starts, until the next core reset: a run
  drops frames in the slices' FFT in a way the top does not predict, and
  the core is reset before streaming again in any case (see *TAP and memory
  BIST*). Both the slices' outputs and the prediction are registered once
  before they are compared, so a bit is set two cycles after the
  disagreement at the slice's ports.

  The slices' ``chan_valid``, ``chan_first``, ``chan_index`` and
  ``chan_ovf`` are kept and used for these bits rather than taken out of
  the slice: they are how a slice out of step, or a clipped spectrum, shows
  at the host in silicon, and their logic in the slice is small.

Register ring node
------------------

The node sits on a byte-wide ring in the ``ring_clk`` domain. A message is
exactly eight consecutive bytes with ``ring_in_valid`` = 1, and messages are
separated by at least one idle cycle. The bytes are command, hop count,
address high, address low, then data bits 31:24, 23:16, 15:8 and 7:0. The
node drops a message of any other length. After its reset ends it waits for
an idle cycle before it takes a message, so framing recovers from a reset or
a cut message.

A request (command bit 7 = 0) whose hop count is zero is taken, executed and
replaced by its response. Other requests are forwarded with the hop count
decremented, and responses (bit 7 = 1) are forwarded unchanged. The node
forwards a message only after it has seen its idle cycle, so a message
leaves at least nine cycles after its first byte arrived.

The node runs one request at a time. A request is in progress from its
last byte until its response has left the node, and a request that
arrives meanwhile is answered BUSY at once. A response needs an output slot of nine
cycles. Since a taken request leaves its own slot free but its response is
ready only later, the node holds up to two messages waiting to leave (one
forwarded message and one response, or two forwarded messages). The
response is sent in the first free slot, and forwarded traffic waits one
slot behind it. The next request taken by this node frees that slot again.
With messages arriving back to back, no message is lost.

The node decides in the cycle after a request's idle cycle. It takes the
request if the previous response's last byte has appeared on
``ring_out_data`` by then, and answers BUSY otherwise. A ring reset that
reaches the node's logic by the end of that cycle drops the request, which
is neither performed nor answered.

The node reaches the control registers and memories through a request and
acknowledge handshake with two-stage synchronizers in each direction. The
address, command and data are held stable while the request is high, and
the read data and status while the acknowledge is high. A synchronized copy
of the core domain's own reset tells the node when the core is in reset. A
core reset of at least two ``ring_clk`` periods is always seen: a request
whose handshake it overlaps is answered ERROR, or OK with the data read
before the reset. A request answered BUSY or ERROR changes
nothing, the staging register included, so the host can simply repeat it.
A REFUSED commit clears the staging flags, as every commit attempt does.

A ring reset does not end a handshake that is open, that is from the
take of a request until the core has answered it and dropped its
acknowledge again. The node keeps its request up through the reset, so
the core performs the request once and drops its acknowledge, and only
then does the node take the next request. The answer is not sent, because
the host that reset the ring no longer waits for it. The core may not run
while this happens: the chip stops ``core_clk`` while its PLL relocks,
and a core whose clock is stopped cannot see a request fall and rise
again. Pairing the answer with the request through the handshake's own
levels is therefore the only rule that holds with the clock stopped. Only
a core reset ends an open handshake early, with the outcome given above.
A ring reset sets the node's ``discard`` flag, and the next request taken
clears it. A handshake that ends while the flag is set sends no response.

The outcome for each point of the handshake at which ``core_clk`` stops
before a ring reset and a new request (a read of another address) is
given below. The node takes the new request once the old handshake has
ended. While ``core_clk`` stays stopped an open handshake cannot end, so
a new request is refused for as long as the clock is stopped, and for at
most 20 ``ring_clk`` cycles (100 ns) after it runs again at its functional
period. A slower clock stretches this by the few core cycles of the access.

============================= ================= ============================
``core_clk`` stops            Old request       New request
============================= ================= ============================
before the core has seen it   performed after   BUSY until the old handshake
                              the clock returns has ended, then its own answer
while the core executes it    completed after   BUSY, then its own answer
                              the clock returns
while the acknowledge is high performed         BUSY, then its own answer
after the acknowledge fell,   performed         taken, answered with its own
before the response left                        answer once the clock returns
============================= ================= ============================

A ring reset with no handshake open, or during the sending of a response,
leaves the node idle, and the next request is taken at once.

Since a ring reset leaves an open handshake alone, only a core reset with
``core_clk`` running brings the node's handshake to a known state after
power-up. The power-up procedure in the integration notes does this.

A request that the core's side sees in its first three core cycles after
a core reset was raised before that reset ended, so it is answered ERROR
and not performed. The node raises its first request 15 to 20 ns after it
sees the core leave reset, which is later than three functional core
cycles. If ``core_clk`` runs slower than about 60 MHz at that moment, or
stops just after the core reset ends, the first request can be answered
ERROR. It changed nothing and can be repeated.

TAP and memory BIST
-------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register:

============ ====== =========== ================================================
Instruction  Code   Register    Function
============ ====== =========== ================================================
IDCODE       0001   32 bits     identification, 0x3AED0001 (see *Revision marks*)
MBIST_RUN    0010   1 bit       Update-IR starts every BIST engine
MBIST_STATUS 0011   5 + 32 +    done and fail bits (see the interface document)
                    TAPS bits
BYPASS       1111   1 bit       bypass; every other code also selects it
============ ====== =========== ================================================

The instruction register captures 0101. Every Update-IR that loads
MBIST_RUN starts a run, so loading it again restarts the engines; its data
register captures 0. A TAP reset never starts a run, and a start while the
core is in reset is dropped. ``tdo`` and ``tdo_en`` change on the
falling edge of ``tck``. ``tdo_en`` is 1 in Shift-IR and Shift-DR.

There is one march C- engine in each slice (six macros, one after another)
and one at the top (8 + ``TAPS`` macros, one after another). All run on
``core_clk`` at speed through the multiplexer in front of each macro. The
march is up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0),
with all-zero and all-one words. A macro's fail bit is set when any read
differs from the expected word. Start and status cross between ``tck`` and
``core_clk`` through synchronizers: the start is a toggle, the done bits are
synchronized, and the fail bits are read only once the done bits are set.
While BIST runs the host's memory accesses are answered BUSY. After a run
the memories hold test data: the host reloads the window memories and both
weight banks and resets the core before streaming. During a run the frame
counter runs on, and ``flag_frame_out`` and ``flag_noise_out`` mark the
spectrum of every frame of full length as usual.

Revision marks
--------------

The host reads the revision over the ring in VERSION (register 0x0000,
read only), and a tester reads it through the TAP in IDCODE. From revision
2.0 on, the REVISION field of VERSION equals the version field of IDCODE.

====== =============== ================================================
Bits   Field           Value
====== =============== ================================================
31:16  part number     0xAED0
15:8   REVISION        0x03 from revision 2.0 on
7:0    TAPS            number of filter taps (3)
====== =============== ================================================

IDCODE holds version 3 in bits 31:28, part number 0xAED0 in bits 27:12 and
a manufacturer field of 0, with bit 0 set as IEEE 1149.1 requires. Each
release reads:

========= ============ ============
Release   VERSION      IDCODE
========= ============ ============
1.0       0xAED00103   0x1AED0001
1.1       0xAED00103   0x2AED0001
2.0       0xAED00303   0x3AED0001
2.1       0xAED00303   0x3AED0001
========= ============ ============

REVISION reads 0x01 in both releases 1.0 and 1.1, so VERSION does not tell
those two apart. A host that reads REVISION 0x03 knows that the ring rule
above holds. One that reads 0x01 has to read IDCODE through the TAP to tell
release 1.1, which has the same rule, from release 1.0, which does not (see
*History of releases*). Releases 2.0 and 2.1 read the same in both.

Scan
----

Every flip-flop of the ``core_clk`` and ``ring_clk`` domains is a scan
flip-flop, except the reset synchronizers. The TAP is left out, because it
must keep working while scan is loaded. Each slice has 12 chains, stitched
by placement and identical in all four copies. Each of the 48 top chains is
one slice chain followed by a top segment of about a 48th of the top's
flip-flops. A negative-level lockup latch sits wherever a chain passes from
one clock tree to another. Clock gates take their test enable from
``scan_en``.

Budgets
-------

Timing
  ``core_clk`` has 888.8 ps at the slow corner (SS, 0.63 V, 100 C). Less the
  27 ps setup uncertainty, and with 5% on-chip variation on cells and wires
  (10% on the memories, whose views are typical only), a register-to-register
  stage has about 600 ps of logic once the flip-flop and the wires are paid.
  A memory's read data comes 218 ps after the clock, 240 ps with its
  derate, so it is registered before any arithmetic, and no memory read
  feeds arithmetic and a memory write in the same cycle. Every multiplier
  has its operands and its product registered and is split over two stages.

Ports
  Port budgets count from the mean clock arrival at the port registers:
  samples 400 ps, sideband outputs 355 ps, noise and frame flags 445 ps,
  ring ports half the ``ring_clk`` period, TAP ports half the ``tck`` period
  (``tdo`` from the falling edge), and scan ports half the shift period. The
  slice's own ports, which face the top across a channel, have 600 ps
  outside for inputs and 500 ps for outputs, so that the top's one-cycle
  hops into and out of a slice close. In capture the slice's ``scan_en``
  has 400 ps outside: the top's 100 ps at its port and about 280 ps for its
  tree from the south edge to the slices.

IR drop
  The limit is 3% per rail at 1.25 times the heavier of the streaming and
  the scan shift load, which is 2.4% at the load itself. It is shared as
  0.3% in the slice, which is fed on its M6 straps, and 2.1% at the top,
  fed from bumps on a 50 um checkerboard. Streaming is the heavier load at
  both levels (top 268 mW against 102 mW in shift, run ``scan-power-1``).
  The memories count 1.5 mW each (2.5 mW for a 256x128) on top of their
  views.

Sizes
  The sizes of the slice and the top follow from the netlists and are
  derived in *Floorplan*.

Planned sizes
-------------

Synthesis gives the slice 27,942 standard cells (7,570 of them flip-flops)
beside its six memories, and the top 27,560 cells of its own (5,123
flip-flops) beside its eleven memories and the four slices. These counts
replace the plan's estimates of about 24,000 and about 16,000 (*Aoede-DBE
architecture*, Budgets) as the planned sizes. The slice is 16% above its
estimate and the top 72% above, so the chip holds 139,328 cells at
synthesis against about 112,000, and each level stays within the ceiling
of its limits (48,000 and 32,000). The counts by unit below come from a
second synthesis of each level with the flow's own script and settings and
every module kept as a group of cells. Logic is still optimised across the
module borders, so the units add up cell for cell to the flow's totals
(27,948 and 27,575 with the macros). A third synthesis with closed borders
(29,736 and 29,918 cells) shows how much that optimisation takes out of
each unit.

Most of the difference is arithmetic and flip-flop polarity. The test and
control logic adds little. In the slice the FFT takes 20,592 cells (74%).
Of these, its flip-flop stages take 8,542, including 4,572 flip-flops for
the 18+18-bit delay words of stages 3 to 9, and its twiddle units take
9,703, mostly eight 18 x 15-bit multipliers (6,726) with registered partial
products. The split takes 3,930 cells and the filter 2,037. The BIST engine
takes 481 and the six memory wrappers 196. The plan's review counted about
6,800 flip-flops and 17,200 other cells (*Aoede-DBE plan review*, R10). The
slice has 770 more flip-flops and 3,172 more other cells, and 2,332 of
those cells are inverters on flip-flop outputs: every flip-flop maps to
DFFHQN so that the scan swap can replace it, its only output is inverted,
and registers keep their polarity for the RTL checks and the equivalence
proof. At the top, the plan expected the twelve 16 x 16 multipliers and
four squarers to lift the count to about 20,000. They take 10,739 cells
(746 per multiplier, 446 per squarer). The accumulators' and combiners' own
logic takes 8,907 more, and 3,575 cells are inverters on flip-flop outputs.
The ring node, bridge, host registers and host port take 2,379 cells, and
the BIST engine, its control and the TAP take 1,453. The memory wrappers
take 164, or 1,345 with closed borders, because their 128-bit multiplexers
merge into the logic in front of them. The reset synchronizers take 20.
Nothing was padded or cut to move these counts.

.. include:: unit_cells.rst

RTL freeze
----------

The RTL was frozen at commit 41584d7, after the first full pass of both
levels through sign-off. A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and is recorded with it.

The review of the first full pass found that the slices' ``chan_ovf``,
``chan_valid``, ``chan_first`` and ``chan_index`` had no load at the top,
so saturation never reached the host and a slice out of step could not be
seen. FLAGS was therefore added to the control registers (see *Status
flags*): the slices' channel outputs and the top's prediction of them are
each registered once and compared, ``chan_ovf`` is delayed seven cycles to
meet channel 257 on ``sb_*``, and the combiners and accumulators flag their
own saturation. The slice's RTL is unchanged. The top's synthesis grew from
27,241 to 27,575 cells (5,005 to 5,123 registers).

Revision 2.0 changes the top's RTL for two reasons. The ring node takes
release 1.1's handshake across a ring reset, because the ``ring_stop`` run
failed on release 1.0 with the old request's answer returned for a new one
(run ``eco-bench-1``). VERSION gains its REVISION field and IDCODE its
version 3, because a host could not tell release 1.1 from 1.0 over the ring
(*Design review*, Review of revision 1.1, V3). The slice's RTL is
unchanged.

History of releases
-------------------

Release 1.0 (commit 843e849) is the first release, built by the flow from
the RTL. Its ring node ended an open core handshake at a ring reset. If
the core was executing the old request with ``core_clk`` stopped, it
answered that request later under the new request's handshake, and the
host received the old request's answer for its new request. Release 1.0
therefore asked the chip to keep ``core_clk`` running whenever
``ring_rst_n`` may be asserted with a request in flight.

Release 1.1 (commit ed2d4ce) brought the present ring rule, which lifted
that restriction: a ring reset keeps an open handshake running to its end
and drops its answer. It was a functional ECO in the ring node on release
1.0's routed layout, with the release slices. The ECO added the
``discard`` flop to scan chain 47 and set the IDCODE version to 2. VERSION
stayed as released.

Release 2.0 (commit f648d04) is built by the flow from RTL that holds
release 1.1's ring node, with release 1.0's hardened slice. Its top is
placed and routed anew, so its scan chains are stitched anew. It adds the
REVISION field to VERSION and sets the IDCODE version to 3. Its pins,
outline, keep-out and bumps are those of releases 1.0 and 1.1. Its STATUS
count of invalid spectra reads one less for a cycle at each frame start
after an invalidating event, and a frame of one sample sets every slice
alignment bit of FLAGS.

Release 2.1 mends those two faults, as this specification states them. Its
slice is hardened anew from the mended RTL and its top is laid out anew,
with both slice channels at most 10 um. Pins, outline, keep-out and bumps
stay those of release 1.0, and VERSION and IDCODE read as in release 2.0.
