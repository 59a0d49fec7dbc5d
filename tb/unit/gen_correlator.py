#!/usr/bin/env python3
import math
import os
import random
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import correlator as model_correlator  # noqa: E402

OUTPUT = os.path.join(REPOSITORY, "build", "unit_correlator")
WINDOW_CHIPS = 32
ZIGBEE_SYMBOL0 = "11011001110000110101001000101110"
LE_PREAMBLE = [0, 0, 1, 1, 1, 1, 0, 0] * 4
PATTERN_SETS = {0: list(range(16)), 1: [16], 2: [16, 17]}
ACCESS_HEAD = 17


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((abs(value) + half) >> shift)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# REFERENCE PHASORS

def zigbee_chips(symbol):
    base = [int(ch) for ch in ZIGBEE_SYMBOL0]
    shift = 4 * (symbol % 8)
    chips = [base[(k - shift) % 32] for k in range(32)]
    if symbol >= 8:
        chips = [chip ^ (k % 2) for k, chip in enumerate(chips)]
    return chips


def zigbee_reference(symbol):
    signs = [2 * chip - 1 for chip in zigbee_chips(symbol)]
    signs.append(signs[0])
    reference = []
    for k in range(WINDOW_CHIPS):
        even, odd = (k, k + 1) if k % 2 == 0 else (k + 1, k)
        reference.append((signs[even], signs[odd]))
    return reference


