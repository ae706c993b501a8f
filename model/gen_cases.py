#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : expected vectors of the testbench cases
# =============================================================================

import bisect
import os
import random
import sys

import kkr_model as model
from kkr_tables import hilbert_coefficients

BLOCK = model.SAMPLES_PER_BLOCK
TAPS = model.HILBERT_TAPS


# -----------------------------------------------------------------------------
# File writers
# -----------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w", encoding="ascii", newline="\n") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_input(path, blocks):
    write_lines(path, [f"{model.pack_samples(samples):096x}" for samples in blocks])


def write_output(path, words):
    write_lines(path, [f"{word:0256x}" for word in words])


def write_coefficients(path, coefficients):
    write_lines(path, [f"{c & 0xFFFF:04x}" for c in coefficients])


def error_line(block, errors, coefficients):
    pairs = " ".join(f"{index} {radial}" for index, radial in errors)
    return f"{block} {pairs} " + " ".join(str(c) for c in coefficients)


def init_line(coefficients, mu):
    return "init " + " ".join(str(c) for c in coefficients) + f" {mu}"


ERROR_HEADER = "# block idx0 rad0 idx1 rad1 idx2 rad2 idx3 rad3 c0 c1 c2 c3"


# -----------------------------------------------------------------------------
# Statistics
# -----------------------------------------------------------------------------

def checked_range(trace):
    return range(BLOCK, len(trace.log) - BLOCK)


def stream_statistics(trace):
    samples = checked_range(trace)
    phases = [trace.phase[g] for g in samples]
    fields = [trace.in_phase[g] for g in samples] + [trace.quadrature[g] for g in samples]
    mantissas = {model.exponent_mantissa(trace.intensity[g])[1] for g in samples}
    return {
        "clamp_low": sum(trace.clamped_low[g] for g in samples),
        "clamp_high": sum(trace.clamped_high[g] for g in samples),
        "samples": len(samples),
        "log": (min(trace.log[g] for g in samples), max(trace.log[g] for g in samples)),
        "signed_phase": (min(model.to_signed(p, 10) for p in phases), max(model.to_signed(p, 10) for p in phases)),
        "field": (min(fields), max(fields)),
        "quadrants": [sum(1 for p in phases if p >> 8 == q) for q in range(4)],
        "phase_values": len(set(phases)),
        "mantissas": len(mantissas),
    }


def coefficient_text(coefficients):
    return "(" + ", ".join(str(c) for c in coefficients) + ")"


def row(label, value, indent=2):
    return " " * indent + label.ljust(26 - indent) + str(value)


def summary_lines(name, blocks, sets):
    lines = [f"case {name}", row("blocks", blocks)]
    for label, coefficients, statistics in sets:
        low, high = statistics["log"]
        phase_low, phase_high = statistics["signed_phase"]
        field_low, field_high = statistics["field"]
        quadrants = " ".join(str(count) for count in statistics["quadrants"])
        lines += [
            row(f"set {label} coefficients", coefficient_text(coefficients)),
            row("clamps y=1 / 4095", f"{statistics['clamp_low']} / {statistics['clamp_high']} of {statistics['samples']}", 4),
            row("L min / max", f"{low} / {high}", 4),
            row("P signed min / max", f"{phase_low} / {phase_high}", 4),
            row("I, Q min / max", f"{field_low} / {field_high}", 4),
            row("P quadrants 0..3", quadrants, 4),
            row("P values used", f"{statistics['phase_values']} of 1024", 4),
            row("mantissas used", f"{statistics['mantissas']} of 256", 4),
        ]
    return lines


def lanes_differ(first, second, blocks):
    for n in blocks:
        for lane in range(model.LANES):
            if model.lane_slice(first[n], lane) == model.lane_slice(second[n], lane):
                return False
    return True


def random_blocks(rng, count):
    return [[rng.randrange(64) for _ in range(BLOCK)] for _ in range(count)]


# -----------------------------------------------------------------------------
# Case workload
# -----------------------------------------------------------------------------

