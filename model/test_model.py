import math
import os
import tempfile
from concurrent.futures import ProcessPoolExecutor

import numpy as np
import pytest

import case_format
import correlator
import demod_model
import make_cases
import phy
import transmitter
from correlator import FREQ_HYPOTHESES
from demod_model import BEAT_CLOSING, MODE_LE_PREAMBLE, MODE_SEARCH, MODE_ZIGBEE_TRACK, SINE_TABLE, Receiver
from fixed import rnd, rnd_half_away, sat
from transmitter import Impairments

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LE_GAP = 150 * 16
WORKERS = 4


def receive(tag, packets, length, noise, seed=1, registers=None, hypotheses=FREQ_HYPOTHESES):
    signal = transmitter.StreamSignal(length)
    for packet, start, impairments in packets:
        signal.add(packet, start, impairments)
    receiver = Receiver(registers, hypotheses)
    for sample_i, sample_q in signal.samples(noise, seed):
        receiver.process(tag, sample_i, sample_q)
    return receiver


def decoded(receiver):
    return [(frame["bytes"], frame["status"]) for frame in receiver.frames]


def reflect(value, width):
    return int(format(value, "0%db" % width)[::-1], 2)


# ARITHMETIC

def test_rnd():
    assert [rnd(v, 1) for v in (5, 4, 3, 1, 0, -1, -3, -4, -5)] == [3, 2, 2, 1, 0, -1, -2, -2, -3]
    assert [rnd(v, 2) for v in (6, 5, -5, -6, -7)] == [2, 1, -1, -2, -2]
    assert rnd(-1234, 0) == -1234
    assert rnd(2047 * 2047 + 2047 * 2047, 11) == 4092


def test_sat():
    assert [sat(v, 3) for v in (-9, -4, 3, 9)] == [-4, -4, 3, 3]
    assert [sat(v, 8) for v in (-300, 127, 128)] == [-128, 127, 127]
    assert sat(-2048, 12) == -2048 and sat(2048, 12) == 2047


def test_sine_table():
    assert SINE_TABLE[0] == 0 and SINE_TABLE[256] == 2047 and SINE_TABLE[768] == -2047
    assert SINE_TABLE[128] == 1447 and SINE_TABLE[512] == 0
    for k in range(1024):
        fraction = abs(2047 * math.sin(2 * math.pi * k / 1024)) % 1
        assert abs(fraction - 0.5) > 1e-6, k


# CRC AND WHITENING

def test_crc16_check_value():
    # CRC-16/KERMIT, the reflected form of the 802.15.4 FCS
    assert phy.crc16(b"123456789") == 0x2189
    payload = b"\x41\x88\x10\xcd\xab"
    fcs = phy.crc16(payload)
    assert phy.crc16(payload + bytes([fcs & 0xFF, fcs >> 8])) == 0


def test_crc24_check_value():
    # CRC-24/BLE, whose register is read back least significant bit first
    bits = phy.bytes_to_bits(b"123456789")
    register = phy.crc24(bits, 0x555555)
    assert reflect(register, 24) == 0xC25A56
    assert phy.crc24(bits + phy.crc24_bits(register), 0x555555) == 0


def test_whitening():
    assert bytes(phy.bits_to_bytes(phy.whitening_sequence(37, 32))) == bytes.fromhex("8dd257a1")
    assert [phy.le_channel_index(rf) for rf in (0, 1, 11, 12, 13, 38, 39)] == [37, 0, 10, 38, 11, 36, 39]


# CORRELATOR

def test_frequency_hypotheses():
    assert FREQ_HYPOTHESES == 2
    receiver = Receiver()
    assert receiver.hypotheses == 2 and receiver.correlator.hypotheses == 2
    assert [receiver.correlator.frequency_units(m, zigbee=False) for m in range(2)] == [-64, 64]
    assert [receiver.correlator.frequency_units(m, zigbee=True) for m in range(2)] == [-128, 128]


