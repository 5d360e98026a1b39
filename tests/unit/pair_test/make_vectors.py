#!/usr/bin/env python3

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import dtt_model as model

LIMIT = (1 << model.COORD_BITS) - 1
SIDE_MASK = 0xFFFF
OUT_OF_RANGE_CODES = [0x4000, 0x4001, 0x7BFF, 0x7C00, 0x7FFF, 0xC000, 0xFFFF]


# second reading of the specification, kept apart from the model

def reading_radius(code):
    exponent = (code >> 10) & 0x1F
    fraction = code & 0x3FF
    if exponent == 0:
        return fraction
    if exponent < 16:
        return (1024 + fraction) << (exponent - 1)
    return None


def reading_round(value, bits, upward):
    if value < 1 << bits:
        return value
    step = 1 << (value.bit_length() - bits)
    if upward:
        return (value + step - 1) // step * step
    return value // step * step


def reading_decision(target, source, theta, threshold):
    def field(word, low, width):
        return (word >> low) & ((1 << width) - 1)

    distance = sum((field(target, low, 24) - field(source, low, 24)) ** 2 for low in (0, 24, 48))
    target_code = field(target, 72, 15)
    source_code = field(source, 72, 15)
    target_radius = reading_radius(target_code)
    source_radius = reading_radius(source_code)
    accept = False
    if target_radius is not None and source_radius is not None:
        radius_sum = reading_round(target_radius + source_radius, 12, True)
        square = reading_round(radius_sum ** 2, 16, True)
        left = reading_round(square * theta, 16, True)
        accept = left < reading_round(distance, 16, False) * 4096
    target_leaf = field(target, 112, 1)
    source_leaf = field(source, 112, 1)
    both_leaf = target_leaf and source_leaf
    product = field(target, 104, 8) * field(source, 104, 8)
    if target_leaf != source_leaf:
        split_source = target_leaf
    else:
        split_source = source_code > target_code
    return {"accept": accept, "both_leaf": both_leaf,
            "oversize": both_leaf and product >= threshold, "split_source": split_source}


# node words and offsets

def node_word(position, radius, leaf=False, count=0, rng=None):
    word = model.pack_node(model.Node(*position, radius=radius, count=count, leaf=leaf))
    if rng is not None:
        word |= rng.getrandbits(16) << 88
        word |= rng.getrandbits(15) << 113
    return word


def place(offsets, rng):
    target = []
    source = []
    for offset in offsets:
        low = max(0, -offset)
        high = min(LIMIT, LIMIT - offset)
        base = rng.randint(low, high)
        source.append(base)
        target.append(base + offset)
    return target, source


