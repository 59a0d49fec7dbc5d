from operator import mul

import numpy as np

from fixed import rnd, rnd_half_away
import phy

FREQ_HYPOTHESES = 2
WINDOW_CHIPS = 32
LE_PREAMBLE_PATTERN = 16
ACCESS_HEAD_PATTERN = 17
QUARTER_TURNS = ((1, 0), (0, 1), (-1, 0), (0, -1))
EIGHTH_CONSTANT = 181


def zigbee_reference(symbol):
    chips = phy.ZIGBEE_CHIPS[symbol] + [phy.ZIGBEE_CHIPS[symbol][0]]
    signs = [2 * chip - 1 for chip in chips]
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
        middle = (2 * phase + direction) % 8
        reference.append((1 if middle in (1, 7) else -1, 1 if middle in (1, 3) else -1))
        phase += direction
    return reference, phase % 4


def le_preamble_bits():
    return phy.LE_PREAMBLE_BITS * 4


def access_head_bits(access_address):
    head = [(access_address >> k) & 1 for k in range(4)]
    coded, _ = phy.convolutional_encode(head)
    return phy.pattern_map(coded, 8)


def rnd_array(values, shift):
    # Every intermediate is an integer far below 2^53, so float arrays hold it exactly, and BLAS
    # makes them much faster than integer arrays.
    scale = float(1 << shift)
    return np.sign(values) * np.floor((np.abs(values) + scale / 2) / scale)


