import math
import random

import numpy as np
import pytest

import dbe_model as m


# Rounding bounds

HALF_LSB = math.sqrt(2) / 2
TWIDDLE_STEP = HALF_LSB / (1 << 14)


def fft_error_bound(schedule, peak):
    """Worst-case complex error of the FFT output, in output LSBs, for inputs of magnitude peak."""
    error = 0.0
    magnitude = peak
    for stage in range(1, 10):
        shift = 1 + (schedule & 1) if stage == 1 else (schedule >> (stage - 1)) & 1
        error = 2 * error / (1 << shift) + (HALF_LSB if shift else 0.0)
        magnitude = 2 * magnitude / (1 << shift)
        if stage in (2, 4, 6, 8):
            error = error * (1 + TWIDDLE_STEP) + magnitude * TWIDDLE_STEP + HALF_LSB
    return error / 4 + HALF_LSB


def total_shift(schedule):
    return 1 + sum((schedule >> stage) & 1 for stage in range(9)) + 2


def as_complex(values):
    return np.array([complex(*value) for value in values])


def random_frame(generator, size, peak):
    return [(generator.randint(-peak, peak), generator.randint(-peak, peak)) for _ in range(size)]


# FFT against floating point

@pytest.mark.parametrize("schedule", [0x1FF, 0x000, 0x0AA, 0x155, 0x003])
def test_fft_matches_float(schedule):
    generator = random.Random(schedule)
    peak = 4000
    z = random_frame(generator, 512, peak)
    result = m.fft(z, schedule)
    assert not any(result.stage_sat) and not result.out_sat
    got = as_complex(m.natural_order(result.out))
    expected = np.fft.fft(as_complex(z)) / (1 << total_shift(schedule))
    error = np.max(np.abs(got - expected))
    assert error <= fft_error_bound(schedule, peak * math.sqrt(2))


def test_fft_output_is_bit_reversed():
    # One tone at bin 5 lands on output word bitrev(5).
    z = [(round(3000 * math.cos(2 * math.pi * 5 * n / 512)),
          round(3000 * math.sin(2 * math.pi * 5 * n / 512))) for n in range(512)]
    out = m.fft(z, 0x1FF).out
    magnitudes = [abs(complex(*value)) for value in out]
    assert magnitudes.index(max(magnitudes)) == m.bitrev(5) == 320


def test_fft_impulse_rounds_half_up():
    # An impulse reaches every bin unchanged by twiddles, so only the two roundings act.
    z = [(0, 0)] * 512
    z[0] = (3, -3)
    out = m.fft(z, 0x000).out
    assert all(value == (1, 0) for value in out)


def test_fft_saturates_and_flags_output():
    z = [(32767, 0)] * 512
    result = m.fft(z, 0x000)
    bins = m.natural_order(result.out)
    assert bins[0] == (32767, 0)
    assert all(value == (0, 0) for value in bins[1:])
    assert result.out_sat
    assert result.stage_sat == [False, False, False, True, True, True, True, True, True]


def test_schedule_bit_zero_belongs_to_stage_one():
    z = [(0, 0)] * 512
    z[0] = (4000, 0)
    assert m.fft(z, 0x000).out[0] == (500, 0)
    assert m.fft(z, 0x001).out[0] == (250, 0)
    assert m.fft(z, 0x100).out[0] == (250, 0)


def test_twiddles():
    assert m.twiddle(0) == (16384, 0)
    assert m.twiddle(128) == (0, -16384)
    assert m.twiddle(64) == (11585, -11585)
    assert m.twiddle(256, 1024) == (0, -16384)


# Split against floating point

@pytest.mark.parametrize("schedule", [0x1FF, 0x0AA, 0x000])
def test_split_matches_real_fft(schedule):
    generator = random.Random(100 + schedule)
    peak = 3000 if schedule else 300
    filtered = [generator.randint(-peak, peak) for _ in range(1024)]
    result = m.fft(m.pack(filtered), schedule)
    channels, saturated = m.split(m.natural_order(result.out))
    assert not saturated
    reference = np.fft.rfft(np.array(filtered, dtype=float)) / (1 << total_shift(schedule))
    expected = reference[:512].copy()
    expected[0] = complex(reference[0].real, reference[512].real)
    got = as_complex(channels)

    # A and B each carry two bin errors; the split halves them and adds its own rounding.
    bin_error = fft_error_bound(schedule, peak * math.sqrt(2))
    largest = np.max(np.abs(as_complex(m.natural_order(result.out))))
    bound = 2 * bin_error + 2 * largest * TWIDDLE_STEP + HALF_LSB
    assert np.max(np.abs(got[1:] - expected[1:])) <= bound
    assert np.max(np.abs(got[0] - expected[0])) <= 2 * bin_error


