# =============================================================================
# kkr_model.py : bit-exact reference model of Detmold-KKR
# =============================================================================

import functools
import math
from dataclasses import dataclass, field

from kkr_tables import LOGT, SINT, SQT, hilbert_coefficients

LANES = 8
SAMPLES_PER_BLOCK = 64
SAMPLES_PER_LANE = SAMPLES_PER_BLOCK // LANES
SAMPLE_BITS = 6
FIELD_BITS = 16
HILBERT_TAPS = 11

RESET_COEFFICIENTS = (0, 16384, 0, 0)
RESET_MU = 6
RESET_LANE_EXCLUDE = 0

Y_MIN = 1
Y_MAX = 4095
COEFFICIENT_MIN = -(1 << 15)
COEFFICIENT_MAX = (1 << 15) - 1

TAG_WINDOW_LIMIT = 240
ISSUED_LIMIT = 256

DROP_TAG_MISMATCH = 1
DROP_TAG_WINDOW = 2
DROP_FROZEN = 4
DROP_NOT_RUNNING = 8


# -----------------------------------------------------------------------------
# Field datapath, one sample
# -----------------------------------------------------------------------------

def linearizer_sum(x, coefficients):
    c0, c1, c2, c3 = coefficients
    return (c0 << 18) + ((c1 * x) << 12) + ((c2 * x * x) << 6) + c3 * x * x * x


def linearize(x, coefficients):
    y = (linearizer_sum(x, coefficients) + (1 << 19)) >> 20
    return min(max(y, Y_MIN), Y_MAX)


def exponent_mantissa(y):
    exponent = y.bit_length() - 1
    mantissa = ((y << 8) >> exponent) - 256
    return exponent, mantissa


def log_intensity(y):
    exponent, mantissa = exponent_mantissa(y)
    return 256 * exponent + LOGT[mantissa]


def amplitude(y):
    return math.isqrt(16 * y)


@functools.lru_cache(maxsize=None)
def hilbert_table(taps):
    return tuple(hilbert_coefficients(taps))


def hilbert_phase(window, taps=HILBERT_TAPS):
    half = (taps - 1) // 2
    if len(window) != taps:
        raise ValueError(f"window holds {len(window)} samples, taps is {taps}")
    coefficients = hilbert_table(taps)
    total = 0
    for m in range(1, half + 1):
        total += coefficients[m - 1] * (window[half - m] - window[half + m])
    return ((total + (1 << 11)) >> 12) % 1024


def sine(phase):
    quadrant = (phase >> 8) & 3
    offset = phase & 255
    if quadrant == 0:
        return SINT[offset]
    if quadrant == 1:
        return SINT[256 - offset]
    if quadrant == 2:
        return -SINT[offset]
    return -SINT[256 - offset]


def cosine(phase):
    return sine((phase + 256) % 1024)


def field_sample(amplitude_value, phase):
    in_phase = (amplitude_value * cosine(phase) + 128) >> 8
    quadrature = (amplitude_value * sine(phase) + 128) >> 8
    return in_phase, quadrature


# -----------------------------------------------------------------------------
# Word packing
# -----------------------------------------------------------------------------

def pack_samples(samples):
    word = 0
    for j, x in enumerate(samples):
        if not 0 <= x < 64:
            raise ValueError(f"sample {j} out of range: {x}")
        word |= x << (SAMPLE_BITS * j)
    return word


def unpack_samples(word):
    return [(word >> (SAMPLE_BITS * j)) & 63 for j in range(SAMPLES_PER_BLOCK)]


def pack_field(pairs):
    word = 0
    for j, (in_phase, quadrature) in enumerate(pairs):
        word |= (((quadrature & 255) << 8) | (in_phase & 255)) << (FIELD_BITS * j)
    return word


def unpack_field(word):
    pairs = []
    for j in range(SAMPLES_PER_BLOCK):
        sample = (word >> (FIELD_BITS * j)) & 0xFFFF
        pairs.append((to_signed(sample & 255, 8), to_signed(sample >> 8, 8)))
    return pairs


