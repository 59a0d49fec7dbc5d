import argparse
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import phy
import transmitter
from correlator import FREQ_HYPOTHESES
from demod_model import Receiver

ACCESS_ADDRESS_REGISTER = 0x018
from transmitter import Impairments

LE_TAGS = [tag for tag in range(phy.NUM_LE_STREAMS) if not phy.is_zigbee_stream(tag)]
DUAL_TAGS = [tag for tag in range(phy.NUM_LE_STREAMS) if phy.is_zigbee_stream(tag)]
ZIGBEE_TAGS = list(range(phy.NUM_LE_STREAMS, phy.NUM_STREAMS))
AMPLITUDE = 600.0


def noise_for(amplitude, snr_db):
    if snr_db is None:
        return 0.0
    return amplitude / np.sqrt(2.0 * 10.0 ** (snr_db / 10.0))


ADVERTISING_ADDRESS = 0x8E89BED6
SPREAD = -1.0   # an offset drawn for each packet, uniform over 0 to 20 kHz


def transitions(value, bits):
    return sum(((value >> k) ^ (value >> (k + 1))) & 1 for k in range(bits - 1))


# The Bluetooth Core Specification's rules for a connection's access address (Vol 6, Part B,
# 2.1.2), with the two extra rules of the LE Coded PHY.
def legal_coded_address(address):
    run = 1
    for k in range(1, 32):
        run = run + 1 if ((address >> k) ^ (address >> (k - 1))) & 1 == 0 else 1
        if run > 6:
            return False
    octets = [(address >> (8 * k)) & 0xFF for k in range(4)]
    return (address != ADVERTISING_ADDRESS and bin(address ^ ADVERTISING_ADDRESS).count("1") != 1
            and len(set(octets)) > 1 and transitions(address, 32) <= 24
            and transitions(address >> 26, 6) >= 2 and bin(address & 0xFF).count("1") >= 3
            and transitions(address & 0xFFFF, 16) <= 11)


# The first legal address drawn from a fixed seed whose bits 3:0 are the given value.
def address_with_low_bits(low_bits):
    generator = np.random.default_rng(low_bits)
    while True:
        address = (int(generator.integers(0, 1 << 28)) << 4) | low_bits
        if legal_coded_address(address):
            return address


# One packet on one stream, with every random choice drawn from the packet's seed. The stream is
# drawn from the LE-only tags (802.15.4 tags 40 to 47 for 802.15.4 packets), or from the
# dual-format tags where the row says so.
def decode_one(job):
    seed, kind, offset, amplitude, snr_db, rate_ppm, address, streams, hypotheses = job
    generator = np.random.default_rng(seed)
    payload = bytes(generator.integers(0, 256, int(generator.integers(1, 17))).tolist())
    if kind == "zigbee":
        tag = int(generator.choice(DUAL_TAGS if streams == "dual" else ZIGBEE_TAGS))
        packet = transmitter.zigbee_packet(payload)
    else:
        tag = int(generator.choice(DUAL_TAGS if streams == "dual" else LE_TAGS))
        packet = transmitter.le_coded_packet(payload, tag, 2 if kind == "le_s2" else 8,
                                             access_address=address)
    start = 200 + int(generator.integers(0, 64))
    if offset == SPREAD:
        offset = float(generator.uniform(0, 20e3))
    sign = 1.0 if generator.random() < 0.5 else -1.0
    impairments = Impairments(amplitude, sign * offset, float(generator.uniform(0, 2 * np.pi)),
                              float(generator.random()), float(generator.uniform(-rate_ppm, rate_ppm)))

    signal = transmitter.StreamSignal(start + packet.duration + 800)
    signal.add(packet, start, impairments)
    registers = None if address == ADVERTISING_ADDRESS else {ACCESS_ADDRESS_REGISTER: address}
    receiver = Receiver(registers, hypotheses)
    for sample_i, sample_q in signal.samples(noise_for(amplitude, snr_db), seed=seed + 1):
        receiver.process(tag, sample_i, sample_q)
    return [(frame["bytes"], frame["status"]) for frame in receiver.frames] == [(packet.frame_bytes, 0)]


