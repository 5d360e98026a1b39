import sys
from collections import Counter
from dataclasses import dataclass, field

TREE_SIZE = 512
COORD_BITS = 24
RESERVE_ENTRIES = 48
RESERVE_LEVELS = 24

DEFAULT_THETA_INV2 = 0x1000
DEFAULT_P2P_THRESHOLD = 0x0040

TARGET = 0
SOURCE = 1


# node and record formats

@dataclass(frozen=True)
class Node:
    x: int = 0
    y: int = 0
    z: int = 0
    radius: int = 0
    base: int = 0
    count: int = 0
    leaf: bool = False


def pack_node(node: Node) -> int:
    word = node.x & 0xFFFFFF
    word |= (node.y & 0xFFFFFF) << 24
    word |= (node.z & 0xFFFFFF) << 48
    word |= (node.radius & 0xFFFF) << 72
    word |= (node.base & 0xFFFF) << 88
    word |= (node.count & 0xFF) << 104
    word |= int(bool(node.leaf)) << 112
    return word


def unpack_node(word: int) -> Node:
    return Node(
        x=word & 0xFFFFFF,
        y=(word >> 24) & 0xFFFFFF,
        z=(word >> 48) & 0xFFFFFF,
        radius=(word >> 72) & 0xFFFF,
        base=(word >> 88) & 0xFFFF,
        count=(word >> 104) & 0xFF,
        leaf=bool((word >> 112) & 1),
    )


def pack_root(target: int, source: int, tag: int = 0) -> int:
    return (target & 0x1FF) | (source & 0x1FF) << 9 | (tag & 0x1FFF) << 18


def unpack_root(word: int) -> tuple[int, int, int]:
    return word & 0x1FF, (word >> 9) & 0x1FF, (word >> 18) & 0x1FFF


def pack_cc(target: int, source: int, tag: int) -> int:
    """Cell-cell record, bits 30:0 (the lane valid bit is left clear)."""
    return pack_root(target, source, tag)


def unpack_cc(word: int) -> tuple[int, int, int]:
    return unpack_root(word)


def pack_pp(target_base: int, target_count: int, source_base: int,
            source_count: int, tag: int) -> int:
    word = target_base & 0xFFFF
    word |= (target_count & 0xFF) << 16
    word |= (source_base & 0xFFFF) << 24
    word |= (source_count & 0xFF) << 40
    word |= (tag & 0x1FFF) << 48
    return word


def unpack_pp(word: int) -> tuple[int, int, int, int, int]:
    return (word & 0xFFFF, (word >> 16) & 0xFF, (word >> 24) & 0xFFFF,
            (word >> 40) & 0xFF, (word >> 48) & 0x1FFF)


def child_count(count: int) -> int:
    return ((count - 1) % 8) + 1


def children(node: Node) -> list[int]:
    return [(node.base + i) % TREE_SIZE for i in range(child_count(node.count))]


# arithmetic

def fp16_to_fixed(code: int) -> int | None:
    """Radius in units of 2^-24, or None for a code of 2.0 and above."""
    magnitude = code & 0x7FFF
    exponent = magnitude >> 10
    fraction = magnitude & 0x3FF
    if exponent == 0:
        return fraction
    if exponent <= 15:
        return (1024 + fraction) << (exponent - 1)
    return None


def fixed_to_fp16_up(value: int) -> int:
    """Smallest FP16 code whose exact value is at least value (units of 2^-24)."""
    if value < 0:
        raise ValueError("negative radius")
    if value < 2048:
        # subnormals and exponent 1 are exact in units of 2^-24
        if value < 1024:
            return value
        return (1 << 10) | (value - 1024)
    shift = value.bit_length() - 11
    mantissa = -(-value >> shift)
    if mantissa == 2048:
        mantissa = 1024
        shift += 1
    exponent = shift + 1
    if exponent > 15:
        raise ValueError("radius out of FP16 range")
    return exponent << 10 | (mantissa - 1024)


def round_up(value: int, bits: int) -> int:
    if value < 1 << bits:
        return value
    shift = value.bit_length() - bits
    return -(-value >> shift) << shift


def round_down(value: int, bits: int) -> int:
    if value < 1 << bits:
        return value
    shift = value.bit_length() - bits
    return (value >> shift) << shift


def distance_squared(a: Node, b: Node) -> int:
    return (a.x - b.x) ** 2 + (a.y - b.y) ** 2 + (a.z - b.z) ** 2


def compare_terms(a: Node, b: Node, theta_inv2: int) -> dict | None:
    """Rounded terms S, P, L and Dr of the opening test, or None out of range."""
    radius_a = fp16_to_fixed(a.radius)
    radius_b = fp16_to_fixed(b.radius)
    if radius_a is None or radius_b is None:
        return None
    radius_sum = round_up(radius_a + radius_b, 12)
    square = round_up(radius_sum * radius_sum, 16)
    left = round_up(square * (theta_inv2 & 0xFFFF), 16)
    right = round_down(distance_squared(a, b), 16)
    return {"S": radius_sum, "P": square, "L": left, "Dr": right}


