Aoede-DBE interface
===================

This page gives what is seen at the ports and through the register ring,
enough to verify the design from. The behaviour behind it is in
the specification (*Aoede-DBE specification*). Complex words put the real part in bits 31:16 and the imaginary
part in bits 15:0, both two's complement.

Top ports
---------

Every input goes straight to a flip-flop of the top and every output comes
straight from one.

================== === ===== ========= =====================================
Port               Dir Width Clock     Meaning
================== === ===== ========= =====================================
core_clk           in  1               core clock, 1.125 GHz
core_rst_n         in  1     async     core reset, active low
adc0_data..3       in  8     core_clk  one sample per cycle per stream
flag_frame_in      in  1     core_clk  first sample of a frame
flag_noise_in      in  1     core_clk  noise source on, per sample
sb_a_usb, sb_a_lsb out 32    core_clk  polarization A, upper and lower sideband
sb_b_usb, sb_b_lsb out 32    core_clk  polarization B, upper and lower sideband
sb_valid           out 1     core_clk  a channel of a valid spectrum
sb_chan            out 9     core_clk  channel number
flag_frame_out     out 1     core_clk  first channel (0) of each spectrum
flag_noise_out     out 2     core_clk  tag of the spectrum: 00 off, 01 on, 10 mixed
ring_clk           in  1               ring clock, 200 MHz
ring_rst_n         in  1     async     ring reset, active low
ring_in_valid      in  1     ring_clk  byte present
ring_in_data       in  8     ring_clk  byte
ring_out_valid     out 1     ring_clk  byte present
ring_out_data      out 8     ring_clk  byte
tck                in  1               test clock, 50 MHz
trst_n             in  1     async     TAP reset, active low
tms, tdi           in  1     tck       sampled on the rising edge
tdo, tdo_en        out 1     tck       change on the falling edge
scan_en            in  1               scan shift enable
test_mode          in  1               test mode (resets from their ports)
scan_in            in  48    shift     scan chain inputs
scan_out           out 48    shift     scan chain outputs
================== === ===== ========= =====================================

The sideband outputs carry one channel every other cycle. ``sb_chan``,
``flag_frame_out`` and ``flag_noise_out`` are driven for every channel of
every spectrum; ``sb_valid`` is 1 only on channel cycles of valid spectra, and not on
the channels of a spectrum after it was cut (see the specification). The
real and imaginary halves of a ``sb_*`` word are both settled only in the
cycle that carries the channel.
``flag_frame_out`` is 1 on the cycle that carries channel 0. Between
channel cycles ``sb_chan`` and the sideband words are free, and so is
``flag_noise_out`` where no spectrum leaves.

Latency
~~~~~~~

=============== ======= ==========================================================
Constant        Cycles  From, to
=============== ======= ==========================================================
SLICE_LATENCY   1586    ``samp_frame`` at a slice input to its ``chan_first``
TOP_LATENCY     1595    first sample of a frame at ``adc*_data`` to channel 0 of its spectrum on ``sb_*``
=============== ======= ==========================================================

Slice ports
-----------

All slice inputs go straight to flip-flops and all outputs come straight from
flip-flops.

============ === ======== ===================================================
Port         Dir Width    Meaning
============ === ======== ===================================================
core_clk     in  1        core clock
rst_n        in  1        synchronous reset, registered at the top
samp_data    in  8        one sample per cycle
samp_frame   in  1        first sample of a frame
win_coef     in  16 TAPS  coefficients of this sample, tap 0 in the low bits
fft_shift    in  9        FFT scaling schedule, sampled once per frame
chan_valid   out 1        a channel, every other cycle
chan_first   out 1        channel 0 of a spectrum
chan_index   out 9        channel number
chan_data    out 32       channel value
chan_ovf     out 1        saturation in this spectrum, with its last channel
bist_run     in  1        one-cycle start of the slice's BIST engine
bist_done    out 1        BIST finished; held until the next start or reset
bist_fail    out 6        per macro, valid with bist_done
scan_en      in  1        scan shift enable
test_mode    in  1        test mode
scan_in      in  12       scan chain inputs
scan_out     out 12       scan chain outputs (0 until stitched)
============ === ======== ===================================================

