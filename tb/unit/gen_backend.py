#!/usr/bin/env python3
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
OUT = os.path.join(ROOT, "build", "unit_backend")
sys.path.insert(0, os.path.join(ROOT, "model"))

import demod_model  # noqa: E402
import phy  # noqa: E402

ACCESS_ADDRESS = 0x8E89BED6
CRC_INIT = 0x555555
ROUND_CYCLES = 768
BLOCK2_ROUND = 34

EVENT_ACQUIRE = 0
EVENT_HEADER = 1
EVENT_SYMBOL = 2
EVENT_LOST = 3

# what the output FIFO may do with a frame
OUTCOME_COMPLETE = 0
OUTCOME_LENIENT = 1
OUTCOME_REFUSED = 2


def fail(message):
    print("gen_backend: " + message)
    sys.exit(1)


# SPEC REFERENCE

def modulo_positive(value):
    return 0 < (value & 1023) < 512


def spec_acs(metrics, lambda0, lambda1):
    lambda0 = max(-31, min(31, lambda0))
    lambda1 = max(-31, min(31, lambda1))

    def cost(code, value):
        return 32 - value if code else 32 + value

    new_metrics = []
    survivors = 0
    for next_state in range(8):
        bit = next_state >> 2
        candidates = []
        for x in range(2):
            previous = ((next_state & 3) << 1) | x
            c0 = bit ^ (previous >> 2) ^ ((previous >> 1) & 1) ^ (previous & 1)
            c1 = bit ^ ((previous >> 1) & 1) ^ (previous & 1)
            branch = (cost(c0, lambda0) + cost(c1, lambda1)) >> 1
            candidates.append((metrics[previous] + branch) & 1023)
        x = 1 if modulo_positive(candidates[0] - candidates[1]) else 0
        survivors |= x << next_state
        new_metrics.append(candidates[x])
    best = 0
    for state in range(1, 8):
        if modulo_positive(new_metrics[best] - new_metrics[state]):
            best = state
    return new_metrics, survivors, best


def spec_traceback(survivors, last_step, state, first_step):
    bits = {}
    for step in range(last_step, first_step - 1, -1):
        bits[step] = state >> 2
        state = ((state & 3) << 1) | ((survivors[step % 40] >> state) & 1)
    return bits


def consistent(metrics):
    for a in metrics:
        for b in metrics:
            if (a - b) & 1023 == 512:
                return False
    low = min((m - metrics[0]) & 1023 for m in metrics)
    spread = [((m - metrics[0] - low) & 1023) for m in metrics]
    return max(spread) < 512


# MODEL WRAPPERS

receiver = demod_model.Receiver({0x018: ACCESS_ADDRESS, 0x01C: CRC_INIT})


def model_acs(stream, lambda0, lambda1):
    receiver.viterbi_step(stream, lambda0, lambda1)
    return list(stream.path_metrics), stream.survivors[stream.step % 40], stream.best_state


def expected_code(best, survivors):
    previous = ((best & 3) << 1) | ((survivors >> best) & 1)
    c0, c1, _ = phy.encoder_branch(previous, best >> 2)
    return c0, c1


def pack_metrics(metrics):
    return sum(m << (10 * n) for n, m in enumerate(metrics))


# ACS VECTORS

def acs_vectors(rng):
    lines = []
    for index in range(3000):
        if index % 5 == 4:
            metrics = [rng.randrange(1024) for _ in range(8)]
        else:
            base = rng.randrange(1024)
            metrics = [(base + rng.randrange(200)) & 1023 for _ in range(8)]
        lambda0 = rng.randrange(-32, 32)
        lambda1 = rng.randrange(-32, 32)
        stream = demod_model.Stream(0)
        stream.path_metrics = list(metrics)
        metrics_model, survivors, best = model_acs(stream, lambda0, lambda1)
        metrics_spec, survivors_spec, best_spec = spec_acs(metrics, lambda0, lambda1)
        if (metrics_model, survivors) != (metrics_spec, survivors_spec):
            fail("model and specification disagree on the add-compare-select")
        check_best = consistent(metrics_model)
        if check_best and best != best_spec:
            fail("model and specification disagree on the best state")
        c0, c1 = expected_code(best, survivors)
        lines.append("%020X %d %d %020X %02X %d %d %d %d" % (
            pack_metrics(metrics), lambda0 & 63, lambda1 & 63, pack_metrics(metrics_model),
            survivors, best, c0, c1, int(check_best)))
    return lines


