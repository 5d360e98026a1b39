`timescale 1ps / 1ps

module tb_crossing;

  localparam int CLK_HALF = 588;
  localparam int HCLK_HALF = 1250;

  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] THETA = 12'h010;
  localparam logic [11:0] THRESHOLD = 12'h014;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  int clk_half = CLK_HALF;

  always #(clk_half) clk = !clk;
  always #HCLK_HALF hclk = !hclk;

  // fabric side
  logic        link_start;
  logic [37:0] link_request;
  logic [37:0] request_bundle;
  logic        req;
  logic        ack;
  logic        link_idle;
  logic        link_done;
  logic        core_up;
  logic        core_up_sync;
  logic        configured;
  logic        configured_sync;
  logic [47:0] answer_bundle;

  dtt_ahb_regs u_ahb_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (1'b0),
    .hsel                 (hsel),
    .haddr                (haddr[11:2]),
    .htrans_active        (htrans[1]),
    .hwrite               (hwrite),
    .hwdata               (hwdata[15:0]),
    .hready               (hreadyout),
    .hreadyout            (hreadyout),
    .hrdata               (hrdata),
    .hresp                (hresp),
    .link_start           (link_start),
    .link_request         (link_request),
    .link_idle            (link_idle),
    .link_done            (link_done),
    .core_up_sync         (core_up_sync),
    .core_configured_sync (configured_sync),
    .answer_bundle        (answer_bundle)
  );

  dtt_fabric_link u_fabric_link (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (1'b0),
    .start                (link_start),
    .request_in           (link_request),
    .request_bundle       (request_bundle),
    .req                  (req),
    .ack                  (ack),
    .core_up              (core_up),
    .core_configured      (configured),
    .idle                 (link_idle),
    .done                 (link_done),
    .core_up_sync         (core_up_sync),
    .core_configured_sync (configured_sync)
  );

  // core side
  logic        core_rst_n;
  logic        take;
  logic        respond;
  logic [37:0] request;
  logic [47:0] answer;

  dtt_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  dtt_core_link u_core_link (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .req            (req),
    .request_bundle (request_bundle),
    .ack            (ack),
    .core_up        (core_up),
    .take           (take),
    .respond        (respond),
    .request        (request),
    .answer_in      (answer),
    .answer_bundle  (answer_bundle)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      configured <= 1'b0;
    else if (take)
      configured <= 1'b1;
  end

  // the answer echoes the configuration that the core holds
  assign answer = {16'h0000, request[31:0]};

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30)
        $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // bundles are stable for two destination cycles before they are sampled
  time request_change = 0;
  time answer_change = 0;
  int  takes = 0;
  int  answers = 0;

  always @(request_bundle)
    request_change = $time;

  always @(answer_bundle)
    answer_change = $time;

  // an answer belongs to the request in flight: the core took a request after it was raised
  time last_start = 0;
  time last_take = 0;

  always @(posedge hclk)
    if (link_start)
      last_start = $time;

  always @(posedge clk) begin
    if (take) begin
      takes++;
      last_take = $time;
      check($time - request_change >= 2 * 2 * clk_half - 50,
            $sformatf("request bundle changed %0d ps before the core took it", $time - request_change));
    end
  end

  always @(posedge hclk) begin
    if (link_done) begin
      answers++;
      check(last_take > last_start, "answer taken for a request that the core has not seen");
      check($time - answer_change >= 2 * 2 * HCLK_HALF - 50,
            $sformatf("answer bundle changed %0d ps before the fabric took it", $time - answer_change));
    end
  end

  // bus master, one access at a time
  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, input bit now = 1'b0);
    int guard;

    if (!now) begin
      @(posedge hclk);
      #100;
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    do
      @(posedge hclk);
    while (!hreadyout);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (!hreadyout && guard < 2000);
    check(guard < 2000, "access hung");
    read_data = hrdata;
    error = hresp;
  endtask

  // after any reset the crossing settles: a write lands and both sides agree
  task automatic check_recovery(input logic [15:0] value, input string what);
    logic [31:0] data;
    bit error;
    int tries;

    tries = 0;
    do begin
      ahb(1'b1, THETA, {16'h0, value}, data, error);
      tries++;
    end while (error && tries < 20);
    check(!error, $sformatf("%s: THETA_INV2 write never completed", what));
    ahb(1'b0, THETA, '0, data, error);
    check(!error && data[15:0] == value, $sformatf("%s: THETA_INV2 reads 0x%04h", what, data[15:0]));
    check(request[15:0] == value, $sformatf("%s: core holds THETA_INV2 0x%04h, expected 0x%04h", what, request[15:0], value));
    ahb(1'b0, THRESHOLD, '0, data, error);
    check(request[31:16] == data[15:0], $sformatf("%s: core holds P2P_THRESHOLD 0x%04h, fabric 0x%04h",
                                                 what, request[31:16], data[15:0]));
    ahb(1'b0, STATUS, '0, data, error);
    check(!error, $sformatf("%s: STATUS read ERROR", what));
  endtask

  // a write in flight while one or both resets are applied at a given offset
  task automatic reset_during_write(input int offset, input int kind, input logic [15:0] value);
    logic [31:0] data;
    bit error;

    fork
      ahb(1'b1, THETA, {16'h0, value}, data, error);
      begin
        @(posedge hclk);
        #(100 + offset);
        if (kind != 1)
          rst_n = 1'b0;
        if (kind != 0) begin
          @(posedge hclk);
          #100;
          hresetn = 1'b0;
          repeat (2) @(posedge hclk);
          #100;
          hresetn = 1'b1;
        end
        if (kind != 1) begin
          // four clk and three hclk cycles, both covered
          #(3 * 2 * HCLK_HALF + 100);
          rst_n = 1'b1;
        end
      end
    join

    // a write that ended with ERROR had no effect: once the crossing is quiet, the core
    // holds what the fabric holds
    repeat (60) @(posedge hclk);
    check(request[31:0] == {u_ahb_regs.threshold, u_ahb_regs.theta},
          $sformatf("reset kind %0d at offset %0d: core holds 0x%08h, fabric 0x%04h_%04h after a write that %s",
                    kind, offset, request[31:0], u_ahb_regs.threshold, u_ahb_regs.theta, error ? "failed" : "completed"));
    check_recovery(value ^ 16'h0F0F, $sformatf("reset kind %0d at offset %0d", kind, offset));
  endtask

  initial begin
    logic [31:0] data;
    bit error;

    $assertoff(0, u_ahb_regs, u_fabric_link, u_core_link);
    repeat (4) @(posedge hclk);
    $asserton(0, u_ahb_regs, u_fabric_link, u_core_link);
    #100;
    hresetn = 1'b1;
    rst_n = 1'b1;
    check_recovery(16'h1234, "start");

    for (int ratio = 0; ratio < 2; ratio++) begin
      clk_half = (ratio == 0) ? CLK_HALF : 700;
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 40 * 250; offset += 250)
          reset_during_write(offset, kind, 16'(offset + kind));
      end
    end

    // random offsets and lengths
    for (int round = 0; round < 300; round++) begin
      int kind;

      kind = $urandom_range(2);
      reset_during_write($urandom_range(12000), kind, 16'($urandom));
    end

    $display("takes %0d, answers %0d", takes, answers);
    if (errors == 0)
      $display("PASS tb_crossing: %0d checks", checks);
    else
      $display("FAIL tb_crossing: %0d of %0d checks failed", errors, checks);
    if (errors != 0)
      $fatal(1, "tb_crossing failed");
    $finish;
  end

endmodule
