import math
import sys

from correlator import ACCESS_HEAD_PATTERN, FREQ_HYPOTHESES, LE_PREAMBLE_PATTERN, Correlator
from fixed import rnd, rnd_half_away, sat, sat_unsigned, sign
import phy

MODE_SEARCH = 0
MODE_LE_PREAMBLE = 1
MODE_LE_TRACK = 2
MODE_ZIGBEE_TRACK = 3

ZIGBEE_PREAMBLE = 0
ZIGBEE_SFD = 1
ZIGBEE_PHR = 2
ZIGBEE_PSDU = 3

STATUS_CRC_OK = 0
STATUS_CRC_BAD = 1
STATUS_FIFO_FULL = 2
STATUS_SIGNAL_LOST = 3

BEAT_PAYLOAD = 0
BEAT_HEADER = 1
BEAT_CLOSING = 2

SURVIVOR_STEPS = 40
LE_LENGTH_STEP = 42
LE_BLOCK1_FIRST_STEP = 4
LE_BLOCK1_LAST_STEP = 36
SPAN_STEPS = 4                                 # block 1 steps whose symbols find the head end
SPAN_OFFSETS = 4                               # head ends 0 to 3 repeats after the entry
SPAN_MISMATCH_LIMIT = 7                        # the mismatch counts saturate here
PATH_METRIC_START = 64
HEAD_FIRST_REPEAT = 2                          # the head is first checked 16 symbols after the relock
MAX_PEAK_WIDTH = 8
TAN_SECTOR = 106  # tan(22.5 degrees) * 256

SINE_TABLE = [rnd_half_away(2047 * math.sin(2 * math.pi * k / 1024)) for k in range(1024)]

REGISTER_RESET = {
    0x004: 0xFFFFFFFF,
    0x008: 0x0000FFFF,
    0x00C: 0x00700070,
    0x010: 0x00000011,
    0x014: 0x000C4723,
    0x018: 0x8E89BED6,
    0x01C: 0x00555555,
}


class Config:
    def __init__(self, registers=None):
        values = dict(REGISTER_RESET)
        values.update(registers or {})
        self.registers = values
        self.stream_enable = values[0x004] | ((values[0x008] & 0xFFFF) << 32)
        self.le_threshold = values[0x00C] & 0xFFF
        self.zigbee_threshold = (values[0x00C] >> 16) & 0xFFF
        self.le_chip_shift = values[0x010] & 0x3
        self.zigbee_chip_shift = (values[0x010] >> 4) & 0x3
        self.soft_shift = (values[0x010] >> 8) & 0x3
        self.phase_shift = values[0x014] & 0xF
        self.integral_shift = (values[0x014] >> 4) & 0xF
        self.timing_threshold = (values[0x014] >> 8) & 0xF
        self.zigbee_frequency_step = (values[0x014] >> 12) & 0xF
        self.preamble_timeout = (values[0x014] >> 16) & 0xF
        self.access_address = values[0x018]
        self.crc_init = values[0x01C] & 0xFFFFFF

    def enabled(self, tag):
        return (self.stream_enable >> tag) & 1


class Stream:
    def __init__(self, tag):
        self.tag = tag
        self.le = phy.is_le_stream(tag)
        self.zigbee = phy.is_zigbee_stream(tag)
        self.c = 0
        self.stale = 0
        self.survivors = [0] * SURVIVOR_STEPS
        self.clear_front()
        self.clear_back()

    def clear_front(self):
        self.theta = 0
        self.le_acc = [0, 0]
        self.le_history = [[0, 0], [0, 0], [0, 0]]
        self.zigbee_acc = [0, 0]
        self.zigbee_history = [[0, 0], [0, 0], [0, 0]]
        self.symbol_acc = [0, 0]
        self.path_metrics = [0] * 8
        self.held = 0
        self.partial = 0

    def clear_back(self):
        self.mode = MODE_SEARCH
        self.freq = 0
        self.pending = 0
        self.early = 0
        self.peak = 0
        self.aligned_level = 0
        self.next_aligned = 0
        self.candidate = None                   # (level, bin, last block sum, c, sweep position)
        self.zigbee_entry_bin = 0
        self.width = 1
        self.widening = 0
        self.c_done = 0
        self.track_phase = 0
        self.tint = 0
        self.skip = 0
        self.quad = 0
        self.sp = 0
        self.block = 1
        self.s_known = 0
        self.spreading = 8
        self.step = 0
        self.span_mismatches = [0] * SPAN_OFFSETS
        self.head_offset = 0
        self.timer = 0
        self.length = 0
        self.length_known = 0
        self.chip_count = 0
        self.zigbee_state = ZIGBEE_PREAMBLE
        self.symbol_count = 0
        self.zigbee_length = 0

        # traceback results held for the detector
        self.block1_bits = None
        self.length_bits = None
        self.released = 0
        self.best_state = 0