@pytest.mark.parametrize("hypotheses, cosine, sine, kappa", [
    (2, [256, 0], [0, 256], [-4, 4]),
    (4, [256, 181, 0, -181], [0, 181, 256, 181], [-6, -2, 2, 6]),
    (8, [256, 237, 181, 98, 0, -98, -181, -237], [0, 98, 181, 237, 256, 237, 181, 98],
     [-7, -5, -3, -1, 1, 3, 5, 7]),
])
def test_twiddle_constants(hypotheses, cosine, sine, kappa):
    array = correlator.Correlator(hypotheses)
    assert array.cosine == cosine and array.sine == sine and array.kappa == kappa
    assert rnd_half_away(256 / math.sqrt(2)) == correlator.EIGHTH_CONSTANT


@pytest.mark.parametrize("hypotheses", [2, 4, 8])
def test_hypothesis_bins(hypotheses):
    array = correlator.Correlator(hypotheses)
    reference = np.array(array.reference_i[3]) + 1j * np.array(array.reference_q[3])
    for bin_index in range(hypotheses):
        offset = (2 * bin_index - hypotheses + 1) / (2 * 16e-6)
        chips = 2 * reference * np.exp(2j * np.pi * offset * 0.5e-6 * np.arange(32))
        chips_i = np.clip(np.rint(chips.real), -4, 3).astype(int).tolist()
        chips_q = np.clip(np.rint(chips.imag), -4, 3).astype(int).tolist()
        pattern, found, _, _, _ = array.correlate(chips_i, chips_q, list(range(16)))
        assert (pattern, found) == (3, bin_index)


def test_correlator_paths_agree():
    array = correlator.Correlator()
    generator = np.random.default_rng(11)
    for _ in range(300):
        chips_i = generator.integers(-4, 4, 32).tolist()
        chips_q = generator.integers(-4, 4, 32).tolist()
        for patterns in ([0], [16], [16, 17], list(range(16))):
            assert array.correlate(chips_i, chips_q, patterns) == array.correlate_array(chips_i, chips_q, patterns)


def test_reference_patterns():
    array = correlator.Correlator(FREQ_HYPOTHESES, 0x8E89BED6)
    preamble = list(zip(array.reference_i[16], array.reference_q[16]))
    assert preamble[:4] == [(1, -1), (-1, -1), (-1, -1), (1, -1)]
    assert array.end_quadrant[16] == 0 and array.end_quadrant[17] == 0
    assert phy.ZIGBEE_CHIPS[1] == phy.ZIGBEE_CHIPS[0][-4:] + phy.ZIGBEE_CHIPS[0][:-4]
    assert phy.ZIGBEE_CHIPS[8] == [chip ^ (k & 1) for k, chip in enumerate(phy.ZIGBEE_CHIPS[0])]


def test_boundary_phase():
    receiver = Receiver()
    assert receiver.boundary_phase(1, (10, 0)) == (1, -96)
    assert receiver.boundary_phase(0, (10, 0)) == (0, -96)
    assert receiver.boundary_phase(1, (0, 10)) == (1, 96)
    assert receiver.boundary_phase(0, (-10, -1)) == (2, -96)
    assert receiver.boundary_phase(0, (0, 0)) == (0, 96)


# DETECTOR

def test_format_switch_keeps_front_word():
    receiver = Receiver()
    stream = receiver.streams[9]
    stream.mode = MODE_ZIGBEE_TRACK
    stream.theta = 0x1234
    stream.freq = 128
    stream.le_history = [[1, -2], [3, 0], [0, 0]]
    stream.zigbee_history = [[2, 2], [0, -1], [1, 1]]
    stream.chip_count = 17
    stream.c = 5
    stream.symbol_count = 3
    receiver.switch_format(stream)
    assert stream.mode == MODE_SEARCH and stream.freq == 0 and stream.chip_count == 0 and stream.c == 5
    assert stream.theta == 0x1234 and stream.le_history == [[1, -2], [3, 0], [0, 0]]
    # past the first 802.15.4 symbol the NCO has turned, so the LE windows are stale as well
    assert stream.stale == 0xFF

    stream.mode = MODE_ZIGBEE_TRACK
    stream.stale = 0
    stream.symbol_count = 1
    receiver.switch_format(stream)
    assert stream.stale == 0xF0

    stream.mode = MODE_LE_PREAMBLE
    stream.stale = 0
    receiver.switch_format(stream)
    assert stream.stale == 0x0F and stream.zigbee_history == [[2, 2], [0, -1], [1, 1]]

    receiver.return_to_search(stream)
    assert stream.theta == 0 and stream.zigbee_history == [[0, 0], [0, 0], [0, 0]]


