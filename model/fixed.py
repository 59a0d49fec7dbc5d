from fractions import Fraction


def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def sat_unsigned(value, width):
    return min(max(value, 0), (1 << width) - 1)


def rnd_half_away(value):
    # Exact rationals round without float ties; floats are assumed clear of .5.
    if isinstance(value, (int, Fraction)):
        fraction = Fraction(value)
        magnitude = (2 * abs(fraction.numerator) + fraction.denominator) // (2 * fraction.denominator)
        return magnitude if fraction >= 0 else -magnitude
    magnitude = int(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def sign(value):
    return (value > 0) - (value < 0)


def wrap(value, width):
    mask = (1 << width) - 1
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value