class Receiver:
    def __init__(self, registers=None, hypotheses=FREQ_HYPOTHESES):
        self.config = Config(registers)
        self.hypotheses = hypotheses
        self.correlator = Correlator(hypotheses, self.config.access_address)
        self.whitening = {}
        for tag in range(phy.NUM_LE_STREAMS):
            index = phy.le_channel_index(tag)
            self.whitening[tag] = phy.whitening_sequence(index, 16)[8:16]
        self.beats = []
        self.frames = []
        self.epoch = 0
        self.clear()

    # RESET AND COUNTERS

    def core_reset(self):
        self.clear()
        self.epoch += 1

    def fabric_reset(self):
        self.config = Config()
        self.correlator = Correlator(self.hypotheses, self.config.access_address)

    def write_register(self, address, value):
        # A configuration write that reaches the core while no sample is offered.
        registers = dict(self.config.registers)
        registers[address] = value
        self.config = Config(registers)
        self.correlator = Correlator(self.hypotheses, self.config.access_address)

    def clear(self):
        self.streams = [Stream(tag) for tag in range(phy.NUM_STREAMS)]
        self.windows_i = [[0] * 32 for _ in range(224)]
        self.windows_q = [[0] * 32 for _ in range(224)]
        self.sample_count = 0
        self.count_frames = 0
        self.count_aborts = 0
        self.count_tag = 0
        self.count_revisit = 0

    # INGRESS

    def transfer(self, tag, sample_i, sample_q):
        if tag > 47:
            self.count_tag += 1
            return
        if not self.config.enabled(tag):
            return
        self.process(tag, sample_i, sample_q)

    def process(self, tag, sample_i, sample_q):
        stream = self.streams[tag]
        timestamp = self.sample_count
        self.sample_count = (self.sample_count + 1) & 0xFFFFFFFF
        config = self.config
        c = stream.c

        # front end
        index = stream.theta >> 6
        sine = SINE_TABLE[index]
        cosine = SINE_TABLE[(index + 256) & 1023]
        y_i = sat(rnd(sample_i * cosine + sample_q * sine, 11), 12)
        y_q = sat(rnd(sample_q * cosine - sample_i * sine, 11), 12)
        prescaled = (sat(rnd(y_i, 5), 7), sat(rnd(y_q, 5), 7))
        pending = stream.pending if stream.mode == MODE_LE_TRACK else 0
        stream.theta = (stream.theta + stream.freq + 64 * pending) & 0xFFFF

        if stream.mode == MODE_LE_TRACK:
            self.le_track_sample(stream, prescaled, timestamp)
            stream.c = (c + 1) & 15
            return

        # chip matcher
        le_chip = None
        zigbee_chip = None
        if stream.le and c & 3 != 1:
            for rail in range(2):
                stream.le_acc[rail] += prescaled[rail]
        elif stream.le:
            le_chip = self.form_chip(stream.le_acc, stream.le_history, prescaled, 2, config.le_chip_shift)
            stream.le_acc = [0, 0]
        if stream.zigbee and c & 1:
            stream.zigbee_acc = list(prescaled)
        elif stream.zigbee:
            zigbee_chip = self.form_chip(stream.zigbee_acc, stream.zigbee_history, prescaled, 1,
                                         config.zigbee_chip_shift)

        # window store and detector
        if le_chip is not None:
            self.le_window_update(stream, (c >> 2) & 3, le_chip)
        if zigbee_chip is not None:
            self.zigbee_window_update(stream, (c >> 1) & 3, zigbee_chip, timestamp)
        stream.c = (c + 1) & 15

    @staticmethod
    def form_chip(acc, history, prescaled, sub_shift, chip_shift):
        chip = []
        for rail in range(2):
            sub_block = sat(rnd(acc[rail] + prescaled[rail], sub_shift), 6)
            chip_sum = sub_block + history[0][rail] + history[1][rail] + history[2][rail]
            chip.append(sat(rnd(chip_sum, chip_shift), 3))
            history[2][rail] = history[1][rail]
            history[1][rail] = history[0][rail]
            history[0][rail] = sub_block
        return chip

    # WINDOW STORE

    def update_window(self, stream, window, stale_bit, chip):
        if stream.stale >> stale_bit & 1:
            stream.stale &= ~(1 << stale_bit)
            new_i = [0] * 31 + [chip[0]]
            new_q = [0] * 31 + [chip[1]]
        else:
            new_i = self.windows_i[window][1:] + [chip[0]]
            new_q = self.windows_q[window][1:] + [chip[1]]
        self.windows_i[window] = new_i
        self.windows_q[window] = new_q
        return new_i, new_q

    def correlate(self, chips_i, chips_q, patterns):
        if not any(chips_i) and not any(chips_q):
            return patterns[0], 0, 0, 0, 0
        return self.correlator.correlate(chips_i, chips_q, patterns)

    def symbol_zero_level(self, chips_i, chips_q):
        return self.correlate(chips_i, chips_q, [0])[2]

    # DETECTOR, LE SEARCH AND PREAMBLE

    def le_window_update(self, stream, phase, chip):
        chips_i, chips_q = self.update_window(stream, 4 * stream.tag + phase, phase, chip)
        mode = stream.mode
        if mode == MODE_SEARCH:
            _, _, magnitude, _, _ = self.correlate(chips_i, chips_q, [LE_PREAMBLE_PATTERN])
            if magnitude >= self.config.le_threshold:
                self.enter_le_preamble(stream, phase, magnitude)
        elif mode == MODE_LE_PREAMBLE:
            self.le_preamble_update(stream, phase, chips_i, chips_q)
        elif mode == MODE_ZIGBEE_TRACK and stream.zigbee_state == ZIGBEE_PREAMBLE:
            # stronger LE preamble takes the stream
            _, _, magnitude, _, _ = self.correlate(chips_i, chips_q, [LE_PREAMBLE_PATTERN])
            if magnitude >= self.config.le_threshold and sat_unsigned(magnitude >> 2, 8) > stream.peak:
                self.switch_format(stream)
                self.enter_le_preamble(stream, phase, magnitude)

    def enter_le_preamble(self, stream, phase, magnitude):
        stream.mode = MODE_LE_PREAMBLE
        stream.track_phase = phase
        stream.timer = 0
        stream.rssi = sat_unsigned(magnitude >> 2, 8)
        stream.peak = stream.rssi
        stream.aligned_level = stream.rssi
        stream.width = 1
        stream.widening = 1

    def le_preamble_update(self, stream, phase, chips_i, chips_q):
        pattern, bin_index, magnitude, _, _ = self.correlate(
            chips_i, chips_q, [LE_PREAMBLE_PATTERN, ACCESS_HEAD_PATTERN])
        level = sat_unsigned(magnitude >> 2, 8)
        if pattern == LE_PREAMBLE_PATTERN and level > stream.peak:
            stream.track_phase = phase
            stream.peak = level
            stream.aligned_level = level
            stream.timer = 0
            stream.width = 1
            stream.widening = 1
            stream.candidate = None
            return

        # flat top of the preamble peak
        if stream.widening:
            if pattern == LE_PREAMBLE_PATTERN and level == stream.peak and stream.width < MAX_PEAK_WIDTH:
                stream.width += 1
            else:
                stream.widening = 0

        if phase == stream.track_phase:
            stream.timer += 1

        # The check sweep of a repeat is the four windows that end 4 samples before the middle of
        # the flat top to 8 samples after it, at sweep positions 0 to 3; position 1 is the middle.
        update = 4 * stream.timer + ((phase - stream.track_phase) & 3) - ((stream.width - 1) >> 1) + 1
        repeat, position = update >> 5, update & 31
        if repeat >= HEAD_FIRST_REPEAT and position < 4:
            if position == 1:
                stream.next_aligned = level
            if (pattern == ACCESS_HEAD_PATTERN and self.head_hit(stream, magnitude, level)
                    and ((self.head_clear(chips_i, chips_q, magnitude) and self.head_level_hit(stream, level))
                         or self.head_rise_hit(stream, level))):
                best = stream.candidate
                if best is None or level > best[0] or (level == best[0] and position == 1):
                    last_block = self.correlator.last_block_sum(chips_i, chips_q, ACCESS_HEAD_PATTERN)
                    stream.candidate = (level, bin_index, last_block, stream.c, position)
            if position == 3:
                if stream.candidate is not None:
                    self.enter_le_track(stream)
                    return
                stream.aligned_level = stream.next_aligned
        elif repeat == 1 and position == 1:
            stream.aligned_level = level
        if phase == stream.track_phase and stream.timer >= 8 * self.config.preamble_timeout:
            self.return_to_search(stream)

    def head_clear(self, chips_i, chips_q, magnitude):
        # Near the range limit some access addresses' pattern 17 matches the preamble as well as
        # pattern 16 does, so the head must be clear of pattern 16 by an eighth.
        preamble = self.correlate(chips_i, chips_q, [LE_PREAMBLE_PATTERN])[2]
        return magnitude >= preamble + (preamble >> 3)

    def head_rise_hit(self, stream, level):
        # Near the range limit the head of some access addresses is not clear of pattern 16, but
        # its level still rises well above the middle of the repeat before. At H = 8 the rise
        # passes more windows early than heads.
        aligned = stream.aligned_level
        peak = stream.peak
        return (self.hypotheses != 8 and level >= aligned + (aligned >> 2) + (aligned >> 4)
                and level >= peak - (peak >> 2))

    @staticmethod
    def head_level_hit(stream, level):
        # A tie with the window before is taken only near the peak. A weaker tie is more often
        # the window 8 symbols early, which some access addresses match almost as well.
        aligned = stream.aligned_level
        peak = stream.peak
        return level > aligned or (level >= aligned - (aligned >> 3) and level >= peak - (peak >> 2))

    def head_hit(self, stream, magnitude, level):
        # A head within a quarter of the peak may fall a quarter short of le_threshold: at zero
        # offset the bins tie, and clipped chips bring a weak preamble down to le_threshold. Midway
        # between the bins at H = 8 the head loses up to 6 dB and is tried at one phase only.
        threshold = self.config.le_threshold
        low = magnitude >= threshold - (threshold >> 2)
        if self.hypotheses == 8:
            return low
        return magnitude >= threshold or (low and level >= stream.peak - (stream.peak >> 2))

    def enter_le_track(self, stream):
        # at the last update of the check sweep, with the candidate that it kept
        _, bin_index, last_block, c_head, _ = stream.candidate
        stream.candidate = None
        stream.mode = MODE_LE_TRACK
        stream.freq = self.correlator.frequency_units(bin_index, zigbee=False)
        stream.tint = 0
        stream.quad, stream.pending = self.boundary_phase(bin_index, last_block)

        # The first symbol ends 4 samples after the candidate's window (6 where the flat top is
        # even), where the loops pull in best. The skip flag holds off a completion that would
        # come within 7 samples of the entry.
        stream.c_done = (c_head + 4 + 2 * ((stream.width - 1) & 1)) & 15
        stream.skip = 1 if 1 <= ((stream.c_done - stream.c) & 15) <= 7 else 0

        # trellis
        address = self.config.access_address
        start_state = ((address >> 3) & 1) << 2 | ((address >> 2) & 1) << 1 | ((address >> 1) & 1)
        stream.path_metrics = [0 if state == start_state else PATH_METRIC_START for state in range(8)]
        stream.block = 1
        stream.step = LE_BLOCK1_FIRST_STEP
        stream.span_mismatches = [0] * SPAN_OFFSETS
        stream.head_offset = 0
        stream.sp = 0
        stream.s_known = 0
        stream.symbol_acc = [0, 0]
        stream.held = 0
        stream.partial = 0
        stream.length_known = 0
        stream.block1_bits = None
        stream.length_bits = None

    def boundary_phase(self, bin_index, last_block):
        x, y = last_block

        # sector of 22.5 degrees
        if x >= 0 and y >= 0:
            quadrant, u, v = 0, x, y
        elif y >= 0:
            quadrant, u, v = 1, y, -x
        elif x < 0:
            quadrant, u, v = 2, -x, -y
        else:
            quadrant, u, v = 3, -y, x
        if 256 * v < TAN_SECTOR * u:
            part = 0
        elif v < u:
            part = 1
        elif 256 * u > TAN_SECTOR * v:
            part = 2
        else:
            part = 3
        sector = 4 * quadrant + part

        # phase at the window end in steps of 11.25 degrees
        kappa = self.correlator.kappa[bin_index]
        end_quadrant = self.correlator.end_quadrant[ACCESS_HEAD_PATTERN]
        phase = (2 * sector + 1 + kappa + 8 * end_quadrant) & 31
        quad = ((phase + 4) >> 3) & 3
        residual = ((phase - 8 * quad + 16) & 31) - 16
        return quad, 32 * residual

    def mark_stale(self, stream):
        # Only windows that were frozen, that hold the abandoned preamble, or whose chips were
        # formed while the NCO turned at an 802.15.4 frequency are marked stale.
        if stream.mode == MODE_LE_TRACK:
            stream.stale = 0xFF
        elif stream.mode == MODE_LE_PREAMBLE:
            stream.stale |= 0x0F
        elif stream.mode == MODE_ZIGBEE_TRACK:
            stream.stale |= 0xF0
            if stream.le and not self.first_zigbee_symbol(stream):
                stream.stale |= 0x0F

    @staticmethod
    def first_zigbee_symbol(stream):
        return stream.zigbee_state == ZIGBEE_PREAMBLE and stream.symbol_count == 1

    def return_to_search(self, stream):
        self.mark_stale(stream)
        stream.clear_front()
        stream.clear_back()

    def switch_format(self, stream):
        # The front word is kept, so the NCO phase and the sub-block history run on without a step.
        self.mark_stale(stream)
        stream.clear_back()

    # LE TRACK

    def le_track_sample(self, stream, prescaled, timestamp):
        stream.pending = 0
        if stream.c != stream.c_done or stream.skip:
            if stream.c == stream.c_done:
                stream.skip = 0
            for rail in range(2):
                stream.symbol_acc[rail] = sat(stream.symbol_acc[rail] + prescaled[rail], 10)
            return

        chip = [sat(stream.symbol_acc[rail] + prescaled[rail], 10) for rail in range(2)]
        stream.symbol_acc = [0, 0]
        self.le_symbol(stream, chip, timestamp)

    def le_symbol(self, stream, chip, timestamp):
        config = self.config

        # rotate by the boundary quadrant
        rotated_i, rotated_q = chip
        for _ in range(stream.quad):
            rotated_i, rotated_q = rotated_q, -rotated_i
        soft = sat(rnd(rotated_q, 4 + config.soft_shift), 4)
        hard = 1 if rotated_q >= 0 else -1

        # block 1 flush result
        if stream.block == 2 and not stream.s_known:
            if not self.take_block1_result(stream, timestamp):
                self.return_to_search(stream)
                return

        # length traceback result
        if stream.block == 2 and stream.length_bits is not None:
            encoded = stream.length_bits
            stream.length_bits = None
            whitening = self.whitening[stream.tag]
            stream.length = sum((encoded[k] ^ whitening[k]) << k for k in range(8))
            stream.length_known = 1
            self.frame_set_length(stream, stream.length)
            if stream.length == 0:
                self.le_flush(stream, LE_LENGTH_STEP)
                self.return_to_search(stream)
                return

        # demapper
        position = stream.sp
        step_inputs = None
        if stream.spreading == 8 or stream.block == 1:
            weight = 1 if stream.sp in (0, 1, 4, 5) else -1
            stream.partial += weight * soft
            if stream.sp == 3:
                stream.held = stream.partial
                stream.partial = 0
            elif stream.sp == 7:
                step_inputs = (stream.held, stream.partial)
                stream.partial = 0
            stream.sp = (stream.sp + 1) & 7
        else:
            if stream.sp == 0:
                stream.held = 4 * soft
            else:
                step_inputs = (stream.held, 4 * soft)
            stream.sp ^= 1

        # Viterbi step
        decision_symbol = hard
        if step_inputs is not None:
            expected = self.viterbi_step(stream, *step_inputs)
            decision_symbol = expected

        # access-address span
        if stream.block == 1 and stream.step < LE_BLOCK1_FIRST_STEP + SPAN_STEPS:
            decision_symbol = self.span_symbol(stream, hard, position)

        # phase detector and loop filter
        error = rotated_q - decision_symbol * rotated_i
        stream.pending = sat(rnd(error, config.phase_shift), 8)
        stream.freq = sat(stream.freq + rnd(stream.pending, config.integral_shift), 12)

        # timing detector
        stream.tint = sat(stream.tint + sign(error * decision_symbol), 4)
        threshold = config.timing_threshold
        if 1 <= threshold <= 7:
            if stream.tint >= threshold:
                stream.c_done = (stream.c_done - 1) & 15
                stream.tint = 0
            elif stream.tint <= -threshold:
                stream.c_done = (stream.c_done + 1) & 15
                stream.skip = 1
                stream.tint = 0

        stream.quad = (stream.quad + decision_symbol) & 3

        if step_inputs is not None:
            self.after_step(stream)

    def address_symbol(self, index):
        # symbol of the access address field at S=8, bit index >> 3, from state 0: 1 or 0
        address = self.config.access_address
        bit_index, code_bit, position = index >> 3, (index >> 2) & 1, index & 3
        bits = [(address >> (bit_index - k)) & 1 if bit_index >= k else 0 for k in range(4)]
        coded = bits[0] ^ bits[2] ^ bits[3] ^ (0 if code_bit else bits[1])
        return coded ^ (position >> 1)

    # The head test can take a window up to three repeats before the head. The symbols of the
    # first four steps are matched with the access address as it runs from each of the four head
    # ends. The best match gives the loops' decisions, and at the end of the span it sets the
    # head offset, by which block 1 runs longer. The trellis runs on throughout.
    def span_symbol(self, stream, hard, position):
        n = 8 * (stream.step - LE_BLOCK1_FIRST_STEP) + position
        for offset in range(SPAN_OFFSETS):
            expected = 2 * self.address_symbol(32 - 8 * offset + n) - 1
            if hard != expected:
                stream.span_mismatches[offset] = min(SPAN_MISMATCH_LIMIT, stream.span_mismatches[offset] + 1)
        leader = min(range(SPAN_OFFSETS), key=lambda offset: (stream.span_mismatches[offset], offset))
        stream.head_offset = leader
        return 2 * self.address_symbol(32 - 8 * leader + n) - 1

    def take_block1_result(self, stream, timestamp):
        bits = stream.block1_bits
        stream.block1_bits = None
        address = self.config.access_address
        for k in range(4, 32):
            if bits[k] != (address >> k) & 1:
                return False
        coding = bits[32] + 2 * bits[33]
        if coding > 1:
            return False
        stream.spreading = 8 if coding == 0 else 2
        stream.s_known = 1
        stream.released = 0
        self.frame_open_le(stream, timestamp)
        return True

    # VITERBI AND TRACEBACK

    def viterbi_step(self, stream, lambda0, lambda1):
        lambda0 = max(-31, min(31, lambda0))
        lambda1 = max(-31, min(31, lambda1))
        costs = ((32 + lambda0, 32 - lambda0), (32 + lambda1, 32 - lambda1))
        metrics = stream.path_metrics
        new_metrics = [0] * 8
        survivor = 0
        for next_state in range(8):
            bit = next_state >> 2
            candidates = []
            for x in range(2):
                previous = ((next_state & 3) << 1) | x
                c0, c1, _ = phy.encoder_branch(previous, bit)
                branch = (costs[0][c0] + costs[1][c1]) >> 1
                candidates.append((metrics[previous] + branch) & 1023)
            difference = (candidates[0] - candidates[1]) & 1023
            if 0 < difference < 512:
                survivor |= 1 << next_state
                new_metrics[next_state] = candidates[1]
            else:
                new_metrics[next_state] = candidates[0]
        stream.path_metrics = new_metrics
        stream.survivors[stream.step % SURVIVOR_STEPS] = survivor

        # tentative decision
        best = 0
        for state in range(1, 8):
            difference = (new_metrics[best] - new_metrics[state]) & 1023
            if 0 < difference < 512:
                best = state
        stream.best_state = best
        previous = ((best & 3) << 1) | ((survivor >> best) & 1)
        _, c1, _ = phy.encoder_branch(previous, best >> 2)
        spreading = 8 if stream.block == 1 else stream.spreading
        return 2 * c1 - 1 if spreading == 2 else 1 - 2 * c1

    def traceback(self, stream, last_step, state, first_step):
        bits = {}
        for step in range(last_step, first_step - 1, -1):
            bits[step] = state >> 2
            survivor = stream.survivors[step % SURVIVOR_STEPS]
            state = ((state & 3) << 1) | ((survivor >> state) & 1)
        return bits

    def after_step(self, stream):
        step = stream.step
        stream.step += 1
        if stream.block == 1:
            if step == LE_BLOCK1_LAST_STEP + stream.head_offset:
                bits = self.traceback(stream, step, 0, LE_BLOCK1_FIRST_STEP + stream.head_offset)
                stream.block1_bits = {k - stream.head_offset: bit for k, bit in bits.items()}
                stream.block = 2
                stream.step = 0
                stream.sp = 0
                stream.path_metrics = [0] + [PATH_METRIC_START] * 7
            return

        if step >= 39 and step % 8 == 7:
            bits = self.traceback(stream, step, stream.best_state, step - 39)
            self.le_release(stream, [bits[k] for k in range(step - 39, step - 31)])
        if step == LE_LENGTH_STEP:
            bits = self.traceback(stream, step, stream.best_state, 8)
            stream.length_bits = [bits[k] for k in range(8, 16)]
        if stream.length_known and step == LE_LENGTH_STEP + 8 * stream.length:
            self.le_flush(stream, step)
            self.return_to_search(stream)

    def le_flush(self, stream, last_step):
        bits = self.traceback(stream, last_step, 0, stream.released)
        self.le_release(stream, [bits[k] for k in range(stream.released, last_step + 1)])
        self.frame_close_le(stream)

    def le_release(self, stream, bits):
        stream.released += len(bits)
        for bit in bits:
            self.frame_le_bit(stream, bit)

    # 802.15.4 DETECTOR

    def zigbee_window_update(self, stream, phase, chip, timestamp):
        window = 160 + 4 * phy.zigbee_index(stream.tag) + phase
        chips_i, chips_q = self.update_window(stream, window, 4 + phase, chip)
        mode = stream.mode
        config = self.config
        symbols = list(range(16))

        # The winner can only be pattern 0 at a level it reaches on its own, so symbol 0 is
        # correlated first and the other fifteen only where it passes.
        if mode == MODE_SEARCH:
            if self.symbol_zero_level(chips_i, chips_q) < config.zigbee_threshold:
                return
            pattern, bin_index, magnitude, _, _ = self.correlate(chips_i, chips_q, symbols)
            if pattern == 0 and magnitude >= config.zigbee_threshold:
                self.enter_zigbee_track(stream, phase, bin_index, magnitude)
            return
        if mode == MODE_LE_PREAMBLE:
            # stronger 802.15.4 preamble takes the stream
            # The LE preamble and head match symbol 0 about as well as pattern 16, so the 802.15.4
            # level must beat the LE peak by a quarter.
            bar = stream.peak + (stream.peak >> 2)
            magnitude = self.symbol_zero_level(chips_i, chips_q)
            if magnitude < config.zigbee_threshold or sat_unsigned(magnitude >> 2, 8) <= bar:
                return
            pattern, bin_index, magnitude, _, _ = self.correlate(chips_i, chips_q, symbols)
            if (pattern == 0 and magnitude >= config.zigbee_threshold
                    and sat_unsigned(magnitude >> 2, 8) > bar):
                self.switch_format(stream)
                self.enter_zigbee_track(stream, phase, bin_index, magnitude)
            return
        if mode != MODE_ZIGBEE_TRACK:
            return

        tracked = stream.track_phase
        acquiring = (stream.zigbee_state == ZIGBEE_PREAMBLE and stream.symbol_count == 1
                     and stream.chip_count < 2)
        if acquiring and sat_unsigned(self.symbol_zero_level(chips_i, chips_q) >> 2, 8) > stream.peak:
            pattern, _, magnitude, _, _ = self.correlate(chips_i, chips_q, symbols)
            level = sat_unsigned(magnitude >> 2, 8)
            if pattern == 0 and level > stream.peak:
                stream.track_phase = phase
                stream.chip_count = 0
                stream.peak = level
                return
        if phase == tracked:
            stream.chip_count += 1
            if stream.chip_count == 32:
                stream.chip_count = 0
                result = self.correlate(chips_i, chips_q, symbols)
                self.zigbee_symbol(stream, result, timestamp)
        elif phase == (tracked - 1) & 3:
            if stream.chip_count == 31:
                magnitude = self.correlate(chips_i, chips_q, symbols)[2]
                stream.early = sat_unsigned(magnitude >> 2, 8)
        elif phase == (tracked + 1) & 3:
            if stream.chip_count == 0 and stream.early != 0:
                magnitude = self.correlate(chips_i, chips_q, symbols)[2]
                late = sat_unsigned(magnitude >> 2, 8)
                stream.tint = sat(stream.tint + sign(late - stream.early), 4)
                stream.early = 0
                threshold = config.timing_threshold
                if 1 <= threshold <= 7:
                    if stream.tint >= threshold:
                        stream.track_phase = (tracked + 1) & 3
                        stream.tint = 0
                    elif stream.tint <= -threshold:
                        stream.track_phase = (tracked - 1) & 3
                        stream.tint = 0

    def enter_zigbee_track(self, stream, phase, bin_index, magnitude):
        stream.mode = MODE_ZIGBEE_TRACK
        stream.track_phase = phase
        stream.freq = self.correlator.frequency_units(bin_index, zigbee=True)
        if stream.le:
            # The NCO of a dual-format stream stays still until the first symbol, so that the
            # LE windows formed meanwhile stay valid if the stream returns to LE.
            stream.zigbee_entry_bin = bin_index
            stream.freq = 0
        stream.zigbee_state = ZIGBEE_PREAMBLE
        stream.symbol_count = 1
        stream.chip_count = 0
        stream.early = 0
        stream.tint = 0
        stream.rssi = sat_unsigned(magnitude >> 2, 8)
        stream.peak = stream.rssi

    def zigbee_symbol(self, stream, result, timestamp):
        symbol, bin_index, magnitude, _, _ = result
        config = self.config
        step = config.zigbee_frequency_step
        if stream.le and self.first_zigbee_symbol(stream):
            stream.freq = self.correlator.frequency_units(stream.zigbee_entry_bin, zigbee=True)
        if bin_index >= self.hypotheses // 2:
            stream.freq = sat(stream.freq + step, 12)
        else:
            stream.freq = sat(stream.freq - step, 12)

        state = stream.zigbee_state
        if state == ZIGBEE_PREAMBLE:
            if symbol == 0:
                # an LE preamble must beat the tracked symbols, not just the entry
                stream.peak = max(stream.peak, sat_unsigned(magnitude >> 2, 8))
                stream.symbol_count += 1
                if stream.symbol_count >= 13:
                    self.return_to_search(stream)
            elif symbol == 7:
                stream.zigbee_state = ZIGBEE_SFD
            else:
                self.return_to_search(stream)
            return
        if state == ZIGBEE_SFD:
            if symbol == 10:
                stream.zigbee_state = ZIGBEE_PHR
                stream.symbol_count = 0
                self.frame_open_zigbee(stream, timestamp)
            else:
                self.return_to_search(stream)
            return

        if magnitude < config.zigbee_threshold >> 2:
            self.frame_close(stream, STATUS_SIGNAL_LOST)
            self.return_to_search(stream)
            return
        first_nibble = stream.symbol_count % 2 == 0
        stream.symbol_count += 1
        if first_nibble:
            stream.nibble = symbol
            return
        byte = stream.nibble | (symbol << 4)
        if state == ZIGBEE_PHR:
            stream.zigbee_length = byte & 0x7F
            self.frame_zigbee_byte(stream, byte, psdu=False)
            stream.zigbee_state = ZIGBEE_PSDU
            stream.symbol_count = 0
        else:
            self.frame_zigbee_byte(stream, byte, psdu=True)
        if stream.zigbee_state == ZIGBEE_PSDU and stream.symbol_count == 2 * stream.zigbee_length:
            good = stream.frame_crc == 0 and stream.zigbee_length >= 2
            self.frame_close(stream, STATUS_CRC_OK if good else STATUS_CRC_BAD)
            self.return_to_search(stream)

    # FRAME ASSEMBLER

    def emit(self, tag, kind, keep, data):
        last = 1 if kind == BEAT_CLOSING else 0
        self.beats.append((self.epoch, tag, kind, last, keep, data))

    def frame_open(self, stream, timestamp, zigbee, coding, channel):
        data = (timestamp & 0xFFFFFFFF) | stream.rssi << 32 | zigbee << 40 | coding << 41 | channel << 48
        self.emit(stream.tag, BEAT_HEADER, 0, data)
        stream.staged = []
        stream.frame_bytes = []
        stream.frame = {"tag": stream.tag, "epoch": self.epoch, "timestamp": timestamp, "rssi": stream.rssi,
                        "zigbee": zigbee, "coding": coding, "channel": channel}

    def frame_open_le(self, stream, timestamp):
        self.frame_open(stream, timestamp, 0, 1 if stream.spreading == 2 else 0, stream.tag)
        stream.frame_position = 0
        stream.frame_length = None
        stream.frame_crc = self.config.crc_init
        stream.frame_crc_bad = 0
        stream.frame_partial = 0
        stream.frame_whitening = phy.whitening_seed(phy.le_channel_index(stream.tag))

    def frame_open_zigbee(self, stream, timestamp):
        self.frame_open(stream, timestamp, 1, 0, phy.zigbee_channel(stream.tag))
        stream.frame_crc = 0

    def frame_byte(self, stream, byte):
        stream.staged.append(byte)
        stream.frame_bytes.append(byte)
        if len(stream.staged) == 8:
            self.emit(stream.tag, BEAT_PAYLOAD, 0xFF, sum(b << (8 * k) for k, b in enumerate(stream.staged)))
            stream.staged = []

    def frame_set_length(self, stream, length):
        stream.frame_length = length

    def frame_le_bit(self, stream, bit):
        position = stream.frame_position
        stream.frame_position += 1
        length = stream.frame_length
        # Bits 0 to 15 are released before the length is known, and are always
        # inside the CRC span.
        crc_end = 16 if length is None else 16 + 8 * length
        if length is not None and position >= crc_end + 24:
            return
        stream.frame_whitening, white = phy.whitening_step(stream.frame_whitening)
        bit ^= white
        if position < crc_end:
            stream.frame_crc = phy.crc24_update(stream.frame_crc, bit)
        elif bit != (stream.frame_crc >> (23 - (position - crc_end))) & 1:
            stream.frame_crc_bad = 1
        stream.frame_partial |= bit << (position & 7)
        if position & 7 == 7:
            self.frame_byte(stream, stream.frame_partial)
            stream.frame_partial = 0

    def frame_close_le(self, stream):
        self.frame_close(stream, STATUS_CRC_BAD if stream.frame_crc_bad else STATUS_CRC_OK)

    def frame_zigbee_byte(self, stream, byte, psdu):
        if psdu:
            for k in range(8):
                stream.frame_crc = phy.crc16_update(stream.frame_crc, (byte >> k) & 1)
        self.frame_byte(stream, byte)

    def frame_close(self, stream, status):
        if stream.staged:
            count = len(stream.staged)
            self.emit(stream.tag, BEAT_PAYLOAD, (1 << count) - 1,
                      sum(b << (8 * k) for k, b in enumerate(stream.staged)))
            stream.staged = []
        self.emit(stream.tag, BEAT_CLOSING, 0, status)
        if status in (STATUS_CRC_OK, STATUS_CRC_BAD):
            self.count_frames += 1
        stream.frame["bytes"] = bytes(stream.frame_bytes)
        stream.frame["status"] = status
        self.frames.append(stream.frame)


