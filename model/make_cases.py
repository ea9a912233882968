#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdm_model as sdm
from sdm_model import Candidate

SEED = 0x5D3
ECO1_SEED = 0x5D4
ECO2_SEED = 0x5D5
GENERATOR = "model/make_cases.py"
CANDIDATE_RADIUS = 44
CANDIDATE_MINIMUM = 3


# CONSTELLATIONS
def gray(value):
    return value ^ (value >> 1)


def ring_constellation(radii, rotation, relabel):
    """Four rings of 16 points, odd rings turned by half a step, labels {gray(ring), gray(phase)}."""
    points = []
    for ring, radius in enumerate(radii):
        for phase in range(16):
            angle = rotation + 2 * math.pi * (phase + 0.5 * (ring & 1)) / 16
            ci = int(round(radius * math.cos(angle)))
            cq = int(round(radius * math.sin(angle)))
            label = relabel((gray(ring) << 4) | gray(phase))
            points.append((ci, cq, label))
    if len({(ci, cq) for ci, cq, _ in points}) != 64 or len({label for *_, label in points}) != 64:
        raise SystemExit("constellation has repeated points or labels")
    return points


def gs64_points():
    return ring_constellation((22, 50, 82, 118), math.pi / 32, lambda label: label)


def alt_points():
    # Turn a quarter step further and scramble the label bits, so every point and most labels move.
    def relabel(label):
        permuted = 0
        for bit, source in enumerate((3, 0, 5, 1, 4, 2)):
            permuted |= ((label >> source) & 1) << bit
        return permuted ^ 0x2D
    return ring_constellation((26, 56, 88, 124), math.pi / 16, relabel)


# CANDIDATE SELECTION
def region_centre(region):
    (i_low, _), (q_low, _) = sdm.region_bounds(region)
    return i_low + 7.5, q_low + 7.5


def select_candidates(points, region, k):
    """Points nearest to some symbol of the region, then others near its centre, three to K."""
    (i_low, i_high), (q_low, q_high) = sdm.region_bounds(region)
    nearest = set()
    for i in range(i_low, i_high + 1):
        for q in range(q_low, q_high + 1):
            nearest.add(min(range(len(points)),
                            key=lambda n: ((i - points[n][0]) ** 2 + (q - points[n][1]) ** 2, n)))
    centre_i, centre_q = region_centre(region)
    by_centre = sorted(range(len(points)),
                       key=lambda n: ((points[n][0] - centre_i) ** 2 + (points[n][1] - centre_q) ** 2, n))
    chosen = [n for n in by_centre if n in nearest][:k]
    for n in by_centre:
        if len(chosen) == k:
            break
        if n in chosen:
            continue
        if (len(chosen) < CANDIDATE_MINIMUM
                or math.hypot(points[n][0] - centre_i, points[n][1] - centre_q) <= CANDIDATE_RADIUS):
            chosen.append(n)
    return chosen


def fill_region(rng, points, chosen, k):
    """Spread the chosen points over random slots below K, other slots hold points the lane must not use."""
    slots = list(range(k))
    rng.shuffle(slots)
    others = [n for n in range(len(points)) if n not in chosen]
    word = [None] * 8
    for slot, n in zip(slots, chosen):
        word[slot] = Candidate(points[n][0], points[n][1], points[n][2], True)
    for slot in slots[len(chosen):]:
        ci, cq, label = points[rng.choice(others)]
        word[slot] = Candidate(ci, cq, label, False)

    # Slots at K and above are marked valid, because a lane built with a smaller K must ignore them.
    for slot in range(k, 8):
        ci, cq, label = points[rng.choice(others)]
        word[slot] = Candidate(ci, cq, label, True)
    return word


def constellation_table(rng, points, k):
    table = sdm.Table()
    for region in range(sdm.REGIONS):
        table.set_region(region, fill_region(rng, points, select_candidates(points, region, k), k))
    return table


# EDGE TABLE
EDGE_KINDS = (
    "empty",            # no valid candidate, invalid ones sit on the region
    "single",           # one valid candidate in a random slot
    "duplicate",        # two valid slots with the same point and different labels
    "mirror",           # valid pair mirrored about the region centre, ties on the bisector
    "same_label",       # every valid candidate has the same label, half the trees empty
    "constant_bit",     # one label bit equal for all valid candidates
    "far",              # extreme coordinates on the far corners
    "invalid_close",    # invalid candidates nearer than every valid one
    "full_random",      # eight valid candidates anywhere on the plane
)