def test_access_head_not_taken_at_first_repeat():
    # Here the preamble is found on a partly filled window, and pattern 17 wins the update eight
    # symbols later. Taking it there would start the trellis 64 symbols early.
    packet = transmitter.le_coded_packet(b"\x92\x04", 24, 2)
    receiver = receive(24, [(packet, 150, Impairments(489.6, -800, 2.69, 0.19))], packet.duration + 600,
                       noise=150, seed=87)
    assert decoded(receiver) == [(packet.frame_bytes, 0)]


def test_access_head_at_middle_of_flat_peak():
    # The chips clip, so the preamble peak is flat over several phases. The head ties over the
    # sweep and is taken at the middle one, and tracking starts 4 samples after it.
    packet = transmitter.le_coded_packet(bytes.fromhex("84945F76"), 2, 2)
    receiver = receive(2, [(packet, 404, Impairments(1200, 0, 5.4615, 0.641))], 404 + packet.duration + 3000,
                       noise=0)
    assert decoded(receiver) == [(bytes.fromhex("020484945F76EC942B"), 0)]


def test_access_head_tie_near_peak():
    # The head level equals that of the window before it and is within 1/4 of the peak.
    packet = transmitter.le_coded_packet(bytes.fromhex("E964625B"), 2, 2)
    receiver = receive(2, [(packet, 412, Impairments(1800, 13e3, 1.5504, 0.5961))], 412 + packet.duration + 3000,
                       noise=0)
    assert decoded(receiver) == [(bytes.fromhex("0204E964625B6EBACA"), 0)]


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="at H = 8 the head of this packet is not clear of pattern 16 by an eighth")
def test_access_head_threshold_at_eight_hypotheses():
    # The head magnitude stays below le_threshold here, but above 3/4 of it. Since the head must
    # be clear of pattern 16 by an eighth (run record 024) this packet is lost: a known miss.
    packet = transmitter.le_coded_packet(b"\x79", 10, 2)
    receiver = receive(10, [(packet, 404, Impairments(900, 93e3, 2.3245, 0.6039))], 404 + packet.duration + 3000,
                       noise=0, hypotheses=8)
    assert decoded(receiver) == [(bytes.fromhex("020179A272BD"), 0)]


# The access-address span (run record 023), and the head sweep and the still NCO of a dual-format
# stream's first 802.15.4 symbol (run record 024). The rules before them lost the packets of the
# last four tests.

def test_access_span_near_zero_offset():
    # A few kHz from zero the entry timing falls late in the symbol; the span's decisions from
    # the access address pull the loops in.
    packet = transmitter.le_coded_packet(bytes.fromhex("A3EC3E09"), 11, 2, header=0x6D)
    receiver = receive(11, [(packet, 412, Impairments(1200, -1199, 3.6944, 0.5265))], 412 + packet.duration + 3000,
                       noise=0)
    assert decoded(receiver) == [(bytes.fromhex("6D04A3EC3E09977963"), 0)]


def test_access_span_head_found_early():
    # Pattern 17 of this address rises as head symbols enter the window, and the head test fires
    # two repeats early. The span finds the head end and block 1 runs two steps longer.
    packet = transmitter.le_coded_packet(bytes.fromhex("8F6B5878"), 3, 2, header=0x46, access_address=0x50819C70)
    receiver = receive(3, [(packet, 414, Impairments(900, 5498, 2.0557, 0.7575))], 414 + packet.duration + 3000,
                       noise=0, registers={0x018: 0x50819C70})
    assert decoded(receiver) == [(bytes.fromhex("46048F6B5878 51B6D6".replace(" ", "")), 0)]