# FRAME EXPECTATIONS

class Frames:
    def __init__(self):
        self.receiver = demod_model.Receiver({0x018: ACCESS_ADDRESS, 0x01C: CRC_INIT})
        self.records = []

    def take(self, phase, tag, outcome=OUTCOME_COMPLETE):
        beats = [b for b in self.receiver.beats if b[1] == tag]
        self.receiver.beats = [b for b in self.receiver.beats if b[1] != tag]
        self.records.append((phase, tag, beats, outcome))

    def zigbee(self, phase, tag, rssi, timestamp, channel, data, status=None, lost_after=None,
               outcome=OUTCOME_COMPLETE):
        stream = self.receiver.streams[tag]
        stream.rssi = rssi
        self.receiver.frame_open(stream, timestamp, 1, 0, channel)
        stream.frame_crc = 0
        for position, byte in enumerate(data):
            if lost_after is not None and position >= lost_after:
                break
            self.receiver.frame_zigbee_byte(stream, byte, psdu=position > 0)
        if status is None:
            length = data[0] & 0x7F
            status = 0 if stream.frame_crc == 0 and length >= 2 else 1
        self.receiver.frame_close(stream, status)
        self.take(phase, tag, outcome)
        return status

    def le(self, phase, tag, rssi, timestamp, s2, length, bits):
        stream = self.receiver.streams[tag]
        stream.rssi = rssi
        stream.spreading = 2 if s2 else 8
        self.receiver.frame_open_le(stream, timestamp)
        self.receiver.frame_set_length(stream, length)
        for bit in bits:
            self.receiver.frame_le_bit(stream, bit)
        self.receiver.frame_close_le(stream)
        self.take(phase, tag)


def zigbee_psdu(rng, length, good=True):
    if length < 2:
        return [length] + [rng.randrange(256) for _ in range(length)]
    body = [rng.randrange(256) for _ in range(length - 2)]
    fcs = phy.crc16(body)
    if not good:
        fcs ^= 0x0100
    data = [length] + body + [fcs & 0xFF, fcs >> 8]
    if good and phy.crc16(data[1:]) != 0:
        fail("FCS does not leave a zero remainder")
    return data


class Events:
    def __init__(self):
        self.items = []
        self.used = set()

    def add(self, phase, cycle, kind, tag, rssi=0, timestamp=0, zigbee=0, s2=0, channel=0,
            symbol=0, last=0):
        while (phase, cycle) in self.used:
            cycle += 1
        self.used.add((phase, cycle))
        self.items.append((phase, cycle, kind, tag, rssi, timestamp, zigbee, s2, channel, symbol, last))
        return cycle

    def zigbee_frame(self, phase, start, spacing, tag, rssi, timestamp, channel, data, lost_after=None,
                     acquire=True):
        if acquire:
            self.add(phase, start, EVENT_ACQUIRE, tag, rssi=rssi)
        self.add(phase, start + 20, EVENT_HEADER, tag, timestamp=timestamp, zigbee=1, channel=channel)
        cycle = start + 40
        nibbles = []
        for byte in data:
            nibbles += [byte & 15, byte >> 4]
        if lost_after is not None:
            nibbles = nibbles[:2 * lost_after + 1]
        for index, nibble in enumerate(nibbles):
            last = int(lost_after is None and index == len(nibbles) - 1)
            self.add(phase, cycle, EVENT_SYMBOL, tag, symbol=nibble, last=last)
            cycle += spacing
        if lost_after is not None:
            self.add(phase, cycle, EVENT_LOST, tag)
        return cycle

    def lines(self):
        return ["%d %d %d %d %d %d %d %d %d %d %d" % item for item in sorted(self.items)]


# LE BLOCKS ON 40 STREAMS