def expect_lines(receiver):
    lines = []
    epoch = 0
    for beat_epoch, tag, kind, last, keep, data in receiver.beats:
        while epoch < beat_epoch:
            epoch += 1
            lines.append("EPOCH %d" % epoch)
        lines.append("%02X %X %X %02X %016X" % (tag, kind, last, keep, data))
    while epoch < receiver.epoch:
        epoch += 1
        lines.append("EPOCH %d" % epoch)
    lines.append("COUNT FRAMES %d" % receiver.count_frames)
    lines.append("COUNT ABORTS %d" % receiver.count_aborts)
    lines.append("COUNT SAMPLES %d" % receiver.sample_count)
    lines.append("COUNT TAG %d" % receiver.count_tag)
    lines.append("COUNT REVISIT %d" % receiver.count_revisit)
    return lines


def main(arguments):
    import argparse

    import case_format

    parser = argparse.ArgumentParser(description="Run the receiver model on a test case.")
    parser.add_argument("case", help="case directory, as written by make_cases.py")
    parser.add_argument("--check", action="store_true", help="compare with the case's expect.txt")
    parser.add_argument("--hypotheses", type=int, default=FREQ_HYPOTHESES)
    options = parser.parse_args(arguments)

    case = case_format.read_case(options.case)
    receiver = case_format.run_case(case, options.hypotheses)
    lines = expect_lines(receiver)
    if not options.check:
        print("\n".join(lines))
        return 0
    with open("%s/expect.txt" % options.case) as handle:
        expected = handle.read().split("\n")
    expected = [line for line in expected if line]
    if expected != lines:
        print("MISMATCH %s" % options.case)
        return 1
    print("MATCH %s (%d lines)" % (options.case, len(lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