def lane_slice(word, lane):
    width = FIELD_BITS * SAMPLES_PER_LANE
    return (word >> (width * lane)) & ((1 << width) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# -----------------------------------------------------------------------------
# Field datapath, whole stream
# -----------------------------------------------------------------------------

@dataclass
class StreamTrace:
    taps: int
    intensity: list = field(default_factory=list)
    clamped_low: list = field(default_factory=list)
    clamped_high: list = field(default_factory=list)
    log: list = field(default_factory=list)
    amplitude: list = field(default_factory=list)
    phase: list = field(default_factory=list)
    in_phase: list = field(default_factory=list)
    quadrature: list = field(default_factory=list)
    words: list = field(default_factory=list)


def coefficient_schedule(coefficients, blocks):
    if len(coefficients) == 4 and all(isinstance(c, int) for c in coefficients):
        return [tuple(coefficients)] * blocks
    if len(coefficients) != blocks:
        raise ValueError("one coefficient set per block is needed")
    return [tuple(c) for c in coefficients]


def run_stream(blocks, coefficients=RESET_COEFFICIENTS, taps=HILBERT_TAPS):
    """Take blocks of 64 raw samples and return every stage of the stream.

    coefficients is either one set (c0, c1, c2, c3) or one set per block, the
    set with which that block is linearized. Phase, I and Q are None where the
    Hilbert window runs off either end of the stream, and the words of the
    first and last block are zero.
    """
    half = (taps - 1) // 2
    if half > SAMPLES_PER_BLOCK:
        raise ValueError(f"HILBERT_TAPS {taps} too large")
    schedule = coefficient_schedule(coefficients, len(blocks))
    trace = StreamTrace(taps=taps)

    for samples, block_coefficients in zip(blocks, schedule):
        for x in samples:
            raw = (linearizer_sum(x, block_coefficients) + (1 << 19)) >> 20
            y = min(max(raw, Y_MIN), Y_MAX)
            trace.intensity.append(y)
            trace.clamped_low.append(raw < Y_MIN)
            trace.clamped_high.append(raw > Y_MAX)
            trace.log.append(log_intensity(y))
            trace.amplitude.append(amplitude(y))

    total = len(trace.log)
    for g in range(total):
        if g < half or g + half >= total:
            trace.phase.append(None)
            trace.in_phase.append(None)
            trace.quadrature.append(None)
            continue
        phase = hilbert_phase(trace.log[g - half:g + half + 1], taps)
        in_phase, quadrature = field_sample(trace.amplitude[g], phase)
        trace.phase.append(phase)
        trace.in_phase.append(in_phase)
        trace.quadrature.append(quadrature)

    for n in range(len(blocks)):
        if n == 0 or n == len(blocks) - 1:
            trace.words.append(0)
            continue
        first = n * SAMPLES_PER_BLOCK
        pairs = [(trace.in_phase[g], trace.quadrature[g]) for g in range(first, first + SAMPLES_PER_BLOCK)]
        trace.words.append(pack_field(pairs))
    return trace


def field_words(blocks, coefficients=RESET_COEFFICIENTS, taps=HILBERT_TAPS):
    return run_stream(blocks, coefficients, taps).words


# -----------------------------------------------------------------------------
# Error acceptance
# -----------------------------------------------------------------------------

def tag_age(tag, tag_count):
    return (tag_count - 1 - tag) % 256


def drop_causes(tags, tag_count, issued, frozen=False, running=True):
    """DROP_CAUSE bits of an error word, zero when it is accepted.

    The window is judged on the tag of error 0, which is also the tag whose
    history row is read.
    """
    causes = 0
    if len(set(tags)) > 1:
        causes |= DROP_TAG_MISMATCH
    if tag_age(tags[0], tag_count) >= min(min(issued, ISSUED_LIMIT), TAG_WINDOW_LIMIT):
        causes |= DROP_TAG_WINDOW
    if frozen:
        causes |= DROP_FROZEN
    if not running:
        causes |= DROP_NOT_RUNNING
    return causes


def block_tag(block, first_valid_block, tag_at_first=0):
    return (tag_at_first + block - first_valid_block) % 256


def history_row(blocks, block):
    return list(blocks[block])


# -----------------------------------------------------------------------------
# Coefficient update
# -----------------------------------------------------------------------------

def projection_scale(x):
    return SQT[x]


def intensity_error(x, radial):
    if not -(1 << 15) <= radial < (1 << 15):
        raise ValueError(f"radial out of 16-bit range: {radial}")
    return (projection_scale(x) * radial + (1 << 12)) >> 13


def regressors(x):
    return 256, 4 * x, (x * x + 8) >> 4, (x * x * x + 512) >> 10


def gradients(samples, radials):
    totals = [0, 0, 0, 0]
    for x, radial in zip(samples, radials):
        error = intensity_error(x, radial)
        for k, p in enumerate(regressors(x)):
            totals[k] += p * error
    return totals


def saturate16(value):
    return min(max(value, COEFFICIENT_MIN), COEFFICIENT_MAX)


def update_coefficients(coefficients, samples, radials, mu):
    if not 0 <= mu <= 15:
        raise ValueError(f"MU out of range: {mu}")
    steps = [g >> mu for g in gradients(samples, radials)]
    return tuple(saturate16(c + step) for c, step in zip(coefficients, steps))


# -----------------------------------------------------------------------------
# Lane exclusion
# -----------------------------------------------------------------------------

def error_lane(index):
    return (index >> 3) & 7


def error_excluded(index, lane_exclude):
    return (lane_exclude >> error_lane(index)) & 1 == 1


def kept_errors(errors, lane_exclude):
    return [(index, radial) for index, radial in errors if not error_excluded(index, lane_exclude)]


def apply_error_word(coefficients, blocks, block, errors, mu, lane_exclude=RESET_LANE_EXCLUDE):
    """Coefficients after one accepted word.

    An excluded error adds no term, so a word whose errors are all excluded
    leaves the coefficients as they are.
    """
    row = history_row(blocks, block)
    kept = kept_errors(errors, lane_exclude)
    samples = [row[index] for index, _ in kept]
    radials = [radial for _, radial in kept]
    return update_coefficients(coefficients, samples, radials, mu)
