import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field

import numpy as np

import case_format
import phy
import transmitter
from demod_model import BEAT_CLOSING, BEAT_HEADER, MODE_LE_TRACK, SINE_TABLE, Config, Receiver
from fixed import rnd
from transmitter import Impairments

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LE_GAP = 150 * 16
WORKERS = 4

STATUS_NONE = None
STATUS_LOST = 3

EDGE_REACH = 63


@dataclass
class Plan:
    samples: int
    seed: int
    registers: dict = field(default_factory=dict)
    events: list = field(default_factory=list)
    streams: dict = field(default_factory=dict)
    noise: dict = field(default_factory=dict)
    open_at_reset: list = field(default_factory=list)
    needs_configuration: list = field(default_factory=list)
    timing_edges: list = field(default_factory=list)
    header_timestamps: dict = field(default_factory=dict)

    def add(self, tag, packet, start, impairments, expect_status=0):
        self.streams.setdefault(tag, []).append((packet, start, impairments, expect_status))
        return start + packet.duration


def payload(generator, length):
    return bytes(generator.integers(0, 256, length).tolist())


def le(generator, length, tag, spreading, **options):
    return transmitter.le_coded_packet(payload(generator, length), tag, spreading, **options)


def zigbee(generator, size, **options):
    return transmitter.zigbee_packet(payload(generator, size), **options)


def random_impairments(generator, frequency_range, amplitude=(250, 1400)):
    return Impairments(float(generator.uniform(*amplitude)),
                       float(generator.uniform(-frequency_range, frequency_range)),
                       float(generator.uniform(0, 2 * np.pi)), float(generator.uniform(0, 1)),
                       float(generator.uniform(-30, 30)))


# CASES

def case_basic():
    generator = np.random.default_rng(101)
    plan = Plan(samples=8000, seed=0x1F2E3D4C)
    plan.add(40, zigbee(generator, 5), 60, Impairments(700, 38e3, 1.3, 0.1, -20))
    plan.add(3, le(generator, 0, 3, 2), 150, Impairments(600, -14e3, 0.4, 0.25))
    plan.add(22, le(generator, 1, 22, 2), 120, Impairments(450, 19e3, 2.2, 0.6, 15))
    plan.add(9, zigbee(generator, 2), 2500, Impairments(500, -45e3, 4.0, 0.8))
    for tag in (3, 22, 40, 9):
        plan.noise[tag] = 120

    # The start of 321 leaves the timing integrator one step short of its threshold before the
    # last symbol of FEC block 1, as place_timing_edge needs.
    plan.add(31, le(generator, 0, 31, 2), 321, Impairments(600, 8e3, 1.2, 0.4))
    plan.timing_edges = [31]
    plan.noise[31] = 120
    return plan


def case_workload():
    generator = np.random.default_rng(202)
    plan = Plan(samples=9600, seed=0x6A09E667)

    # 802.15.4, two short frames on some streams
    zigbee_tags = [40, 41, 42, 43, 44, 45, 46, 47, 4, 14, 24, 34]
    for index, tag in enumerate(zigbee_tags):
        start = 60 + 90 * index
        if index % 3 == 0:
            end = plan.add(tag, zigbee(generator, 0), start, random_impairments(generator, 45e3))
            plan.add(tag, zigbee(generator, 0), end + 300, random_impairments(generator, 45e3))
        else:
            length = [1, 4, 6, 8, 2, 7, 3, 5][index % 8]
            plan.add(tag, zigbee(generator, length), start, random_impairments(generator, 45e3))

    # LE Coded S=2
    le_tags = [0, 1, 2, 3, 5, 7, 8, 10, 11, 13, 16, 17, 20, 21, 23, 25, 27, 28, 31, 32, 36, 37, 9, 19, 29, 39]
    for index, tag in enumerate(le_tags):
        length = index % 5
        start = 100 + 37 * index
        plan.add(tag, le(generator, length, tag, 2), start, random_impairments(generator, 20e3))

    for tag in range(phy.NUM_STREAMS):
        packets = plan.streams.setdefault(tag, [])
        if packets:
            plan.noise[tag] = min(entry[2].amplitude for entry in packets) / 4
        else:
            plan.noise[tag] = float(generator.uniform(60, 160))
    return plan