def test_split_pair_zero():
    bins = [(0, 0)] * 512
    bins[0] = (30000, 10000)
    bins[256] = (5, -32768)
    channels, saturated = m.split(bins)
    assert channels[0] == (32767, 20000)
    assert channels[256] == (5, 32767)
    assert saturated


def test_split_without_saturation():
    bins = [(0, 0)] * 512
    bins[0] = (100, 50)
    bins[256] = (5, -7)
    channels, saturated = m.split(bins)
    assert channels[0] == (150, 50)
    assert channels[256] == (5, 7)
    assert not saturated


# Filter

def test_filter_hand_case():
    history = [[0] * 1024 for _ in range(4)]
    coefs = [[0] * 1024 for _ in range(4)]

    # Position 0: 100*256 - 50*512 + 7*(-256) = -1792, which is -7 exactly
    for tap, (sample, coef) in enumerate([(100, 256), (-50, 512), (7, -256), (0, 1000)]):
        history[tap][0] = sample
        coefs[tap][0] = coef

    # Positions 1 and 2: halves round up, so 128 gives 1 and -128 gives 0
    history[0][1], coefs[0][1] = 1, 128
    history[0][2], coefs[0][2] = -1, 128

    # Positions 3 and 4: full scale in every tap saturates
    for tap in range(4):
        history[tap][3], coefs[tap][3] = 127, 32767
        history[tap][4], coefs[tap][4] = -128, 32767

    # Position 5: only the first three taps count when TAPS is 3
    for tap in range(4):
        history[tap][5], coefs[tap][5] = 10, 256 * (tap + 1)

    output = m.pfb(history, coefs)
    assert output[:6] == [-7, 1, 0, 32767, -32768, 100]
    assert m.pfb(history, coefs, taps=3)[5] == 60


def test_pack():
    filtered = list(range(1024))
    packed = m.pack(filtered)
    assert packed[0] == (0, 1)
    assert packed[511] == (1022, 1023)


# Channel order and pairs

def test_channel_order():
    order = m.channel_order()
    assert order[:6] == [0, 256, 2, 510, 4, 508]
    assert order[254:260] == [254, 258, 1, 511, 3, 509]
    assert order[-2:] == [255, 257]
    assert sorted(order) == list(range(512))


def test_pairs_and_addresses():
    assert m.pair_bins(0) == (0, 256)
    assert m.pair_bins(1) == (2, 510)
    assert m.pair_bins(127) == (254, 258)
    assert m.pair_bins(128) == (1, 511)
    assert m.pair_bins(255) == (255, 257)
    assert m.reorder_addresses(0) == (0, 0)
    assert m.reorder_addresses(1) == (2, 254)
    assert m.reorder_addresses(255) == (255, 1)
    for pair in range(256):
        for place, channel in enumerate(m.pair_channels(pair)):
            assert m.channel_pair(channel) == (pair, place)


def test_slice_saturation_flag():
    generator = random.Random(9)
    history = [[generator.randint(-128, 127) for _ in range(1024)] for _ in range(4)]
    quiet = [[generator.randint(-128, 127) for _ in range(1024)] for _ in range(4)]
    coefs = [[32767] * 1024 for _ in range(4)]
    small = [[64] * 1024 for _ in range(4)]
    loud = m.spectrum(history, coefs, 0x000)
    calm = m.spectrum(quiet, small, 0x1FF)
    assert loud.ovf and not calm.ovf
    assert m.flags_word(slice_saturation=[calm.ovf, calm.ovf, loud.ovf, calm.ovf]) == 0x004


def test_slice_channels_flag_only_the_last():
    generator = random.Random(7)
    history = [[generator.randint(-128, 127) for _ in range(1024)] for _ in range(4)]
    coefs = [[32767] * 1024 for _ in range(4)]
    spectrum = m.spectrum(history, coefs, 0x000)
    assert spectrum.ovf
    rows = m.slice_channels(spectrum)
    assert [row[2] for row in rows] == [0] * 511 + [1]
    assert rows[0][0] == 0 and rows[-1][0] == 257