def workload_error(blocks, block, radial_sets):
    """Pick the error word that turns set A into set B.

    Each error takes the largest sample of lanes 0, 3, 5 and 7 in the block.
    The first radial set whose B changes every lane of every checked word is
    used.
    """
    indices = []
    for lane in (0, 3, 5, 7):
        lane_samples = range(8 * lane, 8 * lane + 8)
        indices.append(max(lane_samples, key=lambda j: (blocks[block][j], -j)))

    words_a = model.field_words(blocks, model.RESET_COEFFICIENTS)
    for radials in radial_sets:
        errors = list(zip(indices, radials))
        coefficients_b = model.apply_error_word(model.RESET_COEFFICIENTS, blocks, block, errors, model.RESET_MU)
        words_b = model.field_words(blocks, coefficients_b)
        if lanes_differ(words_a, words_b, range(2, len(blocks) - 2)):
            return errors, coefficients_b
    raise RuntimeError("no radial set changes every lane of every word")


def case_workload(directory, rng):
    """Sustained random stream at reset coefficients, and set B one update away."""
    blocks = random_blocks(rng, 1200)
    block = 600
    radial_sets = [
        (12000, -12000, 12000, 12000),
        (12000, 12000, 12000, 12000),
        (-12000, -12000, -12000, -12000),
    ]
    errors, coefficients_b = workload_error(blocks, block, radial_sets)

    trace_a = model.run_stream(blocks, model.RESET_COEFFICIENTS)
    trace_b = model.run_stream(blocks, coefficients_b)
    write_input(os.path.join(directory, "workload.in.hex"), blocks)
    write_output(os.path.join(directory, "workload.out.hex"), trace_a.words)
    write_output(os.path.join(directory, "workload.outB.hex"), trace_b.words)
    write_coefficients(os.path.join(directory, "workload.coef.hex"), model.RESET_COEFFICIENTS)
    write_coefficients(os.path.join(directory, "workload.coefB.hex"), coefficients_b)
    write_lines(os.path.join(directory, "workload.err.txt"), [
        ERROR_HEADER,
        init_line(model.RESET_COEFFICIENTS, model.RESET_MU),
        error_line(block, errors, coefficients_b),
    ])

    summary = summary_lines("workload", len(blocks), [
        ("A", model.RESET_COEFFICIENTS, stream_statistics(trace_a)),
        ("B", coefficients_b, stream_statistics(trace_b)),
    ])
    summary.append(row("error word", f"block {block}, (index, radial) {errors}, MU {model.RESET_MU}"))
    return blocks, summary


# -----------------------------------------------------------------------------
# Case datapath
# -----------------------------------------------------------------------------

def case_datapath(directory, rng):
    """All four coefficients nonzero, y clamped at both ends."""
    blocks = random_blocks(rng, 400)
    coefficients = (-300, 16000, 2500, -1200)
    trace = model.run_stream(blocks, coefficients)
    statistics = stream_statistics(trace)
    if statistics["clamp_low"] == 0 or statistics["clamp_high"] == 0:
        raise RuntimeError("datapath case does not clamp at both ends")

    write_input(os.path.join(directory, "datapath.in.hex"), blocks)
    write_output(os.path.join(directory, "datapath.out.hex"), trace.words)
    write_coefficients(os.path.join(directory, "datapath.coef.hex"), coefficients)
    return summary_lines("datapath", len(blocks), [("A", coefficients, statistics)])


# -----------------------------------------------------------------------------
# Case lms
# -----------------------------------------------------------------------------

def indices_of(samples, wanted):
    return [j for j, x in enumerate(samples) if x in wanted]


def case_lms(directory, rng, blocks):
    """Error words against the workload stream, one word every 20 blocks.

    Random words at MU 6 come first. A second init line then sets MU 0 with
    the coefficients unchanged, and large positive radials on large samples
    drive c0 to +32767. Words on samples of value 1 then drive c0 alone to
    -32768, because p2 and p3 round to zero there.
    """
    coefficients = model.RESET_COEFFICIENTS
    lines = [ERROR_HEADER, init_line(coefficients, model.RESET_MU)]
    block = 20
    corner_radials = [-32768, 32767, 0, 1, -1]
    saturation_positive = 0
    saturation_negative = 0

    # Random words at MU 6
    for word in range(40):
        errors = []
        for n in range(4):
            radial = rng.randrange(-32768, 32768)
            if word < len(corner_radials) and n == 0:
                radial = corner_radials[word]
            errors.append((rng.randrange(64), radial))
        coefficients = model.apply_error_word(coefficients, blocks, block, errors, model.RESET_MU)
        lines.append(error_line(block, errors, coefficients))
        block += 20

    # Positive saturation at MU 0
    lines.append(init_line(coefficients, 0))
    while saturation_positive < 3:
        large = indices_of(blocks[block], range(48, 64))
        errors = [(rng.choice(large), rng.randrange(20000, 32768)) for _ in range(4)]
        coefficients = model.apply_error_word(coefficients, blocks, block, errors, 0)
        lines.append(error_line(block, errors, coefficients))
        if coefficients[0] == model.COEFFICIENT_MAX:
            saturation_positive += 1
        block += 20

    # Negative saturation of c0 at MU 0
    while saturation_negative < 2:
        ones = indices_of(blocks[block], (1,))
        if len(ones) == 0:
            block += 1
            continue
        errors = [(rng.choice(ones), -32768) for _ in range(4)]
        coefficients = model.apply_error_word(coefficients, blocks, block, errors, 0)
        lines.append(error_line(block, errors, coefficients))
        if coefficients[0] == model.COEFFICIENT_MIN:
            saturation_negative += 1
        block += 20

    if block > len(blocks) - 20:
        raise RuntimeError("lms words run past the workload stream")
    write_lines(os.path.join(directory, "lms.err.txt"), lines)

    words = sum(1 for line in lines if line[0].isdigit())
    return [
        "case lms",
        row("stream", f"workload.in.hex, blocks 20 to {block - 20}"),
        row("error words", f"{words} (40 at MU 6, {words - 40} at MU 0)"),
        row("final coefficients", coefficient_text(coefficients)),
    ]