Slice macro order (``bist_fail`` bit): 0 and 1 tap delay, 2 FFT stage 1, 3
FFT stage 2, 4 and 5 reorder banks 0 and 1.

Register ring messages
----------------------

A message is eight bytes, sent on eight consecutive cycles with
``ring_in_valid`` = 1, followed by at least one idle cycle.

==== =====================================================
Byte Content
==== =====================================================
0    command
1    hop count
2    address bits 15:8 (word address)
3    address bits 7:0
4..7 data bits 31:24, 23:16, 15:8, 7:0
==== =====================================================

Requests have bit 7 of the command clear: 0x01 READ and 0x02 WRITE. A
response has command 0x80 + 16 * status + (request command and 0x0F), keeps
the hop count (0) and the address, and carries the read data for a
successful read and the request's data otherwise.

====== ======= ===================================================
Status Name    Given when
====== ======= ===================================================
0      OK      the access was performed
1      BUSY    another request is in progress (also one taken before
               a ring reset whose handshake has not ended), a standby
               weight write while a swap is pending, or a memory access
               during BIST
2      ERROR   the core is in reset, the address is not mapped, a write
               to a read-only location, or an unknown command
3      REFUSED a committing write without every other word of the
               memory word written since the last commit
====== ======= ===================================================

Where several apply, ERROR is given before BUSY, and BUSY before REFUSED.