def test_frames_to_channels_takes_the_newest_frames():
    generator = random.Random(8)
    frames = [[generator.randint(-128, 127) for _ in range(1024)] for _ in range(5)]
    coefs = [[generator.randint(-32768, 32767) for _ in range(1024)] for _ in range(4)]
    rows = m.frames_to_channels(frames, coefs, 0x1FF)
    assert rows == m.slice_channels(m.spectrum(frames[:0:-1], coefs, 0x1FF))
    assert rows == m.frames_to_channels(frames[1:], coefs, 0x1FF)


# Crossbar and combiners

def test_crossbar():
    slices = ["s0", "s1", "s2", "s3"]
    assert m.crossbar(slices, 0xE4) == ("s0", "s1", "s2", "s3")
    assert m.crossbar(slices, 0x1B) == ("s3", "s2", "s1", "s0")
    assert m.crossbar(slices, 0x50) == ("s0", "s0", "s1", "s1")


def test_combiner():
    s1, s2 = (1000, -2000), (300, 400)
    upper, lower = m.combine(s1, s2, (16384, 0), (0, 8192))
    assert upper == (1300, -1600)
    assert lower == (1300, 900)

    # Saturation, and round half up of the weighted term
    upper, _ = m.combine((32000, 0), (32000, 0), (16384, 0), (0, 0))
    assert upper == (32767, 0)
    upper, _ = m.combine((10, 10), (8192, -8192), (1, 0), (0, 0))
    assert upper == (11, 10)


def test_combiner_saturation():
    # U = 32000 + 1.0 * 1000 clips in its real part
    assert m.combine_saturation((32000, 0), (1000, 0), (16384, 0), (0, 0))

    # L = S2 - j S1 clips in its imaginary part only, and not with S1 at zero
    assert m.combine_saturation((1000, 0), (0, -32000), (0, 0), (0, -16384))
    assert not m.combine_saturation((0, 0), (0, -32000), (0, 0), (0, -16384))

    # Large but in range
    assert not m.combine_saturation((32000, -32000), (767, -768), (16384, 0), (0, 0))
    assert not m.combine_saturation((1000, -2000), (300, 400), (16384, 0), (0, 8192))


def test_sideband_saturation_follows_the_crossbar():
    slices = [(30000, 0), (5000, 0), (100, 0), (100, 0)]
    one = (16384, 0)
    zero = (0, 0)

    # A adds slices 0 and 1 and clips; B adds slices 2 and 3 and does not
    assert m.sideband_saturation(slices, 0xE4, (one, zero), (one, zero)) == (True, False)

    # Swapped pairs move the saturation to B
    assert m.sideband_saturation(slices, 0x4E, (one, zero), (one, zero)) == (False, True)
    assert m.sideband_saturation(slices, 0xE4, (zero, zero), (zero, zero)) == (False, False)


def test_sideband_channel():
    slices = [(100, 0), (0, 100), (-100, 0), (0, -100)]
    one = (16384, 0)
    zero = (0, 0)
    a_usb, a_lsb, b_usb, b_lsb = m.sideband_channel(slices, 0xE4, (one, zero), (zero, one))
    assert a_usb == (100, 100)
    assert a_lsb == (0, 100)
    assert b_usb == (-100, 0)
    assert b_lsb == (-100, -100)


# Accumulators and integration

def test_products_shift_and_saturation():
    assert m.products((3, 4), (1, -2)) == (25, 5, -5, 10)
    assert m.scaled_products((3, 4), (1, -2), 1) == (12, 2, -3, 5)
    full = (-32768, -32768)
    assert m.products(full, full) == (1 << 31, 1 << 31, 1 << 31, 0)
    assert m.scaled_products(full, full, 0) == ((1 << 31) - 1,) * 3 + (0,)
    assert m.scaled_products(full, full, 1) == (1 << 30,) * 3 + (0,)
    assert m.add_sat32((1 << 31) - 1, 5) == (1 << 31) - 1
    assert m.add_sat32(-(1 << 31), -1) == -(1 << 31)


def channels_with(value):
    pairs = [((0, 0), (0, 0))] * 512
    pairs[3] = (value, (1, 1))
    return pairs