# Rows are (format, offset, amplitude, SNR in dB or None for noise-free, rate error in ppm,
# access address, streams).
def conditions(hypotheses, grid):
    default = ADVERTISING_ADDRESS
    if grid == "addresses":
        # a legal address for each value of bits 3:0: noise-free S=2 at fixed offsets, S=8 at
        # 9 dB, both at 9 dB at the range limit, then the spread rows
        rows = []
        for low_bits in range(16):
            address = address_with_low_bits(low_bits)
            rows += [("le_s2", offset, 900.0, None, 0, address, "le") for offset in (0, 1e3, 2e3, 2.5e3, 13e3, 20e3, 25e3)]
            rows += [("le_s8", offset, AMPLITUDE, 9, 20, address, "le") for offset in (1.5e3, 13e3)]
            rows += [(kind, 25e3, AMPLITUDE, 9, 20, address, "le") for kind in ("le_s2", "le_s8")]
        for low_bits in range(16):
            address = address_with_low_bits(low_bits)
            rows += [("le_s2", SPREAD, 900.0, None, 0, address, "le"), ("le_s8", SPREAD, AMPLITUDE, 9, 20, address, "le")]
        return rows

    if grid == "dual":
        # LE packets on the dual-format tags, then 802.15.4 packets on the same tags and on
        # tags 40 to 47
        rows = []
        for offset in (0, 2.5e3, 13e3, 15e3, 20e3, 25e3):
            rows += [(kind, offset, AMPLITUDE, 9, 20, default, "dual") for kind in ("le_s2", "le_s8")]
            rows += [("le_s2", offset, 1200.0, None, 0, default, "dual"), ("le_s8", offset, 1800.0, None, 0, default, "dual")]
        for streams in ("dual", "le"):
            rows += [("zigbee", offset, AMPLITUDE, 9, 20, default, streams) for offset in (0, 40e3, 50e3, 55e3, 60e3)]
            rows += [("zigbee", offset, AMPLITUDE, None, 0, default, streams) for offset in (50e3, 55e3, 60e3)]
        return rows

    le_offsets = [0, 0.5e3, 1e3, 1.5e3, 2e3, 2.5e3, 3e3, 5e3, 10e3, 13e3, 15e3, 20e3, 25e3, 27.5e3, 30e3]
    zigbee_offsets = [0, 20e3, 40e3, 50e3, 55e3, 60e3, 65e3, 70e3]
    clean_offsets = (0, 0.5e3, 1e3, 1.5e3, 2e3, 2.5e3, 3e3, 10e3, 13e3, 15e3, 20e3, 25e3)
    if hypotheses == 8:
        le_offsets = [0, 1e3, 40e3, 80e3, 87e3, 93e3, 94e3, 95e3, 96e3, 97e3, 100e3, 110e3, 120e3, 125e3]
        zigbee_offsets = []

    # specified conditions, then low SNR, then clean signals of several strengths
    rows = []
    for kind in ("le_s2", "le_s8"):
        rows += [(kind, offset, AMPLITUDE, 9, 20, default, "le") for offset in le_offsets]
    rows += [("zigbee", offset, AMPLITUDE, 9, 20, default, "le") for offset in zigbee_offsets]
    for kind in ("le_s2", "le_s8"):
        rows += [(kind, offset, AMPLITUDE, 3, 20, default, "le") for offset in (0, 13e3, 25e3)]
        rows += [(kind, offset, amplitude, None, 0, default, "le")
                 for amplitude in (600.0, 1200.0, 1800.0) for offset in clean_offsets]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Decode rates of single packets against carrier offset")
    parser.add_argument("--packets", type=int, default=200)
    parser.add_argument("--hypotheses", type=int, default=FREQ_HYPOTHESES)
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--grid", choices=("offsets", "addresses", "dual"), default="offsets")
    options = parser.parse_args()

    rows = conditions(options.hypotheses, options.grid)
    jobs = [(1_000_003 * index + packet, *row, options.hypotheses)
            for index, row in enumerate(rows) for packet in range(options.packets)]
    with ProcessPoolExecutor(options.workers) as pool:
        results = list(pool.map(decode_one, jobs, chunksize=8))

    print("H = %d, %d packets a row, payloads of 1 to 16 bytes, offsets of either sign" %
          (options.hypotheses, options.packets))
    print("%-7s %9s %9s %8s %8s %10s %7s %9s" % ("format", "offset", "amplitude", "SNR dB", "rate ppm",
                                                   "address", "streams", "decoded"))
    for index, (kind, offset, amplitude, snr_db, rate_ppm, address, streams) in enumerate(rows):
        decoded = results[index * options.packets:(index + 1) * options.packets]
        where = "0 to 20 k" if offset == SPREAD else "%7.1f k" % (offset / 1e3)
        print("%-7s %9s %9.0f %8s %8d   %08X %7s %8.1f%%" % (kind, where, amplitude,
              "clean" if snr_db is None else snr_db, rate_ppm, address, streams,
              100.0 * sum(decoded) / len(decoded)), flush=True)


if __name__ == "__main__":
    main()