# -----------------------------------------------------------------------------
# Case exclude
# -----------------------------------------------------------------------------

EXCLUDE_MASKS = [1 << lane for lane in range(model.LANES)] + [0x36, 0xFF, 0x00]


def lane_indices(lanes, samples):
    """Indices of the lanes whose sample is 8 or more, so each error moves all four terms."""
    return [j for j in range(BLOCK) if model.error_lane(j) in lanes and samples[j] >= 8]


def decoded_errors(errors, lane_exclude, decode):
    return [error for n, error in enumerate(errors) if not (lane_exclude >> decode(errors, n)) & 1]


# Wrong readings of the exclusion that every group must tell apart from the
# right one. Lane 8 stands for no lane, so that no error is excluded.
WRONG_DECODES = {
    "exclusion ignored": lambda errors, n: 8,
    "index[4:2]": lambda errors, n: (errors[n][0] >> 2) & 7,
    "index[2:0]": lambda errors, n: errors[n][0] & 7,
    "lanes reversed": lambda errors, n: 7 - model.error_lane(errors[n][0]),
    "lane of error 0": lambda errors, n: model.error_lane(errors[0][0]),
    "lane of the next error": lambda errors, n: model.error_lane(errors[(n + 1) % 4][0]),
    "lane of the previous error": lambda errors, n: model.error_lane(errors[(n - 1) % 4][0]),
}


def group_update(coefficients, samples, words, masks, decode=None):
    for errors, mask in zip(words, masks):
        if decode is None:
            kept = model.kept_errors(errors, mask)
        else:
            kept = decoded_errors(errors, mask, decode)
        coefficients = model.update_coefficients(
            coefficients, [samples[index] for index, _ in kept], [radial for _, radial in kept], model.RESET_MU)
    return coefficients


def group_words(rng, samples, mask):
    """Four words on one block: one that mixes excluded and kept lanes, one whose
    errors are all excluded and two at random, the mixed word first."""
    excluded = [lane for lane in range(model.LANES) if (mask >> lane) & 1]
    kept = [lane for lane in range(model.LANES) if not (mask >> lane) & 1]
    everywhere = lane_indices(range(model.LANES), samples)

    def radial():
        return rng.choice((-1, 1)) * rng.randrange(6000, 20000)

    def pick(lanes):
        return rng.choice(lane_indices(lanes, samples) or everywhere)

    mixed = [pick(excluded or kept), pick(kept or excluded), pick(excluded or kept), pick(range(model.LANES))]
    rng.shuffle(mixed)
    words = [[(index, radial()) for index in mixed]]
    words.append([(pick(excluded or kept), radial()) for _ in range(4)])
    for _ in range(2):
        words.append([(rng.choice(everywhere), radial()) for _ in range(4)])
    return [words[0]] + rng.sample(words[1:], 3)