def le_scenario(rng, events, frames):
    steps = []
    results = []
    lengths = [0, 3, 11, 1, 2, 4, 5, 6] * 5
    rng.shuffle(lengths)
    end_rounds = []
    for tag in range(40):
        access = ACCESS_ADDRESS ^ (1 << 10) if tag == 7 else ACCESS_ADDRESS
        coding = 2 if tag == 13 else rng.randrange(2)
        length = lengths[tag]
        crc_bad = tag in (5, 22)
        rssi = rng.randrange(256)
        timestamp = rng.randrange(1 << 32)
        events.add(2, 200 + 3 * tag, EVENT_ACQUIRE, tag, rssi=rssi)

        block1 = [(access >> k) & 1 for k in range(32)] + [coding & 1, coding >> 1, 0, 0, 0]
        payload = [rng.randrange(256)] + [length] + [rng.randrange(256) for _ in range(length)]
        plain = phy.bytes_to_bits(payload)
        crc_bits = phy.crc24_bits(phy.crc24(plain, CRC_INIT))
        if crc_bad:
            crc_bits[5] ^= 1
        whitening = phy.whitening_sequence(phy.le_channel_index(tag), len(plain) + 24)
        block2 = [b ^ w for b, w in zip(plain + crc_bits, whitening)] + [0, 0, 0]

        for attempt in range(20):
            noise = random.Random(rng.randrange(1 << 30))
            record = le_stream(tag, block1, block2, noise)
            if record is not None:
                break
        else:
            fail("no noise draw decodes stream %d consistently" % tag)
        stream_steps, stream_results, accepted, s2, bits = record
        steps += stream_steps
        results += stream_results
        if accepted:
            events.add(2, (BLOCK2_ROUND - 1) * ROUND_CYCLES + 400 + 3 * tag, EVENT_HEADER, tag,
                       timestamp=timestamp, zigbee=0, s2=s2, channel=tag)
            frames.le(2, tag, rssi, timestamp, s2, length, bits)
            end_rounds.append(BLOCK2_ROUND + 42 + 8 * length)
    return steps, results, max(end_rounds) + 2


def lambdas(rng, coded):
    values = []
    for code in coded:
        value = (12 if code else -12) + int(round(rng.gauss(0, 9)))
        values.append(max(-32, min(31, value)))
    return values


