import argparse
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import phy
import transmitter
from correlator import FREQ_HYPOTHESES
from demod_model import Receiver
from transmitter import Impairments

LE_TAGS = [tag for tag in range(phy.NUM_LE_STREAMS) if not phy.is_zigbee_stream(tag)]
ZIGBEE_TAGS = list(range(phy.NUM_LE_STREAMS, phy.NUM_STREAMS))
AMPLITUDE = 600.0


def noise_for(amplitude, snr_db):
    if snr_db is None:
        return 0.0
    return amplitude / np.sqrt(2.0 * 10.0 ** (snr_db / 10.0))


# One packet on one stream, with every random choice drawn from the packet's seed.
def decode_one(job):
    seed, kind, offset, amplitude, snr_db, rate_ppm, hypotheses = job
    generator = np.random.default_rng(seed)
    payload = bytes(generator.integers(0, 256, int(generator.integers(1, 17))).tolist())
    if kind == "zigbee":
        tag = int(generator.choice(ZIGBEE_TAGS))
        packet = transmitter.zigbee_packet(payload)
    else:
        tag = int(generator.choice(LE_TAGS))
        packet = transmitter.le_coded_packet(payload, tag, 2 if kind == "le_s2" else 8)
    start = 200 + int(generator.integers(0, 64))
    sign = 1.0 if generator.random() < 0.5 else -1.0
    impairments = Impairments(amplitude, sign * offset, float(generator.uniform(0, 2 * np.pi)),
                              float(generator.random()), float(generator.uniform(-rate_ppm, rate_ppm)))

    signal = transmitter.StreamSignal(start + packet.duration + 800)
    signal.add(packet, start, impairments)
    receiver = Receiver(None, hypotheses)
    for sample_i, sample_q in signal.samples(noise_for(amplitude, snr_db), seed=seed + 1):
        receiver.process(tag, sample_i, sample_q)
    return [(frame["bytes"], frame["status"]) for frame in receiver.frames] == [(packet.frame_bytes, 0)]


def conditions(hypotheses):
    le_offsets = [0, 5e3, 10e3, 13e3, 15e3, 20e3, 25e3, 27.5e3, 30e3]
    zigbee_offsets = [0, 20e3, 40e3, 50e3, 55e3, 60e3, 65e3, 70e3]
    if hypotheses == 8:
        le_offsets = [0, 40e3, 80e3, 87e3, 93e3, 100e3, 110e3, 120e3, 125e3]
        zigbee_offsets = []

    # specified conditions, then low SNR, then clean signals of several strengths
    rows = []
    for kind in ("le_s2", "le_s8"):
        rows += [(kind, offset, AMPLITUDE, 9, 20) for offset in le_offsets]
    rows += [("zigbee", offset, AMPLITUDE, 9, 20) for offset in zigbee_offsets]
    for kind in ("le_s2", "le_s8"):
        rows += [(kind, offset, AMPLITUDE, 3, 20) for offset in (0, 13e3, 25e3)]
        rows += [(kind, offset, amplitude, None, 0)
                 for amplitude in (600.0, 1200.0, 1800.0) for offset in (0, 13e3, 25e3)]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Decode rates of single packets against carrier offset")
    parser.add_argument("--packets", type=int, default=200)
    parser.add_argument("--hypotheses", type=int, default=FREQ_HYPOTHESES)
    parser.add_argument("--workers", type=int, default=8)
    options = parser.parse_args()

    rows = conditions(options.hypotheses)
    jobs = [(1_000_003 * index + packet, *row, options.hypotheses)
            for index, row in enumerate(rows) for packet in range(options.packets)]
    with ProcessPoolExecutor(options.workers) as pool:
        results = list(pool.map(decode_one, jobs, chunksize=8))

    print("H = %d, %d packets a row, payloads of 1 to 16 bytes, offsets of either sign" %
          (options.hypotheses, options.packets))
    print("%-7s %9s %9s %8s %8s %9s" % ("format", "offset", "amplitude", "SNR dB", "rate ppm", "decoded"))
    for index, (kind, offset, amplitude, snr_db, rate_ppm) in enumerate(rows):
        decoded = results[index * options.packets:(index + 1) * options.packets]
        print("%-7s %7.1f k %9.0f %8s %8d %8.1f%%" % (kind, offset / 1e3, amplitude,
              "clean" if snr_db is None else snr_db, rate_ppm, 100.0 * sum(decoded) / len(decoded)))


if __name__ == "__main__":
    main()