def case_le_coding():
    generator = np.random.default_rng(303)
    plan = Plan(samples=22560, seed=0x3C6EF372)
    address = 0x71764129
    crc_init = 0x3A5C91
    plan.registers = {0x018: address, 0x01C: crc_init}
    options = {"access_address": address, "crc_init": crc_init}

    # S=8 then an empty S=2 PDU after the interframe space
    end = plan.add(8, le(generator, 1, 8, 8, **options), 100, Impairments(650, 12e3, 0.9, 0.3, 10))
    plan.add(8, le(generator, 0, 8, 2, **options), end + LE_GAP, Impairments(650, 12e3, 2.7, 0.3, 10))

    # strong then weak
    end = plan.add(17, le(generator, 2, 17, 2, **options), 150, Impairments(1800, 16e3, 0.5, 0.4, 20))
    plan.add(17, le(generator, 1, 17, 2, **options), end + LE_GAP, Impairments(70, -8e3, 3.9, 0.8, -15))

    # LE then 802.15.4 on a dual-format stream
    end = plan.add(24, le(generator, 5, 24, 2, **options), 200, Impairments(600, -18e3, 1.4, 0.45))
    plan.add(24, zigbee(generator, 3), end + LE_GAP, Impairments(600, 35e3, 0.2, 0.15))

    # CRC error, foreign access address, early 802.15.4 frame
    plan.add(33, le(generator, 6, 33, 2, crc_error=True, **options), 1000, Impairments(550, 5e3, 3.3, 0.5),
             expect_status=1)
    plan.add(35, le(generator, 2, 35, 2, crc_init=crc_init), 400, Impairments(700, -6e3, 4.4, 0.2),
             expect_status=STATUS_NONE)
    plan.add(41, zigbee(generator, 1), 60, Impairments(600, 20e3, 2.1, 0.6))

    # Weak S=2 packet at the decoding limit. Since block 1 opens with the access-address span,
    # whose decisions move the loops, this draw of it is not decoded (run record 023).
    plan.add(27, le(generator, 2, 27, 2, **options), 1544, Impairments(47, 6e3, 0.9, 0.18, 9),
             expect_status=STATUS_NONE)

    # Weak S=2 packets that decode only where every path metric takes its full branch metric:
    # with the metric from a state's first predecessor one lower for an odd branch metric in
    # every state, tag 22 comes out otherwise (run record 023). The same fault in state 4 alone
    # decodes tag 27, which the rules do not. The head sweep does not find the head of the weak
    # packet on tag 18, which caught that fault before it (run record 024).
    plan.add(22, transmitter.le_coded_packet(bytes.fromhex("9e26e2"), 22, 2, **options), 4266,
             Impairments(50.1, -5887, 5.354, 0.577, 7.3))
    plan.add(18, transmitter.le_coded_packet(bytes.fromhex("7b8697"), 18, 2, **options), 10195,
             Impairments(53.5, 3787, 6.128, 0.693, -14.8), expect_status=STATUS_NONE)

    # LE pair on tag 3
    end = plan.add(3, le(generator, 0, 3, 2, **options), 300, Impairments(600, -10e3, 2.5, 0.35))
    plan.add(3, le(generator, 1, 3, 2, **options), end + LE_GAP, Impairments(600, -10e3, 0.7, 0.35))

    # The preamble of 16 symbols outlasts the detector's count, so tag 43 returns to search
    # inside it and has to find the preamble again from cleared windows.
    plan.add(43, zigbee(generator, 2, preamble_symbols=16), 500, Impairments(700, -22e3, 1.9, 0.55))

    for tag in plan.streams:
        plan.noise[tag] = 130
    plan.noise[17] = 20
    plan.noise[27] = 28
    plan.noise[22] = 28
    plan.noise[18] = 28
    return plan


def case_strong_weak():
    generator = np.random.default_rng(404)
    plan = Plan(samples=10200, seed=0xA54FF53A)

    # strong then weak 802.15.4 on one stream
    end = plan.add(45, zigbee(generator, 2), 60, Impairments(1900, -30e3, 1.1, 0.5))
    plan.add(45, zigbee(generator, 0), end + 800, Impairments(45, 20e3, 5.5, 0.9))
    plan.noise[45] = 20

    # offsets near the ends of the acquisition range
    for tag, frequency in ((41, 50e3), (47, -50e3), (14, 48e3), (42, -47e3)):
        plan.add(tag, zigbee(generator, 6), 300 + 40 * (tag % 8), Impairments(600, frequency, 2.0, 0.2, 30))
        plan.noise[tag] = 150
    for tag, frequency in ((6, 25e3), (33, -25e3)):
        plan.add(tag, le(generator, 1, tag, 2), 500, Impairments(600, frequency, 1.7, 0.6, -20))
        plan.noise[tag] = 150
    return plan


def case_zigbee():
    generator = np.random.default_rng(505)
    plan = Plan(samples=8320, seed=0x510E527F)
    plan.registers = {0x008: 0x0000BFFF}
    for index, tag in enumerate(range(40, 48)):
        length = [2, 6, 7, 4, 5, 1, 6, 3][index]
        start = 60 + 40 * index
        status = 1 if tag == 43 else 0
        impairments = random_impairments(generator, 50e3)
        plan.noise[tag] = impairments.amplitude / 4
        if tag == 44:
            # The PHR announces more than is sent and the stream is quiet after it, so the frame
            # ends on signal lost.
            packet = zigbee(generator, length, length=length + 8)
            status = STATUS_LOST
            plan.noise[tag] = 8
        else:
            packet = zigbee(generator, length, fcs_error=tag == 43)
        plan.add(tag, packet, start, impairments, expect_status=STATUS_NONE if tag == 46 else status)

    for index, tag in enumerate((4, 9, 14, 19, 24, 29, 34, 39)):
        start = 200 + 60 * index
        impairments = random_impairments(generator, 50e3)
        plan.add(tag, zigbee(generator, [1, 3, 2, 5, 4, 2, 6, 3][index]), start, impairments)
        plan.noise[tag] = impairments.amplitude / 4
    return plan