def test_head_sweep_near_zero_offset():
    # The preamble peak is kept on a phase that ends 3 samples before the head; the window one
    # phase later, in the same sweep, holds the head.
    packet = transmitter.le_coded_packet(bytes.fromhex("A5DFD45A"), 11, 2, header=0x80)
    receiver = receive(11, [(packet, 412, Impairments(1200, -2581, 3.9061, 0.1541))], 412 + packet.duration + 3000,
                       noise=0)
    assert decoded(receiver) == [(bytes.fromhex("8004A5DFD45A9567D2"), 0)]


def test_head_sweep_other_address():
    # With this legal LE Coded address the middle window, six samples before the head end, stays
    # under le_threshold.
    packet = transmitter.le_coded_packet(bytes.fromhex("F0F7A071"), 2, 2, header=0x58, access_address=0xF58FA9C1)
    receiver = receive(2, [(packet, 411, Impairments(900, 1719, 4.3283, 0.2714))], 411 + packet.duration + 3000,
                       noise=0, registers={0x018: 0xF58FA9C1})
    assert decoded(receiver) == [(bytes.fromhex("5804F0F7A07121B152"), 0)]


def test_dual_format_stream_after_false_802154_lock():
    # The LE preamble first takes tag 4 into ZIGBEE_TRACK; the NCO stays still for that symbol,
    # so the LE windows hold only preamble when the stream returns.
    packet = transmitter.le_coded_packet(bytes.fromhex("892A6F85"), 4, 8, header=0xA7)
    receiver = receive(4, [(packet, 409, Impairments(1607, 11584, 5.7742, 0.6832))], 409 + packet.duration + 3000,
                       noise=0)
    assert decoded(receiver) == [(bytes.fromhex("A704892A6F85D899D9"), 0)]


def test_between_bins_at_eight_hypotheses():
    packet = transmitter.le_coded_packet(b"\x08", 10, 2, header=0x61)
    receiver = receive(10, [(packet, 413, Impairments(900, 93e3, 2.1022, 0.3325))], 413 + packet.duration + 3000,
                       noise=0, hypotheses=8)
    assert decoded(receiver) == [(bytes.fromhex("610108CBCCBB"), 0)]



# The lower head threshold near the peak, the rising head and the 802.15.4 margins (run record
# 025). The rules of release 1.5 lost the packets of the first four tests.

def test_head_threshold_near_peak_at_zero_offset():
    # Clipped chips at this carrier phase bring the preamble to M = 116 and this address's head
    # to 96 to 100, below le_threshold.
    packet = transmitter.le_coded_packet(bytes.fromhex("F6514F40"), 3, 2, header=0x43, access_address=0x5BABC6D0)
    receiver = receive(3, [(packet, 401, Impairments(1325, 0, 2.3505, 0.0473))], 401 + packet.duration + 3000,
                       noise=0, registers={0x018: 0x5BABC6D0})
    assert decoded(receiver) == [(bytes.fromhex("4304F6514F408E6AE3"), 0)]


def test_head_rise_near_range_limit():
    # At -25 kHz the head of this address is no clearer of pattern 16 than the preamble is, but
    # its level rises well above the middle of the repeat before.
    packet = transmitter.le_coded_packet(bytes.fromhex("717A8195"), 10, 2, header=0x8D, access_address=0xCFBEC2F3)
    receiver = receive(10, [(packet, 405, Impairments(900, -25e3, 6.2549, 0.7927))], 405 + packet.duration + 3000,
                       noise=0, registers={0x018: 0xCFBEC2F3})
    assert decoded(receiver) == [(bytes.fromhex("8D04717A819583B180"), 0)]


def test_dual_format_le_head_not_taken_by_802154():
    # An 802.15.4 match of the LE preamble and head would take the stream out of LE_PREAMBLE
    # twice without the quarter margin over the LE peak.
    packet = transmitter.le_coded_packet(bytes.fromhex("66C2CEDB"), 4, 8, header=0x14)
    receiver = receive(4, [(packet, 415, Impairments(1518, 0, 0.2939, 0.3272))], 415 + packet.duration + 3000,
                       noise=0)
    assert decoded(receiver) == [(bytes.fromhex("140466C2CEDB9842F9"), 0)]


