module dtt_pair_test_tb;

  localparam int SIDE_WIDTH = 16;
  localparam int LATENCY = 5;
  localparam int REPORT_LIMIT = 20;

  logic                  clk;
  logic [127:0]          target_node;
  logic [127:0]          source_node;
  logic [15:0]           theta_inv2;
  logic [15:0]           p2p_threshold;
  logic [SIDE_WIDTH-1:0] side_in;
  logic [SIDE_WIDTH-1:0] side_out;
  logic                  accept;
  logic                  both_leaf;
  logic                  oversize;
  logic                  split_source;

  dtt_pair_test #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) dut (
    .clk           (clk),
    .target_node   (target_node),
    .source_node   (source_node),
    .theta_inv2    (theta_inv2),
    .p2p_threshold (p2p_threshold),
    .side_in       (side_in),
    .side_out      (side_out),
    .accept        (accept),
    .both_leaf     (both_leaf),
    .oversize      (oversize),
    .split_source  (split_source)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vectors
  logic [127:0]          targets [$];
  logic [127:0]          sources [$];
  logic [15:0]           thetas [$];
  logic [15:0]           thresholds [$];
  logic [SIDE_WIDTH-1:0] sides [$];
  logic [3:0]            expected [$];
  int                    schedule [$];

  initial begin
    string        path;
    string        line;
    int           file;
    int           fields;
    logic [127:0] target;
    logic [127:0] source;
    logic [15:0]  theta;
    logic [15:0]  threshold;
    logic [15:0]  side;
    logic [3:0]   decision;
    int           mismatches;
    int           checked;
    logic [3:0]   actual;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "%h %h %h %h %h %h", target, source, theta, threshold, side, decision);
      if (fields != 6) begin
        $fatal(1, "unreadable line after vector %0d in %s", targets.size(), path);
      end
      targets.push_back(target);
      sources.push_back(source);
      thetas.push_back(theta);
      thresholds.push_back(threshold);
      sides.push_back(SIDE_WIDTH'(side));
      expected.push_back(decision);
    end
    $fclose(file);
    if (targets.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    // theta_inv2 changes only with the pipeline empty, as between walks
    for (int index = 0; index < targets.size(); index++) begin
      if (index > 0 && thetas[index] != thetas[index - 1]) begin
        repeat (LATENCY) schedule.push_back(-1);
      end
      schedule.push_back(index);
    end

    // one vector a cycle, outputs checked LATENCY cycles later
    mismatches = 0;
    checked = 0;
    for (int cycle = 0; cycle < schedule.size() + LATENCY - 1; cycle++) begin
      if (cycle < schedule.size() && schedule[cycle] >= 0) begin
        target_node = targets[schedule[cycle]];
        source_node = sources[schedule[cycle]];
        theta_inv2 = thetas[schedule[cycle]];
        p2p_threshold = thresholds[schedule[cycle]];
        side_in = sides[schedule[cycle]];
      end
      @(posedge clk);
      @(negedge clk);
      if (cycle >= LATENCY - 1 && schedule[cycle - (LATENCY - 1)] >= 0) begin
        int index;
        index = schedule[cycle - (LATENCY - 1)];
        checked++;
        actual = {accept, both_leaf, oversize, split_source};
        if (actual !== expected[index] || side_out !== sides[index]) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("mismatch at vector %0d: %h %h %h %h: accept, both_leaf, oversize, split_source %b, expected %b, side %h, expected %h",
                     index, targets[index], sources[index], thetas[index], thresholds[index],
                     actual, expected[index], side_out, sides[index]);
          end
        end
      end
    end

    $display("%0d vectors, %0d checked, %0d mismatches", targets.size(), checked, mismatches);
    if (mismatches != 0 || checked != targets.size()) begin
      $fatal(1, "pair test failed");
    end
    $finish;
  end

endmodule