def symbol_reference(bits):
    phase = 0
    reference = []
    for bit in bits:
        direction = 2 * bit - 1
        angle = math.radians(phase + 45 * direction)
        reference.append((1 if math.cos(angle) > 0 else -1, 1 if math.sin(angle) > 0 else -1))
        phase += 90 * direction
    return reference, (phase // 90) % 4


def access_head_symbols(access_address):
    state = 0
    coded = []
    for n in range(4):
        bit = (access_address >> n) & 1
        c0 = bit ^ ((state >> 2) & 1) ^ ((state >> 1) & 1) ^ (state & 1)
        c1 = bit ^ ((state >> 1) & 1) ^ (state & 1)
        coded += [c0, c1]
        state = (bit << 2) | (state >> 1)
    symbols = []
    for bit in coded:
        symbols += [1, 1, 0, 0] if bit else [0, 0, 1, 1]
    return symbols


def references(access_address):
    table = [zigbee_reference(symbol) for symbol in range(16)]
    table.append(symbol_reference(LE_PREAMBLE)[0])
    head, head_end = symbol_reference(access_head_symbols(access_address))
    table.append(head)
    return table, head_end


# CORRELATION

def rotate(value, turns, hypotheses):
    x, y = value
    if hypotheses == 8:
        quarters, eighth = divmod(turns, 2)
        if eighth:
            x, y = rnd(181 * (x + y), 8), rnd(181 * (y - x), 8)
    else:
        quarters = turns * 4 // hypotheses
    for _ in range(quarters % 4):
        x, y = y, -x
    return x, y


def block_sums(chips, reference, hypotheses):
    length = WINDOW_CHIPS // hypotheses
    blocks = []
    for block in range(hypotheses):
        x = y = 0
        for k in range(block * length, (block + 1) * length):
            chip_i, chip_q = chips[k]
            ref_i, ref_q = reference[k]
            x += chip_i * ref_i + chip_q * ref_q
            y += chip_q * ref_i - chip_i * ref_q
        blocks.append((x, y))
    return blocks


def correlate(chips, reference, hypotheses):
    twiddled = []
    for block, (x, y) in enumerate(block_sums(chips, reference, hypotheses)):
        cosine = round_half_away(256 * math.cos(math.pi * block / hypotheses))
        sine = round_half_away(256 * math.sin(math.pi * block / hypotheses))
        twiddled.append((rnd(x * cosine + y * sine, 8), rnd(y * cosine - x * sine, 8)))
    hypothesis_values = []
    for m in range(hypotheses):
        real = imag = 0
        for block in range(hypotheses):
            x, y = rotate(twiddled[block], (block * (m - hypotheses // 2)) % hypotheses, hypotheses)
            real += x
            imag += y
        hypothesis_values.append((real, imag))
    return hypothesis_values


def magnitude_of(real, imag):
    larger = max(abs(real), abs(imag))
    smaller = min(abs(real), abs(imag))
    return larger + smaller // 2


def magnitudes(chips, pattern_set, access_address, hypotheses):
    table, _ = references(access_address)
    values = []
    for pattern in PATTERN_SETS[pattern_set]:
        for m, (real, imag) in enumerate(correlate(chips, table[pattern], hypotheses)):
            values.append((magnitude_of(real, imag), pattern, m, real, imag))
    return values


def winner(chips, pattern_set, access_address, hypotheses):
    table, head_end = references(access_address)
    best = None
    for magnitude, pattern, m, real, imag in magnitudes(chips, pattern_set, access_address, hypotheses):
        if best is None or magnitude > best[2]:
            best = (pattern, m, magnitude, real, imag)
    last_block = block_sums(chips, table[ACCESS_HEAD], hypotheses)[-1]
    return best, last_block, head_end


MODEL_UNITS = {}


def model_winner(chips, pattern_set, access_address, hypotheses):
    key = (hypotheses, access_address)
    if key not in MODEL_UNITS:
        MODEL_UNITS[key] = model_correlator.Correlator(hypotheses, access_address)
    unit = MODEL_UNITS[key]
    chips_i = [chip[0] for chip in chips]
    chips_q = [chip[1] for chip in chips]
    result = tuple(unit.correlate(chips_i, chips_q, PATTERN_SETS[pattern_set]))
    last_block = tuple(unit.last_block_sum(chips_i, chips_q, ACCESS_HEAD))
    return result, last_block, unit.end_quadrant[ACCESS_HEAD]


def model_mismatch(ours, theirs):
    fields = []
    for name, mine, model in zip(("pattern", "hypothesis", "magnitude", "real", "imag"), ours[0], theirs[0]):
        if mine != model:
            fields.append(name)
    if tuple(ours[1]) != tuple(theirs[1]):
        fields.append("last block")
    if ours[2] != theirs[2]:
        fields.append("end quadrant")
    return fields


# WINDOWS

def quantize(value):
    return max(-4, min(3, round_half_away(value)))


def random_window(rng, low=-4, high=3):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(WINDOW_CHIPS)]


def pattern_window(rng, reference, hypotheses, amplitude, noise):
    span = hypotheses / 2
    offset = rng.uniform(-span, span)
    phase = rng.uniform(0, 2 * math.pi)
    window = []
    for k, (ref_i, ref_q) in enumerate(reference):
        angle = phase + 2 * math.pi * offset * k / WINDOW_CHIPS
        rotated_i = ref_i * math.cos(angle) - ref_q * math.sin(angle)
        rotated_q = ref_i * math.sin(angle) + ref_q * math.cos(angle)
        window.append((quantize(amplitude * rotated_i / math.sqrt(2) + rng.gauss(0, noise)),
                       quantize(amplitude * rotated_q / math.sqrt(2) + rng.gauss(0, noise))))
    return window


def sparse_window(rng):
    window = [(0, 0)] * WINDOW_CHIPS
    for _ in range(rng.randint(1, 4)):
        window[rng.randrange(WINDOW_CHIPS)] = (rng.randint(-4, 3), rng.randint(-4, 3))
    return window


def tie_count(chips, pattern_set, access_address, hypotheses):
    values = [value[0] for value in magnitudes(chips, pattern_set, access_address, hypotheses)]
    top = max(values)
    return values.count(top), values.index(top)


def vectors(hypotheses, rng):
    cases = []
    for pattern_set in (0, 1, 2):
        cases.append(([(0, 0)] * WINDOW_CHIPS, pattern_set, rng.randrange(16)))
        cases.append(([(-4, -4)] * WINDOW_CHIPS, pattern_set, rng.randrange(16)))
        cases.append(([(3, -4)] * WINDOW_CHIPS, pattern_set, rng.randrange(16)))
    for access_address in range(16):
        table, _ = references(access_address)
        for pattern in range(18):
            # Odd addresses take pattern 16 under set 2 and pattern 17 under set 1, where it must lose.
            if pattern < 16:
                pattern_set = 0
            elif pattern == 16:
                pattern_set = 1 + (access_address & 1)
            else:
                pattern_set = 2 - (access_address & 1)
            peak = [(-4 if ref_i < 0 else 3, -4 if ref_q < 0 else 3) for ref_i, ref_q in table[pattern]]
            cases.append((peak, 0 if pattern < 16 else pattern - 15, access_address))
            amplitude = rng.uniform(2.0, 6.0)
            noise = rng.choice((0.0, 0.3, 1.0))
            cases.append((pattern_window(rng, table[pattern], hypotheses, amplitude, noise),
                          pattern_set, access_address))
    for _ in range(200):
        cases.append((random_window(rng), rng.choice((0, 1, 2)), rng.randrange(16)))
    for _ in range(60):
        cases.append((random_window(rng, -1, 1), rng.choice((0, 1, 2)), rng.randrange(16)))
    ties = 0
    while ties < 60:
        window = sparse_window(rng)
        pattern_set = rng.choice((0, 0, 1, 2))
        access_address = rng.randrange(16)
        count, first = tie_count(window, pattern_set, access_address, hypotheses)
        if count > 1 and first > 0:
            cases.append((window, pattern_set, access_address))
            ties += 1
    return cases


def window_hex(chips):
    value = 0
    for k, (chip_i, chip_q) in enumerate(chips):
        value |= ((chip_i & 7) | ((chip_q & 7) << 3)) << (6 * k)
    return f"{value:048x}"


def main():
    rng = random.Random(7321)
    files = {}
    disagreements = 0
    mismatches = {}
    uncovered = 0
    for hypotheses in (2, 4, 8):
        lines = []
        set2_winners = set()
        for chips, pattern_set, access_address in vectors(hypotheses, rng):
            ours = winner(chips, pattern_set, access_address, hypotheses)
            fields = model_mismatch(ours, model_winner(chips, pattern_set, access_address, hypotheses))
            if fields:
                disagreements += 1
                for name in fields:
                    mismatches[name] = mismatches.get(name, 0) + 1
                if disagreements <= 5:
                    print(f"model disagrees at H={hypotheses} on {', '.join(fields)}, window {window_hex(chips)} "
                          f"set {pattern_set} address {access_address}")
            (pattern, m, magnitude, real, imag), (last_real, last_imag), head_end = ours
            if pattern_set == 2:
                set2_winners.add(pattern)
            lines.append(f"{window_hex(chips)} {pattern_set:x} {access_address:x} {pattern:02x} {m:x} "
                         f"{magnitude:03x} {real & 0x7ff:03x} {imag & 0x7ff:03x} {last_real & 0x3ff:03x} "
                         f"{last_imag & 0x3ff:03x} {head_end:x}")
        if set2_winners != {16, 17}:
            print(f"H={hypotheses}: set 2 is won only by pattern {sorted(set2_winners)}")
            uncovered += 1
        files[hypotheses] = lines
    if disagreements:
        summary = ", ".join(f"{name} {count}" for name, count in sorted(mismatches.items()))
        print(f"{disagreements} vectors disagree with the reference model ({summary})")
    if disagreements or uncovered:
        print("no vectors written")
        sys.exit(1)
    os.makedirs(OUTPUT, exist_ok=True)
    for hypotheses, lines in files.items():
        with open(os.path.join(OUTPUT, f"vectors_h{hypotheses}.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"H={hypotheses}: {len(lines)} vectors")


if __name__ == "__main__":
    main()