def test_dual_format_802154_preamble_keeps_stream():
    # The entry level is just above zigbee_threshold at -54 kHz; an LE match during the SFD beats
    # it, but not the tracked preamble symbols.
    packet = transmitter.zigbee_packet(bytes.fromhex("490BB5"))
    receiver = receive(24, [(packet, 400, Impairments(1337, -54346, 5.5242, 0.6758))], 400 + packet.duration + 3000,
                       noise=0)
    assert decoded(receiver) == [(bytes.fromhex("05490BB5E69C"), 0)]


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="at H = 8 midway between the bins the head fails both level tests")
def test_between_bins_near_95_khz_at_eight_hypotheses():
    # The head at 2193 is 7% above pattern 16 and three levels above aligned: neither clear nor
    # risen. A known miss.
    packet = transmitter.le_coded_packet(b"\x50", 10, 2, header=0x2E)
    receiver = receive(10, [(packet, 401, Impairments(900, 95625, 2.0412, 0.6136))], 401 + packet.duration + 3000,
                       noise=0, hypotheses=8)
    assert decoded(receiver) == [(bytes.fromhex("2E01509FF10C"), 0)]


# LOOP-BACK

@pytest.mark.parametrize("spreading, tag, frequency", [
    (2, 3, 24e3), (2, 27, -24e3), (8, 11, 24e3), (8, 36, -24e3),
])
def test_le_coded_near_range_limit(spreading, tag, frequency):
    packet = transmitter.le_coded_packet(bytes(range(5)), tag, spreading)
    receiver = receive(tag, [(packet, 200, Impairments(600, frequency, 1.1, 0.3, 20))],
                       packet.duration + 600, noise=150, seed=tag)
    assert decoded(receiver) == [(packet.frame_bytes, 0)]
    assert receiver.frames[0]["coding"] == (1 if spreading == 2 else 0)


@pytest.mark.parametrize("tag, frequency", [(40, 50e3), (47, -50e3), (9, 48e3), (34, -48e3)])
def test_zigbee_near_range_limit(tag, frequency):
    packet = transmitter.zigbee_packet(bytes(range(10, 19)))
    receiver = receive(tag, [(packet, 250, Impairments(650, frequency, 3.3, 0.6, 30))],
                       packet.duration + 500, noise=200, seed=tag)
    assert decoded(receiver) == [(packet.frame_bytes, 0)]
    assert receiver.frames[0]["channel"] == phy.zigbee_channel(tag)


@pytest.mark.parametrize("tag, spreading, frequency", [(20, 2, 9e3), (33, 8, -17e3)])
def test_le_empty_pdu(tag, spreading, frequency):
    packet = transmitter.le_coded_packet(b"", tag, spreading)
    receiver = receive(tag, [(packet, 150, Impairments(700, frequency, 4.0, 0.5))],
                       packet.duration + 500, noise=200, seed=tag)
    assert len(packet.frame_bytes) == 5
    assert decoded(receiver) == [(packet.frame_bytes, 0)]


def test_le_crc_error():
    packet = transmitter.le_coded_packet(b"\x01\x02\x03", 7, 2, crc_error=True)
    receiver = receive(7, [(packet, 150, Impairments(600, 16e3, 0.2, 0.1))], packet.duration + 500, noise=150)
    assert decoded(receiver) == [(packet.frame_bytes, 1)]


@pytest.mark.parametrize("options", [{"access_address": 0x8E89BE56}, {"coding": 2}])
def test_le_rejected_without_beats(options):
    packet = transmitter.le_coded_packet(b"\x01", 15, 2, **options)
    receiver = receive(15, [(packet, 150, Impairments(600, 10e3, 1.0, 0.5))], packet.duration + 500, noise=100)
    assert receiver.beats == []