def test_integration_first_write_count_and_stop():
    integration = m.Integration()
    integration.sums[0][3] = [999, 999, 999, 999]
    integration.start(2, 0, m.NOISE_ON)

    assert not integration.spectrum(True, m.TAG_OFF, channels_with((9, 0)), channels_with((9, 0)))
    assert integration.status() == 1
    assert not integration.spectrum(True, m.TAG_MIXED, channels_with((9, 0)), channels_with((9, 0)))
    assert not integration.spectrum(False, m.TAG_ON, channels_with((9, 0)), channels_with((9, 0)))
    assert integration.sums[0][3] == [999, 999, 999, 999]

    assert integration.spectrum(True, m.TAG_ON, channels_with((1, 0)), channels_with((0, 1)))
    assert integration.sums[0][3] == [1, 2, 1, -1]
    assert integration.sums[1][3] == [1, 2, 1, 1]
    assert integration.spectrum(True, m.TAG_ON, channels_with((2, 0)), channels_with((2, 0)))
    assert integration.sums[0][3] == [5, 4, 3, -3]
    assert integration.status() == 2 | (2 << 16)

    assert not integration.spectrum(True, m.TAG_ON, channels_with((5, 0)), channels_with((5, 0)))
    assert integration.sums[0][3] == [5, 4, 3, -3]


def test_integration_restart_and_zero_count():
    integration = m.Integration()
    integration.start(3, 1, m.NOISE_EITHER)
    assert integration.spectrum(True, m.TAG_OFF, channels_with((4, 0)), channels_with((4, 0)))
    assert integration.sums[0][3][0] == 8

    # A start while running begins again with a write
    integration.start(0, 0, m.NOISE_OFF)
    assert integration.spectrum(True, m.TAG_OFF, channels_with((2, 0)), channels_with((2, 0)))
    assert integration.sums[0][3][0] == 4
    assert integration.status() == 2 | (1 << 16)
    assert not integration.spectrum(True, m.TAG_OFF, channels_with((2, 0)), channels_with((2, 0)))


def test_integration_takes_settings_at_the_boundary():
    host = m.Host()
    assert access(host, m.WRITE, m.ACC_COUNT, 2)[0] == m.OK
    assert access(host, m.WRITE, m.ACC_CTRL, 0x101)[0] == m.OK

    # Written after START but before the boundary, so it counts
    assert access(host, m.WRITE, m.ACC_SHIFT, 2)[0] == m.OK
    integration = host.integration
    assert not integration.spectrum(True, m.TAG_OFF, channels_with((8, 0)), channels_with((8, 0)))
    assert integration.spectrum(True, m.TAG_ON, channels_with((8, 0)), channels_with((8, 0)))
    assert integration.sums[0][3][0] == 16

    # Written during the integration, so it waits for the next start
    assert access(host, m.WRITE, m.ACC_SHIFT, 0)[0] == m.OK
    assert integration.spectrum(True, m.TAG_ON, channels_with((8, 0)), channels_with((8, 0)))
    assert integration.sums[0][3][0] == 32
    assert access(host, m.READ, m.ACC_STATUS) == (m.OK, 2 | (2 << 16))
    assert access(host, m.READ, m.accum_address(0, 0, 129, 0)) == (m.OK, 32)


def test_accumulator_saturation_in_a_product():
    full = ((-32768, -32768), (-32768, -32768))
    small = ((100, -100), (50, 25))

    integration = m.Integration()
    integration.start(2, 0, m.NOISE_EITHER)
    lsb_full = [small] * 512
    lsb_full[9] = full
    assert integration.spectrum(True, m.TAG_OFF, [small] * 512, lsb_full)
    assert integration.saturated == [False, True]

    # The shift brings the same products in range
    integration = m.Integration()
    integration.start(2, 1, m.NOISE_EITHER)
    assert integration.spectrum(True, m.TAG_OFF, [full] * 512, [small] * 512)
    assert integration.saturated == [False, False]


def test_accumulator_saturation_in_a_sum():
    # |A|^2 = 2^30 per spectrum: the second add reaches 2^31 and saturates
    big = ((-32768, 0), (0, 0))
    integration = m.Integration()
    integration.start(3, 0, m.NOISE_EITHER)
    assert integration.spectrum(True, m.TAG_ON, [big] * 512, [big] * 512)
    assert integration.saturated == [False, False]
    assert integration.spectrum(True, m.TAG_ON, [big] * 512, [big] * 512)
    assert integration.saturated == [True, True]
    assert integration.sums[0][7][0] == (1 << 31) - 1


