"""Bit-exact reference model of the Aoede-DBE datapath, registers and ring messages."""

import math
import re
from collections import namedtuple

FRAME_LEN = 1024
FFT_LEN = 512
PAIRS = 256
CHANNELS = 512
DEFAULT_TAPS = 4
FFT_STAGES = 9
TWIDDLE_FRACTION = 14
WEIGHT_FRACTION = 14


# Integer helpers

def clip(value, width):
    """Clip to the width-bit two's complement range; return (value, clipped)."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sat(value, width):
    """Clip to the width-bit two's complement range."""
    return clip(value, width)[0]


def rnd(value, shift):
    """Round half up by shift bits: floor((value + 2^(shift-1)) / 2^shift)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_signed(bits, width):
    """Read the low width bits of an unsigned integer as two's complement."""
    bits &= (1 << width) - 1
    return bits - (1 << width) if bits >> (width - 1) else bits


def to_bits(value, width):
    """Two's complement bits of a signed integer, width bits wide."""
    return value & ((1 << width) - 1)


def word(value):
    """Pack a complex (re, im) pair of 16-bit parts into a 32-bit word, real part high."""
    return (to_bits(value[0], 16) << 16) | to_bits(value[1], 16)


def unword(bits):
    """Unpack a 32-bit complex word into (re, im)."""
    return to_signed(bits >> 16, 16), to_signed(bits, 16)


def complex_product(a, w):
    """Full-precision complex product of two (re, im) integer pairs."""
    return a[0] * w[0] - a[1] * w[1], a[0] * w[1] + a[1] * w[0]


def read_package(path="rtl/dbe_pkg.sv"):
    """Integer localparams of the design's package, as a dict."""
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line.split("//")[0])
            if match:
                expression = match.group(2)
                for name, known in values.items():
                    expression = re.sub(r"\b%s\b" % name, str(known), expression)
                if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
                    raise ValueError("cannot read %s = %s" % (match.group(1), match.group(2)))
                values[match.group(1)] = int(eval(expression))
    return values


# Polyphase filter

def pfb(history, coefs, taps=DEFAULT_TAPS):
    """Filter one frame: history[t][p] is sample p of the frame t frames back, coefs[t][p] its coefficient."""
    if len(history) < taps or len(coefs) < taps:
        raise ValueError("need %d frames and %d coefficient sets" % (taps, taps))
    output = []
    for position in range(FRAME_LEN):
        total = 0
        for tap in range(taps):
            total += coefs[tap][position] * history[tap][position]
        output.append(sat((total + 128) >> 8, 16))
    return output


def pack(filtered):
    """Packed FFT input z[n] = y[2n] + j y[2n+1], as (re, im) pairs."""
    return [(filtered[2 * n], filtered[2 * n + 1]) for n in range(FFT_LEN)]


# FFT

def bitrev(value, bits=9):
    """Reverse the low bits of value."""
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle(exponent, length=512):
    """W_length^exponent as 16-bit parts with 14 fraction bits, rounded half up."""
    angle = 2 * math.pi * exponent / length
    scale = 1 << TWIDDLE_FRACTION
    return (math.floor(scale * math.cos(angle) + 0.5),
            math.floor(-scale * math.sin(angle) + 0.5))


FftResult = namedtuple("FftResult", "out out_sat stage_sat")


def _scale(value, shift, width, flags, stage):
    real, real_clipped = clip(rnd(value[0], shift), width)
    imag, imag_clipped = clip(rnd(value[1], shift), width)
    if real_clipped or imag_clipped:
        flags[stage] = True
    return real, imag


def _stage_shift(schedule, stage):
    bit = (schedule >> (stage - 1)) & 1
    return 1 + bit if stage == 1 else bit


def _stage_width(stage):
    return 16 if stage == 1 else 18