def le_stream(tag, block1, block2, rng):
    steps = []
    results = []
    stream = demod_model.Stream(tag)
    coded1, _ = phy.convolutional_encode(block1)
    coded2, _ = phy.convolutional_encode(block2)
    soft1 = lambdas(rng, coded1)
    soft2 = lambdas(rng, coded2)

    def step(round_index, k, soft, init, init_state, request=-1, first=0):
        stream.step = k
        before = list(stream.path_metrics)
        metrics, survivors, best = model_acs(stream, soft[2 * k], soft[2 * k + 1])
        spec_metrics, spec_survivors, spec_best = spec_acs(before, soft[2 * k], soft[2 * k + 1])
        if (metrics, survivors, best) != (spec_metrics, spec_survivors, spec_best):
            fail("model and specification disagree on a trellis step")
        steps.append("%d %d 1 %d %d %d %d %d %d %d %d %020X %02X %d" % (
            round_index, tag, k, init, init_state, soft[2 * k] & 63, soft[2 * k + 1] & 63,
            request, k, first, pack_metrics(metrics), survivors, best))
        return best

    def traceback(last, state, first):
        bits = receiver.traceback(stream, last, state, first)
        if bits != spec_traceback(stream.survivors, last, state, first):
            fail("model and specification disagree on a traceback")
        return bits

    # block 1, steps 4 to 36
    start_state = (block1[3] << 2) | (block1[2] << 1) | block1[1]
    stream.path_metrics = [0 if s == start_state else 64 for s in range(8)]
    for k in range(4, 37):
        step(k - 4, k, soft1, 1 if k == 4 else 0, start_state, 2 if k == 36 else -1, 4)
    bits = traceback(36, 0, 4)
    match = all(bits[k] == (ACCESS_ADDRESS >> k) & 1 for k in range(4, 32))
    coding = bits[32] + 2 * bits[33]
    results.append("%d %d 2 %d %d 0" % (BLOCK2_ROUND - 1, tag, int(match), coding))
    accepted = match and coding <= 1

    # Block 2 runs on every stream, so that all 40 step in the same rounds. A rejected
    # stream opens no frame, and the FIFO drops whatever the frame assembler makes of it.
    stream.path_metrics = [0] + [64] * 7
    released = []
    length = None
    k = 0
    while True:
        round_index = BLOCK2_ROUND + k
        request = -1
        if k >= 39 and k % 8 == 7:
            request = 0
        if k == 42:
            request = 1
        last_step = length is not None and k == 42 + 8 * length and length > 0
        if last_step:
            request = 3
        best = step(round_index, k, soft2, 2 if k == 0 else 0, 0, request, len(released))
        if request == 0:
            bits = traceback(k, best, k - 39)
            released += [bits[j] for j in range(k - 39, k - 31)]
        if request == 1:
            bits = traceback(k, best, 8)
            white = phy.whitening_sequence(phy.le_channel_index(tag), 16)[8:16]
            length = sum((bits[8 + j] ^ white[j]) << j for j in range(8))
            if length != len(block2) // 8 - 5:
                return None
            results.append("%d %d 1 0 0 %d" % (round_index + 1, tag, length))
            if length == 0:
                steps.append("%d %d 0 0 0 0 0 0 3 42 %d 0 0 0" % (round_index + 1, tag, len(released)))
                bits = traceback(42, 0, len(released))
                released += [bits[j] for j in range(len(released), 43)]
                break
        if last_step:
            bits = traceback(k, 0, len(released))
            released += [bits[j] for j in range(len(released), k + 1)]
            break
        k += 1
    return steps, results, accepted, coding, released


# 802.15.4 FRAMES NEXT TO THE LE BLOCKS

def zigbee_scenario(rng, events, frames):
    plan = {
        40: [(7, True, None), (2, True, None)],
        41: [(8, True, None), (0, True, None)],
        42: [(15, True, None)],
        43: [(20, False, None)],
        44: [(1, True, None)],
        45: [(9, True, 6)],
        46: [(10, True, None)],
        47: [(4, True, 0)],
    }
    for tag, frame_list in plan.items():
        cycle = 1000 + 7 * (tag - 40)
        for length, good, lost_after in frame_list:
            data = zigbee_psdu(rng, length, good)
            rssi = rng.randrange(256)
            timestamp = rng.randrange(1 << 32)
            channel = 11 + 2 * (tag - 40)
            end = events.zigbee_frame(2, cycle, 400, tag, rssi, timestamp, channel, data, lost_after)
            status = 3 if lost_after is not None else None
            frames.zigbee(2, tag, rssi, timestamp, channel, data, status, lost_after)
            cycle = end + 2000


# OUTPUT FIFO RESERVE

