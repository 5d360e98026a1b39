`timescale 1ps / 1ps

// a core reset of four clk cycles in the middle of a load, then every walker's node memory is
// compared with walker 0's
module tb_reset_load;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_last = 1'b0;
  logic [8:0]   fill_index = '0;
  logic [127:0] fill_data = '0;
  logic         fill_ready;
  logic         root_ready;
  logic         cc_valid;
  logic [255:0] cc_data;
  logic         pp_valid;
  logic [63:0]  pp_data;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;

  always #588 clk = !clk;
  always #1250 hclk = !hclk;

  dtt_engine dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .fill_valid (fill_valid), .fill_last (fill_last), .fill_index (fill_index), .fill_data (fill_data),
    .fill_ready (fill_ready),
    .root_valid (1'b0), .root_last (1'b0), .root_data (32'h0), .root_ready (root_ready),
    .cc_valid (cc_valid), .cc_data (cc_data), .cc_ready (1'b1),
    .pp_valid (pp_valid), .pp_data (pp_data), .pp_ready (1'b1),
    .hsel (1'b0), .haddr (12'h0), .htrans (2'b00), .hwrite (1'b0), .hsize (3'b010), .hwdata (32'h0),
    .hready (hreadyout), .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
    .scan_en (1'b0), .scan_in (16'h0), .scan_out (scan_out)
  );

  logic [127:0] node_word [8][16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      node_word[0][n] = dut.u_walker_0.u_node_store.g_bank[0].u_copy_a.u_ram.mem[n];
      node_word[1][n] = dut.u_walker_1.u_node_store.g_bank[0].u_copy_a.u_ram.mem[n];
      node_word[2][n] = dut.u_walker_2.u_node_store.g_bank[0].u_copy_a.u_ram.mem[n];
      node_word[3][n] = dut.u_walker_3.u_node_store.g_bank[0].u_copy_a.u_ram.mem[n];
      node_word[4][n] = dut.u_walker_4.u_node_store.g_bank[0].u_copy_a.u_ram.mem[n];
      node_word[5][n] = dut.u_walker_5.u_node_store.g_bank[0].u_copy_a.u_ram.mem[n];
      node_word[6][n] = dut.u_walker_6.u_node_store.g_bank[0].u_copy_a.u_ram.mem[n];
      node_word[7][n] = dut.u_walker_7.u_node_store.g_bank[0].u_copy_a.u_ram.mem[n];
    end
  end

  int checks = 0;
  int errors = 0;

  task automatic wait_fill_ready();
    int limit = 0;
    while (!fill_ready && limit < 2000) begin
      @(posedge clk);
      limit++;
    end
    #100;
  endtask

  // one beat a cycle, fill_ready high through a load
  task automatic load(input logic [127:0] base, input int reset_after);
    for (int n = 0; n < 16; n++) begin
      fill_valid = 1'b1;
      fill_index = 9'(n);
      fill_data = base + 128'(n);
      fill_last = n == 15;
      @(posedge clk);
      #100;
      if (n == reset_after) begin
        fill_valid = 1'b0;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        return;
      end
    end
    fill_valid = 1'b0;
  endtask

  initial begin
    repeat (10) @(posedge hclk);
    #100;
    hresetn = 1'b1;
    rst_n = 1'b1;
    wait_fill_ready();
    load(128'h0a00, -1);
    repeat (20) @(posedge clk);
    wait_fill_ready();
    load(128'h0b00, 7);
    repeat (60) @(posedge clk);

    for (int w = 1; w < 8; w++)
      for (int n = 0; n < 16; n++) begin
        checks++;
        if (node_word[w][n] !== node_word[0][n]) begin
          errors++;
          $error("walker %0d node %0d holds %h, walker 0 holds %h", w, n, node_word[w][n], node_word[0][n]);
        end
      end
    if (errors == 0)
      $display("PASS tb_reset_load: %0d checks", checks);
    else
      $display("FAIL tb_reset_load: %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