def exact_offsets(distance):
    first = math.isqrt(distance)
    for first_axis in range(first, max(first - 64, -1), -1):
        rest = distance - first_axis * first_axis
        second = math.isqrt(rest)
        for second_axis in range(second, math.isqrt(rest // 2) - 1, -1):
            third_square = rest - second_axis * second_axis
            third_axis = math.isqrt(third_square)
            if third_axis * third_axis == third_square:
                return [first_axis, second_axis, third_axis]
    return None


def offsets_within(lower, upper, rng):
    top = min(math.isqrt(upper), LIMIT)
    for _ in range(500):
        first_axis = max(0, top - rng.randint(0, 64))
        rest_lower = lower - first_axis * first_axis
        rest_upper = upper - first_axis * first_axis
        second_axis = min(max(0, math.isqrt(max(rest_lower, 0)) - rng.randint(0, 4)), LIMIT)
        third_lower = max(rest_lower - second_axis * second_axis, 0)
        third_axis = math.isqrt(third_lower)
        if third_axis * third_axis < third_lower:
            third_axis += 1
        total = first_axis ** 2 + second_axis ** 2 + third_axis ** 2
        if third_axis <= LIMIT and lower <= total <= rest_upper + first_axis * first_axis:
            return [first_axis, second_axis, third_axis]
    return None


def signed(offsets, rng):
    axes = [offset * rng.choice((1, -1)) for offset in offsets]
    rng.shuffle(axes)
    return axes


def random_code(rng):
    exponent = rng.randint(0, 15)
    return rng.getrandbits(1) << 15 | exponent << 10 | rng.getrandbits(10)


def random_theta(rng):
    return rng.getrandbits(rng.randint(1, 16))


def left_side(target_code, source_code, theta):
    radius_sum = model.round_up(model.fp16_to_fixed(target_code) + model.fp16_to_fixed(source_code), 12)
    return model.round_up(model.round_up(radius_sum ** 2, 16) * theta, 16)


def pair(offsets, target_code, source_code, rng, target_leaf=False, source_leaf=False,
         target_count=0, source_count=0):
    target_position, source_position = place(signed(offsets, rng), rng)
    return (node_word(target_position, target_code, target_leaf, target_count, rng),
            node_word(source_position, source_code, source_leaf, source_count, rng))


# vector groups

def random_words(rng, count):
    vectors = []
    for _ in range(count):
        vectors.append((rng.getrandbits(128), rng.getrandbits(128), rng.getrandbits(16), rng.getrandbits(16)))
    return vectors


def near_boundary(rng, count):
    vectors = []
    while len(vectors) < count:
        scale = rng.randint(0, model.COORD_BITS)
        offsets = [rng.randint(0, min(LIMIT, 1 << scale)) for _ in range(3)]
        distance = sum(offset * offset for offset in offsets)
        theta = random_theta(rng)
        if distance == 0 or theta == 0:
            continue
        reach = math.isqrt(distance * 4096 // theta)
        reach = int(reach * 2 ** rng.uniform(-0.002, 0.002))
        share = rng.randint(0, reach)
        try:
            target_code = model.fixed_to_fp16_up(share)
            source_code = model.fixed_to_fp16_up(reach - share)
        except ValueError:
            continue
        if rng.random() < 0.5:
            target_code ^= 0x8000
        target_count = rng.getrandbits(8)
        source_count = rng.getrandbits(8)
        threshold = max(0, min(0xFFFF, target_count * source_count + rng.randint(-1, 1)))
        words = pair(offsets, target_code, source_code, rng, bool(rng.getrandbits(1)),
                     bool(rng.getrandbits(1)), target_count, source_count)
        vectors.append((*words, theta, threshold))
    return vectors


def boundary_cases(rng, count):
    # L = Dr * 4096 exactly, with D at both edges of the bin of Dr and on either side of it
    vectors = []
    while len(vectors) < count:
        theta = random_theta(rng) if rng.random() < 0.8 else rng.choice((0x1000, 0xFFFF, 1))
        if rng.random() < 0.3:
            # left side below 2^28 is exact, so Dr is theta
            target_code = source_code = 32
        else:
            target_code = random_code(rng)
            source_code = random_code(rng)
        if theta == 0:
            continue
        left = left_side(target_code, source_code, theta)
        if left == 0 or left % 4096 or left >= 1 << 60:
            continue
        right = left // 4096
        step = 1 << max(0, right.bit_length() - 16)
        # exact edges below 2^32, narrow ranges inside the edges above
        width = 0 if right + step < 1 << 32 else step >> 6
        for lower, upper in ((right - 1 - width, right - 1), (right, right + width),
                             (right + step - 1 - width, right + step - 1), (right + step, right + step + width)):
            if lower <= 0 or upper > 3 * LIMIT ** 2:
                continue
            offsets = exact_offsets(lower) if width == 0 else offsets_within(lower, upper, rng)
            if offsets is None:
                continue
            vectors.append((*pair(offsets, target_code, source_code, rng), theta, rng.getrandbits(16)))
    return vectors


def rounding_carries(rng, count):
    vectors = []

    # radius sum of twelve ones and a remainder, rounded up to a new bit
    for shift in range(1, 14):
        for _ in range(max(1, count // 26)):
            target_code = (shift + 2) << 10 | 0x3FF
            source_radius = (1 << shift) + rng.randint(1, 1023) * (1 << max(0, shift - 10))
            source_radius = min(source_radius, (1 << (shift + 1)) - 1)
            source_code = model.fixed_to_fp16_up(source_radius)
            assert model.fp16_to_fixed(source_code) == source_radius
            offsets = [rng.randint(0, LIMIT) >> rng.randint(0, 24) for _ in range(3)]
            vectors.append((*pair(offsets, target_code, source_code, rng), random_theta(rng), 0x40))

    # left product with sixteen ones and a remainder, rounded up to a new bit
    found = 0
    while found < count // 2:
        target_code = random_code(rng)
        source_code = random_code(rng)
        square = left_side(target_code, source_code, 1)
        if square < 1 << 15:
            continue
        mantissa = square >> (square.bit_length() - 16)
        theta = ((1 << 31) - 1) // mantissa
        product = square * theta
        rounded = model.round_up(product, 16)
        if theta > 0xFFFF or rounded.bit_length() == product.bit_length():
            continue
        right = rounded // 4096
        offsets = offsets_within(max(right, 1), max(right, 1) + (right >> 8), rng) if right < 3 * LIMIT ** 2 else None
        if offsets is None:
            continue
        vectors.append((*pair(offsets, target_code, source_code, rng), theta, 0x40))
        found += 1
    return vectors


def directed(rng):
    vectors = []
    thetas = [0, 1, 0x1000, 0x7FFF, 0x8000, 0xFFFF]

    # a node against itself
    for _ in range(40):
        word = node_word([rng.randint(0, LIMIT) for _ in range(3)], rng.choice((0, random_code(rng))),
                         bool(rng.getrandbits(1)), rng.getrandbits(8), rng)
        vectors.append((word, word, rng.choice(thetas), rng.getrandbits(16)))

    # subnormal and zero radii over short and long distances
    for _ in range(400):
        target_code = rng.getrandbits(10) if rng.random() < 0.8 else 0
        source_code = rng.getrandbits(10) if rng.random() < 0.8 else 0
        offsets = [rng.getrandbits(rng.randint(0, 12)) for _ in range(3)]
        vectors.append((*pair(offsets, target_code, source_code, rng), rng.choice(thetas + [random_theta(rng)]), 0x40))

    # radii of 2.0 and above, and the largest in range, at the longest distance
    for code in OUT_OF_RANGE_CODES + [0x3FFF, 0xBFFF, 0x3C00, 0]:
        for other in (0, 0x3FFF, random_code(rng)):
            for theta in (0, 1, 0x1000):
                offsets = [LIMIT, LIMIT, LIMIT]
                vectors.append((*pair(offsets, code, other, rng), theta, 0x40))
                vectors.append((*pair(offsets, other, code, rng), theta, 0x40))

    # every theta shift against random radii and distances
    for shift in range(17):
        for _ in range(60):
            theta = (1 << shift) - 1 if rng.random() < 0.3 else rng.getrandbits(shift)
            offsets = [rng.getrandbits(rng.randint(0, 24)) for _ in range(3)]
            vectors.append((*pair(offsets, random_code(rng), random_code(rng), rng), theta, 0x40))

    # leaf and interior pairs against radius order, ties included
    for target_leaf in (False, True):
        for source_leaf in (False, True):
            for _ in range(30):
                target_code = random_code(rng)
                order = rng.randint(0, 3)
                if order == 0:
                    source_code = target_code
                elif order == 1:
                    source_code = target_code ^ 0x8000
                else:
                    source_code = random_code(rng)
                offsets = [rng.getrandbits(20) for _ in range(3)]
                vectors.append((*pair(offsets, target_code, source_code, rng, target_leaf, source_leaf,
                                      rng.getrandbits(8), rng.getrandbits(8)), 0x1000, 0x40))

    # count product at the threshold
    for _ in range(200):
        target_count = rng.choice((0, 1, 255, rng.getrandbits(8)))
        source_count = rng.choice((0, 1, 255, rng.getrandbits(8)))
        product = target_count * source_count
        for threshold in (product - 1, product, product + 1, 0, 0xFFFF):
            if 0 <= threshold <= 0xFFFF:
                offsets = [rng.getrandbits(16) for _ in range(3)]
                vectors.append((*pair(offsets, random_code(rng), random_code(rng), rng, True, True,
                                      target_count, source_count), 0x1000, threshold))
    return vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=20000)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    vectors = directed(rng)
    vectors += rounding_carries(rng, 400)
    vectors += boundary_cases(rng, 2000)
    vectors += near_boundary(rng, args.random)
    vectors += random_words(rng, args.random)

    # runs of one theta, like walks
    vectors.sort(key=lambda vector: vector[2])

    lines = []
    disagreements = []
    outputs = ("accept", "both_leaf", "oversize", "split_source")
    for index, (target, source, theta, threshold) in enumerate(vectors):
        decision = model.pair_decision(target, source, theta, threshold)
        if {key: bool(decision[key]) for key in outputs} != \
                {key: bool(value) for key, value in reading_decision(target, source, theta, threshold).items()}:
            disagreements.append(index)
        expected = 0
        for key in outputs:
            expected = expected << 1 | int(bool(decision[key]))
        lines.append(f"{target:032x} {source:032x} {theta:04x} {threshold:04x} {index & SIDE_MASK:04x} {expected:x}\n")

    Path(args.output).write_text("".join(lines))
    accepted = sum(int(line[-2], 16) >> 3 for line in lines)
    print(f"{len(lines)} vectors, {accepted} accepted, written to {args.output}")
    for index in disagreements[:20]:
        target, source, theta, threshold = vectors[index]
        print(f"model and specification reading differ: {target:032x} {source:032x} {theta:04x} {threshold:04x}")
    if disagreements:
        print(f"{len(disagreements)} disagreements between the model and the specification reading")
        sys.exit(1)


if __name__ == "__main__":
    main()