def case_exclude(directory, rng, blocks):
    """Error words against the workload stream under each LANE_EXCLUDE value.

    Each group holds four words on one block at MU 6. Every group's result
    differs from that of each wrong reading of the exclusion, and from the
    group run with the previous value in its first word.
    """
    coefficients = model.RESET_COEFFICIENTS
    lines = [ERROR_HEADER, "# exclude: LANE_EXCLUDE for the words below", init_line(coefficients, model.RESET_MU)]
    previous = model.RESET_LANE_EXCLUDE
    used = []
    for group, mask in enumerate(EXCLUDE_MASKS):
        # The bench spends about 200 cycles on a group and its register
        # accesses, so each block reaches the output soon after the group before
        block = 40 + (200 * group) % 1140
        used.append(block)
        samples = blocks[block]
        for _ in range(200):
            words = group_words(rng, samples, mask)
            right = group_update(coefficients, samples, words, [mask] * 4)
            wrong = {name: group_update(coefficients, samples, words, [mask] * 4, decode)
                     for name, decode in WRONG_DECODES.items()}
            wrong["previous value in the first word"] = group_update(coefficients, samples, words, [previous] + [mask] * 3)
            wrong["value inverted"] = group_update(coefficients, samples, words, [mask ^ 0xFF] * 4)
            # Decodes that send every error to an excluded lane cannot differ
            if mask == 0xFF:
                wrong = {name: value for name, value in wrong.items() if name not in WRONG_DECODES or name == "exclusion ignored"}
            if mask == 0x00:
                wrong = {name: value for name, value in wrong.items() if name not in WRONG_DECODES}
            if all(value != right for value in wrong.values()):
                break
        else:
            raise RuntimeError(f"no group of words tells LANE_EXCLUDE {mask:#04x} from its wrong readings")

        lines.append(f"exclude {mask}")
        for errors in words:
            after = model.apply_error_word(coefficients, blocks, block, errors, model.RESET_MU, mask)
            if all(model.error_excluded(index, mask) for index, _ in errors) and after != coefficients:
                raise RuntimeError("a word with every error excluded moves the coefficients")
            coefficients = after
            lines.append(error_line(block, errors, coefficients))
        previous = mask

    write_lines(os.path.join(directory, "exclude.err.txt"), lines)
    return [
        "case exclude",
        row("stream", "workload.in.hex, blocks " + " ".join(str(block) for block in used)),
        row("LANE_EXCLUDE values", " ".join(f"{mask:02x}" for mask in EXCLUDE_MASKS)),
        row("error words", f"{4 * len(EXCLUDE_MASKS)} at MU {model.RESET_MU}, four a value"),
        row("final coefficients", coefficient_text(coefficients)),
    ]


# -----------------------------------------------------------------------------
# Case phase
# -----------------------------------------------------------------------------

def difference_table(levels):
    pairs = {}
    for a, level_a in enumerate(levels):
        for b, level_b in enumerate(levels):
            pairs.setdefault(level_a - level_b, []).append((a, b))
    return pairs


def nearest(values, target, count):
    position = bisect.bisect_left(values, target)
    low = max(position - count, 0)
    candidates = values[low:position + count]
    return sorted(candidates, key=lambda v: abs(v - target))[:count]


def solve_differences(residual, weights, differences):
    """Differences d_i with sum(w_i * d_i) within [residual - 2048, residual + 2047]."""
    if len(weights) == 1:
        for d in nearest(differences, residual / weights[0], 3):
            if -2048 <= residual - weights[0] * d <= 2047:
                return [d]
        return None
    for d in nearest(differences, residual / sum(weights), 6):
        rest = solve_differences(residual - weights[0] * d, weights[1:], differences)
        if rest is not None:
            return [d] + rest
    return None


def phase_window(target, pairs, rng, taps):
    half = (taps - 1) // 2
    coefficients = hilbert_coefficients(taps)
    offsets = [m for m in range(1, half + 1) if coefficients[m - 1] != 0]
    weights = [coefficients[m - 1] for m in offsets]
    differences = sorted(pairs)

    for value in (target, target - 1024):
        solution = solve_differences(value * 4096, weights, differences)
        if solution is None:
            continue
        window = [rng.randrange(64) for _ in range(taps)]
        window[half] = rng.randrange(40, 64)
        for m, d in zip(offsets, solution):
            window[half - m], window[half + m] = rng.choice(pairs[d])
        return window
    return None


