import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from demod_model import SINE_TABLE  # noqa: E402
from fixed import rnd, sat  # noqa: E402

MODE_LE_TRACK = 2


def expected(sample_i, sample_q, theta, freq, pending, mode, clear):
    if clear and mode != MODE_LE_TRACK:
        theta = 0
    index = theta >> 6
    sine = SINE_TABLE[index]
    cosine = SINE_TABLE[(index + 256) & 1023]
    y_i = sat(rnd(sample_i * cosine + sample_q * sine, 11), 12)
    y_q = sat(rnd(sample_q * cosine - sample_i * sine, 11), 12)
    p_i = sat(rnd(y_i, 5), 7)
    p_q = sat(rnd(y_q, 5), 7)
    step = pending if mode == MODE_LE_TRACK else 0
    theta_next = (theta + freq + 64 * step) & 0xFFFF
    return p_i, p_q, theta_next


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    generator = random.Random(7)
    lines = []
    extremes = [-2048, -2047, -1, 0, 1, 2047]
    for count in range(4000):
        if count < 1024:
            theta = count << 6 | generator.randrange(64)
            sample_i = generator.choice([2047, -2048, 1500, -1500])
            sample_q = generator.choice([2047, -2048, 700, -700])
        else:
            theta = generator.randrange(1 << 16)
            if generator.random() < 0.3:
                sample_i = generator.choice(extremes)
                sample_q = generator.choice(extremes)
            else:
                sample_i = generator.randrange(-2048, 2048)
                sample_q = generator.randrange(-2048, 2048)
        freq = generator.randrange(-2048, 2048)
        pending = generator.randrange(-128, 128)
        mode = generator.randrange(4)
        clear = 1 if generator.random() < 0.1 else 0
        p_i, p_q, theta_next = expected(sample_i, sample_q, theta, freq, pending, mode, clear)
        fields = [
            (sample_i & 0xFFF, 3), (sample_q & 0xFFF, 3), (theta, 4), (freq & 0xFFF, 3),
            (pending & 0xFF, 2), (mode, 1), (clear, 1), (p_i & 0x7F, 2), (p_q & 0x7F, 2),
            (theta_next, 4),
        ]
        lines.append(" ".join("%0*X" % (width, value) for value, width in fields))
    with open(os.path.join(out_dir, "vectors.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "sine.txt"), "w") as handle:
        handle.write("\n".join("%03X" % (value & 0xFFF) for value in SINE_TABLE) + "\n")


if __name__ == "__main__":
    main()
