import filecmp
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dtt_model as model
import make_cases
from dtt_model import Node

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
UNIT = 1 << 24
EPSILON = 2 ** -11


def leaf(x, y, z, radius, count, base=0):
    return Node(x, y, z, radius=radius, base=base, count=count, leaf=True)


# roundings

@pytest.mark.parametrize("bits", [12, 16])
def test_roundings_at_edges(bits):
    edge = 1 << bits
    assert model.round_up(edge - 1, bits) == edge - 1
    assert model.round_down(edge - 1, bits) == edge - 1
    assert model.round_up(edge, bits) == edge
    assert model.round_down(edge, bits) == edge
    assert model.round_up(edge + 1, bits) == edge + 2
    assert model.round_down(edge + 1, bits) == edge
    assert model.round_up(2 * edge - 1, bits) == 2 * edge
    assert model.round_down(2 * edge - 1, bits) == 2 * edge - 2
    assert model.round_up(0, bits) == 0


def test_roundings_keep_bits_and_bound_error():
    rng = random.Random(1)
    for _ in range(2000):
        bits = rng.choice([12, 16])
        value = rng.randrange(1, 1 << rng.randrange(1, 80))
        up, down = model.round_up(value, bits), model.round_down(value, bits)
        assert down <= value <= up
        assert up - down in (0, 1 << max(0, value.bit_length() - bits))
        assert up == value or (up - value) << (bits - 1) < value
        assert down == value or (value - down) << (bits - 1) < value
        trailing = (down & -down).bit_length() - 1 if down else 0
        assert down.bit_length() - trailing <= bits


# fp16 radius

@pytest.mark.parametrize("code, value", [
    (0x0000, 0), (0x0001, 1), (0x03FF, 1023), (0x0400, 1024), (0x07FF, 2047),
    (0x0800, 2048), (0x0801, 2050), (0x3C00, 1 << 24), (0x3BFF, (1 << 24) - (1 << 13)),
    (0x3FFF, 2047 << 14), (0x8001, 1), (0xBC00, 1 << 24),
])
def test_fp16_in_range(code, value):
    assert model.fp16_to_fixed(code) == value


@pytest.mark.parametrize("code", [0x4000, 0x4001, 0x7BFF, 0x7C00, 0x7E00, 0xC000, 0xFFFF])
def test_fp16_out_of_range_never_accepted(code):
    assert model.fp16_to_fixed(code) is None
    near = leaf(0, 0, 0, code, 1)
    far = leaf(UNIT - 1, UNIT - 1, UNIT - 1, 0, 1)
    assert not model.decide(near, far, 1, 0xFFFF)["accept"]
    assert not model.decide(far, near, 1, 0xFFFF)["accept"]


def test_fp16_round_up_conversion():
    for code in range(0x4000):
        assert model.fixed_to_fp16_up(model.fp16_to_fixed(code)) == code
    rng = random.Random(2)
    for _ in range(2000):
        value = rng.randrange(2047 << 14)
        code = model.fixed_to_fp16_up(value)
        assert model.fp16_to_fixed(code) >= value
        assert code == 0 or model.fp16_to_fixed(code - 1) < value


def test_cell_radius_rounds_up():
    for level in range(25):
        side = UNIT >> level
        radius = model.fp16_to_fixed(make_cases.cell_radius(side))
        assert 4 * radius * radius >= 3 * side * side
        below = model.fp16_to_fixed(make_cases.cell_radius(side) - 1)
        assert 4 * below * below < 3 * side * side


# pair test