def case_aligned():
    generator = np.random.default_rng(608)
    plan = Plan(samples=8200, seed=0x9B05688C)

    # The thresholds are odd, so the lowest magnitude bit decides some detections.
    plan.registers = {0x00C: 0x0041006F, 0x010: 0x00000112, 0x014: 0x000D4723}

    for tag in range(phy.NUM_LE_STREAMS):
        impairments = Impairments(float(generator.uniform(350, 900)), float(generator.uniform(-20e3, 20e3)),
                                  float(generator.uniform(0, 2 * np.pi)), 0.0)
        crc_error = tag == 17
        plan.add(tag, le(generator, tag % 3, tag, 2, crc_error=crc_error), 160, impairments,
                 expect_status=1 if crc_error else 0)
        plan.noise[tag] = 100
    plan.add(40, zigbee(generator, 2), 60, Impairments(600, -12e3, 0.8, 0.3))
    plan.noise[40] = 100

    # weak 802.15.4 frames with all-ones payloads near the programmed threshold
    for tag, size, start, impairments, noise in (
            (42, 6, 93, Impairments(11, 30e3, 3.9, 0.29, -16), 13),
            (47, 4, 373, Impairments(12, -24e3, 0.4, 0.71, 11), 22)):
        plan.add(tag, transmitter.zigbee_packet(bytes([0xFF] * size)), start, impairments)
        plan.noise[tag] = noise
    return plan


def case_reset_core():
    generator = np.random.default_rng(707)
    reset_sample = 3200
    plan = Plan(samples=10720, seed=0x1F83D9AB)
    address = 0x5A3C96E1
    plan.registers = {0x004: 0xFFFFFFFE, 0x00C: 0x00500060, 0x018: address}
    plan.events = [(reset_sample * phy.NUM_STREAMS, "core_reset")]

    # open at the reset
    plan.add(40, zigbee(generator, 12), 60, Impairments(600, 25e3, 0.7, 0.3), expect_status=STATUS_NONE)
    plan.add(42, zigbee(generator, 9), 200, Impairments(600, -40e3, 2.9, 0.6), expect_status=STATUS_NONE)
    plan.add(5, le(generator, 0, 5, 2, access_address=address), 100, Impairments(600, 10e3, 4.1, 0.2),
             expect_status=STATUS_NONE)
    plan.open_at_reset = [40, 42]

    # The access address and the lower 802.15.4 threshold are needed right after the reset.
    plan.add(6, le(generator, 0, 6, 2, access_address=address), reset_sample + 20,
             Impairments(600, -15e3, 3.3, 0.7))
    plan.add(43, zigbee(generator, 2), reset_sample + 10, Impairments(20, -15e3, 5.6, 0.4))
    plan.add(45, zigbee(generator, 4), reset_sample + 300, Impairments(600, 40e3, 0.3, 0.9))
    plan.needs_configuration = [6, 43]
    for tag in (40, 42, 5, 6, 45):
        plan.noise[tag] = 120
    plan.noise[43] = 20
    return plan


def case_backpressure():
    generator = np.random.default_rng(809)
    plan = Plan(samples=8320, seed=0x7F3A91C5)
    tags = list(range(40, 48)) + [4, 9, 14, 19, 24, 29, 34, 39]
    late_starts = {40: 1960, 39: 3600}
    for index, tag in enumerate(tags):
        impairments = random_impairments(generator, 45e3, amplitude=(400, 1200))
        if tag in late_starts:
            plan.add(tag, zigbee(generator, 0), late_starts[tag], impairments)
        else:
            plan.add(tag, zigbee(generator, 7), 40 + 20 * index, impairments)
        plan.noise[tag] = impairments.amplitude / 4

    # The LE header on tag 16 reaches the output FIFO in the same cycle as the payload beat of
    # tag 40. The model has no cycle timing, so both were placed in an RTL simulation and the
    # headers are pinned to the timestamps that it used.
    plan.add(16, le(generator, 0, 16, 2), 33, Impairments(600, -14e3, 0.4, 0.15))
    plan.noise[16] = 120
    plan.header_timestamps = {40: 217384, 16: 291136}
    return plan