class Correlator:
    def __init__(self, hypotheses=FREQ_HYPOTHESES, access_address=0x8E89BED6):
        if hypotheses not in (2, 4, 8):
            raise ValueError("FREQ_HYPOTHESES must be 2, 4 or 8")
        self.hypotheses = hypotheses
        self.block_chips = WINDOW_CHIPS // hypotheses

        references = [zigbee_reference(symbol) for symbol in range(16)]
        preamble, preamble_end = symbol_reference(le_preamble_bits())
        head, head_end = symbol_reference(access_head_bits(access_address))
        references += [preamble, head]
        self.end_quadrant = [0] * 16 + [preamble_end, head_end]
        self.reference_i = [[pair[0] for pair in reference] for reference in references]
        self.reference_q = [[pair[1] for pair in reference] for reference in references]

        # twiddles
        angles = [np.pi * block / hypotheses for block in range(hypotheses)]
        self.cosine = [rnd_half_away(256 * np.cos(angle)) for angle in angles]
        self.sine = [rnd_half_away(256 * np.sin(angle)) for angle in angles]
        # phase that the block centre adds at bin m, in steps of 11.25 degrees
        self.kappa = [8 * (2 * m - hypotheses + 1) // hypotheses for m in range(hypotheses)]

        # DFT terms: for each bin, (block, quarter turns, odd eighth)
        self.dft_terms = []
        for bin_index in range(hypotheses):
            terms = []
            for block in range(hypotheses):
                turn = (block * (bin_index - hypotheses // 2)) % hypotheses
                if hypotheses == 2:
                    terms.append((block, 2 * turn, False))
                elif hypotheses == 4:
                    terms.append((block, turn, False))
                else:
                    terms.append((block, turn // 2, bool(turn & 1)))
            self.dft_terms.append(terms)
        self.uses_eighths = hypotheses == 8

        self.build_matrices()

    def build_matrices(self):
        hypotheses = self.hypotheses
        patterns = len(self.reference_i)

        # block sums: rows I chips then Q chips, columns (pattern, x of blocks, y of blocks)
        self.block_matrix = np.zeros((2 * WINDOW_CHIPS, patterns * 2 * hypotheses))
        for pattern in range(patterns):
            for k in range(WINDOW_CHIPS):
                column = pattern * 2 * hypotheses + k // self.block_chips
                ref_i = self.reference_i[pattern][k]
                ref_q = self.reference_q[pattern][k]
                self.block_matrix[k, column] = ref_i
                self.block_matrix[WINDOW_CHIPS + k, column] = ref_q
                self.block_matrix[k, column + hypotheses] = -ref_q
                self.block_matrix[WINDOW_CHIPS + k, column + hypotheses] = ref_i

        # pre-twiddle: (x, y) to (x*C + y*S, y*C - x*S) for each block
        self.twiddle_matrix = np.zeros((2 * hypotheses, 2 * hypotheses))
        for block in range(hypotheses):
            self.twiddle_matrix[block, block] = self.cosine[block]
            self.twiddle_matrix[hypotheses + block, block] = self.sine[block]
            self.twiddle_matrix[block, hypotheses + block] = -self.sine[block]
            self.twiddle_matrix[hypotheses + block, hypotheses + block] = self.cosine[block]

        # DFT, split into exact quarter turns and odd eighths
        self.quarter_matrix = np.zeros((2 * hypotheses, 2 * hypotheses))
        self.eighth_matrix = np.zeros((2 * hypotheses, 2 * hypotheses))
        for bin_index, terms in enumerate(self.dft_terms):
            for block, quarter, odd in terms:
                matrix = self.eighth_matrix if odd else self.quarter_matrix
                cos_q, sin_q = QUARTER_TURNS[quarter % 4]
                # rotation by -90*quarter: re = x*cos + y*sin, im = y*cos - x*sin
                matrix[block, bin_index] = cos_q
                matrix[hypotheses + block, bin_index] = sin_q
                matrix[block, hypotheses + bin_index] = -sin_q
                matrix[hypotheses + block, hypotheses + bin_index] = cos_q

    def frequency_units(self, bin_index, zigbee):
        return (2 * bin_index - self.hypotheses + 1) * (128 if zigbee else 64)

    def correlate(self, chips_i, chips_q, patterns):
        if len(patterns) > 2:
            return self.correlate_array(chips_i, chips_q, patterns)
        best = None
        for pattern in patterns:
            result = self.correlate_one(chips_i, chips_q, pattern)
            if best is None or result[2] > best[2]:
                best = result
        return best

    def correlate_one(self, chips_i, chips_q, pattern):
        hypotheses = self.hypotheses
        length = self.block_chips
        ref_i = self.reference_i[pattern]
        ref_q = self.reference_q[pattern]

        # block sums and pre-twiddle
        twiddled = []
        for block in range(hypotheses):
            first = block * length
            last = first + length
            chip_i = chips_i[first:last]
            chip_q = chips_q[first:last]
            block_ri = ref_i[first:last]
            block_rq = ref_q[first:last]
            x = sum(map(mul, chip_i, block_ri)) + sum(map(mul, chip_q, block_rq))
            y = sum(map(mul, chip_q, block_ri)) - sum(map(mul, chip_i, block_rq))
            cosine = self.cosine[block]
            sine = self.sine[block]
            twiddled.append((rnd(x * cosine + y * sine, 8), rnd(y * cosine - x * sine, 8)))

        # DFT, magnitude and best bin
        best = None
        for bin_index, terms in enumerate(self.dft_terms):
            real = imag = 0
            for block, quarter, odd in terms:
                x, y = twiddled[block]
                if odd:
                    x, y = rnd(EIGHTH_CONSTANT * (x + y), 8), rnd(EIGHTH_CONSTANT * (y - x), 8)
                cos_q, sin_q = QUARTER_TURNS[quarter % 4]
                real += x * cos_q + y * sin_q
                imag += y * cos_q - x * sin_q
            larger = max(abs(real), abs(imag))
            smaller = min(abs(real), abs(imag))
            magnitude = larger + (smaller >> 1)
            if best is None or magnitude > best[2]:
                best = (pattern, bin_index, magnitude, real, imag)
        return best

    def correlate_array(self, chips_i, chips_q, patterns):
        hypotheses = self.hypotheses
        width = 2 * hypotheses

        # block sums of every pattern, then the rows asked for
        chips = np.array(list(chips_i) + list(chips_q), dtype=np.float64)
        sums = (chips @ self.block_matrix).reshape(-1, width)[patterns]

        # pre-twiddle and DFT
        twiddled = rnd_array(sums @ self.twiddle_matrix, 8)
        dft = twiddled @ self.quarter_matrix
        if self.uses_eighths:
            x = twiddled[:, :hypotheses]
            y = twiddled[:, hypotheses:]
            eighths = np.concatenate((rnd_array(EIGHTH_CONSTANT * (x + y), 8),
                                      rnd_array(EIGHTH_CONSTANT * (y - x), 8)), axis=1)
            dft += eighths @ self.eighth_matrix

        # magnitude and winner
        absolute = np.abs(dft)
        larger = np.maximum(absolute[:, :hypotheses], absolute[:, hypotheses:])
        smaller = np.minimum(absolute[:, :hypotheses], absolute[:, hypotheses:])
        magnitude = larger + np.floor(smaller / 2)
        flat = int(magnitude.argmax())
        row, bin_index = divmod(flat, hypotheses)
        return (patterns[row], bin_index, int(magnitude[row, bin_index]),
                int(dft[row, bin_index]), int(dft[row, hypotheses + bin_index]))

    def last_block_sum(self, chips_i, chips_q, pattern):
        first = WINDOW_CHIPS - self.block_chips
        ref_i = self.reference_i[pattern][first:]
        ref_q = self.reference_q[pattern][first:]
        chip_i = chips_i[first:]
        chip_q = chips_q[first:]
        real = sum(map(mul, chip_i, ref_i)) + sum(map(mul, chip_q, ref_q))
        imag = sum(map(mul, chip_q, ref_i)) - sum(map(mul, chip_i, ref_q))
        return real, imag