def accepted(a: Node, b: Node, theta_inv2: int) -> bool:
    terms = compare_terms(a, b, theta_inv2)
    return terms is not None and terms["L"] < terms["Dr"] * 4096


# pair test

def decide(a: Node, b: Node, theta_inv2: int, p2p_threshold: int) -> dict:
    accept = accepted(a, b, theta_inv2)
    both_leaf = a.leaf and b.leaf
    oversize = both_leaf and a.count * b.count >= (p2p_threshold & 0xFFFF)
    if a.leaf != b.leaf:
        split_source = b.leaf is False
    else:
        # the 15 magnitude bits order radii like their values, and put every
        # out-of-range code above the in-range ones
        split_source = (b.radius & 0x7FFF) > (a.radius & 0x7FFF)
    return {"accept": accept, "both_leaf": both_leaf,
            "oversize": oversize, "split_source": split_source}


def pair_decision(target_node: int, source_node: int, theta_inv2: int,
                  p2p_threshold: int) -> dict:
    """Decision for a pair of 128-bit node words.

    oversize and split_source are set whether or not the pair is accepted, and
    the walk uses them only for a pair that is not.
    """
    return decide(unpack_node(target_node), unpack_node(source_node),
                  theta_inv2, p2p_threshold)


# walk

@dataclass
class WalkResult:
    cc: Counter = field(default_factory=Counter)
    pp: Counter = field(default_factory=Counter)
    tests: int = 0
    splits: int = 0
    oversize: int = 0
    roots_done: int = 0
    depths: list = field(default_factory=list)
    tests_per_walk: list = field(default_factory=list)

    @property
    def counters(self) -> dict:
        return {"roots": self.roots_done, "cc": sum(self.cc.values()),
                "pp": sum(self.pp.values()), "tests": self.tests,
                "splits": self.splits, "oversize": self.oversize}

    @property
    def max_depth(self) -> int:
        return max(self.depths, default=0)

    def deep_walks(self, limit: int = RESERVE_ENTRIES) -> list[int]:
        return [index for index, depth in enumerate(self.depths) if depth > limit]


def _as_nodes(tree) -> list[Node]:
    nodes = [node if isinstance(node, Node) else unpack_node(node) for node in tree]
    nodes += [Node()] * (TREE_SIZE - len(nodes))
    return nodes


def walk_one(nodes: list[Node], target: int, source: int, tag: int,
             theta_inv2: int, p2p_threshold: int, result: WalkResult,
             test_limit: int) -> None:
    stack = []
    depth = 0
    tests = 0
    pair = (target, source)
    while True:
        a, b = nodes[pair[0]], nodes[pair[1]]
        decision = decide(a, b, theta_inv2, p2p_threshold)
        tests += 1
        # a child range that loops back on itself never ends
        if tests > test_limit:
            raise RuntimeError(f"walk of ({target}, {source}) passed {test_limit} tests")
        if decision["accept"]:
            result.cc[pack_cc(pair[0], pair[1], tag)] += 1
        elif decision["both_leaf"]:
            result.pp[pack_pp(a.base, a.count, b.base, b.count, tag)] += 1
            result.oversize += decision["oversize"]
        else:
            side = SOURCE if decision["split_source"] else TARGET
            split, stay = (b, pair[0]) if side == SOURCE else (a, pair[1])
            stack.append([side, stay, split.base % TREE_SIZE, child_count(split.count)])
            result.splits += 1

        if not stack:
            break
        entry = stack[-1]
        side, stay, next_child = entry[0], entry[1], entry[2]
        pair = (stay, next_child) if side == SOURCE else (next_child, stay)
        entry[2] = (next_child + 1) % TREE_SIZE
        entry[3] -= 1
        if entry[3] == 0:
            stack.pop()
        depth = max(depth, len(stack))

    result.tests += tests
    result.roots_done += 1
    result.depths.append(depth)
    result.tests_per_walk.append(tests)


def walk(tree, root_pairs, theta_inv2: int = DEFAULT_THETA_INV2,
         p2p_threshold: int = DEFAULT_P2P_THRESHOLD,
         test_limit: int = 1 << 22) -> WalkResult:
    """Loss-free walks of every root pair (root words or (target, source, tag))."""
    nodes = _as_nodes(tree)
    result = WalkResult()
    for root in root_pairs:
        target, source, tag = unpack_root(root) if isinstance(root, int) else root
        walk_one(nodes, target, source, tag, theta_inv2, p2p_threshold, result, test_limit)
    return result


def tree_depth(tree, root: int = 0) -> int:
    """Levels below root (a leaf alone has depth 0), or -1 for a cycle."""
    nodes = _as_nodes(tree)
    depth = {}
    on_path = set()

    def visit(index: int) -> int:
        if index in depth:
            return depth[index]
        if index in on_path:
            return -1
        node = nodes[index]
        if node.leaf:
            depth[index] = 0
            return 0
        on_path.add(index)
        below = [visit(child) for child in children(node)]
        on_path.discard(index)
        value = -1 if -1 in below else 1 + max(below)
        depth[index] = value
        return value

    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(max(limit, 4 * TREE_SIZE + 100))
    try:
        return visit(root)
    finally:
        sys.setrecursionlimit(limit)