def case_le_strong():
    generator = np.random.default_rng(910)
    plan = Plan(samples=16200, seed=0x5BE0CD19)

    # At these amplitudes the chips clip, so the preamble peak is flat over several phases. At 0 Hz
    # the head is found at the middle of the flat top, and near 13 kHz it ties with the window
    # before it. No stream has noise.
    plan.add(2, transmitter.le_coded_packet(bytes.fromhex("84945F76"), 2, 2), 404,
             Impairments(1200, 0, 5.4615, 0.641))
    plan.add(13, transmitter.le_coded_packet(bytes.fromhex("E964625B"), 13, 2), 412,
             Impairments(1800, 13e3, 1.5504, 0.5961))
    for tag, spreading, length, start, impairments in (
            (11, 8, 0, 115, Impairments(1770, 0, 3.96, 0.67)),
            (15, 8, 0, 131, Impairments(1630, 0, 0.79, 0.34)),
            (12, 8, 0, 124, Impairments(1800, 13e3, 3.03, 0.71)),
            (16, 8, 0, 131, Impairments(1710, 13e3, 1.52, 0.4)),
            (35, 8, 0, 123, Impairments(1780, -13e3, 4.76, 0.35)),
            (27, 8, 0, 127, Impairments(1460, -13e3, 1.61, 0.57)),
            (22, 2, 0, 388, Impairments(1800, 0, 0.03, 0.43)),
            (33, 2, 1, 455, Impairments(1610, 0, 0.74, 0.22)),
            (30, 2, 0, 309, Impairments(1490, 13e3, 1.57, 0.13)),
            (7, 2, 2, 488, Impairments(1540, 13e3, 1.47, 0.64)),
            (17, 2, 2, 650, Impairments(1490, -13e3, 1.51, 0.41)),
            (0, 2, 1, 310, Impairments(1760, -13.5e3, 1.84, 0.41)),
            (10, 2, 0, 662, Impairments(1330, -13e3, 3.07, 0.33))):
        plan.add(tag, le(generator, length, tag, spreading), start, impairments)

    # Clean packets 0.5 to 2 kHz from zero offset, where the clipped preamble match is nearly flat
    # and the entry timing falls anywhere in the symbol. The access-address span's decisions pull
    # the loops in. Each packet was drawn at random and kept where the rules without the span
    # lost it (run record 023).
    for tag, spreading, data, start, impairments in (
            (18, 8, "", 149, Impairments(1486, 1153, 2.874, 0.198)),
            (36, 8, "", 424, Impairments(731, -1133, 4.979, 0.635)),
            (31, 8, "", 340, Impairments(1523, -977, 3.410, 0.552)),
            (6, 8, "", 331, Impairments(759, 2000, 4.240, 0.833)),
            (5, 8, "", 173, Impairments(1630, -979, 3.451, 0.060)),
            (26, 8, "", 324, Impairments(1739, -1085, 4.837, 0.209)),
            (25, 8, "", 684, Impairments(1799, -1510, 3.475, 0.280)),
            (1, 2, "a7a8", 172, Impairments(736, 2104, 1.268, 0.218)),
            (8, 2, "ee", 160, Impairments(1362, -1124, 0.248, 0.835)),
            (38, 2, "5e", 124, Impairments(1047, -938, 4.987, 0.959)),
            (23, 2, "448f", 592, Impairments(1307, 827, 4.656, 0.955)),
            (3, 2, "d8", 268, Impairments(970, 1361, 2.812, 0.801)),
            (28, 2, "830b", 639, Impairments(757, 821, 5.821, 0.744))):
        plan.add(tag, transmitter.le_coded_packet(bytes.fromhex(data), tag, spreading), start, impairments)

    # The head missed three samples early at -2.6 kHz (an example drawn on tag 11, here on tag
    # 20), and clean packets 13 to 25 kHz off on the dual-format tags, whose LE preamble first
    # takes the stream into ZIGBEE_TRACK for a symbol; tag 4 is an example. Each was kept where
    # the rules before the head sweep and the still NCO lost it (run record 024).
    for tag, spreading, data, header, start, impairments in (
            (20, 2, "a5dfd45a", 0x80, 412, Impairments(1200, -2581, 3.9061, 0.1541)),
            (4, 8, "892a6f85", 0xA7, 409, Impairments(1607, 11584, 5.7742, 0.6832)),
            (19, 8, "", 0x02, 369, Impairments(1049, 17119, 3.976, 0.674)),
            (9, 8, "", 0x02, 626, Impairments(1445, 14706, 4.055, 0.435)),
            (24, 8, "", 0x02, 222, Impairments(1513, 13557, 3.736, 0.804)),
            (34, 2, "fe60", 0x02, 489, Impairments(1556, 19889, 2.338, 0.806)),
            (39, 8, "", 0x02, 684, Impairments(948, 19917, 2.407, 1.0))):
        plan.add(tag, transmitter.le_coded_packet(bytes.fromhex(data), tag, spreading, header=header), start,
                 impairments)

    # Two examples on the free dual-format tags: an LE packet at 0 Hz whose preamble and head an
    # 802.15.4 match took twice, and an 802.15.4 packet at -54 kHz whose preamble an LE match took
    # during the SFD. Release 1.5's rules lost both (run record 025).
    plan.add(14, transmitter.le_coded_packet(bytes.fromhex("66c2cedb"), 14, 8, header=0x14), 415,
             Impairments(1518, 0, 0.2939, 0.3272))
    plan.add(29, transmitter.zigbee_packet(bytes.fromhex("490bb5")), 400, Impairments(1337, -54346, 5.5242, 0.6758))
    return plan


