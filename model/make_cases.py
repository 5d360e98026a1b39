#!/usr/bin/env python3
"""Write the engine test cases into tests/cases (or the folder given)."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dtt_model as model
from dtt_model import Node

UNIT = 1 << model.COORD_BITS
LEAF_SIZE = 8
POOL_ENTRIES = 256
FLOP_ENTRIES = 2


# tree builders

def cell_radius(side: int) -> int:
    """FP16 code of side*sqrt(3)/2, rounded up (side in units of 2^-24)."""
    exact = math.isqrt(3 * side * side)
    if exact * exact < 3 * side * side:
        exact += 1
    return model.fixed_to_fp16_up((exact + 1) // 2)


def cell_center(corner: int, side: int) -> int:
    return min(corner + side // 2, UNIT - 1)


def build_octree(particles: list[tuple[int, int, int]]) -> tuple[list[Node], list[int]]:
    """Breadth-first octree with contiguous children, and the particle order."""
    nodes = [None]
    order = []
    queue = [(0, (0, 0, 0), UNIT, list(range(len(particles))))]
    while queue:
        index, corner, side, members = queue.pop(0)
        center = tuple(cell_center(corner[axis], side) for axis in range(3))
        radius = cell_radius(side)

        if len(members) <= LEAF_SIZE or side == 1:
            nodes[index] = Node(*center, radius=radius, base=len(order),
                                count=len(members), leaf=True)
            order += members
            continue

        half = side // 2
        octants = [[] for _ in range(8)]
        for member in members:
            point = particles[member]
            octant = sum(1 << axis for axis in range(3)
                         if point[axis] >= corner[axis] + half)
            octants[octant].append(member)
        base = len(nodes)
        for octant, group in enumerate(octants):
            if not group:
                continue
            child_corner = tuple(corner[axis] + (half if octant >> axis & 1 else 0)
                                 for axis in range(3))
            queue.append((len(nodes), child_corner, half, group))
            nodes.append(None)
        nodes[index] = Node(*center, radius=radius, base=base,
                            count=len(nodes) - base, leaf=False)

    if len(nodes) > model.TREE_SIZE:
        raise ValueError(f"octree needs {len(nodes)} nodes")
    return nodes, order


def uniform_particles(rng: random.Random, count: int) -> list[tuple[int, int, int]]:
    return [tuple(rng.randrange(UNIT) for _ in range(3)) for _ in range(count)]


def tighten_leaves(nodes: list[Node], particles, order) -> list[Node]:
    """Shrink every leaf radius to the sphere about its center that holds its particles."""
    tight = []
    for node in nodes:
        if node.leaf and node.count:
            members = [particles[order[index]]
                       for index in range(node.base, node.base + node.count)]
            farthest = max((point[0] - node.x) ** 2 + (point[1] - node.y) ** 2
                           + (point[2] - node.z) ** 2 for point in members)
            reach = math.isqrt(farthest)
            if reach * reach < farthest:
                reach += 1
            node = Node(node.x, node.y, node.z, radius=model.fixed_to_fp16_up(reach),
                        base=node.base, count=node.count, leaf=True)
        tight.append(node)
    return tight


def clump_particles(rng: random.Random, clumps: int,
                    spread: int) -> list[tuple[int, int, int]]:
    particles = []
    low, high = UNIT // 50, UNIT - UNIT // 50
    for _ in range(clumps):
        center = [rng.randrange(low, high) for _ in range(3)]
        for _ in range(rng.randint(1, LEAF_SIZE)):
            particles.append(tuple(center[axis] + rng.randrange(-spread, spread + 1)
                                   for axis in range(3)))
    return particles


def cell(corner, side: int, leaf: bool, base: int, count: int) -> Node:
    center = [cell_center(corner[axis], side) for axis in range(3)]
    return Node(*center, radius=cell_radius(side), base=base, count=count, leaf=leaf)


def level_nodes(nodes: list[Node], level: int) -> list[int]:
    current = [0]
    for _ in range(level):
        current = [child for index in current if not nodes[index].leaf
                   for child in model.children(nodes[index])]
    return current


def tagged(pairs) -> list[tuple[int, int, int]]:
    # tags start at 1 so that no record of a case is the all-zero word
    return [(target, source, tag) for tag, (target, source) in enumerate(pairs, 1)]


# cases

class Case:
    def __init__(self, name: str, purpose: str, seed, nodes, pairs,
                 theta_inv2=model.DEFAULT_THETA_INV2,
                 p2p_threshold=model.DEFAULT_P2P_THRESHOLD, overflow=False,
                 node_noise=None, root_noise=None):
        self.name = name
        self.purpose = purpose
        self.seed = seed
        self.nodes = list(nodes) + [Node()] * (model.TREE_SIZE - len(nodes))
        self.roots = tagged(pairs)
        self.theta_inv2 = theta_inv2
        self.p2p_threshold = p2p_threshold
        self.overflow = overflow
        self.notes = []

        # noise goes into the bits that the formats mark zero, which must be ignored
        node_noise = node_noise or {}
        root_noise = root_noise or {}
        self.words = [model.pack_node(node) | node_noise.get(index, 0)
                      for index, node in enumerate(self.nodes)]
        self.root_words = [model.pack_root(*root) | root_noise.get(index, 0)
                           for index, root in enumerate(self.roots)]
        if overflow:
            self.result = pool_walk(self.nodes, self.roots, theta_inv2, p2p_threshold)
            self.free = model.walk(self.words, self.root_words, theta_inv2, p2p_threshold)
        else:
            self.result = model.walk(self.words, self.root_words, theta_inv2, p2p_threshold)
            self.free = self.result

    @property
    def depth(self) -> int:
        tops = {index for root in self.roots for index in root[:2]}
        return max(model.tree_depth(self.nodes, index) for index in tops)


def case_workload() -> Case:
    seed = 20
    rng = random.Random(seed)
    particles = clump_particles(rng, 250, 1 << 14)
    nodes, order = build_octree(particles)
    nodes = tighten_leaves(nodes, particles, order)

    # long walks with a small particle share, repeated to fill 8 walkers x 16 contexts and the root buffer
    candidates = [0] + level_nodes(nodes, 1) + level_nodes(nodes, 2)
    chosen = []
    for target in candidates:
        for source in candidates:
            result = model.walk(nodes, [(target, source, 0)])
            tests = result.tests
            share = sum(result.pp.values()) / tests
            if 1000 <= tests <= 2500 and share <= 1 / 8:
                chosen.append((target, source))
    pairs = [chosen[index % len(chosen)] for index in range(136)]

    case = Case("workload", "Sustained throughput with 136 long walks, enough to fill "
                "every context of every walker at up to 16 contexts and the root buffer.", seed, nodes, pairs)
    case.notes.append("Leaf radii bound their own particles rather than the cell, "
                      "to keep the particle share low.")
    lengths = case.result.tests_per_walk
    case.notes.append(f"walk length in tests: min {min(lengths)}, "
                      f"mean {sum(lengths) / len(lengths):.0f}, max {max(lengths)}")
    return case


def case_random() -> Case:
    seed = 7
    rng = random.Random(seed)
    nodes, _ = build_octree(uniform_particles(rng, 700))

    # a node with itself, with a sibling or with any node, keeping each walk short
    parent = {child: index for index, node in enumerate(nodes) if not node.leaf
              for child in model.children(node)}
    interior = [index for index, node in enumerate(nodes) if index and not node.leaf]
    pairs = []
    while len(pairs) < 36:
        target = rng.choice(interior) if rng.random() < 0.5 else rng.randrange(1, len(nodes))
        kind = rng.randrange(3)
        if kind == 0:
            source = target
        elif kind == 1:
            source = rng.choice(model.children(nodes[parent[target]]))
        else:
            source = rng.randrange(len(nodes))
        if model.walk(nodes, [(target, source, 0)]).tests <= 400:
            pairs.append((target, source))
    return Case("random", "Random pairs of nodes of an octree over uniform random "
                "particles, default configuration.", seed, nodes, pairs)


def case_leafpairs() -> Case:
    leaves = []
    pairs = []

    def add_pair(count_a, count_b, radius_a, radius_b, distance,
                 first=(UNIT // 4,) * 3, second=None):
        base = len(leaves)
        particle = 16 * base
        second = second or (first[0] + distance, first[1], first[2])
        leaves.append(Node(*first, radius=radius_a, base=particle, count=count_a, leaf=True))
        leaves.append(Node(*second, radius=radius_b, base=particle + 16, count=count_b,
                           leaf=True))
        pairs.append((base, base + 1))

    # far pairs accepted whatever their counts
    radius = model.fixed_to_fp16_up(1 << 16)
    exact = model.fp16_to_fixed(radius)
    add_pair(8, 8, radius, radius, 6 * 2 * exact)
    add_pair(1, 1, radius, radius, 6 * 2 * exact)
    add_pair(2, 3, radius, radius, 3 * 2 * exact)

    # near pairs under, at and over the threshold
    add_pair(8, 8, radius, radius, 2 * exact)
    add_pair(7, 9, radius, radius, 2 * exact)
    add_pair(4, 16, radius, radius, exact)
    add_pair(1, 63, radius, radius, exact)
    add_pair(1, 64, radius, radius, 0)
    add_pair(255, 255, radius, radius, exact)
    add_pair(0, 5, radius, radius, exact)

    # subnormal radii at the edge of the compare: d = 2(rA + rB) gives L = Dr*4096
    add_pair(2, 2, 100, 100, 400)
    add_pair(2, 2, 100, 100, 401)

    # out-of-range radius far away, never accepted
    add_pair(3, 3, 0x4000, radius, UNIT // 2)

    # the sign bit of a radius is ignored
    add_pair(2, 2, radius | 0x8000, radius, 6 * 2 * exact)

    # opposite corners of the box, the largest distance
    add_pair(8, 8, radius, radius, 0, first=(0, 0, 0), second=(UNIT - 1,) * 3)

    # a leaf with itself
    pairs.append((0, 0))
    return Case("leafpairs", "Leaf pairs accepted, under the threshold, at it and over it, "
                "with theta^-2 = 4 and threshold 64.", "none", leaves, pairs,
                theta_inv2=0x4000, p2p_threshold=64)


def boundary_threshold(left: int) -> int:
    """Smallest rounded distance Dr with Dr*4096 above L."""
    return model.round_up(left // 4096 + 1, 16)


def boundary_offsets(rng: random.Random, goal: int, accept: bool,
                     tries: int = 400) -> tuple[int, int, int]:
    """Offsets whose squared length is the closest found at or over goal (accept), or under it."""
    best = None
    for _ in range(tries):
        first = rng.randint(0, math.isqrt(goal))
        second = rng.randint(0, math.isqrt(goal - first * first))
        rest = goal - first * first - second * second
        if accept:
            third = math.isqrt(rest)
            if third * third < rest:
                third += 1
            miss = first * first + second * second + third * third - goal
        else:
            third = math.isqrt(rest - 1) if rest > 0 else 0
            miss = goal - 1 - first * first - second * second - third * third
            if miss < 0:
                continue
        if best is None or miss < best[0]:
            best = (miss, first, second, third)
        if miss == 0:
            break
    offsets = list(best[1:])
    rng.shuffle(offsets)
    return tuple(offsets)


def case_boundary() -> Case:
    seed = 31
    rng = random.Random(seed)
    theta_inv2 = 0x2B5D
    copies = 8
    leaves = []
    pairs = []

    # leaf pairs a few units of D either side of the accepted edge, from cells of a few units
    # to cells of a quarter box, so that low bits of D and of L decide at every scale
    for scale in range(3, 23):
        for accept in (True, False, True, False):
            distance = rng.randint(1 << scale, (2 << scale) - 1)
            share = rng.uniform(0.15, 0.85)
            radii_sum = distance * 64 / math.sqrt(theta_inv2)
            codes = [model.fixed_to_fp16_up(max(1, int(radii_sum * part)))
                     for part in (share, 1 - share)]
            target = Node(*(rng.randrange(UNIT // 4, 3 * UNIT // 4) for _ in range(3)),
                          radius=codes[0], base=rng.randrange(1 << 16),
                          count=rng.randint(1, LEAF_SIZE), leaf=True)
            terms = model.compare_terms(Node(radius=codes[0]), Node(radius=codes[1]), theta_inv2)
            goal = boundary_threshold(terms["L"])
            offsets = boundary_offsets(rng, goal, accept)
            position = [target.x, target.y, target.z]
            for axis in range(3):
                step = rng.choice((-1, 1)) * offsets[axis]
                if not 0 <= position[axis] + step < UNIT:
                    step = -step
                position[axis] += step
            source = Node(*position,
                          radius=codes[1], base=rng.randrange(1 << 16),
                          count=rng.randint(1, LEAF_SIZE), leaf=True)
            if model.accepted(target, source, theta_inv2) != accept:
                raise ValueError(f"boundary pair at scale {scale} decided the wrong way")
            pairs += [(len(leaves), len(leaves) + 1)] * copies
            leaves += [target, source]

    case = Case("boundary", "Leaf pairs just accepted and just rejected at distance scales "
                "from 2^3 to 2^22, each sent eight times in a row.", seed, leaves, pairs,
                theta_inv2=theta_inv2, p2p_threshold=20)
    case.notes.append("An accepted pair has the smallest rounded D with Dr*4096 above L "
                      "and a D close to it, a rejected pair a D close under that value.")
    case.notes.append("Each pair is sent eight times in a row so that it reaches several "
                      "walkers.")
    return case


def diagonal_tree(levels: int) -> list[Node]:
    nodes = [cell((0, 0, 0), UNIT, False, 1, 2)]
    for level in range(1, levels + 1):
        side = UNIT >> level
        last = level == levels
        nodes.append(cell((0, 0, 0), side, last,
                          base=16 * level + 8 if last else 2 * level + 1,
                          count=LEAF_SIZE if last else 2))
        nodes.append(cell((side, side, side), side, True, base=16 * level, count=4))
    return nodes


def case_deep_diagonal() -> Case:
    nodes = diagonal_tree(12)
    return Case("deep_diagonal", "A 12-level tree of one interior and one leaf child a "
                "level, walked from (root, root) by many contexts at once.", "none",
                nodes, [(0, 0)] * 24)


def corner_tree(levels: int, rng: random.Random) -> list[Node]:
    nodes = [cell((0, 0, 0), UNIT, False, 1, 8)]
    half = UNIT // 2
    octant_corners = [tuple(half if octant >> axis & 1 else 0 for axis in range(3))
                      for octant in range(8)]
    first_level = 1 + 8
    for octant, corner in enumerate(octant_corners):
        base = first_level + 3 * levels * octant
        nodes.append(cell(corner, half, False, base, 3))
    particle = 0
    for octant, corner in enumerate(octant_corners):
        # the child toward the box center has the octant's bits inverted
        inward = 7 - octant
        side = half
        for level in range(levels):
            side //= 2
            last = level == levels - 1
            index = len(nodes)
            # leaves away from the corner keep the case short, and every walk still
            # reaches the bottom at the default theta
            offsets = [inward, inward ^ 7, inward ^ 6]
            for position, child in enumerate(offsets):
                child_corner = tuple(corner[axis] + (side if child >> axis & 1 else 0)
                                     for axis in range(3))
                if position == 0 and not last:
                    nodes.append(cell(child_corner, side, False, index + 3, 3))
                else:
                    count = rng.randint(1, LEAF_SIZE)
                    nodes.append(cell(child_corner, side, True, particle, count))
                    particle += count
            corner = tuple(corner[axis] + (side if inward >> axis & 1 else 0)
                           for axis in range(3))
    return nodes


def case_corner() -> Case:
    seed = 3
    nodes = corner_tree(20, random.Random(seed))
    pairs = [(1 + target, 1 + source) for target in range(8) for source in range(8)]
    return Case("corner", "Eight octants refined toward their shared corner for 20 levels, "
                "walked from every ordered octant pair, within the reserve.", seed,
                nodes, pairs)


def chain_tree(levels: int) -> list[Node]:
    """Chain along x in the layout of diagonal_tree.

    Nodes one step apart are rejected and two steps apart accepted. The radius
    shrinks by one FP16 code a level, so that a walk splits target and source in
    turn and needs two stack entries a level.
    """
    step = (UNIT - 1) // levels
    top = model.fixed_to_fp16_up(3 * step // 4)
    nodes = [Node(0, 0, 0, radius=top, base=1, count=2)]
    for level in range(1, levels + 1):
        last = level == levels
        radius = top - level
        x = level * step
        nodes.append(Node(x, 0, 0, radius=radius,
                          base=16 * level + 8 if last else 2 * level + 1,
                          count=LEAF_SIZE if last else 2, leaf=last))
        nodes.append(Node(x, 0, 0, radius=radius, base=16 * level, count=4, leaf=True))
    return nodes


def pool_walk(nodes: list[Node], roots, theta_inv2: int, p2p_threshold: int,
              entries: int = POOL_ENTRIES + FLOP_ENTRIES) -> model.WalkResult:
    """Walks that each have the pool of a walker to themselves.

    A split that needs a stack entry while the walk already holds the given number of them is
    retired as if its child range were done: the test counts, the split does not, and the next
    pair comes from the top entry.
    """
    nodes = model._as_nodes(nodes)
    result = model.WalkResult()
    result.overflows = 0
    for target, source, tag in roots:
        stack = []
        depth = 0
        tests = 0
        pair = (target, source)
        while True:
            a, b = nodes[pair[0]], nodes[pair[1]]
            decision = model.decide(a, b, theta_inv2, p2p_threshold)
            tests += 1
            if decision["accept"]:
                result.cc[model.pack_cc(pair[0], pair[1], tag)] += 1
            elif decision["both_leaf"]:
                result.pp[model.pack_pp(a.base, a.count, b.base, b.count, tag)] += 1
                result.oversize += decision["oversize"]
            else:
                side = model.SOURCE if decision["split_source"] else model.TARGET
                split, stay = (b, pair[0]) if side == model.SOURCE else (a, pair[1])
                count = model.child_count(split.count)
                if count > 1 and len(stack) == entries:
                    result.overflows += 1
                else:
                    stack.append([side, stay, split.base % model.TREE_SIZE, count])
                    result.splits += 1

            if not stack:
                break
            entry = stack[-1]
            side, stay, next_child = entry[0], entry[1], entry[2]
            pair = (stay, next_child) if side == model.SOURCE else (next_child, stay)
            entry[2] = (next_child + 1) % model.TREE_SIZE
            entry[3] -= 1
            if entry[3] == 0:
                stack.pop()
            depth = max(depth, len(stack))

        result.tests += tests
        result.roots_done += 1
        result.depths.append(depth)
        result.tests_per_walk.append(tests)
    return result


OVERFLOW_LEVELS = 150
FILLER_LEVELS = 20

# the context of each walker's chain walk, walker 0 first, in the two overflow cases
OVERFLOW_CONTEXTS = {"overflow": [0, 3, 5, 8, 10, 13, 3, 15],
                     "overflow_late": [9, 4, 6, 2, 11, 7, 12, 1]}


def overflow_case(name: str) -> Case:
    contexts = OVERFLOW_CONTEXTS[name]
    nodes = chain_tree(OVERFLOW_LEVELS)
    filler = len(nodes)
    nodes += single_child_chain(FILLER_LEVELS, filler)
    pairs = []
    for rank in range(max(contexts) + 1):
        for context in contexts:
            pairs.append((0, 0) if rank == context else (filler, filler))
    case = Case(name, f"A chain of {OVERFLOW_LEVELS} levels walked from (root, root) once in "
                "every walker, behind short walks that need no stack entry, so that it runs "
                "in a chosen context, takes the reserve when they end and empties the pool.",
                "none", nodes, pairs, overflow=True)
    case.notes.append(f"The chain walk needs {case.free.max_depth} stack entries, more than "
                      f"the {POOL_ENTRIES} pool and {FLOP_ENTRIES} flop entries of a "
                      "context, so it overflows whatever the schedule.")
    case.notes.append("Round-robin dispatch from walker 0 gives walker w pair 8r + w in round "
                      "r, so the chain walk runs in context "
                      f"{', '.join(map(str, contexts))} of walker 0 to 7 and is the only "
                      "walk of its walker that uses the pool.")
    case.notes.append(f"The short walks are a {FILLER_LEVELS}-level single-child chain from "
                      f"node {filler}. The lists and counts are those of chain walks that "
                      f"drop every push past {POOL_ENTRIES + FLOP_ENTRIES} entries.")
    return case


def case_overflow() -> Case:
    return overflow_case("overflow")


def case_overflow_late() -> Case:
    return overflow_case("overflow_late")


def single_child_chain(levels: int, first: int = 0) -> list[Node]:
    """Interior nodes with one child each, all at one center, and a leaf at the bottom.

    The radius shrinks by one FP16 code a level, so a walk from (root, root) splits target
    and source in turn, with two tests a level and no stack entry left over.
    """
    center = UNIT // 2
    top = 0x3C00
    nodes = [Node(center, center, center, radius=top - level, base=first + level + 1, count=1)
             for level in range(levels)]
    nodes.append(Node(center, center, center, radius=top - levels, base=0, count=LEAF_SIZE,
                      leaf=True))
    return nodes


def case_counting() -> Case:
    levels = 400
    walks = 128
    case = Case("counting", f"A chain of {levels} single-child levels walked from (root, root) "
                f"{walks} times, one walk for each context of every walker at 16 contexts, a long "
                "and steady stream of tests with few records.", "none",
                single_child_chain(levels), [(0, 0)] * walks)
    case.notes.append("Run after the workload without clearing, the test count passes 2^18.")
    return case


def config_tree() -> tuple[int, list[Node]]:
    seed = 11
    rng = random.Random(seed)
    nodes, _ = build_octree(uniform_particles(rng, 160))
    return seed, nodes


def config_pairs(nodes: list[Node]) -> list[tuple[int, int]]:
    first = level_nodes(nodes, 1)
    return [(0, 0)] + [(first[index], first[-1 - index]) for index in range(len(first))]


def case_config_a() -> Case:
    seed, nodes = config_tree()
    return Case("config_a", "The tree and root pairs of config_b with the default "
                "configuration.", seed, nodes, config_pairs(nodes))


def case_config_b() -> Case:
    seed, nodes = config_tree()
    return Case("config_b", "The tree and root pairs of config_a with a smaller opening "
                "angle and a lower threshold.", seed, nodes, config_pairs(nodes),
                theta_inv2=0x2400, p2p_threshold=16)


def case_small() -> Case:
    side = UNIT // 4
    far = UNIT - side
    nodes = [cell((0, 0, 0), UNIT, False, 1, 2),
             cell((0, 0, 0), side, True, 0, 5),
             cell((far, far, far), side, True, 5, 3)]
    return Case("small", "Three nodes and three root pairs, for reset and protocol tests.",
                "none", nodes, [(0, 0), (1, 2), (2, 1)])


def case_childrange() -> Case:
    side = UNIT // 4
    spread = [cell((side * (index % 4), side * (index // 4 % 4), side * (index // 16)),
                   side, True, 8 * index, 1 + index % 8) for index in range(32)]
    nodes = [None] * model.TREE_SIZE
    for index in (0, 1, 2, 3, 10, 11, 12, 13, 14, 15, 16, 17, 20, 300, 510, 511):
        nodes[index] = spread[index % 32]

    # children wrap past node 511, base bits above 8 are dropped, and counts
    # outside 1 to 8 are read modulo 8
    nodes[5] = cell((0, 0, 0), UNIT, False, 510, 12)
    nodes[6] = cell((0, 0, 0), UNIT, False, 512 + 10, 0)
    nodes[7] = cell((0, 0, 0), UNIT // 2, False, 0x8000 + 300, 9)
    nodes[8] = cell((0, 0, 0), UNIT, False, 5, 3)
    nodes = [node or Node() for node in nodes]

    noise = {index: 0x5A5A << 113 for index in (0, 5, 300, 511)}
    pairs = [(5, 5), (6, 7), (7, 6), (8, 20), (6, 6)]
    return Case("childrange", "Child ranges that wrap past node 511, base bits above 8, "
                "counts outside 1 to 8, and set bits in the fields marked zero.", "none",
                nodes, pairs, node_noise=noise, root_noise={1: 1 << 31})


CASES = [case_workload, case_random, case_leafpairs, case_deep_diagonal, case_corner,
         case_overflow, case_overflow_late, case_config_a, case_config_b, case_small,
         case_childrange, case_boundary, case_counting]


# case files

def list_lines(records, digits: int) -> list[str]:
    words = sorted(records.elements())
    return [f"{word:0{digits}x}" for word in words] or ["0"]


def case_files(case: Case) -> dict[str, str]:
    result = case.result
    counters = result.counters

    files = {}
    files["tree.hex"] = [f"{word:032x}" for word in case.words]
    roots = []
    for index, word in enumerate(case.root_words):
        last = index == len(case.root_words) - 1
        roots.append(f"{int(last) << 32 | word:09x}")
    files["roots.hex"] = roots
    files["config.hex"] = [f"{case.theta_inv2:04x}", f"{case.p2p_threshold:04x}"]
    counts = [len(case.roots), counters["cc"], counters["pp"], counters["tests"],
              counters["splits"], counters["oversize"], getattr(result, "overflows", 0)]
    files["counts.hex"] = [f"{value:012x}" for value in counts]
    files["cc.hex"] = list_lines(result.cc, 8)
    files["pp.hex"] = list_lines(result.pp, 16)

    info = [f"{case.name}: written by model/make_cases.py", case.purpose]
    if case.overflow:
        info.append("overflow expected")
    info.append(f"seed: {case.seed}")
    levels = "level" if case.depth == 1 else "levels"
    info.append(f"tree depth below the root pairs: {case.depth} {levels}")
    if case.depth > model.RESERVE_LEVELS:
        info.append(f"deeper than the {model.RESERVE_LEVELS} levels that the reserve covers")
    info.append(f"theta_inv2 0x{case.theta_inv2:04x}, p2p_threshold 0x{case.p2p_threshold:04x}")
    info.append(f"root pairs {counts[0]}, tests {counters['tests']}, splits "
                f"{counters['splits']}, cell-cell records {counters['cc']}, particle "
                f"records {counters['pp']}, oversize {counters['oversize']}")
    if case.overflow:
        info.append(f"overflows {counts[6]}")
    deep = case.free.deep_walks()
    info.append(f"stack depth: max {case.free.max_depth} entries, {len(deep)} walks over "
                f"the {model.RESERVE_ENTRIES} entries of the reserve")
    info += case.notes
    files["info.txt"] = info
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


def write_cases(folder: Path, names=None) -> list[Case]:
    written = []
    for builder in CASES:
        case = builder()
        if names and case.name not in names:
            continue
        target = folder / case.name
        target.mkdir(parents=True, exist_ok=True)
        for name, text in case_files(case).items():
            (target / name).write_text(text)
        written.append(case)
    return written


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    default = Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", type=Path, default=default)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    for case in write_cases(arguments.out, arguments.names):
        counters = case.result.counters
        print(f"{case.name:14} nodes {sum(node != Node() for node in case.nodes):3}  "
              f"roots {counters['roots']:3}  tests {counters['tests']:6}  "
              f"cc {counters['cc']:6}  pp {counters['pp']:5}  "
              f"depth {case.depth:3}  stack {case.free.max_depth:3}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
