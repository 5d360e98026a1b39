Empty leaf pairs: a leaf pair that is not accepted and whose count product is zero gives no particle record.
Changes the walker's d_pp, the model, the case generator, the walker unit bench and the engine testbench.

diff --git a/model/README.rst b/model/README.rst
index 77a6052..90eded1 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -4,10 +4,12 @@ Reference model
 ``dtt_model.py`` is a bit-exact model of the pair test and the walk described in the
 Kasolite-DTT specification (Pair test). ``pair_decision`` takes two 128-bit node words
 and returns the decision, and ``walk`` returns the cell-cell and particle records of a
-set of root pairs as multisets, with the counters and the stack depth of each walk. The
-stack depth is the largest number of entries that a walk holds between two tests, an
-entry being removed as its last child is taken, and a walk deeper than the 48 entries of
-the reserve is flagged. The model uses the standard library of Python 3.11 only.
+set of root pairs as multisets, with the counters and the stack depth of each walk. A leaf
+pair that is not accepted and in which either leaf holds no particle is retired with no
+record and no oversize event, and only its test is counted. The stack depth is the largest
+number of entries that a walk holds between two tests, an entry being removed as its last
+child is taken, and a walk deeper than the 48 entries of the reserve is flagged. The model
+uses the standard library of Python 3.11 only.
 
 Test cases
 ----------
@@ -76,3 +78,6 @@ those of a stack that drops every push past 258 entries, compared exactly.
      - three nodes, for reset and protocol tests
    * - ``childrange``
      - child ranges past node 511, counts outside 1 to 8, set bits in zero fields
+   * - ``empty_leaves_zero``, ``empty_leaves_reset``, ``empty_leaves_max``
+     - one octree whose empty octants are leaves of count 0 and in which some leaves hold 128
+       or 255 particles, under the thresholds 0, 0x0040 and 0xFFFF
diff --git a/model/dtt_model.py b/model/dtt_model.py
index f8635af..46c5b61 100644
--- a/model/dtt_model.py
+++ b/model/dtt_model.py
@@ -196,6 +196,7 @@ class WalkResult:
     tests: int = 0
     splits: int = 0
     oversize: int = 0
+    empty_pairs: int = 0
     roots_done: int = 0
     depths: list = field(default_factory=list)
     tests_per_walk: list = field(default_factory=list)