def case_phase(directory, rng):
    """Every phase value once, at reset coefficients.

    Target t is centred at stream position 71 + 17t, so the windows do not
    overlap and the targets step through all 64 sample positions. Phase t
    then reaches each position in all four quadrants.
    """
    levels = [model.log_intensity(model.linearize(x, model.RESET_COEFFICIENTS)) for x in range(64)]
    pairs = difference_table(levels)
    half = (TAPS - 1) // 2
    spacing = 17
    start = BLOCK + half

    length = start + spacing * 1023 + half + 1
    count = -(-length // BLOCK) + 1
    stream = [rng.randrange(64) for _ in range(count * BLOCK)]
    # Short filters cannot reach every phase from six-bit samples
    reached = []
    for target in range(1024):
        window = phase_window(target, pairs, rng, TAPS)
        if window is None:
            continue
        reached.append(target)
        centre = start + spacing * target
        stream[centre - half:centre + half + 1] = window
    blocks = [stream[n * BLOCK:(n + 1) * BLOCK] for n in range(count)]

    trace = model.run_stream(blocks, model.RESET_COEFFICIENTS)
    for target in reached:
        if trace.phase[start + spacing * target] != target:
            raise RuntimeError(f"phase target {target} missed")
    for position in range(BLOCK):
        quadrants = {trace.phase[g] >> 8 for g in range(BLOCK + position, len(stream) - BLOCK, BLOCK)}
        if quadrants != {0, 1, 2, 3}:
            raise RuntimeError(f"sample position {position} misses a quadrant")

    write_input(os.path.join(directory, "phase.in.hex"), blocks)
    write_output(os.path.join(directory, "phase.out.hex"), trace.words)
    write_coefficients(os.path.join(directory, "phase.coef.hex"), model.RESET_COEFFICIENTS)
    lines = summary_lines("phase", len(blocks), [("A", model.RESET_COEFFICIENTS, stream_statistics(trace))])
    return lines + [f"  phase values placed at their targets: {len(reached)} of 1024"]


# -----------------------------------------------------------------------------
# Cases mantissa01 and mantissa23
# -----------------------------------------------------------------------------

def mantissa_coefficients(offset):
    """y = 256 + 4x + offset, so m = 4x + offset at exponent 8."""
    return (1024 + 4 * offset, 1024, 0, 0)


def case_mantissa(directory, rng, name, offsets, mantissas_seen):
    """Every sample position sees every x, one mantissa residue per set.

    Block n, sample j holds order[(5j + n) mod 64], so each position takes
    every value of x once in any 64 consecutive blocks.
    """
    order = list(range(64))
    rng.shuffle(order)
    count = BLOCK + 2
    blocks = [[order[(5 * j + n) % 64] for j in range(BLOCK)] for n in range(count)]

    sets = []
    for label, offset, suffix in zip("AB", offsets, ("", "B")):
        coefficients = mantissa_coefficients(offset)
        trace = model.run_stream(blocks, coefficients)
        for g in checked_range(trace):
            mantissas_seen[g % BLOCK].add(model.exponent_mantissa(trace.intensity[g])[1])
        write_output(os.path.join(directory, f"{name}.out{suffix}.hex"), trace.words)
        write_coefficients(os.path.join(directory, f"{name}.coef{suffix}.hex"), coefficients)
        sets.append((label, coefficients, stream_statistics(trace)))

    write_input(os.path.join(directory, f"{name}.in.hex"), blocks)
    return summary_lines(name, count, sets)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def generate(directory):
    os.makedirs(directory, exist_ok=True)

    summary = [f"HILBERT_TAPS {TAPS}, statistics over blocks 1 to N-2", ""]
    workload_blocks, lines = case_workload(directory, random.Random(1201))
    summary += lines + [""]
    summary += case_datapath(directory, random.Random(4002)) + [""]
    summary += case_lms(directory, random.Random(5003), workload_blocks) + [""]
    summary += case_exclude(directory, random.Random(6004), workload_blocks) + [""]
    summary += case_phase(directory, random.Random(1024)) + [""]

    mantissas_seen = [set() for _ in range(BLOCK)]
    summary += case_mantissa(directory, random.Random(256), "mantissa01", (0, 1), mantissas_seen) + [""]
    summary += case_mantissa(directory, random.Random(257), "mantissa23", (2, 3), mantissas_seen)
    if any(len(seen) != 256 for seen in mantissas_seen):
        raise RuntimeError("a sample position misses a mantissa value")
    summary += ["", "mantissa01 and mantissa23 together give every sample position all 256 mantissas"]

    write_lines(os.path.join(directory, "summary.txt"), summary)
    return summary


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    directory = os.path.join(root, "tests", "cases")
    if len(sys.argv) > 1:
        directory = sys.argv[1]
    for line in generate(directory):
        print(line)


if __name__ == "__main__":
    main()