def test_zigbee_short_length():
    packet = transmitter.zigbee_packet(b"", length=1)
    receiver = receive(42, [(packet, 150, Impairments(600, -20e3, 1.0, 0.5))], packet.duration + 500, noise=100)
    assert decoded(receiver) == [(packet.frame_bytes[:2], 1)]


def test_zigbee_signal_lost():
    packet = transmitter.zigbee_packet(bytes(range(6)), length=20)
    receiver = receive(44, [(packet, 150, Impairments(600, 15e3, 2.0, 0.5))], packet.duration + 3000, noise=8)
    assert len(receiver.frames) == 1
    frame = receiver.frames[0]
    assert frame["status"] == 3 and packet.frame_bytes.startswith(frame["bytes"]) and len(frame["bytes"]) >= 8


def test_dual_format_stream():
    le = transmitter.le_coded_packet(b"\x11\x22", 4, 2)
    zigbee = transmitter.zigbee_packet(b"\x33\x44\x55")
    end = 150 + le.duration
    packets = [(le, 150, Impairments(600, 12e3, 0.8, 0.2)),
               (zigbee, end + LE_GAP, Impairments(600, -45e3, 2.0, 0.4))]
    receiver = receive(4, packets, end + LE_GAP + zigbee.duration + 500, noise=150, seed=4)
    assert decoded(receiver) == [(le.frame_bytes, 0), (zigbee.frame_bytes, 0)]
    assert [frame["channel"] for frame in receiver.frames] == [4, 12]


def test_strong_then_weak():
    strong = transmitter.le_coded_packet(b"\x0f" * 3, 12, 2)
    weak = transmitter.le_coded_packet(b"\xf0" * 4, 12, 2)
    end = 150 + strong.duration
    packets = [(strong, 150, Impairments(1800, 18e3, 0.5, 0.4)),
               (weak, end + LE_GAP, Impairments(70, -9e3, 3.9, 0.8))]
    receiver = receive(12, packets, end + LE_GAP + weak.duration + 500, noise=20, seed=12)
    assert decoded(receiver) == [(strong.frame_bytes, 0), (weak.frame_bytes, 0)]


def test_second_frame_after_150us():
    first = transmitter.le_coded_packet(b"\x42", 30, 8)
    second = transmitter.le_coded_packet(b"", 30, 2)
    end = 200 + first.duration
    packets = [(first, 200, Impairments(550, -16e3, 5.1, 0.7)),
               (second, end + LE_GAP, Impairments(550, -16e3, 1.9, 0.7))]
    receiver = receive(30, packets, end + LE_GAP + second.duration + 500, noise=140, seed=30)
    assert decoded(receiver) == [(first.frame_bytes, 0), (second.frame_bytes, 0)]
    assert [frame["coding"] for frame in receiver.frames] == [0, 1]


# BEATS AND CASE FILES

def test_beat_format():
    packet = transmitter.zigbee_packet(bytes(range(9)))
    receiver = receive(44, [(packet, 100, Impairments(600, 20e3, 1.0, 0.5))], packet.duration + 400, noise=100)
    beats = [beat[1:] for beat in receiver.beats]
    header = beats[0]
    assert header[:4] == (44, 1, 0, 0)
    assert (header[4] >> 40) & 0xFF == 0x01 and (header[4] >> 48) & 0xFF == 19
    assert (header[4] >> 56) == 0 and (header[4] >> 42) & 0x3F == 0
    assert [beat[3] for beat in beats[1:-1]] == [0xFF, 0x0F]
    data = b"".join(beat[4].to_bytes(8, "little")[:bin(beat[3]).count("1")] for beat in beats[1:-1])
    assert data == packet.frame_bytes
    assert beats[-1] == (44, 2, 1, 0, 0)