@@ -236,6 +237,9 @@ def walk_one(nodes: list[Node], target: int, source: int, tag: int,
             raise RuntimeError(f"walk of ({target}, {source}) passed {test_limit} tests")
         if decision["accept"]:
             result.cc[pack_cc(pair[0], pair[1], tag)] += 1
+        elif decision["both_leaf"] and a.count * b.count == 0:
+            # a leaf pair with an empty leaf is retired without a record
+            result.empty_pairs += 1
         elif decision["both_leaf"]:
             result.pp[pack_pp(a.base, a.count, b.base, b.count, tag)] += 1
             result.oversize += decision["oversize"]
diff --git a/model/make_cases.py b/model/make_cases.py
index 5b8f0f8..5d6765b 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -32,8 +32,13 @@ def cell_center(corner: int, side: int) -> int:
     return min(corner + side // 2, UNIT - 1)
 
 
-def build_octree(particles: list[tuple[int, int, int]]) -> tuple[list[Node], list[int]]:
-    """Breadth-first octree with contiguous children, and the particle order."""
+def build_octree(particles: list[tuple[int, int, int]],
+                 keep_empty: bool = False) -> tuple[list[Node], list[int]]:
+    """Breadth-first octree with contiguous children, and the particle order.
+
+    With keep_empty, every interior node has eight children and an empty octant is a leaf
+    that holds no particle.
+    """
     nodes = [None]
     order = []
     queue = [(0, (0, 0, 0), UNIT, list(range(len(particles))))]
@@ -57,7 +62,7 @@ def build_octree(particles: list[tuple[int, int, int]]) -> tuple[list[Node], lis
             octants[octant].append(member)
         base = len(nodes)
         for octant, group in enumerate(octants):
-            if not group:
+            if not group and not keep_empty:
                 continue
             child_corner = tuple(corner[axis] + (half if octant >> axis & 1 else 0)
                                  for axis in range(3))
@@ -449,6 +454,8 @@ def pool_walk(nodes: list[Node], roots, theta_inv2: int, p2p_threshold: int,
             tests += 1
             if decision["accept"]:
                 result.cc[model.pack_cc(pair[0], pair[1], tag)] += 1
+            elif decision["both_leaf"] and a.count * b.count == 0:
+                result.empty_pairs += 1
             elif decision["both_leaf"]:
                 result.pp[model.pack_pp(a.base, a.count, b.base, b.count, tag)] += 1
                 result.oversize += decision["oversize"]
@@ -606,9 +613,59 @@ def case_childrange() -> Case:
                 nodes, pairs, node_noise=noise, root_noise={1: 1 << 31})
 
 
+def empty_leaves_case(name: str, p2p_threshold: int, purpose: str) -> Case:
+    seed = 41
+    rng = random.Random(seed)
+    nodes, _ = build_octree(clump_particles(rng, 30, 1 << 17), keep_empty=True)
+
+    # a few leaves hold 128 or 255 particles so that bit 7 of the count field decides alone
+    # whether a pair is empty
+    full = [index for index, node in enumerate(nodes) if node.leaf and node.count]
+    for position, index in enumerate(full[::4]):
+        node = nodes[index]
+        nodes[index] = Node(node.x, node.y, node.z, radius=node.radius, base=node.base,
+                            count=0xFF if position % 3 == 2 else 0x80, leaf=True)
+
+    # short walks from every ordered pair of siblings on the first two levels, which spread
+    # over many contexts where a walk from the root would run alone
+    first = level_nodes(nodes, 1)
+    pairs = [(target, source) for target in first for source in first]
+    for parent in first:
+        if not nodes[parent].leaf:
+            siblings = model.children(nodes[parent])
+            pairs += [(target, source) for target in siblings for source in siblings]
+
+    case = Case(name, purpose, seed, nodes, pairs, p2p_threshold=p2p_threshold)
+    leaves = [node for node in nodes if node.leaf]
+    empty = sum(node.count == 0 for node in leaves)
+    wide = sum(node.count >= 0x80 for node in leaves)
+    case.notes.append(f"{empty} of the {len(leaves)} leaves hold no particle, and {wide} hold "
+                      "128 or 255.")
+    return case
+
+
+def case_empty_leaves_zero() -> Case:
+    return empty_leaves_case("empty_leaves_zero", 0, "An octree of particle clumps that keeps "
+                             "its empty octants as leaves of count 0, walked from every pair of "
+                             "siblings on its first two levels with threshold 0, where every "
+                             "particle record is oversize.")
+
+
+def case_empty_leaves_reset() -> Case:
+    return empty_leaves_case("empty_leaves_reset", model.DEFAULT_P2P_THRESHOLD,
+                             "The tree and root pairs of empty_leaves_zero with the threshold "
+                             "at its reset value.")
+
+
+def case_empty_leaves_max() -> Case:
+    return empty_leaves_case("empty_leaves_max", 0xFFFF, "The tree and root pairs of "
+                             "empty_leaves_zero with the threshold above every count product.")
+
+
 CASES = [case_workload, case_random, case_leafpairs, case_deep_diagonal, case_corner,
          case_overflow, case_overflow_late, case_config_a, case_config_b, case_small,
-         case_childrange, case_boundary, case_counting]
+         case_childrange, case_boundary, case_counting, case_empty_leaves_zero,
+         case_empty_leaves_reset, case_empty_leaves_max]
 
 
 # case files
@@ -648,6 +705,8 @@ def case_files(case: Case) -> dict[str, str]:
     info.append(f"root pairs {counts[0]}, tests {counters['tests']}, splits "
                 f"{counters['splits']}, cell-cell records {counters['cc']}, particle "
                 f"records {counters['pp']}, oversize {counters['oversize']}")
+    if result.empty_pairs:
+        info.append(f"empty leaf pairs retired without a record {result.empty_pairs}")
     if case.overflow:
         info.append(f"overflows {counts[6]}")
     deep = case.free.deep_walks()
@@ -681,7 +740,7 @@ def main() -> int:
 
     for case in write_cases(arguments.out, arguments.names):
         counters = case.result.counters
-        print(f"{case.name:14} nodes {sum(node != Node() for node in case.nodes):3}  "
+        print(f"{case.name:18} nodes {sum(node != Node() for node in case.nodes):3}  "
               f"roots {counters['roots']:3}  tests {counters['tests']:6}  "
               f"cc {counters['cc']:6}  pp {counters['pp']:5}  "
               f"depth {case.depth:3}  stack {case.free.max_depth:3}")
diff --git a/model/test_model.py b/model/test_model.py
index 0a54b57..3a19ef8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -315,6 +315,68 @@ def test_walk_covers_every_particle_pair_once():
             assert counters["tests"] == counters["cc"] + counters["pp"] + counters["splits"]
 
 
+@pytest.mark.parametrize("threshold", [0, model.DEFAULT_P2P_THRESHOLD, 0xFFFF])
+def test_empty_leaf_pair_gives_no_record(threshold):
+    radius = model.fixed_to_fp16_up(1 << 16)
+    exact = model.fp16_to_fixed(radius)
+    empty = leaf(UNIT // 4, UNIT // 4, UNIT // 4, radius, 0, base=32)
+    near = leaf(UNIT // 4 + exact, UNIT // 4, UNIT // 4, radius, 5, base=48)
+    far = leaf(UNIT // 4 + 12 * exact, UNIT // 4, UNIT // 4, radius, 5, base=64)
+    nodes = [empty, near, far]
+
+    for pair in [(0, 1), (1, 0), (0, 0)]:
+        result = model.walk(nodes, [(*pair, 10)], 0x4000, threshold)
+        assert not result.cc and not result.pp
+        assert (result.tests, result.oversize, result.splits, result.empty_pairs) == (1, 0, 0, 1)
+        assert result.roots_done == 1
+
+    # an accepted pair keeps its record, empty or not
+    result = model.walk(nodes, [(0, 2, 11)], 0x4000, threshold)
+    assert list(result.cc.elements()) == [model.pack_cc(0, 2, 11)]
+    assert result.empty_pairs == 0
+
+    result = model.walk(nodes, [(1, 1, 12)], 0x4000, threshold)
+    assert sum(result.pp.values()) == 1 and result.oversize == (25 >= threshold)
+
+
+def test_walk_with_empty_leaves():
+    rng = random.Random(9)
+    nodes, _ = make_cases.build_octree(make_cases.clump_particles(rng, 12, 1 << 18),
+                                       keep_empty=True)
+    assert any(node.leaf and node.count == 0 for node in nodes)
+    retired = 0
+    for target, source in [(0, 0), (1, 2), (3, 3)]:
+        for threshold in (0, 64):
+            result = model.walk(nodes, [(target, source, 9)], 0x1000, threshold)
+            covered = particle_pairs(nodes, result, 9)
+            expected = [(a, b) for a in particles_of(nodes, target)
+                        for b in particles_of(nodes, source)]
+            assert sorted(covered) == sorted(expected)
+            counters = result.counters
+            assert counters["tests"] == (counters["cc"] + counters["pp"] + counters["splits"]
+                                         + result.empty_pairs)
+            assert all(model.unpack_pp(word)[1] * model.unpack_pp(word)[3]
+                       for word in result.pp)
+            if threshold == 0:
+                assert result.oversize == counters["pp"]
+
+            pooled = make_cases.pool_walk(nodes, [(target, source, 9)], 0x1000, threshold)
+            assert (pooled.cc, pooled.pp, pooled.counters) == (result.cc, result.pp, counters)
+            assert pooled.empty_pairs == result.empty_pairs
+            retired += result.empty_pairs
+    assert retired > 0
+
+
+def test_leafpairs_empty_pair():
+    case = make_cases.case_leafpairs()
+    target, source, tag = case.roots[9]
+    assert (target, source, tag) == (18, 19, 10)
+    assert case.nodes[18].count == 0 and case.nodes[19].count == 5
+    assert case.result.empty_pairs == 1
+    assert all(model.unpack_pp(word)[4] != 10 for word in case.result.pp)
+    assert case.result.counters["pp"] == 9 and case.result.oversize == 5
+
+
 def test_walk_order_is_depth_first():
     nodes = make_cases.diagonal_tree(3)
     tested = []
diff --git a/rtl/dtt_walker.sv b/rtl/dtt_walker.sv
index 65d3ce1..0f8c3ca 100644
--- a/rtl/dtt_walker.sv
+++ b/rtl/dtt_walker.sv
@@ -292,7 +292,8 @@ module dtt_walker #(
   always_ff @(posedge decision_clk) begin
     d_repeat <= test_repeat;
     d_cc <= accept;
-    d_pp <= !accept && both_leaf;
+    // a pair with an empty leaf retires without a record, and the oversize event follows d_pp
+    d_pp <= !accept && both_leaf && test_source_cell[23:16] != 8'd0 && test_target_cell[23:16] != 8'd0;
     d_oversize <= !accept && both_leaf && oversize;
     d_cells <= {test_source_cell, test_target_cell};
   end
diff --git a/tb/dtt_engine_tb.sv b/tb/dtt_engine_tb.sv
index 33f6682..8aaebc9 100644
--- a/tb/dtt_engine_tb.sv
+++ b/tb/dtt_engine_tb.sv
@@ -1251,6 +1251,14 @@ module dtt_engine_tb;
 
       prepare_case("boundary", 1'b0);
       run_batch("leafpairs: acceptance boundary", 0, 1'b0, 4000);
+
+      // one tree with empty leaves under three thresholds
+      prepare_case("empty_leaves_zero", 1'b0);
+      run_batch("leafpairs: empty leaves, threshold 0", 0, 1'b0, 8000);
+      prepare_case("empty_leaves_reset", 1'b0);
+      run_batch("leafpairs: empty leaves, threshold at reset", 0, 1'b0, 8000);
+      prepare_case("empty_leaves_max", 1'b0);
+      run_batch("leafpairs: empty leaves, threshold 0xffff", 0, 1'b0, 8000);
     endtask
 
     task run_backpressure();
diff --git a/tests/unit/walker/README.rst b/tests/unit/walker/README.rst
index 1f7e91b..fd20d6a 100644
--- a/tests/unit/walker/README.rst
+++ b/tests/unit/walker/README.rst
@@ -5,11 +5,13 @@ The testbench drives one ``dtt_walker`` through its pins, with the pair test and
 models of tb/models. It loads a tree, offers root pairs, takes the records from both list
 ports and counts the event pulses. A reference walk in the testbench follows the walk rules
 of the Kasolite-DTT specification (Walks and the pair stack) and the decision arithmetic of its
-Pair test section. Records are compared per tag, in decision order, and every event count is
-compared in total. The invariants of the context table, pair stack, node store and record
-queues are in ``walker_checks.sv``, which the testbench binds into every instance of those
-units, so a failed invariant also fails the run. Each check waits for the first cycle of reset,
-because the units may start from any state and their ``rst`` is itself a register.
+Pair test section. A leaf pair that is not accepted and in which either leaf holds no particle
+is retired with no record and no oversize event. Records are compared per tag, in decision
+order, and every event count is compared in total. The invariants of the context table, pair
+stack, node store and record queues are in ``walker_checks.sv``, which the testbench binds
+into every instance of those units, so a failed invariant also fails the run. Each check waits
+for the first cycle of reset, because the units may start from any state and their ``rst`` is
+itself a register.
 
 Running
 -------
@@ -52,6 +54,12 @@ Scenarios
    * - ``backpressure_cc_N``
      - as ``random_N`` with θ⁻² of 0.125 and ready at 50%
      - a cell-cell queue that fills while the particle queue drains
+   * - ``empty_leaves_zero``, ``empty_leaves_reset``, ``empty_leaves_max``
+     - as ``random_N`` with 40% of the leaves empty, about 6% of count 128 or 255, θ⁻² of 1
+       and the threshold at 0, 64 and 0xFFFF, the last with ready at 60%
+     - leaf pairs with an empty leaf, which give no particle record and no oversize event,
+       and bit 7 of the count. The tree is drawn again, up to 20 times, until the reference
+       walk retires an empty leaf pair, and the scenario fails if none does.
    * - ``deep``
      - chain of 20 levels at one point, 16 root pairs
      - spills, refills, the 48-entry reserve and repeated tests
diff --git a/tests/unit/walker/tb_walker.sv b/tests/unit/walker/tb_walker.sv
index 69644ea..b6c2456 100644
--- a/tests/unit/walker/tb_walker.sv
+++ b/tests/unit/walker/tb_walker.sv
@@ -78,6 +78,7 @@ module tb_walker;
   int           want_tests;
   int           want_splits;
   int           want_oversize;
+  int           want_empty;
   int           want_overflow;
   int           want_done;
   int           count_test;
@@ -290,6 +291,8 @@ module tb_walker;
       want_tests++;
       if (decision[3]) begin
         want_cc.push_back({13'(tag), 9'(source), 9'(target)});
+      end else if (decision[2] && (tree[target][111:104] == 0 || tree[source][111:104] == 0)) begin
+        want_empty++;
       end else if (decision[2]) begin
         want_pp.push_back({3'd0, 13'(tag), tree[source][111:104], tree[source][103:88],
                            tree[target][111:104], tree[target][103:88]});
@@ -339,6 +342,7 @@ module tb_walker;
     want_tests = 0;
     want_splits = 0;
     want_oversize = 0;
+    want_empty = 0;
     want_overflow = 0;
     want_done = 0;
     count_test = 0;
@@ -460,8 +464,8 @@ module tb_walker;
     $display("%s %s: %0d roots, %0d tests, %0d cc, %0d pp, %0d splits, %0d oversize, %0d overflow",
              failures == first_failures ? "PASS" : "FAIL", name, roots.size(), count_test,
              got_cc.size(), got_pp.size(), count_split, count_oversize, count_overflow);
-    $display("  %0d repeated tests, %0d spills, %0d refills, lowest free pool count %0d",
-             count_repeat, count_spill, count_refill, lowest_free);
+    $display("  %0d repeated tests, %0d spills, %0d refills, lowest free pool count %0d, %0d empty leaf pairs",
+             count_repeat, count_spill, count_refill, lowest_free, want_empty);
   endtask
 
   // tiny tree of a root with two leaves, every record worked out by hand
@@ -490,7 +494,8 @@ module tb_walker;
   endtask
 
   // random octree-like tree from node first (wrapping at 512), returns the node count
-  function automatic int build_random_tree(int first, int size, int max_depth, int leaf_percent);
+  function automatic int build_random_tree(int first, int size, int max_depth, int leaf_percent,
+                                           int empty_percent = 0);
     int parent [$];
     int depth [512];
     int used;
@@ -512,7 +517,12 @@ module tb_walker;
       children = $urandom_range(8, 1);
       if (depth[p] >= max_depth || used + children > size || depth[p] > 0 && $urandom_range(99) < leaf_percent) begin
         tree[p][112] = 1'b1;
-        tree[p][111:104] = 8'($urandom_range(20, 1));
+        if (empty_percent > 0 && $urandom_range(99) < empty_percent)
+          tree[p][111:104] = 8'd0;
+        else if (empty_percent > 0 && $urandom_range(99) < 10)
+          tree[p][111:104] = $urandom_range(1) ? 8'h80 : 8'hFF;
+        else
+          tree[p][111:104] = 8'($urandom_range(20, 1));
         tree[p][103:88] = 16'($urandom);
         continue;
       end
@@ -541,30 +551,42 @@ module tb_walker;
     return used;
   endfunction
 
-  task automatic scenario_random(string name, int roots_count, int ready, int max_gap, int theta);
+  task automatic scenario_random(string name, int roots_count, int ready, int max_gap, int theta,
+                                 int threshold = -1, int empty_percent = 0);
     logic [31:0] roots [$];
     int first;
     int size;
-    clear_scenario();
-    first = $urandom_range(511);
-    size = build_random_tree(first, $urandom_range(300, 40), $urandom_range(8, 2), $urandom_range(40, 10));
-    case (theta < 0 ? $urandom_range(3) : 4)
-      0: cfg_theta_inv2 = 16'h0400;
-      1: cfg_theta_inv2 = 16'h1000;
-      2: cfg_theta_inv2 = 16'h2400;
-      3: cfg_theta_inv2 = 16'($urandom);
-      default: cfg_theta_inv2 = 16'(theta);
-    endcase
-    cfg_p2p_threshold = 16'($urandom_range(300));
+    int draws = 0;
+
+    // a small tree may give no empty leaf pair, so the empty-leaf scenarios draw again
+    do begin
+      clear_scenario();
+      roots.delete();
+      draws++;
+      first = $urandom_range(511);
+      size = build_random_tree(first, $urandom_range(300, 40), $urandom_range(8, 2), $urandom_range(40, 10),
+                               empty_percent);
+      case (theta < 0 ? $urandom_range(3) : 4)
+        0: cfg_theta_inv2 = 16'h0400;
+        1: cfg_theta_inv2 = 16'h1000;
+        2: cfg_theta_inv2 = 16'h2400;
+        3: cfg_theta_inv2 = 16'($urandom);
+        default: cfg_theta_inv2 = 16'(theta);
+      endcase
+      cfg_p2p_threshold = threshold < 0 ? 16'($urandom_range(300)) : 16'(threshold);
+      for (int r = 0; r < roots_count; r++) begin
+        logic [8:0] target;
+        logic [8:0] source;
+        target = 9'((first + $urandom_range(size < 10 ? size - 1 : 9)) % 512);
+        source = 9'((first + $urandom_range(size < 10 ? size - 1 : 9)) % 512);
+        roots.push_back({1'b0, 13'(r * 7 + 3), source, target});
+        reference_walk(int'(target), int'(source), r * 7 + 3, 1 << 30);
+      end
+    end while (empty_percent > 0 && want_empty == 0 && draws < 20);
+    if (empty_percent > 0 && want_empty == 0)
+      fail($sformatf("%s: no leaf pair with an empty leaf in %0d trees", name, draws));
+
     load_tree(first, first + size - 1);
-    for (int r = 0; r < roots_count; r++) begin
-      logic [8:0] target;
-      logic [8:0] source;
-      target = 9'((first + $urandom_range(size < 10 ? size - 1 : 9)) % 512);
-      source = 9'((first + $urandom_range(size < 10 ? size - 1 : 9)) % 512);
-      roots.push_back({1'b0, 13'(r * 7 + 3), source, target});
-      reference_walk(int'(target), int'(source), r * 7 + 3, 1 << 30);
-    end
     ready_percent = ready;
     run_roots(roots, max_gap, 2000000);
     ready_percent = 100;
@@ -781,6 +803,9 @@ module tb_walker;
       scenario_random($sformatf("backpressure_%0d", run), 30, 30, 0, -1);
     for (int run = 0; run < 2; run++)
       scenario_random($sformatf("backpressure_cc_%0d", run), 30, 50, 0, 16'h0200);
+    scenario_random("empty_leaves_zero", 30, 100, 3, 16'h1000, 0, 40);
+    scenario_random("empty_leaves_reset", 30, 100, 3, 16'h1000, 16'h0040, 40);
+    scenario_random("empty_leaves_max", 30, 60, 0, 16'h1000, 16'hFFFF, 40);
     scenario_chain("deep", 20, 16, 1 << 30, 100);
     scenario_chain("deep_backpressure", 12, 14, 1 << 30, 20);
     reset_walker();