# Legal LE Coded access addresses whose pattern 17 lets the head test fire one or more repeats
# before the head, each with eight clean S=2 packets at offsets within +/-18 kHz. Each packet was
# drawn at random and kept where the rules without the access-address span lost it (run record
# 023). The case writes each address in turn while no sample is offered.
ADDRESS_PHASES = (
    (0x4DA4F9F0, (
        (32, "", 279, Impairments(592, 12569, 3.771, 0.729)),
        (31, "", 242, Impairments(1082, 12051, 0.591, 0.433)),
        (5, "7c25", 399, Impairments(529, 4060, 5.832, 0.070)),
        (23, "9459", 668, Impairments(679, -12427, 1.449, 0.670)),
        (35, "", 530, Impairments(583, -8767, 6.093, 0.564)),
        (22, "71", 655, Impairments(560, -9045, 4.512, 0.781)),
        (30, "04", 219, Impairments(1153, -16458, 6.206, 0.852)),
        (15, "6890", 343, Impairments(1006, 2990, 3.579, 0.874)))),
    (0x1A6916C1, (
        (31, "", 242, Impairments(1082, 12051, 0.591, 0.433)),
        (23, "9459", 668, Impairments(679, -12427, 1.449, 0.670)),
        (35, "", 530, Impairments(583, -8767, 6.093, 0.564)),
        (20, "2800", 100, Impairments(868, -11336, 1.213, 0.991)),
        (3, "3ec8", 357, Impairments(1093, -16309, 5.451, 0.326)),
        (2, "", 623, Impairments(1151, -10290, 3.042, 0.789)),
        (15, "ec", 338, Impairments(903, 15753, 3.211, 0.535)),
        (11, "", 411, Impairments(1077, -16814, 0.541, 0.455)))),
    (0x38D048EB, (
        (28, "", 692, Impairments(1289, -7252, 5.466, 0.391)),
        (23, "9459", 668, Impairments(679, -12427, 1.449, 0.670)),
        (20, "2800", 100, Impairments(868, -11336, 1.213, 0.991)),
        (33, "c3", 240, Impairments(1213, -17296, 3.445, 0.634)),
        (3, "0518", 375, Impairments(1447, 17400, 0.006, 0.453)),
        (8, "", 249, Impairments(1135, 8815, 5.860, 0.040)),
        (6, "e6", 410, Impairments(729, -5006, 3.735, 0.279)),
        (31, "ba", 176, Impairments(797, 559, 2.710, 0.308)))),
    # Clean packets 1 to 3 kHz from zero offset, where the middle of the flat top lies anywhere
    # within a symbol of the head's end. Each was drawn at random and kept where the rules that
    # checked the head at the middle alone lost it (run record 024); the first packet of the
    # third address is an example of the head missed six samples early.
    (0x2240CC4B, (
        (30, "21aa", 531, Impairments(726, -1662, 5.148, 0.692)),
        (6, "f7", 116, Impairments(1636, -1109, 6.083, 0.992)),
        (28, "76", 126, Impairments(1011, 2258, 5.579, 0.407)),
        (17, "c516", 446, Impairments(1740, 1284, 4.84, 0.23)),
        (38, "", 102, Impairments(907, 1195, 4.748, 0.932)),
        (22, "791e", 446, Impairments(1630, -2542, 0.709, 0.984)),
        (0, "b8", 352, Impairments(1162, -1097, 6.053, 0.02)),
        (3, "", 447, Impairments(779, 1222, 4.59, 0.013)))),
    (0x4510BDF0, (
        (5, "db", 457, Impairments(1383, -2028, 3.706, 0.528)),
        (11, "05ff", 190, Impairments(1151, -1290, 3.121, 0.17)),
        (33, "", 582, Impairments(1603, -2490, 3.832, 0.538)))),
    (0xF58FA9C1, (
        (2, ("f0f7a071", 0x58), 411, Impairments(900, 1719, 4.3283, 0.2714)),
        (6, "f7", 116, Impairments(1636, -1109, 6.083, 0.992)),
        (17, "c516", 446, Impairments(1740, 1284, 4.84, 0.23)),
        (22, "31", 310, Impairments(1623, 2010, 4.295, 0.152)),
        (0, "b8", 352, Impairments(1162, -1097, 6.053, 0.02)),
        (3, "", 447, Impairments(779, 1222, 4.59, 0.013)))),
    # Clean packets at 0 Hz, whose head on clipped chips falls below le_threshold near odd
    # multiples of 45 degrees of carrier phase, and at +/-25 kHz with an address whose head is not
    # clear of pattern 16 there. Each was drawn at random and kept where release 1.5's rules lost
    # it (run record 025); the first packet of each address is an example.
    (0x5BABC6D0, (
        (3, ("f6514f40", 0x43), 401, Impairments(1325, 0, 2.3505, 0.0473)),
        (8, "", 407, Impairments(634, -88, 2.3551, 0.985)),
        (11, "", 302, Impairments(788, -32, 2.4312, 0.548)),
        (35, "2b", 166, Impairments(1741, -204, 6.2384, 0.702)),
        (33, "", 134, Impairments(1687, 55, 2.2315, 0.977)),
        (6, "2c", 210, Impairments(1608, -86, 2.3251, 0.977)))),
    (0xCFBEC2F3, (
        (10, ("717a8195", 0x8D), 405, Impairments(900, -25e3, 6.2549, 0.7927)),
        (30, "1f98", 452, Impairments(1316, 24726, 4.9654, 0.91)),
        (35, "", 509, Impairments(1125, -24850, 1.7487, 0.616)),
        (13, "", 324, Impairments(672, -25130, 0.0029, 0.342)),
        (11, "f229", 312, Impairments(1583, 25277, 5.8979, 0.809)),
        (17, "60", 535, Impairments(1335, 24967, 3.8367, 0.218)),
        (36, "8f", 201, Impairments(1333, -24862, 1.8111, 0.258)),
        (22, "e4da", 127, Impairments(1301, 24970, 3.8499, 0.323)))),
)
ADDRESS_PHASE_SAMPLES = 9000