def test_case_round_trip():
    assert case_format.xorshift(1) == 0x42021
    packet = transmitter.zigbee_packet(b"\x01\x02")
    signal = transmitter.StreamSignal(packet.duration + 300)
    signal.add(packet, 100, Impairments(600, 30e3, 0.5, 0.5))
    samples = signal.samples(100, 3)

    # Only streams 40 and 41 are enabled, which keeps the run short.
    registers = {0x004: 0x00000000, 0x008: 0x00000300, 0x00C: 0x00700070}
    case = case_format.Case(registers=registers, transfers=48 * len(samples), seed=0x1234,
                            offsets={41: 0}, samples=samples)
    receiver = case_format.run_case(case)
    with tempfile.TemporaryDirectory() as directory:
        case_format.write_case(directory, case, receiver)
        again = case_format.read_case(directory)
        with open(os.path.join(directory, "expect.txt")) as handle:
            written = handle.read().split("\n")[:-1]
    assert again.samples == samples and again.registers == case.registers and again.offsets == case.offsets
    assert written == demod_model.expect_lines(case_format.run_case(again))
    assert "COUNT SAMPLES %d" % (2 * len(samples)) in written
    assert decoded(receiver) == [(packet.frame_bytes, 0)]


# COMMITTED CASES

def read_expect(directory):
    with open(os.path.join(directory, "expect.txt")) as handle:
        lines = [line for line in handle.read().split("\n") if line]
    counts = {}
    beats = []
    for line in lines:
        words = line.split()
        if words[0] == "COUNT":
            counts[words[1]] = int(words[2])
        else:
            assert not counts, "beat after the counts"
            beats.append(line)
    assert list(counts) == ["FRAMES", "ABORTS", "SAMPLES", "TAG", "REVISIT"]
    return beats, counts


def accepted_since_reset(case):
    configured = demod_model.Config(case.registers).stream_enable
    enable = configured
    events = dict(case.events)
    count = 0
    for transfer in range(case.transfers):
        event = events.get(transfer)
        if event == "core_reset":
            count = 0
        elif event == "fabric_reset":
            enable = demod_model.Config().stream_enable
        count += (enable >> (transfer % 48)) & 1
    return count


def first_header_transfer(case, beats):
    timestamps = []
    for line in beats:
        if line.startswith("EPOCH"):
            break
        tid, kind, _, _, data = line.split()
        if kind == "1":
            timestamps.append(int(data, 16) & 0xFFFFFFFF)
    assert timestamps, "no frame opens before the first core reset"
    enable = demod_model.Config(case.registers).stream_enable
    count = 0
    for transfer in range(case.transfers):
        if (enable >> (transfer % 48)) & 1:
            if count == min(timestamps):
                return transfer
            count += 1
    raise AssertionError("header timestamp beyond the case")


def run_prefix(name):
    directory = os.path.join(CASES, name)
    case = case_format.read_case(directory)
    beats, _ = read_expect(directory)
    last = first_header_transfer(case, beats)
    case.transfers = (last // 48 + 1) * 48
    lines = demod_model.expect_lines(case_format.run_case(case))
    produced = [line for line in lines if not line.startswith("COUNT")]
    return produced, beats


@pytest.fixture(scope="module")
def prefix_runs():
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        futures = {name: pool.submit(run_prefix, name) for name in make_cases.CASES}
        yield {name: future.result() for name, future in futures.items()}


def test_case_directories():
    present = sorted(entry for entry in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, entry)))
    assert present == sorted(make_cases.CASES)


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_counts(name):
    directory = os.path.join(CASES, name)
    case = case_format.read_case(directory)
    beats, counts = read_expect(directory)
    assert case.transfers % 48 == 0 and case.seed != 0
    assert all(len(case.samples) >= offset + case.transfers // 48 for offset in case.offsets.values())
    resets = sum(event == "core_reset" for _, event in case.events)
    last_epoch = beats[beats.index("EPOCH %d" % resets) + 1:] if resets else beats
    closings = [line.split() for line in last_epoch if line.split()[1] == "%X" % BEAT_CLOSING]
    assert counts["FRAMES"] == sum(int(words[4], 16) in (0, 1) for words in closings)
    assert counts["SAMPLES"] == accepted_since_reset(case)
    assert counts["ABORTS"] == counts["TAG"] == counts["REVISIT"] == 0


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_is_current(name, prefix_runs):
    produced, expected = prefix_runs[name]
    assert any(line.split()[1] == "1" for line in produced)
    assert produced == expected[:len(produced)]
