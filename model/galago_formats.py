# ----------------------------------------------------------------------------
# galago_formats.py : activation, weight and drain beat formats
# ----------------------------------------------------------------------------

TILE_WIDTH = 7
TILE_HEIGHT = 4
PIXELS = TILE_WIDTH * TILE_HEIGHT
KERNELS = 4
VALUES = 4
BANKS = 32
SLOTS = 8
SUM_BITS = 24
MAX_RUN = 15

SUM_MASK = (1 << SUM_BITS) - 1
SUM_HALF = 1 << (SUM_BITS - 1)

# ============================================================================
# Field helpers
# ============================================================================


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def wrap_sum(value):
    return ((value + SUM_HALF) & SUM_MASK) - SUM_HALF


# ============================================================================
# Activation beats
# ============================================================================


def encode_channel(pixels):
    """Beats of one channel of one pixel tile, given 28 values in pixel order."""
    nonzeros = [(index, int(value)) for index, value in enumerate(pixels) if value != 0]
    if not nonzeros:
        return [(1 << 52) | (1 << 51)]

    groups = []
    for index, value in nonzeros:
        if groups:
            group = groups[-1]
            run = index - group[-1][0] - 1
            if len(group) < VALUES and run <= MAX_RUN:
                group.append((index, value))
                continue
        groups.append([(index, value)])

    beats = []
    for number, group in enumerate(groups):
        beat = 0
        for slot, (index, value) in enumerate(group):
            beat |= (value & 0xFF) << (8 * slot)
            if slot:
                run = index - group[slot - 1][0] - 1
                beat |= run << (37 + 4 * (slot - 1))
        beat |= group[0][0] << 32
        beat |= (len(group) - 1) << 49
        if number == len(groups) - 1:
            beat |= 1 << 51
        beats.append(beat)
    return beats


def decode_beat(beat):
    """Return (values, last, empty), values being (pixel, value) pairs."""
    if beat >> 53:
        raise ValueError("reserved activation bits set: %#x" % beat)
    empty = (beat >> 52) & 1
    last = (beat >> 51) & 1
    if empty:
        return [], True, True
    count = ((beat >> 49) & 3) + 1
    pixel = (beat >> 32) & 0x1F
    values = []
    for slot in range(count):
        if slot:
            pixel += ((beat >> (37 + 4 * (slot - 1))) & 0xF) + 1
        values.append((pixel, to_signed(beat >> (8 * slot), 8)))
    return values, bool(last), False


def decode_channel(beats):
    """Rebuild the 28 pixel values from the beats of one channel."""
    pixels = [0] * PIXELS
    for number, beat in enumerate(beats):
        values, last, _ = decode_beat(beat)
        if last != (number == len(beats) - 1):
            raise ValueError("last bit on beat %d of %d" % (number, len(beats)))
        for pixel, value in values:
            if pixel >= PIXELS:
                raise ValueError("pixel index %d beyond the tile" % pixel)
            pixels[pixel] = value
    return pixels


# ============================================================================
# Weight tuples
# ============================================================================


def encode_tuple(taps, weights):
    """One tuple from four taps and four INT8 weights; a zero weight is invalid."""
    beat = 0
    for kernel in range(KERNELS):
        weight = int(weights[kernel])
        if weight == 0:
            continue
        beat |= ((taps[kernel] & 0xF) << 8 | (weight & 0xFF)) << (12 * kernel)
        beat |= 1 << (48 + kernel)
    return beat


def decode_tuple(beat):
    """Return four (tap, weight) pairs, None for an invalid kernel."""
    if beat >> 52:
        raise ValueError("reserved weight bits set: %#x" % beat)
    fields = []
    for kernel in range(KERNELS):
        if (beat >> (48 + kernel)) & 1:
            field = beat >> (12 * kernel)
            fields.append(((field >> 8) & 0xF, to_signed(field, 8)))
        else:
            fields.append(None)
    return fields


# ============================================================================
# Footprint addressing
# ============================================================================


def footprint_position(pixel, tap, kernel3):
    x = pixel % TILE_WIDTH
    y = pixel // TILE_WIDTH
    if not kernel3:
        return 9 * y + x
    r, s = divmod(tap, 3)
    return 9 * (y + 2 - r) + (x + 2 - s)


def bank_and_tag(position, kernel):
    return 8 * kernel + (position & 7), position >> 3


# ============================================================================
# Drain beats
# ============================================================================


def encode_slot(kernel, tag, value):
    return (1 << 31) | (kernel << 27) | (tag << 24) | (value & SUM_MASK)


def encode_drain(slots):
    """256-bit beat from eight slots, each None or (kernel, tag, sum)."""
    beat = 0
    for index, slot in enumerate(slots):
        if slot is not None:
            beat |= encode_slot(*slot) << (32 * index)
    return beat


def decode_drain(beat):
    """Return eight slots, each None or (kernel, tag, sum)."""
    slots = []
    for index in range(SLOTS):
        word = (beat >> (32 * index)) & 0xFFFFFFFF
        if not word >> 31:
            if word:
                raise ValueError("invalid slot %d is not zero: %#x" % (index, word))
            slots.append(None)
            continue
        if (word >> 29) & 3:
            raise ValueError("slot %d has reserved bits set: %#x" % (index, word))
        slots.append(((word >> 27) & 3, (word >> 24) & 7, to_signed(word, SUM_BITS)))
    return slots
