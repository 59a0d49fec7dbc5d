NUM_STREAMS = 48
NUM_LE_STREAMS = 40

CRC24_POLY = 0x00065B
CRC16_POLY = 0x8408

LE_PREAMBLE_BITS = [0, 0, 1, 1, 1, 1, 0, 0]
LE_TERM_BITS = 3
LE_BLOCK1_STEPS = 37

ZIGBEE_SYMBOL0 = "11011001110000110101001000101110"


def is_le_stream(tag):
    return tag < NUM_LE_STREAMS


def is_zigbee_stream(tag):
    return tag >= NUM_LE_STREAMS or tag % 5 == 4


def zigbee_index(tag):
    if tag >= NUM_LE_STREAMS:
        return tag - NUM_LE_STREAMS
    return 8 + (tag - 4) // 5


def zigbee_channel(tag):
    if tag >= NUM_LE_STREAMS:
        return 11 + 2 * (tag - NUM_LE_STREAMS)
    return 12 + 2 * (tag - 4) // 5


def le_channel_index(rf_channel):
    if rf_channel == 0:
        return 37
    if rf_channel == 12:
        return 38
    if rf_channel == 39:
        return 39
    if rf_channel < 12:
        return rf_channel - 1
    return rf_channel - 2


def carrier_mhz(tag, zigbee):
    if zigbee:
        return 2405 + 5 * (zigbee_channel(tag) - 11)
    return 2402 + 2 * tag


# WHITENING

def whitening_seed(channel_index):
    register = 1
    for position in range(1, 7):
        register |= ((channel_index >> (6 - position)) & 1) << position
    return register


def whitening_step(register):
    out = (register >> 6) & 1
    shifted = ((register << 1) & 0x7E) | out
    return shifted ^ (out << 4), out


def whitening_sequence(channel_index, count):
    register = whitening_seed(channel_index)
    bits = []
    for _ in range(count):
        register, out = whitening_step(register)
        bits.append(out)
    return bits


# CRC

def crc24_update(register, bit):
    feedback = bit ^ ((register >> 23) & 1)
    register = (register << 1) & 0xFFFFFF
    if feedback:
        register ^= CRC24_POLY
    return register


def crc24(bits, init):
    register = init
    for bit in bits:
        register = crc24_update(register, bit)
    return register


def crc24_bits(register):
    return [(register >> (23 - k)) & 1 for k in range(24)]


def crc16_update(register, bit):
    feedback = bit ^ (register & 1)
    register >>= 1
    if feedback:
        register ^= CRC16_POLY
    return register


def crc16(data):
    register = 0
    for byte in data:
        for k in range(8):
            register = crc16_update(register, (byte >> k) & 1)
    return register


# BIT PACKING

def bytes_to_bits(data):
    return [(byte >> k) & 1 for byte in data for k in range(8)]


def bits_to_bytes(bits):
    data = []
    for start in range(0, len(bits) - len(bits) % 8, 8):
        data.append(sum(bit << k for k, bit in enumerate(bits[start:start + 8])))
    return data


# CONVOLUTIONAL CODE

def encoder_branch(state, bit):
    c0 = bit ^ ((state >> 2) & 1) ^ ((state >> 1) & 1) ^ (state & 1)
    c1 = bit ^ ((state >> 1) & 1) ^ (state & 1)
    return c0, c1, (bit << 2) | (state >> 1)


def convolutional_encode(bits, state=0):
    coded = []
    for bit in bits:
        c0, c1, state = encoder_branch(state, bit)
        coded += [c0, c1]
    return coded, state


def pattern_map(coded, spreading):
    if spreading == 2:
        return list(coded)
    symbols = []
    for bit in coded:
        symbols += [1, 1, 0, 0] if bit else [0, 0, 1, 1]
    return symbols


# IEEE 802.15.4 CHIPS

def zigbee_chip_table():
    base = [int(ch) for ch in ZIGBEE_SYMBOL0]
    table = []
    for symbol in range(16):
        shift = 4 * (symbol & 7)
        chips = [base[(k - shift) % 32] for k in range(32)]
        if symbol >= 8:
            chips = [chip ^ (k & 1) for k, chip in enumerate(chips)]
        table.append(chips)
    return table


ZIGBEE_CHIPS = zigbee_chip_table()