def fft(z, schedule):
    """Transform 512 packed words with the 9-bit fft_shift schedule; out is in output (bit-reversed) order."""
    data = [tuple(value) for value in z]
    stage_sat = [False] * (FFT_STAGES + 1)

    # Radix-2^2 stage pairs
    for stage in (1, 3, 5, 7):
        length = 1 << (10 - stage)
        quarter = length // 4
        for base in range(0, FFT_LEN, length):
            for i in range(quarter):
                x = [data[base + i + k * quarter] for k in range(4)]

                # BF2I
                width = _stage_width(stage)
                shift = _stage_shift(schedule, stage)
                y0 = _scale((x[0][0] + x[2][0], x[0][1] + x[2][1]), shift, width, stage_sat, stage)
                y2 = _scale((x[0][0] - x[2][0], x[0][1] - x[2][1]), shift, width, stage_sat, stage)
                y1 = _scale((x[1][0] + x[3][0], x[1][1] + x[3][1]), shift, width, stage_sat, stage)
                y3 = _scale((x[1][0] - x[3][0], x[1][1] - x[3][1]), shift, width, stage_sat, stage)

                # BF2II with -j on y3
                shift = _stage_shift(schedule, stage + 1)
                turned = (y3[1], sat(-y3[0], 18))
                z0 = _scale((y0[0] + y1[0], y0[1] + y1[1]), shift, 18, stage_sat, stage + 1)
                z1 = _scale((y0[0] - y1[0], y0[1] - y1[1]), shift, 18, stage_sat, stage + 1)
                z2 = _scale((y2[0] + turned[0], y2[1] + turned[1]), shift, 18, stage_sat, stage + 1)
                z3 = _scale((y2[0] - turned[0], y2[1] - turned[1]), shift, 18, stage_sat, stage + 1)

                # Twiddles W_L^(i r), r = 0, 2, 1, 3
                for k, value, order in ((0, z0, 0), (1, z1, 2), (2, z2, 1), (3, z3, 3)):
                    factor = twiddle(i * order * (FFT_LEN // length))
                    product = complex_product(value, factor)
                    data[base + i + k * quarter] = (sat(rnd(product[0], 14), 18),
                                                    sat(rnd(product[1], 14), 18))

    # Stage 9 and output rounding
    shift = _stage_shift(schedule, 9)
    out = [None] * FFT_LEN
    out_flags = [False]
    for n in range(0, FFT_LEN, 2):
        a, b = data[n], data[n + 1]
        first = _scale((a[0] + b[0], a[1] + b[1]), shift, 18, stage_sat, 9)
        second = _scale((a[0] - b[0], a[1] - b[1]), shift, 18, stage_sat, 9)
        out[n] = _scale(first, 2, 16, out_flags, 0)
        out[n + 1] = _scale(second, 2, 16, out_flags, 0)
    return FftResult(out, out_flags[0], stage_sat[1:])


def natural_order(out):
    """Bins in natural order from FFT output words in output order."""
    bins = [None] * FFT_LEN
    for n, value in enumerate(out):
        bins[bitrev(n)] = value
    return bins


# Reorder and split

def pair_bins(pair):
    """Bins (k, 512 - k) read for pair j; pair 0 reads bins 0 and 256."""
    if pair == 0:
        return 0, 256
    k = 2 * pair if pair < 128 else 2 * (pair - 128) + 1
    return k, FFT_LEN - k


def pair_channels(pair):
    """Channels given by pair j, first then second; pair 0 gives 0 and 256."""
    return pair_bins(pair)


def channel_pair(channel):
    """Pair j and place b (0 first, 1 second) of a channel."""
    if channel == 0:
        return 0, 0
    if channel == 256:
        return 0, 1
    first = channel if channel < 256 else FFT_LEN - channel
    place = 0 if channel < 256 else 1
    pair = first // 2 if first % 2 == 0 else 128 + (first - 1) // 2
    return pair, place


def channel_order():
    """The 512 channels of a spectrum in output order: 0, 256, 2, 510, ... 255, 257."""
    order = []
    for pair in range(PAIRS):
        order.extend(pair_channels(pair))
    return order


def reorder_addresses(pair):
    """(bank 0 address, bank 1 address) read for pair j."""
    k, _ = pair_bins(pair)
    return k, 0 if pair == 0 else 256 - k


def _conjugate(value, flags):
    imag, clipped = clip(-value[1], 16)
    if clipped:
        flags[0] = True
    return value[0], imag


def split(bins):
    """Channels 0 to 511 from the 512 bins in natural order; return (channels, saturated)."""
    flags = [False]
    channels = [None] * CHANNELS

    # Pair 0: DC and Nyquist, then channel 256
    z0 = bins[0]
    dc, dc_clipped = clip(z0[0] + z0[1], 16)
    nyquist, nyquist_clipped = clip(z0[0] - z0[1], 16)
    flags[0] = dc_clipped or nyquist_clipped
    channels[0] = (dc, nyquist)
    channels[256] = _conjugate(bins[256], flags)

    for k in range(1, 256):
        zk = bins[k]
        zm = bins[FFT_LEN - k]
        a = (zk[0] + zm[0], zk[1] - zm[1])
        b = (zk[0] - zm[0], zk[1] + zm[1])
        w = twiddle(k, 1024)
        wb = complex_product(w, b)
        p = (-wb[1], wb[0])
        scaled = (a[0] << 14, a[1] << 14)
        low = [clip(rnd(scaled[part] - p[part], 15), 16) for part in (0, 1)]
        high = [clip(rnd(scaled[part] + p[part], 15), 16) for part in (0, 1)]
        if any(clipped for _, clipped in low + high):
            flags[0] = True
        channels[k] = (low[0][0], low[1][0])
        channels[FFT_LEN - k] = _conjugate((high[0][0], high[1][0]), flags)
    return channels, flags[0]


# Slice

Spectrum = namedtuple("Spectrum", "channels ovf out_sat split_sat stage_sat")


def spectrum(history, coefs, schedule, taps=DEFAULT_TAPS):
    """Spectrum of one frame from TAPS frames of history (history[0] newest), coefficients and schedule."""
    filtered = pfb(history, coefs, taps)
    result = fft(pack(filtered), schedule)
    channels, split_sat = split(natural_order(result.out))
    return Spectrum(channels, result.out_sat or split_sat, result.out_sat, split_sat, result.stage_sat)


def slice_channels(spec):
    """(chan_index, chan_data, chan_ovf) of a spectrum in output order."""
    order = channel_order()
    last = order[-1]
    return [(channel, word(spec.channels[channel]), int(spec.ovf and channel == last))
            for channel in order]


def frames_to_channels(frames, coefs, schedule, taps=DEFAULT_TAPS):
    """(chan_index, chan_data, chan_ovf) in output order for the last of TAPS or more frames, oldest first."""
    if len(frames) < taps:
        raise ValueError("need at least %d frames" % taps)
    history = [frames[len(frames) - 1 - tap] for tap in range(taps)]
    return slice_channels(spectrum(history, coefs, schedule, taps))


# Crossbar and combiners

def xbar_fields(xbar):
    """Slice numbers (S1a, S2a, S1b, S2b) selected by an XBAR value."""
    return tuple((xbar >> (2 * field)) & 3 for field in range(4))


def crossbar(slices, xbar):
    """Pick (S1a, S2a, S1b, S2b) from the four slices' values as XBAR sets."""
    return tuple(slices[number] for number in xbar_fields(xbar))


def weighted(value, weight):
    """rnd(W S, 14) per part of the full-precision complex product."""
    product = complex_product(value, weight)
    return rnd(product[0], WEIGHT_FRACTION), rnd(product[1], WEIGHT_FRACTION)


def _combine(first, second, upper_weight, lower_weight):
    upper_product = weighted(second, upper_weight)
    lower_product = weighted(first, lower_weight)
    parts = [clip(first[0] + upper_product[0], 16), clip(first[1] + upper_product[1], 16),
             clip(second[0] + lower_product[0], 16), clip(second[1] + lower_product[1], 16)]
    upper = (parts[0][0], parts[1][0])
    lower = (parts[2][0], parts[3][0])
    return upper, lower, any(clipped for _, clipped in parts)


def combine(first, second, upper_weight, lower_weight):
    """Sidebands (U, L) of one polarization: U = S1 + Wu S2, L = S2 + Wl S1, saturated to 16 bits."""
    return _combine(first, second, upper_weight, lower_weight)[:2]


def combine_saturation(first, second, upper_weight, lower_weight):
    """True when a real or imaginary part of U or L of one channel was saturated to 16 bits."""
    return _combine(first, second, upper_weight, lower_weight)[2]


def sideband_channel(slices, xbar, weights_a, weights_b):
    """(a_usb, a_lsb, b_usb, b_lsb) of one channel; weights_q is (Wu, Wl) of that channel."""
    s1a, s2a, s1b, s2b = crossbar(slices, xbar)
    a_usb, a_lsb = combine(s1a, s2a, weights_a[0], weights_a[1])
    b_usb, b_lsb = combine(s1b, s2b, weights_b[0], weights_b[1])
    return a_usb, a_lsb, b_usb, b_lsb


def sideband_saturation(slices, xbar, weights_a, weights_b):
    """(A, B): whether each polarization's combiner saturated any part of U or L of one channel."""
    s1a, s2a, s1b, s2b = crossbar(slices, xbar)
    return (combine_saturation(s1a, s2a, weights_a[0], weights_a[1]),
            combine_saturation(s1b, s2b, weights_b[0], weights_b[1]))


# Accumulators

def products(a, b):
    """(|A|^2, |B|^2, Re(A conj B), Im(A conj B)) at full precision."""
    return (a[0] * a[0] + a[1] * a[1],
            b[0] * b[0] + b[1] * b[1],
            a[0] * b[0] + a[1] * b[1],
            a[1] * b[0] - a[0] * b[1])


def scaled_products_clipped(a, b, acc_shift):
    """(value, clipped) of each product shifted right arithmetically by ACC_SHIFT and saturated to 32 bits."""
    return tuple(clip(value >> acc_shift, 32) for value in products(a, b))


def scaled_products(a, b, acc_shift):
    """Products shifted right arithmetically by ACC_SHIFT and saturated to 32 bits."""
    return tuple(value for value, _ in scaled_products_clipped(a, b, acc_shift))


def add_sat32(total, value):
    """Add with saturation to 32 bits."""
    return sat(total + value, 32)


NOISE_EITHER = 0
NOISE_ON = 1
NOISE_OFF = 2

TAG_OFF = 0
TAG_ON = 1
TAG_MIXED = 2


def accepts(select, tag):
    """True when a spectrum's tag matches the noise selection (mixed never does)."""
    if tag == TAG_MIXED:
        return False
    if select == NOISE_ON:
        return tag == TAG_ON
    if select == NOISE_OFF:
        return tag == TAG_OFF
    return True


class Integration:
    """Accumulator state of both sidebands, stepped one spectrum at a time.

    saturated holds, per sideband (USB, LSB), whether a shifted product or a sum
    saturated in a channel written since it was last cleared; the host's FLAGS
    takes it from there.
    """

    def __init__(self):
        self.sums = [[[0] * 4 for _ in range(CHANNELS)] for _ in range(2)]
        self.saturated = [False, False]
        self.running = False
        self.done = False
        self.accepted = 0
        self.count = 1
        self.shift = 0
        self.select = NOISE_EITHER
        self.held = (1, 0, NOISE_EITHER)
        self.pending = False

    def settings(self, count, shift, select):
        """ACC_COUNT, ACC_SHIFT and the noise select as the registers hold them now."""
        self.held = (count, shift, select)

    def start(self, count=None, shift=None, select=None):
        """START written: (re)start at the next spectrum boundary with the settings held there."""
        if count is not None:
            self.settings(count, shift, select)
        self.pending = True

    def _write(self, usb, lsb, channels, first):
        for side, values in enumerate((usb, lsb)):
            for channel in channels:
                fresh = scaled_products_clipped(values[channel][0], values[channel][1], self.shift)
                sums = self.sums[side][channel]
                for k in range(4):
                    value, clipped = fresh[k]
                    if not first:
                        value, added_clipped = clip(sums[k] + value, 32)
                        clipped = clipped or added_clipped
                    sums[k] = value
                    if clipped:
                        self.saturated[side] = True

    def spectrum(self, valid, tag, usb, lsb, cut=False, cut_place=0):
        """One spectrum at the accumulators; usb[c] and lsb[c] are (A, B); return True if accepted.

        A cut spectrum that the integration accepted still writes the channels that
        left valid before the cut, the first cut_place places in output order.
        """
        if self.pending:
            count, shift, select = self.held
            self.count = (count & 0xFFFF) or 1
            self.shift = shift & 0x1F
            self.select = select & 3
            self.running = True
            self.done = False
            self.accepted = 0
            self.pending = False
        if not (self.running and valid and accepts(self.select, tag)):
            return False

        # A cut spectrum restarts the count, and the next accepted one writes every sum
        first = self.accepted == 0
        if cut:
            self._write(usb, lsb, channel_order()[:cut_place], first)
            self.accepted = 0
            return False
        self._write(usb, lsb, range(CHANNELS), first)
        self.accepted += 1
        if self.accepted >= self.count:
            self.running = False
            self.done = True
        return True

    def status(self):
        """ACC_STATUS value: 0 running, 1 done, 31:16 spectra accepted."""
        return int(self.running) | (int(self.done) << 1) | ((self.accepted & 0xFFFF) << 16)


# Frames, noise tags and invalid spectra

def frame_starts(pulses, reset_cycle=0):
    """Frame start cycles and realignment count from per-cycle flag_frame_in; reset_cycle is position 0."""
    starts = [reset_cycle]
    position = 0
    realignments = 0
    for cycle in range(reset_cycle + 1, len(pulses)):
        position = (position + 1) % FRAME_LEN
        if pulses[cycle] and position != 0:
            realignments += 1
            position = 0
        if position == 0:
            starts.append(cycle)
    return starts, realignments


def frame_tag(flags):
    """Tag of one frame from its flag_noise_in values: 0 off, 1 on, 2 mixed."""
    if all(flags):
        return TAG_ON
    if not any(flags):
        return TAG_OFF
    return TAG_MIXED


def frame_tags(noise, starts, end=None):
    """Tag of every frame from per-cycle flag_noise_in values and frame start cycles."""
    bounds = list(starts) + [len(noise) if end is None else end]
    return [frame_tag(noise[bounds[f]:bounds[f + 1]]) for f in range(len(starts))]


def spectrum_tag(tags, frame, taps=DEFAULT_TAPS):
    """Tag of the spectrum of a frame from frames m - TAPS + 1 to m, or None before TAPS frames exist."""
    if frame < taps - 1:
        return None
    fed = tags[frame - taps + 1:frame + 1]
    if all(tag == TAG_ON for tag in fed):
        return TAG_ON
    if all(tag == TAG_OFF for tag in fed):
        return TAG_OFF
    return TAG_MIXED


def invalid_frames(starts, events, latency, taps=DEFAULT_TAPS):
    """Frames whose spectra are invalid after invalidating events at the given cycles."""
    # A spectrum has begun to leave when its frame start plus the latency is at or
    # before the event's cycle. Benches should keep events off that exact cycle.
    invalid = set()
    for event in events:
        current = max(f for f, start in enumerate(starts) if start <= event) if starts[0] <= event else -1
        for frame in range(current + 1):
            if starts[frame] + latency > event:
                invalid.add(frame)
        for frame in range(current + 1, current + taps + 2):
            invalid.add(frame)
    return invalid


def cut_spectrum(starts, event, latency):
    """(frame, first stale channel place) of the spectrum leaving at a realignment, or None."""
    for frame, start in enumerate(starts):
        offset = event - (start + latency)
        if 0 <= offset < FRAME_LEN:
            return frame, (offset + 1) // 2
    return None


def dropped_frame(starts, event):
    """The frame that a realignment at this cycle ends short, and whose spectrum is dropped, or None."""
    for frame, start in enumerate(starts):
        if start < event < start + FRAME_LEN and (frame + 1 >= len(starts) or starts[frame + 1] >= event):
            return frame
    return None


def invalid_to_come(invalid, starts, cycle, latency):
    """STATUS 15:12: invalid spectra that have not begun to leave by this cycle, saturating at 15."""
    count = 0
    for frame in invalid:
        if frame >= len(starts) or starts[frame] + latency > cycle:
            count += 1
    return min(count, 15)


# Weight banks

class WeightBanks:
    """Active and standby weights of both polarizations, with the swap rule."""

    def __init__(self):
        zero = [[(0, 0), (0, 0)] for _ in range(CHANNELS)]
        self.banks = [[[list(w) for w in zero] for _ in range(2)] for _ in range(2)]
        self.active = 0
        self.pending = False

    def request_swap(self):
        """BANK bit 0 written: a swap at the next spectrum boundary; ignored while one is pending."""
        self.pending = True

    def boundary(self):
        """Spectrum boundary at the combiners: a pending swap takes effect."""
        if self.pending:
            self.active ^= 1
            self.pending = False

    def weights(self, polarization, channel):
        """(Wu, Wl) of a channel in the active bank."""
        return tuple(self.banks[self.active][polarization][channel])

    def write_standby(self, polarization, channel, upper, lower):
        """Write a channel's standby weights; return BUSY while a swap is pending, else OK."""
        if self.pending:
            return BUSY
        self.banks[self.active ^ 1][polarization][channel] = [upper, lower]
        return OK

    def standby_word(self, polarization, pair, index):
        """Word k (0 Wu first, 1 Wl first, 2 Wu second, 3 Wl second) of a pair in the standby bank."""
        channel = pair_channels(pair)[index // 2]
        return word(self.banks[self.active ^ 1][polarization][channel][index % 2])

    def bank_register(self):
        """BANK read value: 0 swap pending, 1 active bank."""
        return int(self.pending) | (self.active << 1)


# Ring messages

READ = 0x01
WRITE = 0x02

OK = 0
BUSY = 1
ERROR = 2
REFUSED = 3

STATUS_NAMES = {OK: "OK", BUSY: "BUSY", ERROR: "ERROR", REFUSED: "REFUSED"}

Message = namedtuple("Message", "command hops address data")


def encode(message):
    """The eight bytes of a message: command, hop count, address high and low, data high to low."""
    return [message.command & 0xFF, message.hops & 0xFF,
            (message.address >> 8) & 0xFF, message.address & 0xFF,
            (message.data >> 24) & 0xFF, (message.data >> 16) & 0xFF,
            (message.data >> 8) & 0xFF, message.data & 0xFF]


def decode(data):
    """Message from eight bytes."""
    if len(data) != 8:
        raise ValueError("a message is eight bytes, got %d" % len(data))
    return Message(data[0], data[1], (data[2] << 8) | data[3],
                   (data[4] << 24) | (data[5] << 16) | (data[6] << 8) | data[7])


def is_response(message):
    """True for a response (command bit 7 set)."""
    return bool(message.command & 0x80)


def response(request, status, read_data=None):
    """Response to a request: command 0x80 + 16 status + request command bits 3:0, hop count 0."""
    command = 0x80 + 16 * status + (request.command & 0x0F)
    if status == OK and request.command == READ:
        data = read_data
    else:
        data = request.data
    return Message(command, 0, request.address, data & 0xFFFFFFFF)


def response_status(message):
    """Status of a response message."""
    return (message.command >> 4) & 0x7


def route(message):
    """What a node does with a message: ('take', message) or ('forward', message as sent on)."""
    if is_response(message):
        return "forward", message
    if message.hops == 0:
        return "take", message
    return "forward", message._replace(hops=message.hops - 1)


def frame_ring(samples, after_reset=True):
    """Messages framed from per-cycle (valid, byte) samples; a node out of reset waits for an idle cycle."""
    messages = []
    waiting = after_reset
    run = []
    for valid, value in list(samples) + [(0, 0)]:
        if waiting:
            if not valid:
                waiting = False
            continue
        if valid:
            run.append(value & 0xFF)
            continue
        if len(run) == 8:
            messages.append(decode(run))
        run = []
    return messages


# Address map

VERSION = 0x0000
XBAR = 0x0001
FFT_SHIFT = 0x0002
ACC_SHIFT = 0x0003
ACC_COUNT = 0x0004
ACC_CTRL = 0x0005
ACC_STATUS = 0x0006
BANK = 0x0007
STATUS = 0x0008
FLAGS = 0x0009

WINDOW_BASE = 0x1000
WEIGHT_BASE = 0x2000
ACCUM_BASE = 0x4000


# Marks of the revision. From revision 2.0 on, REVISION in VERSION and the
# version field of IDCODE are the same number. Releases 1.0 and 1.1 both read
# revision 1 in VERSION, and IDCODE versions 1 and 2.
PART_NUMBER = 0xAED0
REVISION = 3
MANUFACTURER = 0


def version(taps=DEFAULT_TAPS, revision=REVISION):
    """VERSION register value: part number in bits 31:16, revision in 15:8, TAPS in 7:0."""
    if not 0 <= revision <= 0xFF or not 0 <= taps <= 0xFF:
        raise ValueError("revision and taps are 8-bit fields")
    return (PART_NUMBER << 16) | (revision << 8) | taps


def idcode(version_field=REVISION, manufacturer=MANUFACTURER):
    """IDCODE of the TAP: version in bits 31:28, part number in 27:12, manufacturer in 11:1, bit 0 set."""
    if not 0 <= version_field <= 0xF or not 0 <= manufacturer <= 0x7FF:
        raise ValueError("the version field has 4 bits and the manufacturer field 11")
    return (version_field << 28) | (PART_NUMBER << 12) | (manufacturer << 1) | 1


REGISTER_RESET = {
    XBAR: 0xE4,
    FFT_SHIFT: 0x1FF,
    ACC_SHIFT: 0,
    ACC_COUNT: 1,
    ACC_CTRL: 0,
    ACC_STATUS: 0,
    BANK: 0,
    STATUS: 0,
    FLAGS: 0,
}

REGISTER_MASK = {
    XBAR: 0xFF,
    FFT_SHIFT: 0x1FF,
    ACC_SHIFT: 0x1F,
    ACC_COUNT: 0xFFFF,
    ACC_CTRL: 0x3,
}


# FLAGS bits: saturation in slices 0 to 3, in combiners A and B and in the
# USB and LSB accumulators, then alignment of slices 0 to 3
FLAG_SLICE_SATURATION = 0
FLAG_COMBINER_SATURATION = 4
FLAG_ACCUMULATOR_SATURATION = 6
FLAG_SLICE_ALIGNMENT = 8
FLAGS_MASK = 0xFFF


def flags_word(slice_saturation=(), combiner_saturation=(), accumulator_saturation=(), slice_alignment=()):
    """FLAGS bits from per-unit truth values, each sequence in bit order.

    A slice's saturation is its Spectrum.ovf for a spectrum whose channel 257 leaves
    valid, a combiner's is combine_saturation of a channel that leaves valid, and an
    accumulator's is Integration.saturated.
    """
    bits = 0
    for base, values in ((FLAG_SLICE_SATURATION, slice_saturation),
                         (FLAG_COMBINER_SATURATION, combiner_saturation),
                         (FLAG_ACCUMULATOR_SATURATION, accumulator_saturation),
                         (FLAG_SLICE_ALIGNMENT, slice_alignment)):
        for index, value in enumerate(values):
            if value:
                bits |= 1 << (base + index)
    return bits


def window_address(tap, index, half):
    """Address of half h of window word w of tap t: 0x1000 + 512 t + 2 w + h."""
    return WINDOW_BASE + 512 * tap + 2 * index + half


def weight_address(polarization, pair, index):
    """Address of weight word k of pair j of polarization q: 0x2000 + 1024 q + 4 j + k."""
    return WEIGHT_BASE + 1024 * polarization + 4 * pair + index


def accum_address(sideband, place, pair, index):
    """Address of accumulation word k of channel place b of pair j of sideband s."""
    return ACCUM_BASE + 2048 * sideband + 1024 * place + 4 * pair + index


def window_words(coefs):
    """The 256 64-bit words of one tap's window memory from its 1,024 coefficients."""
    return [sum(to_bits(coefs[4 * index + i], 16) << (16 * i) for i in range(4))
            for index in range(256)]


def decode_address(address, taps=DEFAULT_TAPS):
    """('register', a), ('window', t, w, h), ('weight', q, j, k), ('accum', s, b, j, k) or ('unmapped',)."""
    if 0 <= address <= FLAGS:
        return ("register", address)
    if WINDOW_BASE <= address < WINDOW_BASE + 512 * taps:
        offset = address - WINDOW_BASE
        return ("window", offset // 512, (offset % 512) // 2, offset % 2)
    if WEIGHT_BASE <= address < WEIGHT_BASE + 2048:
        offset = address - WEIGHT_BASE
        return ("weight", offset // 1024, (offset % 1024) // 4, offset % 4)
    if ACCUM_BASE <= address < ACCUM_BASE + 4096:
        offset = address - ACCUM_BASE
        return ("accum", offset // 2048, (offset % 2048) // 1024, (offset % 1024) // 4, offset % 4)
    return ("unmapped",)


# Host accesses

class Host:
    """Registers, staging and memories as the host sees them, answering one request at a time."""

    def __init__(self, taps=DEFAULT_TAPS):
        self.taps = taps
        self.registers = dict(REGISTER_RESET)
        self.window = [[0] * 256 for _ in range(taps)]
        self.banks = WeightBanks()
        self.integration = Integration()
        self.staging = [0, 0, 0]
        self.flags = [False, False, False]
        self.status_flags = 0
        self.in_reset = False
        self.bist_running = False
        self.realignments = 0
        self.invalid_coming = 0
        self.events = []

    def core_reset(self):
        """A core reset: registers and staging flags return to reset; memories keep their words."""
        self.registers = dict(REGISTER_RESET)
        self.flags = [False, False, False]
        self.status_flags = 0
        sums = self.integration.sums
        self.integration = Integration()
        self.integration.sums = sums
        self.banks.active = 0
        self.banks.pending = False
        self.realignments = 0

    def raise_flags(self, bits):
        """Set FLAGS bits for events seen in the datapath (flags_word gives them)."""
        self.status_flags |= bits & FLAGS_MASK

    def _gather_flags(self):
        self.raise_flags(flags_word(accumulator_saturation=self.integration.saturated))
        self.integration.saturated = [False, False]

    def read_register(self, address):
        """Value a register read returns."""
        if address == VERSION:
            return version(self.taps)
        if address == ACC_CTRL:
            return self.registers[ACC_CTRL] & 0x3
        if address == ACC_STATUS:
            return self.integration.status()
        if address == BANK:
            return self.banks.bank_register()
        if address == STATUS:
            return ((self.realignments & 0xFF) | (int(self.bist_running) << 8)
                    | (min(self.invalid_coming, 15) << 12))
        if address == FLAGS:
            self._gather_flags()
            return self.status_flags
        return self.registers[address]

    def _commit(self, last_index, data):
        ready = all(self.flags[:last_index])
        words = self.staging[:last_index] + [data]
        self.flags = [False, False, False]
        return ready, words

    def access(self, request):
        """Execute a taken request; return (status, read data)."""
        if self.in_reset:
            return ERROR, None
        if request.command not in (READ, WRITE):
            return ERROR, None
        place = decode_address(request.address, self.taps)
        kind = place[0]
        if kind == "unmapped":
            return ERROR, None
        if kind != "register" and self.bist_running:
            return BUSY, None
        write = request.command == WRITE
        data = request.data & 0xFFFFFFFF

        if kind == "register":
            address = place[1]
            if not write:
                return OK, self.read_register(address)
            if address in (VERSION, ACC_STATUS, STATUS):
                return ERROR, None
            if address == BANK:
                if data & 1:
                    self.banks.request_swap()
                return OK, None
            if address == FLAGS:
                # Events raised after this write stay set
                self._gather_flags()
                self.status_flags &= ~data & FLAGS_MASK
                return OK, None
            if address == FFT_SHIFT:
                self.events.append("fft_shift")
            self.registers[address] = data & REGISTER_MASK[address]
            self.integration.settings(self.registers[ACC_COUNT], self.registers[ACC_SHIFT],
                                      self.registers[ACC_CTRL])
            if address == ACC_CTRL and data & 0x100:
                self.integration.start()
            return OK, None

        if kind == "window":
            _, tap, index, half = place
            if not write:
                return OK, (self.window[tap][index] >> (32 * half)) & 0xFFFFFFFF
            if half == 0:
                self.staging[0] = data
                self.flags[0] = True
                return OK, None
            ready, words = self._commit(1, data)
            if not ready:
                return REFUSED, None
            self.window[tap][index] = words[0] | (words[1] << 32)
            self.events.append("window")
            return OK, None

        if kind == "weight":
            _, polarization, pair, index = place
            if not write:
                return OK, self.banks.standby_word(polarization, pair, index)
            if self.banks.pending:
                return BUSY, None
            if index < 3:
                self.staging[index] = data
                self.flags[index] = True
                return OK, None
            ready, words = self._commit(3, data)
            if not ready:
                return REFUSED, None
            first, second = pair_channels(pair)
            self.banks.write_standby(polarization, first, unword(words[0]), unword(words[1]))
            self.banks.write_standby(polarization, second, unword(words[2]), unword(words[3]))
            return OK, None

        _, sideband, place_in_pair, pair, index = place
        if write:
            return ERROR, None
        channel = pair_channels(pair)[place_in_pair]
        return OK, to_bits(self.integration.sums[sideband][channel][index], 32)

    def request(self, request):
        """Response message to a taken request."""
        status, data = self.access(request)
        return response(request, status, data)


# The node's side of the core handshake

class RingNode:
    """One request at a time between the ring and the core. A request taken
    before a ring reset is still performed once, but its answer is dropped,
    and the node answers BUSY until that handshake has ended."""

    def __init__(self, host):
        self.host = host
        self.open = None
        self.dropped = False
        self.outbox = []

    def offer(self, request):
        """A request for this node: None if taken, else the response it gets at once."""
        if self.host.in_reset:
            return response(request, ERROR)
        if self.open is not None:
            return response(request, BUSY)
        self.open = request
        self.dropped = False
        return None

    def ring_reset(self):
        """Messages waiting or being sent are lost, the open handshake is not."""
        self.outbox = []
        if self.open is not None:
            self.dropped = True

    def core_runs(self):
        """The core performs the open request, if any, and drops its acknowledge."""
        if self.open is None:
            return
        request, self.open = self.open, None
        answer = self.host.request(request)
        if not self.dropped:
            self.outbox.append(answer)

    def sent(self):
        """Responses that have left the node."""
        answers, self.outbox = self.outbox, []
        return answers