def random_point(rng):
    return rng.randint(-128, 127), rng.randint(-128, 127)


def point_in(rng, region, margin=0):
    (i_low, i_high), (q_low, q_high) = sdm.region_bounds(region)
    return (clamp(rng.randint(i_low - margin, i_high + margin)),
            clamp(rng.randint(q_low - margin, q_high + margin)))


def clamp(value):
    return max(-128, min(127, value))


def edge_kind(region):
    corners = {0x00, 0x0F, 0xF0, 0xFF, 0x11, 0xEE}
    if region in corners:
        return "far"
    return EDGE_KINDS[(region * 5 + (region >> 4)) % len(EDGE_KINDS)]


def edge_region(rng, region):
    kind = edge_kind(region)
    centre_i, centre_q = (int(v) for v in region_centre(region))
    labels = rng.sample(range(64), 8)

    if kind == "empty":
        return [Candidate(*point_in(rng, region), labels[s], False) for s in range(8)]

    if kind == "single":
        keep = rng.randrange(8)
        return [Candidate(*point_in(rng, region, 24), labels[s], s == keep) for s in range(8)]

    if kind == "duplicate":
        word = [Candidate(*point_in(rng, region, 40), labels[s], rng.random() < 0.6) for s in range(8)]
        first, second = sorted(rng.sample(range(8), 2))
        ci, cq = point_in(rng, region, 4)
        word[first] = Candidate(ci, cq, labels[first], True)
        word[second] = Candidate(ci, cq, labels[first] ^ 0x3F, True)
        return word

    if kind == "mirror":
        word = [Candidate(*point_in(rng, region, 48), labels[s], rng.random() < 0.3) for s in range(8)]
        offset_i, offset_q = rng.randint(1, 12), rng.randint(-12, 12)
        first, second = rng.sample(range(8), 2)
        word[first] = Candidate(clamp(centre_i + offset_i), clamp(centre_q + offset_q), labels[first], True)
        word[second] = Candidate(clamp(centre_i - offset_i), clamp(centre_q - offset_q), labels[second], True)
        return word

    if kind == "same_label":
        label = rng.randrange(64)
        return [Candidate(*point_in(rng, region, 32), label, rng.random() < 0.8 or s == 0) for s in range(8)]

    if kind == "constant_bit":
        bit = rng.randrange(6)
        value = rng.randrange(2)
        word = []
        for s in range(8):
            label = (labels[s] & ~(1 << bit)) | (value << bit)
            word.append(Candidate(*point_in(rng, region, 32), label, s < 7 or rng.random() < 0.5))
        return word

    if kind == "far":
        # Corners opposite the region give the largest distances, 255^2 + 255^2 = 130050 at most.
        extremes = [(-128, -128), (127, 127), (-128, 127), (127, -128)]
        extremes.sort(key=lambda p: -((p[0] - centre_i) ** 2 + (p[1] - centre_q) ** 2))
        word = []
        for s in range(8):
            ci, cq = extremes[s % 2]
            if s >= 4:
                ci, cq = extremes[2 + s % 2]
            word.append(Candidate(ci, cq, labels[s], s != 6))
        return word

    if kind == "invalid_close":
        word = []
        for s in range(8):
            if s % 2 == 0:
                word.append(Candidate(*point_in(rng, region), labels[s], False))
            else:
                word.append(Candidate(*point_in(rng, region, 64), labels[s], True))
        return word

    return [Candidate(*random_point(rng), labels[s], True) for s in range(8)]


def edge_table(rng):
    table = sdm.Table()
    for region in range(sdm.REGIONS):
        table.set_region(region, edge_region(rng, region))
    return table


# VECTORS
VECTOR_SCALES = (1, 17, 256, 1000, 4095)


def boundary_symbols(rng, table, region, count, k):
    """Symbols of a region where the two nearest valid candidates are within a few units of a tie."""
    (i_low, i_high), (q_low, q_high) = sdm.region_bounds(region)
    candidates = [c for c in table.candidates(region, k) if c.valid]
    if len(candidates) < 2:
        return []
    scored = []
    for i in range(i_low, i_high + 1):
        for q in range(q_low, q_high + 1):
            distances = sorted((i - c.ci) ** 2 + (q - c.cq) ** 2 for c in candidates)
            scored.append((distances[1] - distances[0], i, q))
    scored.sort()
    best = [(i, q) for gap, i, q in scored[:4 * count]]
    return rng.sample(best, min(count, len(best)))