Ring reset with a request in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``ring_rst_n`` the host gets no response to a request that the node
had taken before the reset, but that request is performed exactly once (a
write takes place). Until the core has finished it, every request for the
node is answered BUSY. This lasts as long as ``core_clk`` is stopped and
at most 20 ``ring_clk`` cycles after it runs again at its functional
period. Every response the host
receives answers the request whose address and command it carries. The
specification gives the outcome for each point of the handshake at which
``core_clk`` may stop (*Aoede-DBE specification*, section "Register ring
node").

Address map
-----------

Addresses are 16-bit word addresses of 32-bit words.

=============== ==================================== ==========================
Range           Content                              Access
=============== ==================================== ==========================
0x0000..0x0009  control and status registers         see below
0x1000..0x1FFF  window memories                      write through staging, read
0x2000..0x27FF  weights, standby bank                write through staging, read
0x4000..0x4FFF  accumulations                        read only
=============== ==================================== ==========================

Other addresses answer ERROR, and so do window addresses of taps at or
above ``TAPS``.

Window memory address: 0x1000 + 512 *t* + 2 *w* + *h* for tap *t* (0 to
``TAPS``-1), word *w* (0 to 255) and half *h*. Word *w* holds the
coefficients of positions 4 *w* to 4 *w* + 3, position 4 *w* + *i* in bits
16 *i* + 15 to 16 *i*. Half 0 is bits 31:0, half 1 bits 63:32 and commits.

Weight address: 0x2000 + 1024 *q* + 4 *j* + *k* for polarization *q* (0 A,
1 B), pair *j* and word *k*: 0 :math:`W_u` and 1 :math:`W_l` of the pair's
first channel, 2 :math:`W_u` and 3 :math:`W_l` of its second. Word 3 commits.
Reads return the standby bank.

Accumulation address: 0x4000 + 2048 *s* + 1024 *b* + 4 *j* + *k* for
sideband *s* (0 USB, 1 LSB), channel of pair *b* (0 first, 1 second), pair
*j* and word *k*: 0 power of A, 1 power of B, 2 real and 3 imaginary part of
A times the conjugate of B.

Pair *j* holds channels (*k*, 512 - *k*) with *k* = 2 *j* for *j* < 128 and
*k* = 2 (*j* - 128) + 1 otherwise, except pair 0, which holds channels 0 and
256.

Staging
~~~~~~~

Memories wider than 32 bits are written through one shared staging register
of three 32-bit words with a written flag for each. A write to word *k* of a
memory word that is not the last stores it in staging word *k* and sets its
flag (answered OK). A write to the last word commits: it is performed only
if the flags of every lower word are set, and answered REFUSED otherwise.
Every commit attempt clears the flags, and so does a core reset. The staged
words are used whatever memory they were written for.

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ========== ==== ========== ============================================
Address Name       R/W  Reset      Fields
======= ========== ==== ========== ============================================
0x0000  VERSION    R    fixed      31:16 part number 0xAED0, 15:8 REVISION 0x03, 7:0 TAPS (0xAED00303 with three taps)
0x0001  XBAR       RW   0xE4       1:0 S1a, 3:2 S2a, 5:4 S1b, 7:6 S2b: slice numbers
0x0002  FFT_SHIFT  RW   0x1FF      8:0 schedule; a write is an invalidating event
0x0003  ACC_SHIFT  RW   0          4:0 right shift of products
0x0004  ACC_COUNT  RW   1          15:0 accepted spectra per integration (0 acts as 1)
0x0005  ACC_CTRL   RW   0          1:0 noise select (0 either, 1 on only, 2 off only, 3 either); 8 START (write 1; reads 0)
0x0006  ACC_STATUS R    0          0 running, 1 done, 31:16 spectra accepted
0x0007  BANK       RW   0          write bit 0 = 1 requests a swap; read 0 swap pending, 1 active bank
0x0008  STATUS     R    0x00005000 7:0 realignments (wrapping), 8 BIST running, 15:12 invalid spectra still to come (saturating, TAPS + 2 after a core reset)
0x0009  FLAGS      RW1C 0          sticky; write 1 to clear: 3:0 saturation in slice 0 to 3, 5:4 combiner A and B, 7:6 accumulator USB and LSB, 11:8 alignment of slice 0 to 3
======= ========== ==== ========== ============================================

Unused bits read 0 and ignore writes. FLAGS bits are set by the events that
the specification lists under *Status flags*; a write of 1 clears a bit, a
write of 0 leaves it, and an event in the cycle of the clear keeps it set.
REVISION equals the version field of IDCODE. It read 0x01 in releases 1.0
and 1.1, whose VERSION was 0xAED00103 in both.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================= ==================================================
Case                                          Outcome
============================================= ==================================================
Host access and datapath on one memory        The host's access waits for a free cycle of that
                                              macro (at most four cycles). The datapath never waits.
Host read of accumulations during integration Returns the sum at that moment; which spectra it
                                              holds is free.
Window write while streaming                  Performed at once; an invalidating event.
Standby weight write with a swap pending      BUSY, nothing written.
Swap request with a swap pending              Ignored; one swap takes place.
Second request while one is in progress       BUSY at once; the first completes.
Commit after a core reset between words       REFUSED, since the reset cleared the flags.
START during an integration                   Restarts it at the next spectrum boundary.
Register write during an integration          ACC_SHIFT, ACC_COUNT and the noise select are taken
                                              at the next start.
Memory access during BIST                     BUSY.
============================================= ==================================================

TAP registers
-------------

IDCODE is 0x3AED0001 (version 3, part 0xAED0, manufacturer field 0).
Releases 1.0 and 1.1 read 0x1AED0001 and 0x2AED0001. The manufacturer field
is left 0 for the chip's integrator to set.

MBIST_STATUS is shifted out least significant bit first. With ``TAPS`` = 3
it is 40 bits:

========= ======================================================
Bits      Content
========= ======================================================
4:0       done bits: top engine, then slices 0 to 3
15:5      top fail bits, one per macro (8 + TAPS)
21:16     slice 0 fail bits
27:22     slice 1 fail bits
33:28     slice 2 fail bits
39:34     slice 3 fail bits
========= ======================================================

Top macro order: window taps 0 to ``TAPS``-1, weights A bank 0, A bank
1, B bank 0, B bank 1, accumulations USB first channel, USB second channel,
LSB first channel, LSB second channel.