def test_plan_review_leaf_pair_is_accepted():
    radius = model.fixed_to_fp16_up(1 << 16)
    exact = model.fp16_to_fixed(radius)
    target = leaf(UNIT // 4, UNIT // 4, UNIT // 4, radius, 8, base=0)
    source = leaf(UNIT // 4 + 12 * exact, UNIT // 4, UNIT // 4, radius, 8, base=8)
    decision = model.pair_decision(model.pack_node(target), model.pack_node(source),
                                   0x4000, 64)
    assert decision["accept"] and decision["both_leaf"]

    result = model.walk([target, source], [(0, 1, 5)], 0x4000, 64)
    assert list(result.cc.elements()) == [model.pack_cc(0, 1, 5)]
    assert not result.pp
    assert result.oversize == 0 and result.tests == 1


def test_compare_is_strict():
    # d = 2(rA + rB) with theta^-2 = 4 puts L exactly on Dr*4096
    target = leaf(1000, 1000, 1000, 100, 2)
    on_edge = leaf(1400, 1000, 1000, 100, 2)
    past_edge = leaf(1401, 1000, 1000, 100, 2)
    assert not model.decide(target, on_edge, 0x4000, 64)["accept"]
    assert model.decide(target, past_edge, 0x4000, 64)["accept"]


# each pair sits on the edge of one rounding, so that rounding the other way
# flips the decision
@pytest.mark.parametrize("radii, offset, theta_inv2, terms, accept", [
    ((0x07FF, 0x0801), (4097, 0, 0), 0x1000, (4098, 16794112, 68788682752, 16785408), False),
    ((0x07FF, 0x0801), (4100, 0, 0), 0x1000, (4098, 16794112, 68788682752, 16809984), True),
    ((0x07FF, 0x0800), (4095, 16, 0), 0x1000, (4095, 16769280, 68686970880, 16769280), False),
    ((0x07FF, 0x0800), (4095, 16, 16), 0x1000, (4095, 16769280, 68686970880, 16769536), True),
    ((0x07FF, 0x0800), (4095, 35, 56), 0x1001, (4095, 16769280, 68703748096, 16773376), False),
    ((0x07FF, 0x0800), (4095, 68, 0), 0x1001, (4095, 16769280, 68703748096, 16773632), True),
    ((0x0800, 0x0800), (4096, 1, 0), 0x1000, (4096, 16777216, 68719476736, 16777216), False),
    ((0x0800, 0x0800), (4096, 16, 16), 0x1000, (4096, 16777216, 68719476736, 16777728), True),
])
def test_rounding_directions(radii, offset, theta_inv2, terms, accept):
    center = 1 << 22
    target = Node(center, center, center, radius=radii[0])
    source = Node(center + offset[0], center + offset[1], center + offset[2], radius=radii[1])
    assert tuple(model.compare_terms(target, source, theta_inv2).values()) == terms
    assert model.accepted(target, source, theta_inv2) == accept
    assert model.accepted(source, target, theta_inv2) == accept


def test_walk_stops_on_a_looping_range():
    looping = [Node(base=0, count=1)]
    with pytest.raises(RuntimeError):
        model.walk(looping, [(0, 0, 1)], test_limit=1000)


@pytest.mark.parametrize("counts, threshold, oversize", [
    ((8, 8), 64, True), ((7, 9), 64, False), ((4, 16), 64, True), ((1, 63), 64, False),
    ((0, 200), 1, False), ((1, 1), 0, True), ((255, 255), 0xFFFF, False),
])
def test_threshold(counts, threshold, oversize):
    target = leaf(0, 0, 0, 0x3C00, counts[0])
    source = leaf(0, 0, 0, 0x3C00, counts[1])
    decision = model.decide(target, source, 0x1000, threshold)
    assert decision["both_leaf"] and not decision["accept"]
    assert decision["oversize"] == oversize


def random_node(rng, leaf_share=0.5):
    code = rng.choice([rng.randrange(0x4000), rng.randrange(0x10000), rng.randrange(0x400)])
    return Node(rng.randrange(UNIT), rng.randrange(UNIT), rng.randrange(UNIT),
                radius=code, base=rng.randrange(1 << 16), count=rng.randrange(256),
                leaf=rng.random() < leaf_share)


def test_node_with_itself_never_accepted():
    rng = random.Random(3)
    for _ in range(2000):
        node = random_node(rng)
        word = model.pack_node(node)
        theta_inv2 = rng.choice([0, 1, rng.randrange(1 << 16)])
        assert not model.pair_decision(word, word, theta_inv2, 64)["accept"]


def test_decision_symmetry():
    rng = random.Random(4)
    for _ in range(5000):
        a, b = random_node(rng), random_node(rng)
        if rng.random() < 0.5:
            b = Node(a.x + rng.randrange(-4096, 4096) % UNIT, a.y, a.z,
                     radius=b.radius, base=b.base, count=b.count, leaf=b.leaf)
        theta_inv2, threshold = rng.randrange(1 << 16), rng.randrange(1 << 16)
        forward = model.decide(a, b, theta_inv2, threshold)
        backward = model.decide(b, a, theta_inv2, threshold)
        for key in ("accept", "both_leaf", "oversize"):
            assert forward[key] == backward[key]
        if a.leaf != b.leaf or (a.radius & 0x7FFF) != (b.radius & 0x7FFF):
            assert forward["split_source"] != backward["split_source"]
        else:
            assert not forward["split_source"] and not backward["split_source"]


def test_accept_against_exact_criterion():
    rng = random.Random(5)
    relaxed = (1 + EPSILON) ** 2 * (1 + EPSILON / 16) ** 3
    for _ in range(20000):
        a, b = random_node(rng), random_node(rng)
        scale = rng.randrange(1, 24)
        b = Node(a.x ^ rng.randrange(1 << scale), a.y ^ rng.randrange(1 << scale),
                 a.z ^ rng.randrange(1 << scale), radius=rng.randrange(0x4000))
        a = Node(a.x, a.y, a.z, radius=rng.randrange(0x4000))
        theta_inv2 = rng.randrange(1 << 16)
        radii = model.fp16_to_fixed(a.radius) + model.fp16_to_fixed(b.radius)
        distance = model.distance_squared(a, b)
        left = Fraction(radii * radii * theta_inv2, 4096)
        accepted = model.accepted(a, b, theta_inv2)
        if accepted:
            assert left < distance
        if left * Fraction(relaxed) < distance:
            assert accepted


def test_split_choice():
    small, large = 0x3000, 0x3400
    interior_small = Node(radius=small, base=10, count=2)
    interior_large = Node(radius=large, base=20, count=2)
    leaf_large = leaf(0, 0, 0, large, 3)
    assert model.decide(interior_small, interior_large, 0x1000, 64)["split_source"]
    assert not model.decide(interior_large, interior_small, 0x1000, 64)["split_source"]
    assert not model.decide(interior_small, interior_small, 0x1000, 64)["split_source"]
    assert not model.decide(interior_small, leaf_large, 0x1000, 64)["split_source"]
    assert model.decide(leaf_large, interior_small, 0x1000, 64)["split_source"]


def test_boundary_pairs_sit_at_the_edge():
    case = make_cases.case_boundary()
    scales = {True: set(), False: set()}
    for target, source, _ in case.roots[::8]:
        a, b = case.nodes[target], case.nodes[source]
        terms = model.compare_terms(a, b, case.theta_inv2)
        edge = make_cases.boundary_threshold(terms["L"])
        accept = model.accepted(a, b, case.theta_inv2)
        distance = model.distance_squared(a, b)
        miss = distance - edge if accept else edge - 1 - distance
        assert 0 <= miss < max(4, distance >> 12)
        if terms["L"] >> 28:
            unit = 1 << (terms["L"].bit_length() - 16)
            assert terms["Dr"] * 4096 - terms["L"] == (unit if accept else 0)
        scales[accept].add(math.isqrt(distance).bit_length())
    for lengths in scales.values():
        assert min(lengths) <= 4 and max(lengths) >= 23 and len(lengths) >= 18


def test_single_child_chain_walk():
    chain = make_cases.single_child_chain(400)
    result = model.walk(chain, [(0, 0, 1)])
    assert (result.tests, result.splits, sum(result.pp.values())) == (801, 800, 1)
    assert not result.cc and result.max_depth == 0
    totals = [int((CASES / name / "counts.hex").read_text().split()[3], 16)
              for name in ("workload", "counting")]
    assert 1 << 18 <= sum(totals) < 1 << 19


# formats and child ranges

def test_pack_round_trips_and_ignores_zero_fields():
    rng = random.Random(6)
    for _ in range(1000):
        node = random_node(rng)
        word = model.pack_node(node)
        assert word >> 113 == 0
        assert model.unpack_node(word | rng.randrange(1 << 15) << 113) == node
        fields = (rng.randrange(512), rng.randrange(512), rng.randrange(1 << 13))
        assert model.unpack_root(model.pack_root(*fields) | 1 << 31) == fields
        record = tuple(rng.randrange(1 << width) for width in (16, 8, 16, 8, 13))
        assert model.unpack_pp(model.pack_pp(*record)) == record
        assert model.pack_pp(*record) >> 61 == 0


def test_child_range_rule():
    assert [model.child_count(count) for count in (0, 1, 8, 9, 16, 17, 255)] == \
        [8, 1, 8, 1, 8, 1, 7]
    assert model.children(Node(base=510, count=4)) == [510, 511, 0, 1]
    assert model.children(Node(base=0xFFFF, count=2)) == [511, 0]


# walk

def particles_of(nodes, index):
    node = nodes[index]
    if node.leaf:
        return [node.base + offset for offset in range(node.count)]
    return [p for child in model.children(node) for p in particles_of(nodes, child)]


def particle_pairs(nodes, result, tag):
    """Particle pairs covered by the records of one walk."""
    covered = []
    for word in result.cc.elements():
        target, source, record_tag = model.unpack_cc(word)
        assert record_tag == tag
        covered += [(a, b) for a in particles_of(nodes, target)
                    for b in particles_of(nodes, source)]
    for word in result.pp.elements():
        target_base, target_count, source_base, source_count, record_tag = \
            model.unpack_pp(word)
        assert record_tag == tag
        covered += [(target_base + a, source_base + b)
                    for a in range(target_count) for b in range(source_count)]
    return covered


def test_walk_covers_every_particle_pair_once():
    rng = random.Random(8)
    nodes, _ = make_cases.build_octree(make_cases.uniform_particles(rng, 150))
    for target, source in [(0, 0), (1, 2), (3, 3), (0, 5)]:
        for theta_inv2 in (0x0400, 0x1000, 0x4000):
            result = model.walk(nodes, [(target, source, 9)], theta_inv2, 64)
            covered = particle_pairs(nodes, result, 9)
            expected = [(a, b) for a in particles_of(nodes, target)
                        for b in particles_of(nodes, source)]
            assert sorted(covered) == sorted(expected)
            counters = result.counters
            assert counters["tests"] == counters["cc"] + counters["pp"] + counters["splits"]


def test_walk_order_is_depth_first():
    nodes = make_cases.diagonal_tree(3)
    tested = []
    original = model.decide

    def spy(a, b, theta_inv2, threshold):
        tested.append((nodes.index(a), nodes.index(b)))
        return original(a, b, theta_inv2, threshold)

    model.decide = spy
    try:
        result = model.walk(nodes, [(0, 0, 1)], 0x1000, 64)
    finally:
        model.decide = original
    assert tested[:4] == [(0, 0), (1, 0), (1, 1), (3, 1)]
    assert result.tests == len(tested)


def test_stack_depth_flags():
    diagonal = make_cases.diagonal_tree(12)
    assert model.walk(diagonal, [(0, 0, 1)]).max_depth == 24
    assert model.tree_depth(diagonal) == 12

    chain = make_cases.chain_tree(150)
    result = model.walk(chain, [(0, 0, 1)])
    assert result.deep_walks() == [0]
    assert result.max_depth > 256 + 2
    assert model.tree_depth(chain) > model.RESERVE_LEVELS

    corner = make_cases.corner_tree(20, random.Random(3))
    assert model.tree_depth(corner) <= model.RESERVE_LEVELS
    pairs = [(1 + a, 1 + b, 1) for a in range(8) for b in range(8)]
    assert model.walk(corner, pairs).max_depth <= model.RESERVE_ENTRIES


def test_pool_walk_drops_pushes_past_the_pool():
    chain = make_cases.chain_tree(150)
    free = model.walk(chain, [(0, 0, 1)])
    roomy = make_cases.pool_walk(chain, [(0, 0, 1)], model.DEFAULT_THETA_INV2,
                                 model.DEFAULT_P2P_THRESHOLD, entries=1000)
    assert (roomy.cc, roomy.pp, roomy.counters) == (free.cc, free.pp, free.counters)
    assert roomy.overflows == 0

    bounded = make_cases.pool_walk(chain, [(0, 0, 1)], model.DEFAULT_THETA_INV2,
                                   model.DEFAULT_P2P_THRESHOLD)
    assert bounded.overflows > 0 and bounded.max_depth == 256 + 2
    assert not bounded.cc - free.cc and not bounded.pp - free.pp
    assert bounded.tests < free.tests and bounded.roots_done == 1

    # a walk within the pool loses nothing
    diagonal = make_cases.diagonal_tree(12)
    within = make_cases.pool_walk(diagonal, [(0, 0, 1)], model.DEFAULT_THETA_INV2,
                                  model.DEFAULT_P2P_THRESHOLD)
    assert within.overflows == 0 and within.counters == model.walk(diagonal, [(0, 0, 1)]).counters


# committed cases

def case_names():
    return sorted(path.name for path in CASES.iterdir() if path.is_dir())


def test_cases_match_generator(tmp_path):
    make_cases.write_cases(tmp_path)
    assert case_names() == sorted(path.name for path in tmp_path.iterdir())
    for name in case_names():
        files = sorted(path.name for path in (CASES / name).iterdir())
        assert files == sorted(path.name for path in (tmp_path / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(CASES / name, tmp_path / name, files,
                                                   shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors}"


@pytest.mark.parametrize("name", case_names())
def test_case_files_are_consistent(name):
    folder = CASES / name
    lines = {path.name: path.read_text().split() for path in folder.glob("*.hex")}
    assert len(lines["tree.hex"]) == model.TREE_SIZE
    assert all(len(line) == 32 for line in lines["tree.hex"])
    roots = [int(line, 16) for line in lines["roots.hex"]]
    assert [root >> 32 for root in roots] == [0] * (len(roots) - 1) + [1]
    counts = [int(line, 16) for line in lines["counts.hex"]]
    assert len(counts) == 7 and counts[0] == len(roots)
    for position, list_name in ((1, "cc.hex"), (2, "pp.hex")):
        records = lines[list_name]
        if counts[position] == 0:
            assert records == ["0"]
        else:
            assert len(records) == counts[position]
            assert records == sorted(records)
    info = (folder / "info.txt").read_text()
    assert "make_cases.py" in info
    overflow = "overflow expected" in info.splitlines()
    assert overflow == name.startswith("overflow")
    assert overflow == (counts[6] > 0)