def reserve_scenario(rng, events, frames):
    spacing = 260
    start = 2000
    last = 0
    for tag in range(48):
        length = 2 if tag < 4 else 14 + rng.randrange(12)
        data = zigbee_psdu(rng, length)
        rssi = rng.randrange(256)
        timestamp = rng.randrange(1 << 32)
        channel = 11 + tag % 16
        events.add(3, 10 + 2 * tag, EVENT_ACQUIRE, tag, rssi=rssi)
        events.add(3, 200 + 2 * tag, EVENT_HEADER, tag, timestamp=timestamp, zigbee=1, channel=channel)
        nibbles = []
        for byte in data:
            nibbles += [byte & 15, byte >> 4]
        for index, nibble in enumerate(nibbles):
            cycle = events.add(3, start + index * spacing + 5 * tag, EVENT_SYMBOL, tag, symbol=nibble,
                               last=int(index == len(nibbles) - 1))
            last = max(last, cycle)
        frames.zigbee(3, tag, rssi, timestamp, channel, data, outcome=OUTCOME_LENIENT)

    # headers that find the FIFO full and their own closing beat still waiting
    for tag in range(4):
        data = zigbee_psdu(rng, 2)
        timestamp = rng.randrange(1 << 32)
        end = events.zigbee_frame(3, 7000 + 3 * tag, 300, tag, 0x55, timestamp, 11, data)
        frames.zigbee(3, tag, 0x55, timestamp, 11, data, outcome=OUTCOME_REFUSED)
        last = max(last, end)
    low_end = last + 2000

    # While the second payload beats arrive, frame_tready rises for single cycles, so a few
    # entries free up. Beats of aborted frames must not use them.
    trickle = (start + 29 * spacing, start + 42 * spacing)

    # A second header on tag 20 while its first frame's closing beat still waits. The FIFO has
    # room, so only the closing slot refuses it, and tag 21 opens a frame next to it.
    wait_start = low_end + 3000
    plan = [(20, 0, OUTCOME_COMPLETE), (20, 2100, OUTCOME_REFUSED), (21, 2130, OUTCOME_COMPLETE)]
    for tag, offset, outcome in plan:
        data = zigbee_psdu(rng, 2)
        rssi = rng.randrange(256)
        timestamp = rng.randrange(1 << 32)
        end = events.zigbee_frame(3, wait_start + 100 + offset, 300, tag, rssi, timestamp, 11 + tag % 16, data)
        frames.zigbee(3, tag, rssi, timestamp, 11 + tag % 16, data, outcome=outcome)
        last = max(last, end)
    return (start - 500, low_end) + trickle + (wait_start, last + 1000)


# CORE RESET

def reset_scenario(rng, events, frames):
    for tag in range(3):
        events.add(4, 10 + 2 * tag, EVENT_HEADER, tag, timestamp=rng.randrange(1 << 32), zigbee=1, channel=11)
    # the RSSI is captured in the first cycle after the registered reset ends
    data = zigbee_psdu(rng, 3)
    timestamp = rng.randrange(1 << 32)
    events.add(4, 105, EVENT_ACQUIRE, 0, rssi=0x21)
    events.zigbee_frame(4, 400, 300, 0, 0x21, timestamp, 13, data, acquire=False)
    frames.zigbee(4, 0, 0x21, timestamp, 13, data)


def main():
    os.makedirs(OUT, exist_ok=True)
    rng = random.Random(0x5EED0DE)
    events = Events()
    frames = Frames()

    with open(os.path.join(OUT, "acs_vectors.txt"), "w") as handle:
        handle.write("\n".join(acs_vectors(rng)) + "\n")

    steps, results, rounds = le_scenario(rng, events, frames)
    zigbee_scenario(rng, events, frames)
    windows = reserve_scenario(rng, events, frames)
    reset_scenario(rng, events, frames)

    with open(os.path.join(OUT, "le_steps.txt"), "w") as handle:
        handle.write("\n".join(sorted(steps, key=lambda line: tuple(int(x) for x in line.split()[:2]))) + "\n")
    with open(os.path.join(OUT, "le_results.txt"), "w") as handle:
        handle.write("\n".join(results) + "\n")
    with open(os.path.join(OUT, "events.txt"), "w") as handle:
        handle.write("\n".join(events.lines()) + "\n")
    phase2_length = max(rounds * ROUND_CYCLES, max(c for p, c, *_ in events.items if p == 2) + 20000)
    with open(os.path.join(OUT, "control.txt"), "w") as handle:
        handle.write("%d %d %d %d\n" % (ACCESS_ADDRESS, CRC_INIT, phase2_length, rounds))
        handle.write("%d %d %d %d %d %d\n" % windows)
    with open(os.path.join(OUT, "frames.txt"), "w") as handle:
        for phase, tag, beats, outcome in frames.records:
            handle.write("FRAME %d %d %d %d\n" % (phase, tag, len(beats), outcome))
            for _, _, kind, _, keep, data in beats:
                handle.write("%d %02X %016X\n" % (kind, keep, data))
    print("gen_backend: %d ACS vectors, %d trellis steps, %d frames, %d events" % (
        3000, len(steps), len(frames.records), len(events.items)))


if __name__ == "__main__":
    main()
