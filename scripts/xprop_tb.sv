`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam int CORE_RESET_CLK = 4;
  localparam int CORE_RESET_HCLK = 3;
  localparam int FABRIC_RESET_HCLK = 2;
  localparam int IDLE_CYCLES = 400;
  localparam int READ_WAIT_LIMIT = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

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
  logic         cc_ready = 1'b1;
  logic         pp_valid;
  logic [63:0]  pp_data;
  logic         pp_ready = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;

  // one slave on the bus, so the bus's ready is the slave's own
  wire hready = hreadyout;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  dtt_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .fill_valid (fill_valid),
    .fill_last  (fill_last),
    .fill_index (fill_index),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .root_valid (root_valid),
    .root_last  (root_last),
    .root_data  (root_data),
    .root_ready (root_ready),
    .cc_valid   (cc_valid),
    .cc_data    (cc_data),
    .cc_ready   (cc_ready),
    .pp_valid   (pp_valid),
    .pp_data    (pp_data),
    .pp_ready   (pp_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // control outputs of the engine and of its walkers
  wire [3:0] core_controls = {fill_ready, root_ready, cc_valid, pp_valid};
  wire [1:0] fabric_controls = {hreadyout, hresp};
  wire [7:0] walker_busy = {dut.u_walker_7.busy, dut.u_walker_6.busy, dut.u_walker_5.busy, dut.u_walker_4.busy,
                            dut.u_walker_3.busy, dut.u_walker_2.busy, dut.u_walker_1.busy, dut.u_walker_0.busy};
  wire [7:0] walker_root_ready = {dut.u_walker_7.root_ready, dut.u_walker_6.root_ready, dut.u_walker_5.root_ready,
                                  dut.u_walker_4.root_ready, dut.u_walker_3.root_ready, dut.u_walker_2.root_ready,
                                  dut.u_walker_1.root_ready, dut.u_walker_0.root_ready};
  wire [7:0] walker_lists = {dut.u_walker_7.cc_valid | dut.u_walker_7.pp_valid, dut.u_walker_6.cc_valid | dut.u_walker_6.pp_valid,
                             dut.u_walker_5.cc_valid | dut.u_walker_5.pp_valid, dut.u_walker_4.cc_valid | dut.u_walker_4.pp_valid,
                             dut.u_walker_3.cc_valid | dut.u_walker_3.pp_valid, dut.u_walker_2.cc_valid | dut.u_walker_2.pp_valid,
                             dut.u_walker_1.cc_valid | dut.u_walker_1.pp_valid, dut.u_walker_0.cc_valid | dut.u_walker_0.pp_valid};
  wire [7:0] walker_events = {dut.u_walker_7.ev_done, dut.u_walker_6.ev_done, dut.u_walker_5.ev_done, dut.u_walker_4.ev_done,
                              dut.u_walker_3.ev_done, dut.u_walker_2.ev_done, dut.u_walker_1.ev_done, dut.u_walker_0.ev_done};

  // selector of the core control's unique case, which holds no value until the first clk edge in reset
  wire [2:0] core_phase = dut.u_core_control.phase;
  real core_phase_known = -1.0;

  always @(core_phase)
    if (core_phase_known < 0.0 && !$isunknown(core_phase))
      core_phase_known = $realtime;

  bit checking = 1'b0;
  bit in_reset = 1'b0;
  int clk_edges = 0;
  int samples [string];
  int unknown [string];
  int wrong [string];
  real first_unknown [string];

  task automatic sample(string name, logic [7:0] value, bit known_low = 1'b0);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
      wrong[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0)
        first_unknown[name] = $realtime;
      unknown[name]++;
    end else if (known_low && value != 0) begin
      wrong[name]++;
    end
  endtask

  // outputs are registered, so a falling edge sees what the next rising edge will
  always @(negedge clk) begin
    if (in_reset && clk_edges >= 2)
      sample("core outputs in reset", 8'(core_controls), 1'b1);
    if (checking) begin
      sample("fill_ready", 8'(fill_ready));
      sample("root_ready", 8'(root_ready));
      sample("cc_valid", 8'(cc_valid));
      sample("pp_valid", 8'(pp_valid));
      sample("walker busy", walker_busy);
      sample("walker root_ready", walker_root_ready);
      sample("walker list valids", walker_lists);
      sample("walker ev_done", walker_events);
      sample("core phase", 8'(core_phase));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample("hreadyout", 8'(hreadyout));
      sample("hresp", 8'(hresp));
    end
  end

  always @(posedge clk)
    if (in_reset)
      clk_edges++;

  // one read on the bus: address phase, then the data phase until the slave is ready
  task automatic read(input logic [11:0] address, input string name, input logic [31:0] expected, input bit check_value);
    int waited = 0;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waited < READ_WAIT_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    $display("read %s address 0x%03h data 0x%08h response %b waits %0d%s", name, address, hrdata, hresp, waited,
             (waited >= READ_WAIT_LIMIT || $isunknown({hrdata, hresp}) || hresp !== 1'b0 ||
              (check_value && hrdata !== expected)) ? " wrong" : "");
  endtask

  initial begin
    rst_n = 1'bx;
    hresetn = 1'bx;

    // both resets at the minimum that holds for both together, from an unknown start
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_reset = 1'b1;
    repeat (CORE_RESET_HCLK > FABRIC_RESET_HCLK ? CORE_RESET_HCLK : FABRIC_RESET_HCLK) @(posedge hclk);
    while (clk_edges < CORE_RESET_CLK)
      @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    in_reset = 1'b0;
    checking = 1'b1;
    $display("resets released at %0.3f ns after %0d clk edges", $realtime, clk_edges);

    // idle, then reads of fabric registers and of registers that need the core
    repeat (IDLE_CYCLES) @(posedge clk);
    read(12'h000, "ID", 32'h0, 1'b0);
    read(12'h010, "THETA_INV2", 32'h0000_1000, 1'b1);
    read(12'h014, "P2P_THRESHOLD", 32'h0000_0040, 1'b1);
    read(12'h008, "STATUS", 32'h0, 1'b0);
    read(12'h040, "COUNT0_LO", 32'h0, 1'b0);
    read(12'h044, "COUNT0_HI", 32'h0, 1'b0);
    repeat (50) @(posedge clk);

    foreach (samples[name])
      $display("signal %s samples %0d unknown %0d wrong %0d first_unknown_ns %0.3f", name, samples[name],
               unknown[name], wrong[name], unknown[name] ? first_unknown[name] : -1.0);
    $display("core phase known from %0.3f ns", core_phase_known);
    $display("xprop done");
    $finish;
  end

endmodule