def test_accumulator_saturation_needs_an_accepted_spectrum():
    full = ((-32768, -32768), (-32768, -32768))
    integration = m.Integration()
    integration.start(1, 0, m.NOISE_ON)
    assert not integration.spectrum(True, m.TAG_OFF, [full] * 512, [full] * 512)
    assert not integration.spectrum(True, m.TAG_MIXED, [full] * 512, [full] * 512)
    assert not integration.spectrum(False, m.TAG_ON, [full] * 512, [full] * 512)
    assert integration.saturated == [False, False]


def test_cut_spectrum_writes_channels_before_the_cut():
    full = ((-32768, -32768), (-32768, -32768))
    small = ((1, 0), (1, 0))
    order = m.channel_order()

    # Channel 256 is the second place, so it was written before a cut at place 4
    usb = [small] * 512
    usb[256] = full
    integration = m.Integration()
    integration.start(2, 0, m.NOISE_EITHER)
    assert not integration.spectrum(True, m.TAG_OFF, usb, [small] * 512, cut=True, cut_place=4)
    assert integration.saturated == [True, False]
    assert integration.sums[0][order[3]] == [1, 1, 1, 0]
    assert integration.status() == 1

    # A channel after the cut is not written
    usb = [small] * 512
    usb[257] = full
    integration = m.Integration()
    integration.start(2, 0, m.NOISE_EITHER)
    assert not integration.spectrum(True, m.TAG_OFF, usb, [small] * 512, cut=True, cut_place=4)
    assert integration.saturated == [False, False]


def test_noise_select():
    assert m.accepts(m.NOISE_EITHER, m.TAG_ON) and m.accepts(3, m.TAG_OFF)
    assert m.accepts(m.NOISE_ON, m.TAG_ON) and not m.accepts(m.NOISE_ON, m.TAG_OFF)
    assert m.accepts(m.NOISE_OFF, m.TAG_OFF) and not m.accepts(m.NOISE_OFF, m.TAG_ON)
    assert not any(m.accepts(select, m.TAG_MIXED) for select in range(4))


# Frames, noise tags and invalid spectra

def test_frame_counter():
    pulses = [0] * 5000
    for start in (0, 1024, 2048):
        pulses[start] = 1
    starts, realignments = m.frame_starts(pulses)
    assert starts == [0, 1024, 2048, 3072, 4096]
    assert realignments == 0

    # Early pulse ends the frame short; a missing pulse changes nothing
    pulses[2500] = 1
    starts, realignments = m.frame_starts(pulses)
    assert starts == [0, 1024, 2048, 2500, 3524, 4548]
    assert realignments == 1


def test_noise_tags():
    noise = [1] * 1024 + [0] * 1024 + [1] * 100 + [0] * 1024
    starts = [0, 1024, 2048, 2148]
    assert m.frame_tags(noise, starts) == [m.TAG_ON, m.TAG_OFF, m.TAG_ON, m.TAG_OFF]
    assert m.frame_tag([1] * 1023 + [0]) == m.TAG_MIXED
    tags = [m.TAG_ON] * 4 + [m.TAG_OFF] * 4
    assert m.spectrum_tag(tags, 2) is None
    assert m.spectrum_tag(tags, 3) == m.TAG_ON
    assert m.spectrum_tag(tags, 4) == m.TAG_MIXED
    assert m.spectrum_tag(tags, 7) == m.TAG_OFF
    assert m.spectrum_tag(tags, 4, taps=1) == m.TAG_OFF


def test_invalid_spectra():
    starts = [1024 * frame for frame in range(20)]

    # Frame 4 is in progress and its spectrum has not begun to leave
    assert m.invalid_frames(starts, [5000], 1608) == set(range(4, 10))

    # Frame 2's spectrum starts leaving at 3656, after the event
    assert m.invalid_frames(starts, [3500], 1608) == set(range(2, 9))
    assert m.invalid_frames(starts, [3500], 1608, taps=3) == set(range(2, 8))
    assert m.invalid_to_come(set(range(2, 9)), starts, 3500, 1608) == 7
    assert m.invalid_to_come(set(range(2, 9)), starts, 4700, 1608) == 5