def case_le_addresses():
    plan = Plan(samples=ADDRESS_PHASE_SAMPLES * len(ADDRESS_PHASES), seed=0x6A09E667)
    plan.registers = {0x018: ADDRESS_PHASES[0][0]}
    for index, (address, packets) in enumerate(ADDRESS_PHASES):
        base = index * ADDRESS_PHASE_SAMPLES
        if index > 0:
            plan.events.append((base * phy.NUM_STREAMS, "write:018:%08X" % address))
        # Each packet keeps the sample-counter phase that it was drawn with.
        shift = -base % 16
        for tag, data, start, impairments in packets:
            data, header = data if isinstance(data, tuple) else (data, None)
            options = {} if header is None else {"header": header}
            packet = transmitter.le_coded_packet(bytes.fromhex(data), tag, 2, access_address=address, **options)
            end = plan.add(tag, packet, base + start + (shift if index >= 3 else 0), impairments)
            assert end + 100 < base + ADDRESS_PHASE_SAMPLES
    return plan


CASES = {
    "basic": case_basic,
    "workload": case_workload,
    "le_coding": case_le_coding,
    "strong_weak": case_strong_weak,
    "zigbee": case_zigbee,
    "aligned": case_aligned,
    "reset_core": case_reset_core,
    "backpressure": case_backpressure,
    "le_strong": case_le_strong,
    "le_addresses": case_le_addresses,
}


# TIMING EDGE

class StateTrace(Receiver):
    def __init__(self, registers):
        super().__init__(registers)
        self.states = []

    def process(self, tag, sample_i, sample_q):
        stream = self.streams[tag]
        self.states.append((stream.mode, stream.c, stream.c_done, stream.skip, stream.tint, stream.quad,
                            stream.theta))
        super().process(tag, sample_i, sample_q)


def trace_stream(tag, samples, registers):
    trace = StateTrace(registers)
    for sample_i, sample_q in samples:
        trace.process(tag, sample_i, sample_q)
    return trace


def round_array(value, shift):
    half = 1 << (shift - 1)
    return np.where(value >= 0, (value + half) >> shift, -((half - value) >> shift))


def prescale(value):
    return np.clip(round_array(np.clip(round_array(value, 11), -2048, 2047), 5), -64, 63)


def front_end(sample_i, sample_q, theta):
    index = theta >> 6
    sine = SINE_TABLE[index]
    cosine = SINE_TABLE[(index + 256) & 1023]
    prescaled_i = prescale(sample_i * cosine + sample_q * sine)
    sum_q = sample_q * cosine - sample_i * sine
    prescaled_q = prescale(sum_q)

    # The RTL multiplies |sine| by I or -I, whichever gives -I*sine. Rows 0 and 1 of that product
    # both set bit 3 where the low two bits of |sine| and bits 3 and 2 of the operand are set, and
    # the carry comes from them alone where row 2 leaves bit 3 clear.
    magnitude = abs(sine)
    operand = sample_i if sine < 0 else -sample_i
    carry = ((magnitude & 3) == 3) & (((operand >> 2) & 3) == 3)
    carry &= ((magnitude >> 2) & (operand >> 1) & 1) == 0
    edge = carry & (prescale(sum_q - 16) != prescaled_q)
    return prescaled_i, prescaled_q, edge


def rotate(rail_i, rail_q, quarter_turns):
    for _ in range(quarter_turns & 3):
        rail_i, rail_q = rail_q, -rail_i
    return rail_i, rail_q