def make_vectors(rng, table, extra_symbols, k):
    symbols = []

    # every region once
    for region in range(sdm.REGIONS):
        symbols.append(point_in(rng, region))

    # whole plane
    symbols += [random_point(rng) for _ in range(900)]

    # decision boundaries
    for region in rng.sample(range(sdm.REGIONS), 250):
        symbols += boundary_symbols(rng, table, region, 4, k)

    # region edges
    for _ in range(120):
        i, q = random_point(rng)
        if rng.random() < 0.5:
            i = (i & ~0xF) | rng.choice((0, 15))
        else:
            q = (q & ~0xF) | rng.choice((0, 15))
        symbols.append((i, q))

    # plane corners and axes
    for i in (-128, -1, 0, 127):
        for q in (-128, -1, 0, 127):
            symbols.append((i, q))
    symbols += extra_symbols

    # Scales in blocks, so the bench can hold one scale over many symbols.
    rng.shuffle(symbols)
    scales = list(VECTOR_SCALES) + sorted(rng.sample(range(2, 4095), 3))
    block = -(-len(symbols) // len(scales))
    words = []
    for index, (i, q) in enumerate(symbols):
        scale = scales[index // block]
        result = sdm.demap_symbol(table, i, q, scale, k)
        words.append(sdm.vector_word(i, q, scale, result))
    return words


def edge_extra_symbols(rng):
    symbols = []
    for region in range(sdm.REGIONS):
        kind = edge_kind(region)
        (i_low, i_high), (q_low, q_high) = sdm.region_bounds(region)
        if kind == "mirror":
            # exact tie of the mirrored pair
            centre_i, centre_q = (int(v) for v in region_centre(region))
            symbols.append((centre_i, centre_q))
        if kind == "duplicate":
            symbols.append(point_in(rng, region))
        if kind == "far":
            symbols += [(i_low, q_low), (i_high, q_high), (i_low, q_high), (i_high, q_low)]
    return symbols


def write_vectors(path, words, comment, digits=24):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# ECO 1: ROUNDING TABLE
# Each design is one region whose symbol sees the LLR differences given, bit 0 first. A candidate at squared
# distance d0 is the nearest, and bit b has one candidate at d0 + |D| with that bit flipped, so m(b,1) - m(b,0) = D.
ROUNDING_DESIGNS = (
    (0x13, (1, -1, 61, -61, 64, -64)),
    (0x24, (3, -3, 5, -5, 63, -63)),
    (0x35, (61, -61, 63, -63, 64, -64)),
    (0x46, (2, -2, 7, -7, 62, -62)),
    (0x57, (64, -64, 32, -32, 16, -16)),
    (0x68, (5, -5, 9, -9, 60, -60)),
    (0x9B, (1, 1, 63, 63, -1, -63)),
    (0xAC, (-3, -61, 3, 61, -3, 61)),
)
ROUNDING_SINGLE = 0x79                  # one valid candidate, so every tree of one side is empty
ROUNDING_EMPTY = 0x8A                   # no valid candidate
# 2048 puts every odd difference on a tie, 2047 and 2049 put a difference of one just below and above a half,
# 2022 takes 64 to 31.59, and 4095 is the largest scale.
ROUNDING_SCALES = (2048, 2047, 2049, 2022, 4095, 1, 256)


def offsets_at(distance):
    """Every (di, dq) with di^2 + dq^2 == distance."""
    found = []
    for di in range(-255, 256):
        rest = distance - di * di
        if rest < 0:
            continue
        dq = math.isqrt(rest)
        if dq * dq == rest:
            found += [(di, dq), (di, -dq)] if dq else [(di, 0)]
    return found


def point_at(rng, centre, distance, taken):
    options = [(centre[0] + di, centre[1] + dq) for di, dq in offsets_at(distance)]
    options = [p for p in options if -128 <= p[0] <= 127 and -128 <= p[1] <= 127 and p not in taken]
    return rng.choice(options) if options else None


def rounding_region(rng, region, differences, k):
    (i_low, _), (q_low, _) = sdm.region_bounds(region)
    symbol = (i_low + 7, q_low + 7)
    sign_bits = sum(1 << bit for bit, d in enumerate(differences) if d < 0)
    for nearest in range(0, 400):
        taken = []
        points = []
        for d in [0] + [abs(d) for d in differences]:
            point = point_at(rng, symbol, nearest + d, taken)
            if point is None:
                break
            taken.append(point)
            points.append(point)
        if len(points) == len(differences) + 1:
            break
    else:
        raise SystemExit(f"rounding design of region {region:#x} has no placement")

    labels = [sign_bits] + [sign_bits ^ (1 << bit) for bit in range(len(differences))]
    slots = rng.sample(range(k), min(k, len(points)))
    word = [Candidate(*point_in(rng, region, 40), rng.randrange(64), False) for _ in range(8)]
    for slot, (ci, cq), label in zip(slots, points, labels):
        word[slot] = Candidate(ci, cq, label, True)
    return word, symbol


def rounding_table(rng, k):
    table = sdm.Table()
    symbols = []
    for region in range(sdm.REGIONS):
        table.set_region(region, [Candidate(*point_in(rng, region, 40), rng.randrange(64), False) for _ in range(8)])
    for region, differences in ROUNDING_DESIGNS:
        word, symbol = rounding_region(rng, region, differences, k)
        table.set_region(region, word)
        symbols.append(symbol)
    word = [Candidate(*point_in(rng, ROUNDING_SINGLE, 40), rng.randrange(64), False) for _ in range(8)]
    word[rng.randrange(k)] = Candidate(*point_in(rng, ROUNDING_SINGLE, 8), rng.randrange(64), True)
    table.set_region(ROUNDING_SINGLE, word)
    symbols += [point_in(rng, ROUNDING_SINGLE), point_in(rng, ROUNDING_EMPTY)]
    return table, symbols


def rounding_vectors(rng, table, design_symbols, k):
    words = []
    for scale in ROUNDING_SCALES:
        symbols = list(design_symbols)
        for region, _ in ROUNDING_DESIGNS:
            symbols += [point_in(rng, region) for _ in range(6)]
        rng.shuffle(symbols)
        for i, q in symbols:
            result = sdm.demap_symbol(table, i, q, scale, k, rounding=True)
            words.append(sdm.vector_word(i, q, scale, result))
    return words


def rounded_copy(table, words, k):
    """The base vectors with the LLRs that ECO 1 gives for the same symbols and scales."""
    rounded = []
    for word in words:
        vector = sdm.decode_vector(word)
        result = sdm.demap_symbol(table, vector["i"], vector["q"], vector["scale"], k, rounding=True)
        rounded.append(sdm.vector_word(vector["i"], vector["q"], vector["scale"], result))
    return rounded


# ECO 2: THRESHOLD TABLES
# The corner table has one valid candidate at (-128, -128) in every region, so d = (I+128)^2 + (Q+128)^2 goes up
# to 130,050. The outside table has two valid candidates 6 to the side of every region, so every decision has
# 36 <= d <= 457 and a threshold of 0 drops it. Their labels 0 and 63 make every LLR depend on the scale.
CORNER = (-128, -128)
THRESHOLD_VALUES = (0, 1, 4, 9, 99, 999, 2047, 3999, 4062, 4063, 4064, 4094, 4095)
THRESHOLD_SCALE = 256


def corner_table(rng, k):
    table = sdm.Table()
    for region in range(sdm.REGIONS):
        word = [Candidate(*point_in(rng, region, 40), rng.randrange(64), False) for _ in range(8)]
        word[rng.randrange(k)] = Candidate(*CORNER, rng.randrange(64), True)
        table.set_region(region, word)
    return table


def outside_table(rng, k):
    table = sdm.Table()
    for region in range(sdm.REGIONS):
        (i_low, i_high), (q_low, _) = sdm.region_bounds(region)
        ci = i_low - 6 if i_low - 6 >= -128 else i_high + 6
        word = [Candidate(*point_in(rng, region, 40), rng.randrange(64), False) for _ in range(8)]
        first, second = rng.sample(range(k), 2)
        word[first] = Candidate(ci, q_low + 3, 0x00, True)
        word[second] = Candidate(ci, q_low + 12, 0x3F, True)
        table.set_region(region, word)
    return table


def corner_distances():
    reachable = {}
    for x in range(256):
        for y in range(256):
            reachable.setdefault(x * x + y * y, (x + CORNER[0], y + CORNER[1]))
    return reachable


def corner_symbols_near(threshold, reachable):
    """The farthest symbols kept at T and at T-1 in d[16:5], and the nearest two dropped."""
    top = 32 * threshold + 31
    kept = sorted(d for d in reachable if d <= top)
    dropped = sorted(d for d in reachable if d > top)
    wanted = kept[-1:] + [d for d in kept if d < 32 * threshold][-1:] + dropped[:2]
    return [reachable[d] for d in wanted]


def threshold_vectors(rng, table, k):
    words = []
    reachable = corner_distances()
    for threshold in THRESHOLD_VALUES:
        symbols = corner_symbols_near(threshold, reachable) + [random_point(rng) for _ in range(12)]
        rng.shuffle(symbols)
        for i, q in symbols:
            result = sdm.demap_symbol(table, i, q, THRESHOLD_SCALE, k, rounding=True, threshold=threshold)
            words.append(sdm.vector_word(i, q, THRESHOLD_SCALE, result, threshold))
    return words


def write_eco_cases(out, k, base_tables, base_vectors):
    eco1 = os.path.join(out, "eco1")
    eco2 = os.path.join(out, "eco2")
    os.makedirs(eco1, exist_ok=True)
    os.makedirs(eco2, exist_ok=True)

    rng = random.Random(ECO1_SEED)
    table, design_symbols = rounding_table(rng, k)
    table.write_hex(os.path.join(eco1, "round_coord.hex"), os.path.join(eco1, "round_label.hex"),
                    f"round table, generated by {GENERATOR}")
    words = rounding_vectors(rng, table, design_symbols, k)
    write_vectors(os.path.join(eco1, "vectors_round.hex"), words, f"round vectors, generated by {GENERATOR}")
    print(f"eco1 round: {len(words)} vectors")
    for name, words in base_vectors.items():
        rounded = rounded_copy(base_tables[name], words, k)
        write_vectors(os.path.join(eco1, f"vectors_{name}.hex"), rounded,
                      f"{name} vectors with rounded LLRs, generated by {GENERATOR}")

    rng = random.Random(ECO2_SEED)
    corner = corner_table(rng, k)
    corner.write_hex(os.path.join(eco2, "corner_coord.hex"), os.path.join(eco2, "corner_label.hex"),
                     f"corner table, generated by {GENERATOR}")
    outside = outside_table(rng, k)
    outside.write_hex(os.path.join(eco2, "outside_coord.hex"), os.path.join(eco2, "outside_label.hex"),
                      f"outside table, generated by {GENERATOR}")
    words = threshold_vectors(rng, corner, k)
    write_vectors(os.path.join(eco2, "vectors_threshold.hex"), words,
                  f"threshold vectors on the corner table, generated by {GENERATOR}", digits=28)
    print(f"eco2 threshold: {len(words)} vectors")


# STATISTICS
def valid_histogram(table, k):
    histogram = [0] * 9
    for region in range(sdm.REGIONS):
        histogram[sum(c.valid for c in table.candidates(region, k))] += 1
    return histogram


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--k", type=int, default=sdm.K_DEFAULT, choices=range(6, 9))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(SEED)

    tables = {
        "gs64": constellation_table(rng, gs64_points(), args.k),
        "alt": constellation_table(rng, alt_points(), args.k),
        "edge": edge_table(rng),
    }
    for name, table in tables.items():
        table.write_hex(os.path.join(args.out, f"{name}_coord.hex"),
                        os.path.join(args.out, f"{name}_label.hex"),
                        f"{name} table, generated by {GENERATOR}")
        print(f"{name}: valid candidates per region {valid_histogram(table, args.k)}")

    vectors = {}
    for name in ("gs64", "edge"):
        extra = edge_extra_symbols(rng) if name == "edge" else []
        vectors[name] = make_vectors(rng, tables[name], extra, args.k)
        write_vectors(os.path.join(args.out, f"vectors_{name}.hex"), vectors[name],
                      f"{name} vectors, generated by {GENERATOR}")
        print(f"{name}: {len(vectors[name])} vectors")

    # The engineering changes draw from seeds of their own, so the base files above stay as they are.
    write_eco_cases(args.out, args.k, tables, vectors)


if __name__ == "__main__":
    main()
