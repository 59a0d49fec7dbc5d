import os
from dataclasses import dataclass, field

from correlator import FREQ_HYPOTHESES
from demod_model import Receiver, expect_lines
import phy


@dataclass
class Case:
    registers: dict = field(default_factory=dict)
    transfers: int = 0
    seed: int = 1
    offsets: dict = field(default_factory=dict)
    samples: list = field(default_factory=list)
    events: list = field(default_factory=list)


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def nibble(value):
    return value - 16 if value & 8 else value


def schedule(case):
    per_stream = case.transfers // phy.NUM_STREAMS
    state = case.seed
    events = sorted(case.events)
    event_index = 0
    for transfer in range(case.transfers):
        while event_index < len(events) and events[event_index][0] == transfer:
            yield transfer, "event", events[event_index][1]
            event_index += 1
        state = xorshift(state)
        tag = transfer % phy.NUM_STREAMS
        sample = transfer // phy.NUM_STREAMS
        if tag in case.offsets:
            assert sample < per_stream
            sample_i, sample_q = case.samples[case.offsets[tag] + sample]
        else:
            sample_i, sample_q = nibble(state & 0xF), nibble((state >> 4) & 0xF)
        yield transfer, tag, (sample_i, sample_q)


def run_case(case, hypotheses=FREQ_HYPOTHESES):
    receiver = Receiver(case.registers, hypotheses)
    for _, tag, payload in schedule(case):
        if tag == "event":
            if payload == "core_reset":
                receiver.core_reset()
            elif payload == "fabric_reset":
                receiver.fabric_reset()
            elif payload.startswith("write:"):
                _, address, value = payload.split(":")
                receiver.write_register(int(address, 16), int(value, 16))
            else:
                raise ValueError("unknown event %s" % payload)
            continue
        receiver.transfer(tag, *payload)
    return receiver


def pack_sample(sample_i, sample_q):
    return ((sample_q & 0xFFF) << 12) | (sample_i & 0xFFF)


def unpack_sample(word):
    sample_i = word & 0xFFF
    sample_q = (word >> 12) & 0xFFF
    return (sample_i - 4096 if sample_i & 0x800 else sample_i,
            sample_q - 4096 if sample_q & 0x800 else sample_q)


def write_case(directory, case, receiver):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "config.txt"), "w") as handle:
        for address in sorted(case.registers):
            handle.write("%03X %08X\n" % (address, case.registers[address]))
    with open(os.path.join(directory, "streams.txt"), "w") as handle:
        handle.write("TRANSFERS %d\n" % case.transfers)
        handle.write("SEED %08X\n" % case.seed)
        for tag in sorted(case.offsets):
            handle.write("STREAM %d %d\n" % (tag, case.offsets[tag]))
    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        handle.write("".join("%06X\n" % pack_sample(i, q) for i, q in case.samples))
    with open(os.path.join(directory, "events.txt"), "w") as handle:
        for transfer, event in sorted(case.events):
            handle.write("%d %s\n" % (transfer, event))
    with open(os.path.join(directory, "expect.txt"), "w") as handle:
        handle.write("\n".join(expect_lines(receiver)) + "\n")


def read_case(directory):
    case = Case()
    with open(os.path.join(directory, "config.txt")) as handle:
        for line in handle:
            if line.strip():
                address, data = line.split()
                case.registers[int(address, 16)] = int(data, 16)
    with open(os.path.join(directory, "streams.txt")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "TRANSFERS":
                case.transfers = int(words[1])
            elif words[0] == "SEED":
                case.seed = int(words[1], 16)
            elif words[0] == "STREAM":
                case.offsets[int(words[1])] = int(words[2])
    with open(os.path.join(directory, "samples.hex")) as handle:
        case.samples = [unpack_sample(int(line, 16)) for line in handle if line.strip()]
    events_path = os.path.join(directory, "events.txt")
    if os.path.exists(events_path):
        with open(events_path) as handle:
            for line in handle:
                if line.strip():
                    transfer, event = line.split(None, 1)
                    case.events.append((int(transfer), event.strip()))
    return case
