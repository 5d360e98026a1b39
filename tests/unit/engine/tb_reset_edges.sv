`timescale 1ps / 1ps

module tb_reset_edges;

  localparam int CLK_PERIOD = 1176;
  localparam int HCLK_HALF = 1250;
  localparam int RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 2000;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_last = 1'b0;
  logic [8:0]   fill_index = '0;
  logic [127:0] fill_data = '0;
  logic         fill_ready;
  logic         root_valid = 1'b0;
  logic         root_last = 1'b0;
  logic [31:0]  root_data = '0;
  logic         root_ready;
  logic         cc_valid;
  logic [255:0] cc_data;
  logic         pp_valid;
  logic [63:0]  pp_data;
  logic         pp_ready = 1'b1;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #HCLK_HALF hclk = !hclk;

  dtt_engine dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .fill_valid (fill_valid), .fill_last (fill_last), .fill_index (fill_index), .fill_data (fill_data),
    .fill_ready (fill_ready),
    .root_valid (root_valid), .root_last (root_last), .root_data (root_data), .root_ready (root_ready),
    .cc_valid (cc_valid), .cc_data (cc_data), .cc_ready (1'b1),
    .pp_valid (pp_valid), .pp_data (pp_data), .pp_ready (pp_ready),
    .hsel (1'b0), .haddr (12'h0), .htrans (2'b00), .hwrite (1'b0), .hsize (3'b010), .hwdata (32'h0),
    .hready (hreadyout), .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
    .scan_en (1'b0), .scan_in (16'h0), .scan_out (scan_out)
  );

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("error %0t: %s", $time, message);
    end
  endtask

  // node index bit 8 selects the bank and bits 7:0 the address, copy a holds targets and
  // copy b sources
  function automatic logic [127:0] node_word(input int walker, input bit copy_b, input logic [8:0] index);
    logic [7:0] address;

    address = index[7:0];
    case ({3'(walker), copy_b, index[8]})
      {3'd0, 1'b0, 1'b0}: return dut.u_walker_0.u_node_store.g_bank[0].u_copy_a.u_ram.mem[address];
      {3'd0, 1'b0, 1'b1}: return dut.u_walker_0.u_node_store.g_bank[1].u_copy_a.u_ram.mem[address];
      {3'd0, 1'b1, 1'b0}: return dut.u_walker_0.u_node_store.g_bank[0].u_copy_b.u_ram.mem[address];
      {3'd0, 1'b1, 1'b1}: return dut.u_walker_0.u_node_store.g_bank[1].u_copy_b.u_ram.mem[address];
      {3'd1, 1'b0, 1'b0}: return dut.u_walker_1.u_node_store.g_bank[0].u_copy_a.u_ram.mem[address];
      {3'd1, 1'b0, 1'b1}: return dut.u_walker_1.u_node_store.g_bank[1].u_copy_a.u_ram.mem[address];
      {3'd1, 1'b1, 1'b0}: return dut.u_walker_1.u_node_store.g_bank[0].u_copy_b.u_ram.mem[address];
      {3'd1, 1'b1, 1'b1}: return dut.u_walker_1.u_node_store.g_bank[1].u_copy_b.u_ram.mem[address];
      {3'd2, 1'b0, 1'b0}: return dut.u_walker_2.u_node_store.g_bank[0].u_copy_a.u_ram.mem[address];
      {3'd2, 1'b0, 1'b1}: return dut.u_walker_2.u_node_store.g_bank[1].u_copy_a.u_ram.mem[address];
      {3'd2, 1'b1, 1'b0}: return dut.u_walker_2.u_node_store.g_bank[0].u_copy_b.u_ram.mem[address];
      {3'd2, 1'b1, 1'b1}: return dut.u_walker_2.u_node_store.g_bank[1].u_copy_b.u_ram.mem[address];
      {3'd3, 1'b0, 1'b0}: return dut.u_walker_3.u_node_store.g_bank[0].u_copy_a.u_ram.mem[address];
      {3'd3, 1'b0, 1'b1}: return dut.u_walker_3.u_node_store.g_bank[1].u_copy_a.u_ram.mem[address];
      {3'd3, 1'b1, 1'b0}: return dut.u_walker_3.u_node_store.g_bank[0].u_copy_b.u_ram.mem[address];
      {3'd3, 1'b1, 1'b1}: return dut.u_walker_3.u_node_store.g_bank[1].u_copy_b.u_ram.mem[address];
      {3'd4, 1'b0, 1'b0}: return dut.u_walker_4.u_node_store.g_bank[0].u_copy_a.u_ram.mem[address];
      {3'd4, 1'b0, 1'b1}: return dut.u_walker_4.u_node_store.g_bank[1].u_copy_a.u_ram.mem[address];
      {3'd4, 1'b1, 1'b0}: return dut.u_walker_4.u_node_store.g_bank[0].u_copy_b.u_ram.mem[address];
      {3'd4, 1'b1, 1'b1}: return dut.u_walker_4.u_node_store.g_bank[1].u_copy_b.u_ram.mem[address];
      {3'd5, 1'b0, 1'b0}: return dut.u_walker_5.u_node_store.g_bank[0].u_copy_a.u_ram.mem[address];
      {3'd5, 1'b0, 1'b1}: return dut.u_walker_5.u_node_store.g_bank[1].u_copy_a.u_ram.mem[address];
      {3'd5, 1'b1, 1'b0}: return dut.u_walker_5.u_node_store.g_bank[0].u_copy_b.u_ram.mem[address];
      {3'd5, 1'b1, 1'b1}: return dut.u_walker_5.u_node_store.g_bank[1].u_copy_b.u_ram.mem[address];
      {3'd6, 1'b0, 1'b0}: return dut.u_walker_6.u_node_store.g_bank[0].u_copy_a.u_ram.mem[address];
      {3'd6, 1'b0, 1'b1}: return dut.u_walker_6.u_node_store.g_bank[1].u_copy_a.u_ram.mem[address];
      {3'd6, 1'b1, 1'b0}: return dut.u_walker_6.u_node_store.g_bank[0].u_copy_b.u_ram.mem[address];
      {3'd6, 1'b1, 1'b1}: return dut.u_walker_6.u_node_store.g_bank[1].u_copy_b.u_ram.mem[address];
      {3'd7, 1'b0, 1'b0}: return dut.u_walker_7.u_node_store.g_bank[0].u_copy_a.u_ram.mem[address];
      {3'd7, 1'b0, 1'b1}: return dut.u_walker_7.u_node_store.g_bank[1].u_copy_a.u_ram.mem[address];
      {3'd7, 1'b1, 1'b0}: return dut.u_walker_7.u_node_store.g_bank[0].u_copy_b.u_ram.mem[address];
      {3'd7, 1'b1, 1'b1}: return dut.u_walker_7.u_node_store.g_bank[1].u_copy_b.u_ram.mem[address];
      default: return 'x;
    endcase
  endfunction

  task automatic check_beat(input logic [8:0] index, input logic [127:0] data, input string what);
    logic [127:0] expected;
    string missing;
    int wrong;

    expected = {15'd0, data[112:0]};
    missing = "";
    wrong = 0;
    for (int w = 0; w < 8; w++)
      for (int copy = 0; copy < 2; copy++) begin
        checks++;
        if (node_word(w, copy[0], index) !== expected) begin
          errors++;
          wrong++;
          missing = {missing, $sformatf(" %0d%s", w, copy ? "b" : "a")};
        end
      end
    if (wrong != 0)
      $display("error %0t: %s: node %0d not written in%s (%0d of 16 copies)", $time, what, index, missing, wrong);
  endtask

  // distinct index and data for every beat
  int serial = 0;

  function automatic logic [8:0] next_index();
    serial++;
    return 9'((serial * 37 + 5) % 512);
  endfunction

  function automatic logic [127:0] beat_data(input logic [8:0] index);
    logic [95:0] noise;

    noise = {$urandom, $urandom, $urandom};
    return {15'd0, 17'(serial), index, noise[86:0]};
  endfunction

  // a leaf of four particles near the box center, so a root pair on it is one short walk
  function automatic logic [127:0] leaf(input int shift);
    return {15'd0, 1'b1, 8'd4, 16'd0, 16'h2E66, 24'h800000, 24'h800000, 24'h800000 + 24'(shift)};
  endfunction

  // transfers at edges with rst_n low
  always @(posedge clk) begin
    if (!rst_n && fill_valid)
      check(!fill_ready, $sformatf("fill beat for node %0d taken at a clk edge with rst_n low", fill_index));
    if (!rst_n && root_valid)
      check(!root_ready, $sformatf("root pair 0x%08h taken at a clk edge with rst_n low", root_data));
  end

  // producers
  task automatic send_fill(input logic [8:0] index, input logic [127:0] data, input bit last,
                           output bit taken, output bit in_reset, output time taken_at);
    int cycles;

    fill_valid = 1'b1;
    fill_index = index;
    fill_data = data;
    fill_last = last;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!fill_ready && cycles < WAIT_LIMIT);
    taken = fill_ready;
    in_reset = !rst_n;
    taken_at = $time;
    #100;
    fill_valid = 1'b0;
  endtask

  task automatic send_root(input logic [8:0] node, input int tag, input bit last,
                           output bit taken, output bit in_reset);
    int cycles;

    root_valid = 1'b1;
    root_data = {1'b0, 13'(tag), node, node};
    root_last = last;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!root_ready && cycles < WAIT_LIMIT);
    taken = root_ready;
    in_reset = !rst_n;
    #100;
    root_valid = 1'b0;
  endtask

  // waits, each ending 1 ps after a clk edge
  task automatic align_fill_ready(input string what);
    int cycles;

    cycles = 0;
    do begin
      @(posedge clk);
      #1;
      cycles++;
    end while (!fill_ready && cycles < WAIT_LIMIT);
    check(fill_ready, $sformatf("%s: fill_ready did not rise", what));
  endtask

  task automatic align_root_ready(input string what);
    int cycles;

    cycles = 0;
    do begin
      @(posedge clk);
      #1;
      cycles++;
    end while (!root_ready && cycles < WAIT_LIMIT);
    check(root_ready, $sformatf("%s: root_ready did not rise", what));
  endtask

  task automatic wait_status(input int bit_index, input string what);
    int cycles;

    cycles = 0;
    while (!dut.status[bit_index] && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check(dut.status[bit_index], $sformatf("%s: STATUS[%0d] did not set", what, bit_index));
  endtask

  // held for more than 4 clk and 3 hclk cycles
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #300;
    rst_n = 1'b1;
  endtask

  // beat offered 1 ps after an edge, rst_n falls before the next
  task automatic fill_edge(input int offset);
    logic [8:0]   index;
    logic [127:0] data;
    bit           taken;
    bit           in_reset;
    time          taken_at;
    string        what;

    what = $sformatf("fill, rst_n falls %0d ps after an edge", offset);
    index = next_index();
    data = beat_data(index);
    align_fill_ready(what);
    fork
      send_fill(index, data, 1'b1, taken, in_reset, taken_at);
      begin
        #(offset - 1);
        check(fill_ready, $sformatf("%s: fill_ready low before the fall", what));
        core_reset();
      end
    join
    check(taken, $sformatf("%s: beat not taken after the reset", what));
    repeat (12) @(posedge clk);
    check_beat(index, data, what);
  endtask

  // with busy set, a batch is running and the record of its first pair waits at the port
  task automatic root_edge(input int offset, input bit busy);
    logic [8:0]   node;
    bit           taken;
    bit           in_reset;
    bit           fill_taken;
    bit           fill_in_reset;
    time          taken_at;
    int           cycles;
    string        state;
    string        what;

    state = busy ? "in a run" : "in idle";
    what = $sformatf("root %s, rst_n falls %0d ps after an edge", state, offset);
    node = next_index();
    align_fill_ready(what);
    #99;
    send_fill(node, leaf(0), 1'b1, fill_taken, fill_in_reset, taken_at);
    check(fill_taken && !fill_in_reset, $sformatf("%s: leaf not loaded", what));
    wait_status(1, what);
    if (busy) begin
      pp_ready = 1'b0;
      align_root_ready(what);
      #99;
      send_root(node, 2 * serial, 1'b0, taken, in_reset);
      check(taken && !in_reset, $sformatf("%s: first pair not taken", what));
      wait_status(3, what);
      cycles = 0;
      while (!pp_valid && cycles < WAIT_LIMIT) begin
        @(posedge clk);
        cycles++;
      end
      check(pp_valid, $sformatf("%s: no particle record held at the port", what));
    end
    align_root_ready(what);
    fork
      send_root(node, 2 * serial + 1, 1'b1, taken, in_reset);
      begin
        #(offset - 1);
        check(root_ready, $sformatf("%s: root_ready low before the fall", what));
        core_reset();
        pp_ready = 1'b1;
        send_fill(node, leaf(serial), 1'b1, fill_taken, fill_in_reset, taken_at);
        check(fill_taken && !fill_in_reset, $sformatf("%s: leaf not loaded after the reset", what));
      end
    join
    if (in_reset) begin
      check(1'b0, $sformatf("%s: pair lost", what));
    end else begin
      check(taken, $sformatf("%s: pair not taken after the reset", what));
      wait_status(4, what);
    end
    repeat (12) @(posedge clk);
    check_beat(node, leaf(serial), what);
  endtask

  // beats taken at the edges before the fall, the last of them at the edge just before
  task automatic fill_before(input int first, input int beats, input int offset);
    logic [8:0]   index [6];
    logic [127:0] data [6];
    bit           taken;
    bit           in_reset;
    time          taken_at;
    time          first_at;
    string        what;

    if (beats == 1)
      what = $sformatf("fill, beat taken at edge n-%0d, rst_n falls %0d ps after n-1", first, offset);
    else
      what = $sformatf("fill, beats taken at edges n-%0d to n-%0d, rst_n falls %0d ps after n-1", first,
                       first - beats + 1, offset);
    align_fill_ready(what);
    #99;
    for (int b = 0; b < beats; b++) begin
      index[b] = next_index();
      data[b] = beat_data(index[b]);
      send_fill(index[b], data[b], b == beats - 1, taken, in_reset, taken_at);
      if (b == 0)
        first_at = taken_at;
      check(taken && !in_reset && taken_at == first_at + b * CLK_PERIOD,
            $sformatf("%s: beat %0d not taken in its cycle", what, b));
    end
    #(taken_at + (first - beats) * CLK_PERIOD + offset - $time);
    core_reset();
    align_fill_ready(what);
    repeat (12) @(posedge clk);
    for (int b = 0; b < beats; b++)
      check_beat(index[b], data[b], beats == 1 ? what : $sformatf("%s, beat at n-%0d", what, first - b));
  endtask

  int offsets [8] = '{2, 150, 400, 587, 590, 800, 1000, 1174};

  // from a random start, the design's assertions count only once the resets have acted
  initial begin
    $assertoff(0, dut);
    repeat (6) @(posedge hclk);
    $asserton(0, dut);
    repeat (4) @(posedge hclk);
    #100;
    hresetn = 1'b1;
    rst_n = 1'b1;

    foreach (offsets[i])
      fill_edge(offsets[i]);

    foreach (offsets[i]) begin
      root_edge(offsets[i], 1'b0);
      root_edge(offsets[i], 1'b1);
    end

    for (int first = 1; first <= 6; first++) begin
      fill_before(first, 1, 300);
      fill_before(first, 1, 900);
    end
    fill_before(6, 6, 300);
    fill_before(6, 6, 900);

    if (errors == 0)
      $display("PASS tb_reset_edges: %0d checks", checks);
    else
      $display("FAIL tb_reset_edges: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_reset_edges: timed out with %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