def nearest_sample(near, theta, wanted):
    offsets = np.arange(-EDGE_REACH, EDGE_REACH + 1)
    moved_i, moved_q = np.meshgrid(near[0] + offsets, near[1] + offsets, indexing="ij")
    moved_i = moved_i.ravel()
    moved_q = moved_q.ravel()
    usable = wanted(*front_end(moved_i, moved_q, theta))
    usable &= (np.abs(moved_i) <= transmitter.FULL_SCALE) & (np.abs(moved_q) <= transmitter.FULL_SCALE)
    if not usable.any():
        return None
    distance = np.where(usable, (moved_i - near[0]) ** 2 + (moved_q - near[1]) ** 2, np.iinfo(np.int64).max)
    best = int(np.argmin(distance))
    return int(moved_i[best]), int(moved_q[best])


def sample_off_edges(prescaled, theta, near):
    found = nearest_sample(near, theta, lambda prescaled_i, prescaled_q, edge:
                           (prescaled_i == prescaled[0]) & (prescaled_q == prescaled[1]) & ~edge)
    assert found, "no sample gives %s at theta %d" % (prescaled, theta)
    return found


def le_symbols(states):
    symbols = []
    first = None
    for index, (mode, c, c_done, skip, _, _, _) in enumerate(states):
        if mode != MODE_LE_TRACK:
            first = None
            continue
        if first is None:
            first = index
        if c == c_done and not skip:
            symbols.append((first, index))
            first = None
    return symbols


def place_timing_edge(tag, samples, registers):
    # An LE header takes the timestamp of the first symbol of block 2, so a timing move at the
    # last symbol of block 1 shifts it by one sample. That symbol's phase error is set so that
    # one LSB of pQ, taken where a lost low carry of the sine product would take it, decides
    # whether the integrator reaches its threshold.
    config = Config(registers)
    assert 2 <= config.timing_threshold <= 7, "stream %d: timing moves are disabled" % tag
    trace = trace_stream(tag, samples, registers)
    states = trace.states
    headers = [beat for beat in trace.beats if beat[2] == BEAT_HEADER]
    assert headers, "stream %d: no header" % tag
    symbol_ends = [last for _, last in le_symbols(states)]
    header_sample = headers[0][5] & 0xFFFFFFFF
    assert header_sample in symbol_ends[1:], "stream %d: header at sample %d" % (tag, header_sample)
    first, last = le_symbols(states)[symbol_ends.index(header_sample) - 1]
    _, _, c_done, _, tint, quad, _ = states[last]
    assert abs(tint) == config.timing_threshold - 1, \
        "stream %d: integrator at %d before the last symbol of block 1" % (tag, tint)
    decision = ((states[last + 1][5] - quad + 1) & 3) - 1
    thetas = [states[index][6] for index in range(first, last + 1)]
    prescaled = [[int(value) for value in front_end(sample_i, sample_q, theta)[:2]]
                 for (sample_i, sample_q), theta in zip(samples[first:last + 1], thetas)]

    # sample on the edge
    moved = list(samples)
    for edge_index, theta in enumerate(thetas):
        placed = nearest_sample(samples[first + edge_index], theta, lambda _i, _q, edge: edge)
        if placed:
            break
    assert placed, "stream %d: no sample of the symbol can be placed on an edge" % tag
    moved[first + edge_index] = placed
    prescaled[edge_index] = [int(value) for value in front_end(placed[0], placed[1], thetas[edge_index])[:2]]

    # phase error of the symbol
    chip = [sum(value[rail] for value in prescaled) for rail in range(2)]
    _, rotated_q = rotate(chip[0], chip[1], quad)
    lost_i, lost_q = rotate(0, -1, quad)
    error_change = lost_q - decision * lost_i
    direction = 1 if tint > 0 else -1
    error = -error_change if -error_change * decision == direction else 0

    # Only I' is set, so the soft value and the decision stay as traced. Q' steps off a soft
    # rounding edge where the lost LSB would cross it.
    soft_shift = 4 + config.soft_shift
    while rnd(rotated_q + lost_q, soft_shift) != rnd(rotated_q, soft_shift):
        rotated_q -= lost_q
    target = rotate(decision * (rotated_q - error), rotated_q, -quad)

    # other samples of the symbol make up the difference
    others = [index for index in range(len(prescaled)) if index != edge_index]
    for rail in range(2):
        difference = target[rail] - chip[rail]
        for count, index in enumerate(others):
            prescaled[index][rail] += difference // len(others) + (count < difference % len(others))
    for index in others:
        angle = 2 * np.pi * (thetas[index] >> 6) / 1024
        derotated_i, derotated_q = 32 * prescaled[index][0], 32 * prescaled[index][1]
        near = (int(round(derotated_i * np.cos(angle) - derotated_q * np.sin(angle))),
                int(round(derotated_i * np.sin(angle) + derotated_q * np.cos(angle))))
        moved[first + index] = sample_off_edges(prescaled[index], thetas[index], near)
    running = np.cumsum(prescaled, axis=0)
    assert np.abs(running).max() < 500, "stream %d: symbol sum near saturation" % tag

    # no other edge up to the symbol
    for index in range(first):
        theta = states[index][6]
        prescaled_i, prescaled_q, edge = front_end(moved[index][0], moved[index][1], theta)
        if theta and edge:
            moved[index] = sample_off_edges((prescaled_i, prescaled_q), theta, moved[index])

    # traced again, and with pQ one lower at the edge sample
    _, _, c_done_after, _, tint_after, quad_after, _ = trace_stream(tag, moved, registers).states[last + 1]
    expected = ((c_done - direction) & 15, 0) if error else (c_done, tint)
    assert (c_done_after, tint_after, quad_after) == expected + ((quad + decision) & 3,), \
        "stream %d: timing move not as set" % tag
    lowered = list(moved)
    edge_i, edge_q = prescaled[edge_index]
    lowered[first + edge_index] = sample_off_edges((edge_i, edge_q - 1), thetas[edge_index], placed)
    c_done_lowered = trace_stream(tag, lowered, registers).states[last + 1][2]
    assert c_done_lowered != c_done_after, "stream %d: pQ at sample %d does not decide the move" % (
        tag, first + edge_index)
    return moved