def test_cut_and_dropped_spectra():
    # A pulse 723 samples into frame 9 ends it and begins frame 10
    starts = [16 + 1024 * frame for frame in range(10)] + [16 + 1024 * 9 + 723]
    event = starts[10]
    assert m.dropped_frame(starts, event) == 9
    assert m.cut_spectrum(starts, event, 1586) == (8, (event - starts[8] - 1586 + 1) // 2)
    assert m.cut_spectrum(starts, starts[0] + 1585, 1586) is None
    assert m.dropped_frame(starts, starts[3]) is None


def test_cut_spectrum_restarts_integration():
    integration = m.Integration()
    integration.start(3, 0, m.NOISE_EITHER)
    assert integration.spectrum(True, m.TAG_OFF, channels_with((1, 0)), channels_with((1, 0)))
    assert integration.spectrum(True, m.TAG_OFF, channels_with((1, 0)), channels_with((1, 0)))
    assert not integration.spectrum(True, m.TAG_OFF, channels_with((1, 0)), channels_with((1, 0)), cut=True)
    assert integration.status() == 1
    assert integration.spectrum(True, m.TAG_OFF, channels_with((3, 0)), channels_with((3, 0)))
    assert integration.sums[0][3][0] == 9
    assert integration.status() == 1 | (1 << 16)


# Weight banks

def test_swap_at_boundary():
    banks = m.WeightBanks()
    assert banks.write_standby(0, 7, (16384, 0), (0, 0)) == m.OK
    assert banks.weights(0, 7) == ((0, 0), (0, 0))
    banks.request_swap()
    assert banks.bank_register() == 1
    assert banks.write_standby(0, 7, (1, 1), (1, 1)) == m.BUSY
    banks.request_swap()
    banks.boundary()
    assert banks.bank_register() == 2
    assert banks.weights(0, 7) == ((16384, 0), (0, 0))
    banks.boundary()
    assert banks.bank_register() == 2


# Ring messages

def test_encode_decode():
    message = m.Message(m.WRITE, 3, 0x2417, 0xDEADBEEF)
    data = m.encode(message)
    assert data == [0x02, 0x03, 0x24, 0x17, 0xDE, 0xAD, 0xBE, 0xEF]
    assert m.decode(data) == message


def test_responses_and_routing():
    read = m.Message(m.READ, 0, 0x0000, 0x12345678)
    answer = m.response(read, m.OK, 0xAED00304)
    assert answer == m.Message(0x81, 0, 0x0000, 0xAED00304)
    assert m.response_status(answer) == m.OK
    refused = m.response(m.Message(m.WRITE, 0, 0x2003, 5), m.REFUSED)
    assert refused == m.Message(0xB2, 0, 0x2003, 5)
    busy = m.response(read, m.BUSY)
    assert busy.command == 0x91 and busy.data == 0x12345678
    assert m.route(read) == ("take", read)
    assert m.route(read._replace(hops=2)) == ("forward", read._replace(hops=1))
    assert m.route(answer._replace(hops=4)) == ("forward", answer._replace(hops=4))


def test_ring_framing():
    first = m.encode(m.Message(m.READ, 0, 1, 0))
    second = m.encode(m.Message(m.WRITE, 1, 2, 3))
    idle = [(0, 0)]
    valid = lambda data: [(1, value) for value in data]

    stream = idle + valid(first) + idle + valid(first[:7]) + idle + valid(second + [0]) + idle + valid(second)
    assert m.frame_ring(stream) == [m.decode(first), m.decode(second)]

    # Out of reset in mid-message: the tail is not taken
    stream = valid(first[3:]) + idle + valid(second) + idle
    assert m.frame_ring(stream) == [m.decode(second)]


# Address map and host accesses

def test_addresses():
    assert m.window_address(1, 3, 1) == 0x1207
    assert m.weight_address(1, 5, 3) == 0x2417
    assert m.accum_address(1, 1, 255, 3) == 0x4FFF
    assert m.decode_address(0x1207) == ("window", 1, 3, 1)
    assert m.decode_address(0x2417) == ("weight", 1, 5, 3)
    assert m.decode_address(0x4FFF) == ("accum", 1, 1, 255, 3)
    assert m.decode_address(0x1800) == ("unmapped",)
    assert m.decode_address(0x1800, taps=5) == ("window", 4, 0, 0)
    assert m.decode_address(0x0009) == ("register", m.FLAGS)
    assert m.decode_address(0x000A) == ("unmapped",)
    assert m.version() == 0xAED00304
    words = m.window_words([-1, 2, 3, 4] + [0] * 1020)
    assert words[0] == 0x000400030002FFFF


# Marks of the revision

def test_version_fields():
    assert m.REVISION == 3
    assert m.version(taps=3) == 0xAED00303
    for taps in (1, 3, 4, 255):
        for revision in (0, 1, 3, 0x7F, 0xFF):
            value = m.version(taps=taps, revision=revision)
            assert value >> 16 == 0xAED0
            assert (value >> 8) & 0xFF == revision
            assert value & 0xFF == taps
    # Releases 1.0 and 1.1 read the same VERSION
    assert m.version(taps=3, revision=1) == 0xAED00103
    with pytest.raises(ValueError):
        m.version(revision=0x100)
    with pytest.raises(ValueError):
        m.version(taps=256)


def test_idcode_fields():
    assert m.idcode() == 0x3AED0001
    assert m.idcode(version_field=2) == 0x2AED0001
    assert m.idcode(version_field=1) == 0x1AED0001
    code = m.idcode(version_field=5, manufacturer=0x123)
    assert code >> 28 == 5
    assert (code >> 12) & 0xFFFF == 0xAED0
    assert (code >> 1) & 0x7FF == 0x123
    assert code & 1 == 1
    # From revision 2.0 on the two marks carry the same number
    assert m.idcode() >> 28 == (m.version() >> 8) & 0xFF
    with pytest.raises(ValueError):
        m.idcode(version_field=16)
    with pytest.raises(ValueError):
        m.idcode(manufacturer=0x800)


def access(host, command, address, data=0):
    return host.access(m.Message(command, 0, address, data))


def test_host_registers():
    host = m.Host()
    assert access(host, m.READ, m.VERSION) == (m.OK, 0xAED00304)
    assert access(host, m.READ, m.XBAR) == (m.OK, 0xE4)
    assert access(host, m.WRITE, m.VERSION, 1)[0] == m.ERROR
    assert access(host, m.WRITE, m.ACC_STATUS, 1)[0] == m.ERROR
    assert access(host, m.WRITE, m.XBAR, 0xFFF1B)[0] == m.OK
    assert access(host, m.READ, m.XBAR) == (m.OK, 0x1B)
    assert access(host, m.WRITE, m.ACC_CTRL, 0x102)[0] == m.OK
    assert access(host, m.READ, m.ACC_CTRL) == (m.OK, 0x2)
    assert access(host, 0x03, m.XBAR)[0] == m.ERROR
    assert access(host, m.READ, 0x0100)[0] == m.ERROR
    host.in_reset = True
    assert access(host, m.READ, m.VERSION)[0] == m.ERROR


def test_host_staging():
    host = m.Host()

    # Weight word 3 commits after words 0 to 2
    for index, value in enumerate([0x40000000, 0x00002000, 0x11112222]):
        assert access(host, m.WRITE, m.weight_address(0, 1, index), value)[0] == m.OK
    assert access(host, m.WRITE, m.weight_address(0, 1, 3), 0x33334444)[0] == m.OK
    assert access(host, m.READ, m.weight_address(0, 1, 2)) == (m.OK, 0x11112222)
    assert host.banks.banks[1][0][510] == [(0x1111, 0x2222), (0x3333, 0x4444)]

    # The commit cleared the flags, so a lone commit is refused
    assert access(host, m.WRITE, m.weight_address(0, 1, 3), 0)[0] == m.REFUSED

    # A core reset between the words clears them too
    assert access(host, m.WRITE, m.window_address(2, 9, 0), 0xCAFE)[0] == m.OK
    host.core_reset()
    assert access(host, m.WRITE, m.window_address(2, 9, 1), 0xBEEF)[0] == m.REFUSED
    assert access(host, m.WRITE, m.window_address(2, 9, 0), 0xCAFE)[0] == m.OK
    assert access(host, m.WRITE, m.window_address(2, 9, 1), 0xBEEF)[0] == m.OK
    assert access(host, m.READ, m.window_address(2, 9, 1)) == (m.OK, 0xBEEF)
    assert host.events == ["window"]


def test_host_busy_and_read_only():
    host = m.Host()
    assert access(host, m.WRITE, m.BANK, 1)[0] == m.OK
    assert access(host, m.READ, m.BANK) == (m.OK, 1)
    assert access(host, m.WRITE, m.weight_address(1, 0, 0), 1)[0] == m.BUSY
    assert access(host, m.WRITE, m.accum_address(0, 0, 0, 0), 1)[0] == m.ERROR
    host.bist_running = True
    assert access(host, m.READ, m.accum_address(0, 0, 0, 0))[0] == m.BUSY
    assert access(host, m.READ, m.window_address(0, 0, 0))[0] == m.BUSY
    assert access(host, m.READ, m.STATUS) == (m.OK, 0x100)


def test_flags_register():
    host = m.Host()
    assert access(host, m.READ, m.FLAGS) == (m.OK, 0)

    host.raise_flags(m.flags_word(slice_saturation=[True, False, False, True],
                                  combiner_saturation=[False, True],
                                  slice_alignment=[False, True]))
    assert access(host, m.READ, m.FLAGS) == (m.OK, 0x229)

    # Write 1 clears, write 0 leaves, unused bits ignore writes
    assert access(host, m.WRITE, m.FLAGS, 0xFFFFF001)[0] == m.OK
    assert access(host, m.READ, m.FLAGS) == (m.OK, 0x228)
    assert access(host, m.WRITE, m.FLAGS, 0)[0] == m.OK
    assert access(host, m.READ, m.FLAGS) == (m.OK, 0x228)

    # An event after the clear stays set
    assert access(host, m.WRITE, m.FLAGS, 0x008)[0] == m.OK
    host.raise_flags(0x008)
    assert access(host, m.READ, m.FLAGS) == (m.OK, 0x228)

    host.core_reset()
    assert access(host, m.READ, m.FLAGS) == (m.OK, 0)


def test_flags_register_takes_accumulator_saturation():
    host = m.Host()
    full = ((-32768, -32768), (-32768, -32768))
    small = ((1, 0), (1, 0))
    assert access(host, m.WRITE, m.ACC_CTRL, 0x100)[0] == m.OK
    assert host.integration.spectrum(True, m.TAG_OFF, [small] * 512, [full] * 512)
    assert access(host, m.READ, m.FLAGS) == (m.OK, 0x080)
    assert access(host, m.WRITE, m.FLAGS, 0x080)[0] == m.OK
    assert access(host, m.READ, m.FLAGS) == (m.OK, 0)


# Ring reset with a request in flight

def node_with_values():
    host = m.Host()
    host.access(m.Message(m.WRITE, 0, m.XBAR, 0x1B))
    host.access(m.Message(m.WRITE, 0, m.ACC_COUNT, 0x77))
    return m.RingNode(host), host


@pytest.mark.parametrize("old_command", [m.READ, m.WRITE])
def test_ring_reset_before_the_core_answers(old_command):
    # core_clk stopped before or while the core executes the old request,
    # or with its acknowledge high: the new request waits for it
    node, host = node_with_values()
    old = m.Message(old_command, 0, m.XBAR, 0x2D)
    new = m.Message(m.READ, 0, m.ACC_COUNT, 0)
    assert node.offer(old) is None
    node.ring_reset()
    assert node.offer(new) == m.response(new, m.BUSY)
    node.core_runs()
    assert node.sent() == []
    assert host.read_register(m.XBAR) == (0x2D if old_command == m.WRITE else 0x1B)
    assert node.offer(new) is None
    node.core_runs()
    assert node.sent() == [m.response(new, m.OK, 0x77)]


def test_ring_reset_before_the_response_leaves():
    # The acknowledge has fallen, the response waits: it is lost and the
    # node takes the next request at once
    node, host = node_with_values()
    old = m.Message(m.WRITE, 0, m.XBAR, 0x2D)
    new = m.Message(m.READ, 0, m.XBAR, 0)
    assert node.offer(old) is None
    node.core_runs()
    node.ring_reset()
    assert node.sent() == []
    assert node.offer(new) is None
    node.core_runs()
    assert node.sent() == [m.response(new, m.OK, 0x2D)]


def test_ring_node_answers_error_in_core_reset():
    node, host = node_with_values()
    host.in_reset = True
    request = m.Message(m.READ, 0, m.XBAR, 0)
    assert node.offer(request) == m.response(request, m.ERROR)
