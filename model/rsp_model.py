# Bismuth-RSP reference model

from dataclasses import dataclass

SYMBOL_SAMPLES = 508
ROWS = 127
TAPS = 64
FOLD_BITS = 16
SUM_BITS = 23
MAGNITUDE_MAX = (1 << 18) - 1
POSITION_MODULUS = 128 * SYMBOL_SAMPLES
CANDIDATES = 16
TAG_BITS = 31
GROUP_BITS = 21
TIMESTAMP_BITS = 40

STATUS_FOUND = 0
STATUS_EDGE_AT_START = 1
STATUS_BELOW_THRESHOLD = 2

OPCODE_SLOT = 0b10


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate16(value):
    return max(-32768, min(32767, value))


def highest_bit(value):
    if value <= 0:
        return 0
    return value.bit_length() - 1


# Sample port words

def unpack_group(word):
    samples = []
    for i in range(4):
        field = (word >> (12 * i)) & 0xFFF
        samples.append((wrap(field & 0x3F, 6), wrap(field >> 6, 6)))
    return samples


def pack_group(samples):
    word = 0
    for i, (real, imag) in enumerate(samples):
        word |= ((real & 0x3F) | ((imag & 0x3F) << 6)) << (12 * i)
    return word


# Register and command words

def code_registers(code):
    words = [0] * 8
    for k, chip in enumerate(code):
        bits = {0: 0b00, 1: 0b01, -1: 0b11}[chip]
        words[k // 16] |= bits << (2 * (k % 16))
    return words


def code_from_registers(words):
    code = []
    for k in range(ROWS):
        bits = (words[k // 16] >> (2 * (k % 16))) & 0b11
        code.append({0b00: 0, 0b01: 1, 0b10: 0, 0b11: -1}[bits])
    return code


# THRESHOLD fields
def threshold_word(factor, floor=0):
    return (floor << 8) | factor


def threshold_fields(word):
    return word & 0xFF, (word >> 8) & 0xFF


def descriptor_word(bank, responder, symbols, offset):
    return (OPCODE_SLOT << 30) | (bank << 28) | (responder << 23) | (symbols << 12) | (offset << 3)


def descriptor_fields(word):
    return {
        "bank": (word >> 28) & 0x3,
        "responder": (word >> 23) & 0x1F,
        "symbols": (word >> 12) & 0x7FF,
        "offset": (word >> 3) & 0x1FF,
    }


# Fold

def fold(groups, symbols):
    folded = [[0, 0] for _ in range(SYMBOL_SAMPLES)]
    for k in range(symbols):
        for n in range(ROWS):
            for p, (real, imag) in enumerate(groups[ROWS * k + n]):
                entry = folded[4 * n + p]
                entry[0] = wrap(entry[0] + real, FOLD_BITS)
                entry[1] = wrap(entry[1] + imag, FOLD_BITS)
    return [tuple(entry) for entry in folded]


# Correlation

def correlate(folded, code, offset):
    window = []
    for tau in range(TAPS):
        real = 0
        imag = 0
        for k, chip in enumerate(code):
            if chip:
                sample = folded[(offset + tau + 4 * k) % SYMBOL_SAMPLES]
                real += chip * sample[0]
                imag += chip * sample[1]
        window.append((wrap(real, SUM_BITS), wrap(imag, SUM_BITS)))
    return window


# First-path search

def magnitude(real, imag):
    larger = max(abs(real), abs(imag))
    smaller = min(abs(real), abs(imag))
    return (larger + (smaller >> 1)) >> 5


@dataclass
class Search:
    magnitudes: list
    noise: int
    threshold: int
    peak: int
    edge: int
    status: int
    arrival: int


def search(window, threshold_register, floor_register=0):
    magnitudes = [magnitude(real, imag) for real, imag in window]
    noise = sum(magnitudes) >> 6
    threshold = max(16 * floor_register, min(MAGNITUDE_MAX, (noise * threshold_register) >> 3))

    # Take the lowest tap of the largest magnitude
    peak = magnitudes.index(max(magnitudes))

    # Scan back from the peak
    edge = None
    if magnitudes[peak] < threshold:
        status = STATUS_BELOW_THRESHOLD
        arrival = 128 * peak
    else:
        for j in range(peak - 1, -1, -1):
            if magnitudes[j] < threshold:
                edge = j
                break
        if edge is None:
            status = STATUS_EDGE_AT_START
            arrival = 0
        else:
            status = STATUS_FOUND
            rise = magnitudes[edge + 1] - magnitudes[edge]
            arrival = 128 * edge + (128 * (threshold - magnitudes[edge])) // rise

    return Search(magnitudes, noise, threshold, peak, edge, status, arrival)


# Slot-boundary resolution

def resolve(position, estimate):
    group = position >> 9
    return min(range(CANDIDATES), key=lambda m: (abs(estimate - (group + ROWS * m)), m))


def full_tag(start_group, last_tag):
    behind = (last_tag - start_group) % (1 << GROUP_BITS)
    return (last_tag - behind) % (1 << TAG_BITS)


def timestamp(start_tag, symbol, position):
    return (512 * start_tag + 65024 * symbol + position) % (1 << TIMESTAMP_BITS)


# Result fields

def power(peak_magnitude):
    return peak_magnitude >> 7


def quality(peak_magnitude, noise):
    return min(31, 2 * max(0, highest_bit(peak_magnitude) - highest_bit(noise)))


def result_low(power_value, status, quality_value):
    return (power_value << 8) | (status << 5) | quality_value


def result_word(responder, timestamp_value, power_value, status, quality_value):
    return (responder << 59) | (timestamp_value << 19) | result_low(power_value, status, quality_value)


# Profile words

def profile_words(window, scale):
    scaled = [(saturate16(real >> scale), saturate16(imag >> scale)) for real, imag in window]
    words = []
    for w in range(TAPS // 2):
        even_real, even_imag = scaled[2 * w]
        odd_real, odd_imag = scaled[2 * w + 1]
        words.append(
            (even_real & 0xFFFF)
            | (even_imag & 0xFFFF) << 16
            | (odd_real & 0xFFFF) << 32
            | (odd_imag & 0xFFFF) << 48
        )
    return words


# Whole slot

@dataclass
class Slot:
    folded: list
    window: list
    search: Search
    position: int
    symbol: int
    relative_timestamp: int
    power: int
    quality: int
    status: int
    low_word: int
    profile: list

    def timestamp(self, start_tag):
        return timestamp(start_tag, self.symbol, self.position)

    def word(self, responder, start_tag):
        return result_word(responder, self.timestamp(start_tag), self.power, self.status, self.quality)


def process_slot(groups, code, symbols, offset, estimate, threshold_register, scale, floor_register=0):
    folded = fold(groups, symbols)
    window = correlate(folded, code, offset)
    found = search(window, threshold_register, floor_register)

    position = (128 * offset + found.arrival) % POSITION_MODULUS
    symbol = resolve(position, estimate)
    relative = timestamp(0, symbol, position)

    peak_magnitude = found.magnitudes[found.peak]
    power_value = power(peak_magnitude)
    quality_value = quality(peak_magnitude, found.noise)
    low = result_low(power_value, found.status, quality_value)

    return Slot(
        folded,
        window,
        found,
        position,
        symbol,
        relative,
        power_value,
        quality_value,
        found.status,
        low,
        profile_words(window, scale),
    )


def process_words(sample_words, code, symbols, offset, estimate, threshold_register, scale, floor_register=0):
    groups = [unpack_group(word) for word in sample_words]
    return process_slot(groups, code, symbols, offset, estimate, threshold_register, scale, floor_register)