# BUILD AND CHECK

def build(plan):
    case = case_format.Case(registers=dict(plan.registers), transfers=plan.samples * phy.NUM_STREAMS,
                            seed=plan.seed, events=list(plan.events))
    for tag in sorted(plan.streams):
        signal = transmitter.StreamSignal(plan.samples)
        for packet, start, impairments, _ in plan.streams[tag]:
            end = signal.add(packet, start, impairments)
            assert end + 100 < plan.samples, "packet on stream %d runs past the case" % tag
        samples = signal.samples(plan.noise.get(tag, 0.0), seed=plan.seed ^ (tag * 7919))
        if tag in plan.timing_edges:
            samples = place_timing_edge(tag, samples, plan.registers)
        case.offsets[tag] = len(case.samples)
        case.samples += samples
    return case


def check(plan, receiver):
    problems = []
    last_epoch = receiver.epoch
    for tag, packets in sorted(plan.streams.items()):
        frames = [frame for frame in receiver.frames if frame["tag"] == tag and frame["epoch"] == last_epoch]
        expected = [entry for entry in packets if entry[3] is not STATUS_NONE]
        if len(frames) != len(expected):
            problems.append("stream %d: %d frames, %d expected" % (tag, len(frames), len(expected)))
            continue
        for frame, (packet, _, _, status) in zip(frames, expected):
            if status == STATUS_LOST:
                good = packet.frame_bytes.startswith(frame["bytes"])
            else:
                good = frame["bytes"] == packet.frame_bytes
            if not good or frame["status"] != status:
                problems.append("stream %d: frame %s status %d" % (tag, frame["bytes"].hex(), frame["status"]))

    for frame in receiver.frames:
        if frame["tag"] not in plan.streams:
            problems.append("stream %d: frame on a stream without packets" % frame["tag"])

    for tag, pinned in sorted(plan.header_timestamps.items()):
        timestamps = [frame["timestamp"] for frame in receiver.frames if frame["tag"] == tag]
        if timestamps[:1] != [pinned]:
            problems.append("stream %d: header at %s, pinned at %d" % (tag, timestamps[:1], pinned))

    for tag in plan.open_at_reset:
        kinds = [beat[2] for beat in receiver.beats if beat[0] == 0 and beat[1] == tag]
        if BEAT_HEADER not in kinds or BEAT_CLOSING in kinds:
            problems.append("stream %d: no frame open at the reset" % tag)
    return problems


def check_configuration_needed(plan, case):
    # A core that came out of reset on the register reset values must lose these frames.
    problems = []
    if not plan.needs_configuration:
        return problems
    wrong = case_format.Case(registers=case.registers, transfers=case.transfers, seed=case.seed,
                             offsets=case.offsets, samples=case.samples,
                             events=case.events + [(transfer, "fabric_reset") for transfer, _ in case.events])
    receiver = case_format.run_case(wrong)
    for tag in plan.needs_configuration:
        if any(frame["tag"] == tag and frame["epoch"] == receiver.epoch for frame in receiver.frames):
            problems.append("stream %d: decoded without the programmed configuration" % tag)
    return problems


def make(name, output):
    plan = CASES[name]()
    case = build(plan)
    started = time.time()
    receiver = case_format.run_case(case)
    elapsed = time.time() - started
    problems = check(plan, receiver) + check_configuration_needed(plan, case)
    case_format.write_case(os.path.join(output, name), case, receiver)
    return name, len(receiver.frames), case.transfers, elapsed, problems


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=CASES_DIRECTORY)
    options = parser.parse_args(arguments)

    names = options.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))

    failed = False
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        for name, frames, transfers, elapsed, problems in pool.map(make, names, [options.output] * len(names)):
            print("%-12s frames %3d  transfers %8d  model %6.1f s" % (name, frames, transfers, elapsed))
            for problem in problems:
                print("  %s" % problem)
            failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
