`timescale 1ns/1ps

module dtt_engine_tb;

  localparam int WALKERS = 8;
  localparam int MAX_ROOTS = 4096;
  localparam int MAX_CC = 262144;
  localparam int MAX_PP = 65536;
  localparam int MAX_ERRORS = 10;
  localparam real HCLK_PERIOD = 2.5;
  localparam longint HCLK_PS = 2500;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_THETA = 12'h010;
  localparam logic [11:0] REG_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_COUNT = 12'h040;

  localparam int CNT_TESTS = 0;
  localparam int CNT_CC = 1;
  localparam int CNT_PP = 2;
  localparam int CNT_SPLITS = 3;
  localparam int CNT_OVERSIZE = 4;
  localparam int CNT_OVERFLOWS = 5;
  localparam int CNT_ROOTS = 6;

  localparam logic [31:0] ST_CONFIGURED = 32'h01;
  localparam logic [31:0] ST_LOADED = 32'h02;
  localparam logic [31:0] ST_LOADING = 32'h04;
  localparam logic [31:0] ST_RUNNING = 32'h08;
  localparam logic [31:0] ST_BATCH_END = 32'h10;
  localparam logic [31:0] ST_OVERFLOW = 32'h20;

  localparam logic [15:0] DEFAULT_THETA = 16'h1000;
  localparam logic [15:0] DEFAULT_THRESHOLD = 16'h0040;

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_BURSTS = 4;

  real clk_period;
  longint hclk_edge;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic fill_valid;
  logic fill_last;
  logic [8:0] fill_index;
  logic [127:0] fill_data;
  logic root_valid;
  logic root_last;
  logic [31:0] root_data;
  logic cc_ready;
  logic pp_ready;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready_hold;
  logic hready;
  logic [15:0] scan_out;

  dtt_engine_if bus ();

  assign bus.clk = clk;
  assign bus.hclk = hclk;
  assign hready = bus.hreadyout & ~hready_hold;

  dtt_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .fill_valid (fill_valid),
    .fill_last  (fill_last),
    .fill_index (fill_index),
    .fill_data  (fill_data),
    .fill_ready (bus.fill_ready),
    .root_valid (root_valid),
    .root_last  (root_last),
    .root_data  (root_data),
    .root_ready (bus.root_ready),
    .cc_valid   (bus.cc_valid),
    .cc_data    (bus.cc_data),
    .cc_ready   (cc_ready),
    .pp_valid   (bus.pp_valid),
    .pp_data    (bus.pp_data),
    .pp_ready   (pp_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (bus.hreadyout),
    .hrdata     (bus.hrdata),
    .hresp      (bus.hresp),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge hclk)
    hclk_edge++;

  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // stream items and bus transfers
  class FillBeat;
    bit [8:0] index;
    bit [127:0] data;
    bit last;
    int gap;
    int after_roots;
  endclass

  class RootPair;
    bit [31:0] data;
    bit last;
    int gap;
    int after_fills;
  endclass

  class AhbTransfer;
    bit write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [1:0] trans;
    bit [2:0] size;
    bit select;
    bit held_off;
    bit [31:0] rdata;
    bit resp;
    bit taken;
    bit done;
    bit aborted;
    int waits;
    longint addr_clk;
    longint done_clk;
    realtime addr_time;

    function new(bit write_in, bit [11:0] addr_in, bit [31:0] wdata_in);
      write = write_in;
      addr = addr_in;
      wdata = wdata_in;
      trans = 2'b10;
      size = 3'b010;
      select = 1'b1;
    endfunction
  endclass

  class DttBench;

    virtual dtt_engine_if vif;

    // run state
    string test_name;
    int unsigned seed;
    int unsigned main_rng;
    int unsigned ready_rng;
    realtime watchdog_ns;
    int error_count;
    bit finishing;
    longint clk_cycle;
    int contexts;

    // case data
    string case_name;
    string case_folder;
    logic [127:0] case_tree [0:511];
    logic [32:0] case_roots [0:MAX_ROOTS-1];
    logic [16:0] case_config [0:1];
    logic [47:0] case_counts [0:6];
    logic [31:0] case_cc [0:MAX_CC-1];
    logic [63:0] case_pp [0:MAX_PP-1];
    logic [127:0] loaded_tree [0:511];
    int case_root_count;
    int case_cc_count;
    int case_pp_count;

    // pin values, copied onto the pins at each falling edge
    bit drive_rst_n;
    bit drive_hresetn;
    bit drive_fill_valid;
    bit drive_fill_last;
    bit [8:0] drive_fill_index;
    bit [127:0] drive_fill_data;
    bit drive_root_valid;
    bit drive_root_last;
    bit [31:0] drive_root_data;
    bit drive_cc_ready;
    bit drive_pp_ready;
    bit drive_hsel;
    bit [11:0] drive_haddr;
    bit [1:0] drive_htrans;
    bit drive_hwrite;
    bit [2:0] drive_hsize;
    bit [31:0] drive_hwdata;
    bit drive_hready_hold;

    // outputs as sampled at the last falling edge
    logic seen_fill_ready;
    logic seen_root_ready;
    logic seen_cc_valid;
    logic [255:0] seen_cc_data;
    logic seen_pp_valid;
    logic [63:0] seen_pp_data;
    logic seen_hreadyout;
    logic [31:0] seen_hrdata;
    logic seen_hresp;

    // streams, append-only lists walked by index
    FillBeat fill_list[$];
    RootPair root_list[$];
    int fill_next;
    int root_next;
    bit stream_hold;
    bit root_flush;
    int root_gap_count;
    int fill_gap_count;

    // bus master
    AhbTransfer ahb_list[$];
    int ahb_next;
    int address_index;
    int data_index;
    bit error_wait;

    // port monitors
    bit root_taken;
    bit fill_taken;
    int roots_accepted;
    int fills_accepted;
    int fills_at_first_root;
    int load_beats;
    bit load_dip;
    longint first_root_cycle;
    longint last_fill_cycle;
    longint last_record_cycle;
    int unsigned got_cc [bit [30:0]];
    int unsigned got_pp [bit [63:0]];
    int got_cc_total;
    int got_pp_total;
    int cc_mode;
    int pp_mode;
    int cc_percent;
    int pp_percent;
    int cc_run;
    int pp_run;
    bit prev_cc_wait;
    bit prev_pp_wait;
    logic [255:0] prev_cc_data;
    logic [63:0] prev_pp_data;
    bit prev_rst_low;
    int rst_low_edges;
    bit no_fill_since_reset;
    bit no_root_since_reset;
    bit load_open;
    bit prev_hrst_low;
    int hrst_low_edges;

    function new(virtual dtt_engine_if bus);
      vif = bus;
      address_index = -1;
      data_index = -1;
      drive_rst_n = 1'b0;
      drive_hresetn = 1'b0;
      drive_cc_ready = 1'b1;
      drive_pp_ready = 1'b1;
      drive_hsize = 3'b010;
      cc_mode = READY_ON;
      pp_mode = READY_ON;
      cc_percent = 100;
      pp_percent = 100;
      no_fill_since_reset = 1'b1;
      no_root_since_reset = 1'b1;
      for (int index = 0; index < 512; index++)
        loaded_tree[index] = 128'hx;
    endfunction

    // reporting
    // $finish takes effect at the end of the time step, so later messages of that step are dropped
    function void fail(string message);
      if (finishing)
        return;
      error_count++;
      $display("ERROR %0.1f ns: %s", $realtime, message);
      if (error_count >= MAX_ERRORS)
        fatal("too many errors");
    endfunction

    function void fatal(string message);
      if (finishing)
        return;
      finishing = 1'b1;
      error_count++;
      $display("ERROR %0.1f ns: %s", $realtime, message);
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
      $finish;
    endfunction

    function int unsigned next_random(inout int unsigned state);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_below(int limit);
      if (limit <= 0)
        return 0;
      return int'(next_random(main_rng) % limit);
    endfunction

    task main_clk(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    // ready patterns
    function bit ready_value(int mode, int percent, inout int run, input bit current);
      case (mode)
        READY_ON: return 1'b1;
        READY_OFF: return 1'b0;
        READY_RANDOM: return (next_random(ready_rng) % 100) < percent;
        READY_TOGGLE: return ~current;
        default: begin
          if (run > 0) begin
            run--;
            return current;
          end
          run = int'(next_random(ready_rng) % 300);
          return (next_random(ready_rng) % 100) < percent;
        end
      endcase
    endfunction

    function void set_ready(int cc_mode_in, int cc_percent_in, int pp_mode_in, int pp_percent_in);
      cc_mode = cc_mode_in;
      cc_percent = cc_percent_in;
      pp_mode = pp_mode_in;
      pp_percent = pp_percent_in;
      cc_run = 0;
      pp_run = 0;
    endfunction

    // clk side: sample, drive the next cycle, then check what the next rising edge will see
    function void clk_step(bit pin_rst_n);
      bit any_lane;
      bit in_reset;
      bit cc_taken;
      bit pp_taken;
      int index;

      clk_cycle++;
      seen_fill_ready = vif.fill_ready;
      seen_root_ready = vif.root_ready;
      seen_cc_valid = vif.cc_valid;
      seen_cc_data = vif.cc_data;
      seen_pp_valid = vif.pp_valid;
      seen_pp_data = vif.pp_data;

      if (!pin_rst_n)
        rst_low_edges = prev_rst_low ? rst_low_edges + 1 : 0;
      in_reset = !pin_rst_n && rst_low_edges >= 2;
      prev_rst_low = !pin_rst_n;
      if (in_reset) begin
        no_fill_since_reset = 1'b1;
        no_root_since_reset = 1'b1;
        load_open = 1'b0;
        if (seen_fill_ready !== 1'b0 || seen_root_ready !== 1'b0 || seen_cc_valid !== 1'b0 || seen_pp_valid !== 1'b0)
          fail($sformatf("core reset: fill_ready %b root_ready %b cc_valid %b pp_valid %b, all must be low",
                         seen_fill_ready, seen_root_ready, seen_cc_valid, seen_pp_valid));
      end

      drive_cc_ready = ready_value(cc_mode, cc_percent, cc_run, drive_cc_ready);
      drive_pp_ready = ready_value(pp_mode, pp_percent, pp_run, drive_pp_ready);

      if (root_taken)
        drive_root_valid = 1'b0;
      if (root_flush) begin
        drive_root_valid = 1'b0;
        root_next = root_list.size();
        root_gap_count = 0;
        root_flush = 1'b0;
      end
      if (!drive_root_valid && !stream_hold && root_next < root_list.size()) begin
        index = root_next;
        if (fills_accepted >= root_list[index].after_fills) begin
          if (root_gap_count >= root_list[index].gap) begin
            drive_root_valid = 1'b1;
            drive_root_last = root_list[index].last;
            drive_root_data = root_list[index].data;
            root_gap_count = 0;
            root_next++;
          end else begin
            root_gap_count++;
          end
        end
      end
      if (!drive_root_valid) begin
        drive_root_last = 1'b0;
        drive_root_data = 32'h0;
      end

      if (fill_taken)
        drive_fill_valid = 1'b0;
      if (!drive_fill_valid && !stream_hold && fill_next < fill_list.size()) begin
        index = fill_next;
        if (roots_accepted >= fill_list[index].after_roots) begin
          if (fill_gap_count >= fill_list[index].gap) begin
            drive_fill_valid = 1'b1;
            drive_fill_last = fill_list[index].last;
            drive_fill_index = fill_list[index].index;
            drive_fill_data = fill_list[index].data;
            fill_gap_count = 0;
            fill_next++;
          end else begin
            fill_gap_count++;
          end
        end
      end
      if (!drive_fill_valid)
        drive_fill_last = 1'b0;

      root_taken = drive_root_valid && seen_root_ready && pin_rst_n;
      fill_taken = drive_fill_valid && seen_fill_ready && pin_rst_n;
      cc_taken = seen_cc_valid && drive_cc_ready;
      pp_taken = seen_pp_valid && drive_pp_ready;

      if (pin_rst_n) begin
        if (no_fill_since_reset && seen_root_ready)
          fail("root_ready high before any fill beat since the core reset");
        if (no_root_since_reset && (seen_cc_valid || seen_pp_valid))
          fail("list output valid before any root pair since the core reset");
        if (seen_fill_ready && (seen_cc_valid || seen_pp_valid))
          fail($sformatf("fill_ready high while a record is held (cc_valid %b pp_valid %b)", seen_cc_valid, seen_pp_valid));
        if (load_open && load_dip && !seen_fill_ready)
          fail("fill_ready low for more than one cycle inside a load");
        load_dip = load_open && !seen_fill_ready;
        if (load_dip && load_beats != 1)
          fail("fill_ready dropped inside a load");
        if (prev_cc_wait && (!seen_cc_valid || seen_cc_data !== prev_cc_data))
          fail("cc beat changed or withdrawn before cc_ready");
        if (prev_pp_wait && (!seen_pp_valid || seen_pp_data !== prev_pp_data))
          fail("pp record changed or withdrawn before pp_ready");
        any_lane = 1'b0;
        for (int lane = 0; lane < WALKERS; lane++)
          any_lane |= seen_cc_data[32 * lane + 31];
        if (seen_cc_valid !== any_lane && !no_root_since_reset)
          fail($sformatf("cc_valid %b but lane valid bits %b", seen_cc_valid, any_lane));
        if (seen_pp_valid && seen_pp_data[63:61] != 3'b000)
          fail($sformatf("pp record %h has bits 63:61 set", seen_pp_data));
      end

      if (root_taken && roots_accepted == 0)
        fills_at_first_root = fills_accepted;
      if (fill_taken) begin
        load_beats = load_open ? load_beats + 1 : 1;
        fills_accepted++;
        last_fill_cycle = clk_cycle;
        no_fill_since_reset = 1'b0;
        load_open = !drive_fill_last;
      end
      if (root_taken) begin
        roots_accepted++;
        if (roots_accepted == 1)
          first_root_cycle = clk_cycle;
        no_root_since_reset = 1'b0;
      end
      if (cc_taken) begin
        for (int lane = 0; lane < WALKERS; lane++) begin
          if (seen_cc_data[32 * lane + 31]) begin
            got_cc[seen_cc_data[32 * lane +: 31]]++;
            got_cc_total++;
          end
        end
        last_record_cycle = clk_cycle;
      end
      if (pp_taken) begin
        got_pp[seen_pp_data]++;
        got_pp_total++;
        last_record_cycle = clk_cycle;
      end

      prev_cc_wait = seen_cc_valid && !drive_cc_ready && pin_rst_n;
      prev_pp_wait = seen_pp_valid && !drive_pp_ready && pin_rst_n;
      prev_cc_data = seen_cc_data;
      prev_pp_data = seen_pp_data;
    endfunction

    // hclk side: the bus master and the fabric reset checks
    function void hclk_step(bit pin_hresetn);
      bit ready;
      seen_hreadyout = vif.hreadyout;
      seen_hrdata = vif.hrdata;
      seen_hresp = vif.hresp;
      ready = seen_hreadyout;

      if (!pin_hresetn) begin
        hrst_low_edges = prev_hrst_low ? hrst_low_edges + 1 : 0;
        if (hrst_low_edges >= 1 && (seen_hreadyout !== 1'b1 || seen_hresp !== 1'b0))
          fail($sformatf("fabric reset: hreadyout %b hresp %b", seen_hreadyout, seen_hresp));
        for (int index = 0; index < ahb_list.size(); index++)
          if (!ahb_list[index].done)
            ahb_list[index].aborted = 1'b1;
        ahb_next = ahb_list.size();
        address_index = -1;
        data_index = -1;
        error_wait = 1'b0;
      end
      prev_hrst_low = !pin_hresetn;

      drive_hwdata = 32'h0;
      if (data_index >= 0) begin
        if (ahb_list[data_index].write)
          drive_hwdata = ahb_list[data_index].wdata;
        if (ready) begin
          ahb_list[data_index].rdata = seen_hrdata;
          ahb_list[data_index].resp = seen_hresp;
          ahb_list[data_index].done = 1'b1;
          ahb_list[data_index].done_clk = clk_cycle;
          if (seen_hresp && !error_wait)
            fail($sformatf("ERROR response to 0x%03h without its first cycle", ahb_list[data_index].addr));
          data_index = -1;
          error_wait = 1'b0;
        end else begin
          ahb_list[data_index].waits++;
          error_wait = seen_hresp;
          if (ahb_list[data_index].waits > 2000)
            fatal($sformatf("bus access to 0x%03h never completes", ahb_list[data_index].addr));
        end
      end else if (!ready && pin_hresetn) begin
        fail("hreadyout low with no transfer in its data phase");
      end

      if (address_index < 0 && ahb_next < ahb_list.size() && pin_hresetn) begin
        address_index = ahb_next;
        ahb_next++;
      end
      drive_hready_hold = 1'b0;
      if (address_index >= 0) begin
        drive_hsel = ahb_list[address_index].select;
        drive_haddr = ahb_list[address_index].addr;
        drive_htrans = ahb_list[address_index].trans;
        drive_hwrite = ahb_list[address_index].write;
        drive_hsize = ahb_list[address_index].size;
        if (ahb_list[address_index].held_off) begin
          drive_hready_hold = 1'b1;
          ahb_list[address_index].done = 1'b1;
          address_index = -1;
        end else if (ready) begin
          ahb_list[address_index].taken = 1'b1;
          ahb_list[address_index].addr_clk = clk_cycle;
          ahb_list[address_index].addr_time = $realtime;
          data_index = address_index;
          address_index = -1;
        end
      end else begin
        drive_hsel = 1'b0;
        drive_haddr = 12'h0;
        drive_htrans = 2'b00;
        drive_hwrite = 1'b0;
        drive_hsize = 3'b010;
      end
    endfunction

    // bus access from the main thread
    task ahb_run(AhbTransfer transfers[$]);
      foreach (transfers[index])
        ahb_list.push_back(transfers[index]);
      foreach (transfers[index])
        while (!transfers[index].done && !transfers[index].aborted)
          @(posedge vif.hclk);
    endtask

    task ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output AhbTransfer transfer);
      AhbTransfer transfers[$];
      transfer = new(write, addr, wdata);
      transfers.push_back(transfer);
      ahb_run(transfers);
    endtask

    task ahb_write(logic [11:0] addr, logic [31:0] wdata);
      AhbTransfer transfer;
      ahb_access(1'b1, addr, wdata, transfer);
      if (transfer.resp)
        fail($sformatf("write of 0x%03h got ERROR", addr));
    endtask

    task ahb_read(logic [11:0] addr, output logic [31:0] rdata);
      AhbTransfer transfer;
      ahb_access(1'b0, addr, 32'h0, transfer);
      if (transfer.resp)
        fail($sformatf("read of 0x%03h got ERROR", addr));
      rdata = transfer.rdata;
    endtask

    task expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string label);
      logic [31:0] value;
      ahb_read(addr, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: read 0x%03h gave %h, expected %h (mask %h)", label, addr, value, expected, mask));
    endtask

    task read_counter(int index, output logic [47:0] value);
      AhbTransfer transfers[$];
      AhbTransfer low;
      AhbTransfer high;
      low = new(1'b0, REG_COUNT + 12'(8 * index), 32'h0);
      high = new(1'b0, REG_COUNT + 12'(8 * index + 4), 32'h0);
      transfers.push_back(low);
      transfers.push_back(high);
      ahb_run(transfers);
      if (low.resp || high.resp)
        fail($sformatf("counter %0d read got ERROR", index));
      if (high.waits != 0)
        fail($sformatf("COUNT%0d_HI read had %0d wait states", index, high.waits));
      value = {high.rdata[15:0], low.rdata};
    endtask

    task read_status(output logic [31:0] status);
      ahb_read(REG_STATUS, status);
    endtask

    task expect_status(logic [31:0] expected, logic [31:0] mask, string label);
      logic [31:0] status;
      read_status(status);
      if ((status & mask) !== (expected & mask))
        fail($sformatf("%s: STATUS %02h, expected %02h in bits %02h", label, status[7:0], expected[7:0], mask[7:0]));
    endtask

    task clear_counters();
      ahb_write(REG_CTRL, 32'h1);
    endtask

    task set_config(logic [15:0] theta, logic [15:0] threshold);
      AhbTransfer transfers[$];
      AhbTransfer transfer;
      transfer = new(1'b1, REG_THETA, {16'h0, theta});
      transfers.push_back(transfer);
      transfer = new(1'b1, REG_THRESHOLD, {16'h0, threshold});
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_THETA, 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_THRESHOLD, 32'h0);
      transfers.push_back(transfer);
      ahb_run(transfers);
      foreach (transfers[index])
        if (transfers[index].resp)
          fail($sformatf("configuration access to 0x%03h got ERROR", transfers[index].addr));
      if (transfers[2].rdata[15:0] !== theta || transfers[3].rdata[15:0] !== threshold)
        fail($sformatf("configuration reads %h %h after writing %h %h",
                       transfers[2].rdata[15:0], transfers[3].rdata[15:0], theta, threshold));
      if (transfers[2].waits != 0 || transfers[3].waits != 0)
        fail("THETA_INV2 or P2P_THRESHOLD read had wait states");
    endtask

    task read_config(output logic [15:0] theta, output logic [15:0] threshold);
      logic [31:0] value;
      ahb_read(REG_THETA, value);
      theta = value[15:0];
      ahb_read(REG_THRESHOLD, value);
      threshold = value[15:0];
    endtask

    // cases

    // every word is preset to a value that the generator never writes, so a missing or short
    // file shows as that value
    function void read_case(string name);
      string folder;
      folder = {case_folder, "/", name, "/"};
      case_tree[511] = '1;
      case_config[1] = '1;
      case_counts[6] = '1;
      $readmemh({folder, "tree.hex"}, case_tree);
      $readmemh({folder, "config.hex"}, case_config);
      $readmemh({folder, "counts.hex"}, case_counts);
      if (case_tree[511] === '1 || case_config[1] === '1 || case_counts[6] === '1) begin
        fatal($sformatf("case %s: tree.hex, config.hex or counts.hex is missing or short", folder));
        return;
      end
      case_root_count = int'(case_counts[0]);
      case_cc_count = int'(case_counts[1]);
      case_pp_count = int'(case_counts[2]);
      if (case_root_count < 1 || case_root_count > MAX_ROOTS || case_cc_count > MAX_CC || case_pp_count > MAX_PP) begin
        fatal($sformatf("case %s holds %0d root pairs, %0d and %0d records, more than the bench takes",
                        folder, case_root_count, case_cc_count, case_pp_count));
        return;
      end
      case_roots[case_root_count - 1] = '1;
      case_cc[case_cc_count > 0 ? case_cc_count - 1 : 0] = '1;
      case_pp[case_pp_count > 0 ? case_pp_count - 1 : 0] = '1;
      $readmemh({folder, "roots.hex"}, case_roots, 0, case_root_count - 1);
      $readmemh({folder, "cc.hex"}, case_cc, 0, case_cc_count > 0 ? case_cc_count - 1 : 0);
      $readmemh({folder, "pp.hex"}, case_pp, 0, case_pp_count > 0 ? case_pp_count - 1 : 0);
      if (case_roots[case_root_count - 1] === '1 || case_cc[case_cc_count > 0 ? case_cc_count - 1 : 0] === '1 ||
          case_pp[case_pp_count > 0 ? case_pp_count - 1 : 0] === '1) begin
        fatal($sformatf("case %s: roots.hex, cc.hex or pp.hex is missing or shorter than counts.hex says", folder));
        return;
      end
      for (int index = 0; index < case_root_count; index++)
        if (case_roots[index][32] != (index == case_root_count - 1))
          fatal($sformatf("case %s: root_last misplaced at pair %0d", name, index));
      case_name = name;
      $display("case %s: %0d root pairs, %0d cell-cell and %0d particle records, %0d tests, config %h %h",
               name, case_root_count, case_cc_count, case_pp_count, case_counts[3], case_config[0][15:0], case_config[1][15:0]);
    endfunction

    function bit tree_loaded();
      for (int index = 0; index < 512; index++)
        if (loaded_tree[index] !== {15'h0, case_tree[index][112:0]})
          return 1'b0;
      return 1'b1;
    endfunction

    function logic [127:0] poison(logic [127:0] node);
      logic [127:0] word;
      word = node;
      word[23] = ~word[23];
      word[46] = ~word[46];
      word[111:104] = 8'd1;
      word[112] = 1'b1;
      return word;
    endfunction

    function logic [127:0] with_junk(logic [127:0] node);
      logic [127:0] word;
      word = node;
      word[127:113] = 15'(next_random(main_rng));
      return word;
    endfunction

    // fill and root traffic
    function void queue_fill(int index, logic [127:0] data, bit last, int gap, int after_roots);
      FillBeat beat;
      beat = new();
      beat.index = 9'(index);
      beat.data = data;
      beat.last = last;
      beat.gap = gap;
      beat.after_roots = after_roots;
      fill_list.push_back(beat);
      loaded_tree[index] = {15'h0, data[112:0]};
    endfunction

    function void queue_tree(bit junk);
      for (int index = 0; index < 512; index++)
        queue_fill(index, junk ? with_junk(case_tree[index]) : case_tree[index], index == 511, 0, 0);
    endfunction

    function void queue_roots(int first, int count, int gap_max, bit junk, int after_fills);
      RootPair pair;
      for (int index = first; index < first + count; index++) begin
        pair = new();
        pair.data = {junk ? 1'(next_random(main_rng)) : 1'b0, case_roots[index][30:0]};
        pair.last = case_roots[index][32];
        pair.gap = random_below(gap_max + 1);
        pair.after_fills = after_fills;
        root_list.push_back(pair);
      end
    endfunction

    task wait_fill_done(int limit);
      longint start;
      start = clk_cycle;
      while (fill_next < fill_list.size() || drive_fill_valid) begin
        main_clk(1);
        if (clk_cycle - start > limit)
          fatal($sformatf("fill stream stuck: %0d beats left, fill_ready %b", fill_list.size() - fill_next, seen_fill_ready));
      end
    endtask

    task wait_roots_sent(int limit);
      longint start;
      start = clk_cycle;
      while (root_next < root_list.size() || drive_root_valid) begin
        main_clk(1);
        if (clk_cycle - start > limit)
          fatal($sformatf("root stream stuck: %0d pairs left, root_ready %b", root_list.size() - root_next, seen_root_ready));
      end
    endtask

    task load_tree(bit junk);
      queue_tree(junk);
      wait_fill_done(4000);
      main_clk(8);
    endtask

    task wait_fill_ready(int limit, string label);
      longint start;
      start = clk_cycle;
      while (seen_fill_ready !== 1'b1) begin
        main_clk(1);
        if (clk_cycle - start > limit)
          fatal($sformatf("%s: fill_ready not high after %0d cycles", label, limit));
      end
    endtask

    // resets take effect at the next falling edge of their clock
    task hold_reset(int clk_edges, int hclk_edges);
      fork
        repeat (clk_edges) @(posedge vif.clk);
        repeat (hclk_edges) @(posedge vif.hclk);
      join
    endtask

    task pulse_core_reset(int clk_edges, int hclk_edges);
      drive_rst_n = 1'b0;
      @(negedge vif.clk);
      hold_reset(clk_edges, hclk_edges);
      drive_rst_n = 1'b1;
      @(negedge vif.clk);
    endtask

    task pulse_fabric_reset(int hclk_edges);
      drive_hresetn = 1'b0;
      @(negedge vif.hclk);
      repeat (hclk_edges) @(posedge vif.hclk);
      drive_hresetn = 1'b1;
    endtask

    task check_id();
      AhbTransfer transfer;
      ahb_access(1'b0, REG_ID, 32'h0, transfer);
      if (transfer.resp || transfer.waits != 0)
        fail($sformatf("ID read: response %b after %0d wait states", transfer.resp, transfer.waits));
      if (transfer.rdata[31:8] !== 24'h4454_08 || transfer.rdata[7:0] == 8'd0)
        fail($sformatf("ID reads %h", transfer.rdata));
      contexts = int'(transfer.rdata[7:0]);
    endtask

    task startup(int clk_edges, int hclk_edges);
      hold_reset(clk_edges, hclk_edges);
      drive_hresetn = 1'b1;
      drive_rst_n = 1'b1;
      wait_fill_ready(400, "first configuration");
      check_id();
      expect_status(ST_CONFIGURED, 32'h3f, "after reset");
    endtask

    // batches
    function void clear_results();
      got_cc.delete();
      got_pp.delete();
      got_cc_total = 0;
      got_pp_total = 0;
      roots_accepted = 0;
      first_root_cycle = 0;
    endfunction

    task wait_batch_end(int roots, int limit, string label);
      logic [47:0] done;
      logic [31:0] status;
      longint start;
      start = clk_cycle;
      done = 0;
      while (done != 48'(roots)) begin
        read_counter(CNT_ROOTS, done);
        if (done > 48'(roots))
          fail($sformatf("%s: ROOTS_DONE %0d over the %0d pairs sent", label, done, roots));
        if (clk_cycle - start > limit)
          fatal($sformatf("%s: %0d of %0d root pairs done after %0d cycles, %0d accepted",
                          label, done, roots, limit, roots_accepted));
      end
      status = ST_RUNNING;
      while (status[3]) begin
        read_status(status);
        if (clk_cycle - start > limit)
          fatal($sformatf("%s: still RUNNING after %0d cycles", label, limit));
      end
      if (!status[0] || !status[1])
        fail($sformatf("%s: STATUS %02h at the end of a batch", label, status[7:0]));
      if (fills_accepted == fills_at_first_root && (!status[4] || status[2]))
        fail($sformatf("%s: STATUS %02h after the run with no load since, BATCH_END expected", label, status[7:0]));
      main_clk(4);
      if (seen_cc_valid || seen_pp_valid)
        fail($sformatf("%s: record offered after the run ended", label));
    endtask

    function void check_lists(string label, bit subset);
      int unsigned expected_cc [bit [30:0]];
      int unsigned expected_pp [bit [63:0]];
      int missing;
      int extra;
      for (int index = 0; index < case_cc_count; index++)
        expected_cc[case_cc[index][30:0]]++;
      for (int index = 0; index < case_pp_count; index++)
        expected_pp[case_pp[index]]++;
      missing = 0;
      extra = 0;
      foreach (got_cc[record]) begin
        if (!expected_cc.exists(record) || got_cc[record] > expected_cc[record]) begin
          if (extra < 4)
            $display("  %s: unexpected cell-cell record %h (%0d times)", label, record, got_cc[record]);
          extra++;
        end
      end
      foreach (got_pp[record]) begin
        if (!expected_pp.exists(record) || got_pp[record] > expected_pp[record]) begin
          if (extra < 4)
            $display("  %s: unexpected particle record %h (%0d times)", label, record, got_pp[record]);
          extra++;
        end
      end
      if (!subset) begin
        foreach (expected_cc[record]) begin
          if (!got_cc.exists(record) || got_cc[record] < expected_cc[record]) begin
            if (missing < 4)
              $display("  %s: missing cell-cell record %h", label, record);
            missing++;
          end
        end
        foreach (expected_pp[record]) begin
          if (!got_pp.exists(record) || got_pp[record] < expected_pp[record]) begin
            if (missing < 4)
              $display("  %s: missing particle record %h", label, record);
            missing++;
          end
        end
      end
      if (missing > 0 || extra > 0)
        fail($sformatf("%s: lists differ from case %s: %0d records missing, %0d unexpected (got %0d cc, %0d pp; expected %0d, %0d)",
                       label, case_name, missing, extra, got_cc_total, got_pp_total, case_cc_count, case_pp_count));
      else
        $display("%s: lists match case %s (%0d cell-cell, %0d particle records) at %0.1f us, %0d cycles from the first pair",
                 label, case_name, got_cc_total, got_pp_total, $realtime / 1000.0, clk_cycle - first_root_cycle);
    endfunction

    task read_counters(output logic [47:0] values [7]);
      for (int index = 0; index < 7; index++)
        read_counter(index, values[index]);
    endtask

    function void case_expected(output logic [47:0] expected [7]);
      expected[CNT_TESTS] = case_counts[3];
      expected[CNT_CC] = case_counts[1];
      expected[CNT_PP] = case_counts[2];
      expected[CNT_SPLITS] = case_counts[4];
      expected[CNT_OVERSIZE] = case_counts[5];
      expected[CNT_OVERFLOWS] = case_counts[6];
      expected[CNT_ROOTS] = case_counts[0];
    endfunction

    task check_counters(string label);
      logic [47:0] values [7];
      logic [47:0] expected [7];
      read_counters(values);
      case_expected(expected);
      if (values[CNT_CC] != 48'(got_cc_total) || values[CNT_PP] != 48'(got_pp_total))
        fail($sformatf("%s: CC_RECORDS %0d and PP_RECORDS %0d, but %0d and %0d records came out",
                       label, values[CNT_CC], values[CNT_PP], got_cc_total, got_pp_total));
      for (int index = 0; index < 7; index++)
        if (values[index] != expected[index])
          fail($sformatf("%s: counter %0d is %0d, case %s expects %0d", label, index, values[index], case_name, expected[index]));
      $display("%s: counters tests %0d cc %0d pp %0d splits %0d oversize %0d overflows %0d roots %0d",
               label, values[0], values[1], values[2], values[3], values[4], values[5], values[6]);
    endtask

    task start_batch(int gap_max, bit junk, int after_fills = 0);
      clear_counters();
      clear_results();
      queue_roots(0, case_root_count, gap_max, junk, after_fills);
    endtask

    task finish_batch(string label, int limit);
      wait_batch_end(case_root_count, limit, label);
      wait_roots_sent(10);
      check_lists(label, 1'b0);
      check_counters(label);
    endtask

    task run_batch(string label, int gap_max, bit junk, int limit);
      start_batch(gap_max, junk);
      finish_batch(label, limit);
    endtask

    task prepare_case(string name, bit junk);
      read_case(name);
      set_config(case_config[0], case_config[1]);
      if (!tree_loaded())
        load_tree(junk);
    endtask

    // runs
    task run_workload();
      logic [47:0] start_tests;
      logic [47:0] end_tests;
      logic [47:0] tests;
      logic [47:0] last_tests;
      logic [47:0] done;
      longint start_cycle;
      longint end_cycle;
      realtime start_time;
      realtime end_time;
      AhbTransfer transfers[$];
      AhbTransfer transfer;
      int stalled;
      int accepted;
      real rate;
      real plan;
      longint clk_ps;
      longint common_ps;
      longint origin_edge;
      longint address_ps;
      longint start_ps;
      prepare_case("workload", 1'b0);
      start_batch(0, 1'b0);
      // every context of every walker is active, and the root buffer of two full, once the port has
      // taken 8 * NUM_CONTEXTS + 2 pairs and then stops taking them
      stalled = 0;
      while (stalled < 200) begin
        accepted = roots_accepted;
        main_clk(1);
        stalled = roots_accepted == accepted ? stalled + 1 : 0;
      end
      if (roots_accepted < WALKERS * contexts + 2)
        fail($sformatf("workload: the port takes %0d root pairs and stops, %0d expected with every context active",
                       roots_accepted, WALKERS * contexts + 2));
      start_cycle = -1;
      end_cycle = -1;
      last_tests = 0;
      // the window ends on a read whose address phase lies a whole number of common periods of
      // clk and hclk after the first, so the crossing snapshots both reads the same number of clk
      // cycles after their address phases and the window is exact
      clk_ps = longint'(clk_period * 1000.0);
      common_ps = clk_ps;
      while (common_ps % HCLK_PS != 0)
        common_ps += clk_ps;
      @(posedge vif.hclk);
      origin_edge = hclk_edge;
      forever begin
        while ((hclk_edge - origin_edge) % (common_ps / HCLK_PS) != 0)
          @(posedge vif.hclk);
        transfers.delete();
        transfer = new(1'b0, REG_COUNT + 12'(8 * CNT_TESTS), 32'h0);
        transfers.push_back(transfer);
        transfer = new(1'b0, REG_COUNT + 12'(8 * CNT_TESTS + 4), 32'h0);
        transfers.push_back(transfer);
        transfer = new(1'b0, REG_COUNT + 12'(8 * CNT_ROOTS), 32'h0);
        transfers.push_back(transfer);
        ahb_run(transfers);
        tests = {transfers[1].rdata[15:0], transfers[0].rdata};
        done = {32'h0, transfers[2].rdata};
        if (tests < last_tests)
          fail($sformatf("workload: TESTS reads %0d after %0d", tests, last_tests));
        last_tests = tests;
        if (done != 0)
          break;
        address_ps = longint'(transfers[0].addr_time * 1000.0);
        if (start_cycle < 0) begin
          start_cycle = transfers[0].addr_clk;
          start_time = transfers[0].addr_time;
          start_ps = address_ps;
          start_tests = tests;
        end else if ((address_ps - start_ps) % common_ps == 0) begin
          end_cycle = transfers[0].addr_clk;
          end_time = transfers[0].addr_time;
          end_tests = tests;
        end
      end
      finish_batch("workload", 60000);
      $display("FIGURE contexts %0d", contexts);
      $display("FIGURE cycles %0d", last_record_cycle - first_root_cycle);
      if (end_cycle - start_cycle < 500) begin
        fail($sformatf("workload: window of %0d cycles with every walk active is too short", end_cycle - start_cycle));
      end else begin
        rate = real'(end_tests - start_tests) / real'(end_cycle - start_cycle);
        plan = 8.0 * ((contexts < 11 ? contexts : 11) / 11.0);
        $display("workload: %0d tests in %0d cycles from cycle %0d", end_tests - start_tests, end_cycle - start_cycle, start_cycle);
        $display("FIGURE tests_per_cycle %0.4f", rate);
        $display("FIGURE window_start_ns %0.1f", start_time);
        $display("FIGURE window_end_ns %0.1f", end_time);
        if (rate < 0.95 * plan)
          fail($sformatf("workload: %0.3f tests per cycle, under 95%% of the planned %0.3f", rate, plan));
      end

      run_counting_on();
    endtask

    // the counting case runs on from the workload with no clear in between, so that TESTS passes 2^18
    task run_counting_on();
      logic [47:0] carried [7];
      logic [47:0] added [7];
      logic [47:0] values [7];
      logic [47:0] expected [7];
      real nominal;
      case_expected(carried);
      prepare_case("counting", 1'b0);
      case_expected(added);
      clear_results();
      queue_roots(0, case_root_count, 0, 1'b0, 0);
      wait_batch_end(int'(carried[CNT_ROOTS]) + case_root_count, 40000, "workload: counting on");
      wait_roots_sent(10);
      check_lists("workload: counting on", 1'b0);
      read_counters(values);
      for (int index = 0; index < 7; index++) begin
        expected[index] = carried[index] + added[index];
        if (values[index] != expected[index])
          fail($sformatf("workload: counter %0d is %0d after counting on, %0d expected", index, values[index], expected[index]));
      end
      if (expected[CNT_TESTS] < 48'h4_0000)
        fatal("workload: the workload and counting cases together stay under 2^18 tests");
      $display("workload: counters after counting on: tests %0d cc %0d pp %0d splits %0d oversize %0d overflows %0d roots %0d",
               values[0], values[1], values[2], values[3], values[4], values[5], values[6]);

      check_back_to_back(expected, "workload: back-to-back reads");

      // a core clock slower than hclk keeps the acknowledge of one access high while the next one
      // could start, which is where a link that does not wait for it returns a stale answer
      nominal = clk_period;
      clk_period = 4.3;
      main_clk(4);
      check_back_to_back(expected, "workload: back-to-back reads, clk at 4.3 ns");
      check_clear_then_reads("workload: clear and reads, clk at 4.3 ns");
      clk_period = nominal;
      main_clk(4);
      check_zero_counters("workload: after the clear at 4.3 ns");
    endtask

    // counters that differ, read with each address phase in the last data cycle of the access before
    task check_back_to_back(logic [47:0] expected [7], string label);
      AhbTransfer transfers[$];
      AhbTransfer transfer;
      int order [12];
      logic [31:0] want;
      order = '{0, 1, 2, 3, 4, 5, 6, 3, 0, -1, 1, 6};
      foreach (order[step]) begin
        if (order[step] < 0)
          transfer = new(1'b0, REG_STATUS, 32'h0);
        else
          transfer = new(1'b0, REG_COUNT + 12'(8 * order[step]), 32'h0);
        transfers.push_back(transfer);
      end
      transfer = new(1'b0, REG_COUNT + 12'(8 * CNT_ROOTS + 4), 32'h0);
      transfers.push_back(transfer);
      ahb_run(transfers);
      foreach (order[step]) begin
        if (order[step] < 0)
          want = ST_CONFIGURED | ST_LOADED | ST_BATCH_END;
        else
          want = expected[order[step]][31:0];
        if (transfers[step].resp || transfers[step].rdata !== want)
          fail($sformatf("%s: access %0d to 0x%03h reads %h with response %b, %h expected",
                         label, step, transfers[step].addr, transfers[step].rdata, transfers[step].resp, want));
      end
      if (transfers[12].rdata !== {16'h0, expected[CNT_ROOTS][47:32]})
        fail($sformatf("%s: COUNT6_HI reads %h", label, transfers[12].rdata));
    endtask

    task check_clear_then_reads(string label);
      AhbTransfer transfers[$];
      AhbTransfer transfer;
      transfer = new(1'b1, REG_CTRL, 32'h1);
      transfers.push_back(transfer);
      for (int index = 0; index < 7; index++) begin
        transfer = new(1'b0, REG_COUNT + 12'(8 * index), 32'h0);
        transfers.push_back(transfer);
      end
      ahb_run(transfers);
      foreach (transfers[step])
        if (transfers[step].resp || (step > 0 && transfers[step].rdata !== 32'h0))
          fail($sformatf("%s: access %0d to 0x%03h reads %h with response %b right after CLEAR_COUNTERS",
                         label, step, transfers[step].addr, transfers[step].rdata, transfers[step].resp));
    endtask

    task run_random();
      read_case("random");
      set_config(case_config[0], case_config[1]);
      for (int index = 0; index < 512; index++)
        queue_fill(index, poison(case_tree[index]), 1'b0, 0, 0);
      for (int step = 0; step < 512; step++) begin
        int index;
        index = (step * 205 + 17) % 512;
        queue_fill(index, with_junk(case_tree[index]), step == 511, random_below(3) == 0 ? random_below(4) : 0, 0);
      end
      while (fills_accepted < 100)
        main_clk(1);
      expect_status(ST_CONFIGURED | ST_LOADING, 32'h3f, "random: during the first load");
      wait_fill_done(4000);
      main_clk(8);
      expect_status(ST_CONFIGURED | ST_LOADED, 32'h3f, "random: after load");
      set_ready(READY_RANDOM, 80, READY_RANDOM, 70);
      run_batch("random: batch 1", 3, 1'b1, 4000);
      expect_status(ST_CONFIGURED | ST_LOADED | ST_BATCH_END, 32'h3f, "random: after batch 1");
      for (int step = 0; step < 16; step++) begin
        int index;
        index = random_below(512);
        queue_fill(index, case_tree[index], step == 15, 0, 0);
      end
      wait_fill_done(200);
      main_clk(8);
      expect_status(ST_CONFIGURED | ST_LOADED, 32'h3f, "random: after a partial load");
      set_ready(READY_ON, 100, READY_ON, 100);
      run_batch("random: batch 2", 0, 1'b0, 4000);

      prepare_case("childrange", 1'b0);
      run_batch("random: child ranges", 0, 1'b0, 4000);
    endtask

    task run_leafpairs();
      logic [47:0] done;
      logic [31:0] status;
      longint start;
      prepare_case("leafpairs", 1'b0);
      clear_counters();
      clear_results();
      for (int index = 0; index < case_root_count; index++) begin
        queue_roots(index, 1, 0, 1'b0, 0);
        start = clk_cycle;
        done = 0;
        while (done < 48'(index + 1)) begin
          read_counter(CNT_ROOTS, done);
          if (done > 48'(index + 1))
            fail($sformatf("leafpairs: ROOTS_DONE %0d after %0d pairs", done, index + 1));
          if (clk_cycle - start > 3000)
            fatal($sformatf("leafpairs: ROOTS_DONE stays %0d after pair %0d", done, index));
        end
        if (index < case_root_count - 1) begin
          read_status(status);
          if (!status[3] || status[4])
            fail($sformatf("leafpairs: STATUS %02h before root_last, RUNNING and no BATCH_END expected", status[7:0]));
        end
      end
      finish_batch("leafpairs", 2000);

      prepare_case("boundary", 1'b0);
      run_batch("leafpairs: acceptance boundary", 0, 1'b0, 4000);
    endtask

    task run_backpressure();
      prepare_case("random", 1'b0);
      set_ready(READY_RANDOM, 50, READY_RANDOM, 50);
      run_batch("backpressure: random 50%", 0, 1'b0, 4000);
      set_ready(READY_TOGGLE, 0, READY_TOGGLE, 0);
      drive_pp_ready = ~drive_cc_ready;
      run_batch("backpressure: toggling", 0, 1'b0, 4000);
      set_ready(READY_BURSTS, 40, READY_BURSTS, 40);
      run_batch("backpressure: bursts", 2, 1'b0, 6000);
      set_ready(READY_OFF, 0, READY_OFF, 0);
      start_batch(0, 1'b0);
      main_clk(3000);
      set_ready(READY_RANDOM, 10, READY_RANDOM, 10);
      main_clk(3000);
      set_ready(READY_ON, 100, READY_RANDOM, 90);
      finish_batch("backpressure: long hold", 6000);
      set_ready(READY_ON, 100, READY_ON, 100);
    endtask

    task queue_overlapping_load(int after_roots, int gap_beat, int gap_length, int second_gap_beat);
      for (int index = 0; index < 512; index++)
        queue_fill(index, poison(case_tree[index]), 1'b0,
                   index == gap_beat ? gap_length : 0, index == 0 ? after_roots : 0);
      for (int index = 0; index < 512; index++)
        queue_fill(index, case_tree[index], index == 511, 512 + index == second_gap_beat ? gap_length : 0, 0);
    endtask

    task finish_overlap(string label);
      finish_batch(label, 8000);
      wait_fill_done(4000);
      main_clk(8);
      expect_status(ST_CONFIGURED | ST_LOADED, ST_CONFIGURED | ST_LOADED | ST_LOADING | ST_RUNNING, label);
    endtask

    task run_overlap();
      int delays[5];
      int base;
      prepare_case("random", 1'b0);

      stream_hold = 1'b1;
      start_batch(0, 1'b0);
      queue_overlapping_load(0, -1, 0, -1);
      main_clk(1);
      stream_hold = 1'b0;
      finish_overlap("overlap: fill beat and pair in one cycle");

      delays = '{0, 1, 2, 3, 5};
      foreach (delays[step]) begin
        stream_hold = 1'b1;
        start_batch(0, 1'b0);
        queue_overlapping_load(1, 0, delays[step], -1);
        main_clk(1);
        stream_hold = 1'b0;
        finish_overlap($sformatf("overlap: fill offered %0d cycles after a pair", delays[step] + 1));
      end

      stream_hold = 1'b1;
      base = fills_accepted;
      queue_overlapping_load(0, 200, 6, 800);
      start_batch(0, 1'b0, base + 200);
      main_clk(1);
      stream_hold = 1'b0;
      finish_overlap("overlap: pair offered in a fill gap");
    endtask

    task check_register_map();
      AhbTransfer transfers[$];
      AhbTransfer transfer;
      logic [11:0] unmapped [10];
      logic [31:0] value;
      expect_read(REG_THETA, {16'h0, DEFAULT_THETA}, 32'hffff, "THETA_INV2 reset value");
      expect_read(REG_THRESHOLD, {16'h0, DEFAULT_THRESHOLD}, 32'hffff, "P2P_THRESHOLD reset value");
      expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL read");

      unmapped = '{12'h00c, 12'h018, 12'h01c, 12'h03c, 12'h078, 12'h07c, 12'h080, 12'h100, 12'h800, 12'hffc};
      foreach (unmapped[index]) begin
        transfers.delete();
        transfer = new(1'b1, unmapped[index], 32'hffff_ffff);
        transfers.push_back(transfer);
        transfer = new(1'b0, unmapped[index], 32'h0);
        transfers.push_back(transfer);
        ahb_run(transfers);
        if (transfers[0].resp || transfers[1].resp || transfers[0].waits != 0 || transfers[1].waits != 0 || transfers[1].rdata != 32'h0)
          fail($sformatf("unmapped 0x%03h: responses %b %b, waits %0d %0d, reads %h",
                         unmapped[index], transfers[0].resp, transfers[1].resp, transfers[0].waits, transfers[1].waits, transfers[1].rdata));
      end

      ahb_write(REG_ID, 32'h0);
      ahb_write(REG_STATUS, 32'hffff_ffff);
      check_id();
      expect_status(ST_CONFIGURED, 32'h3f, "STATUS after writes to read-only registers");

      transfers.delete();
      transfer = new(1'b1, REG_THETA, 32'h0000_5555);
      transfer.trans = 2'b00;
      transfers.push_back(transfer);
      transfer = new(1'b1, REG_THETA, 32'h0000_6666);
      transfer.trans = 2'b01;
      transfers.push_back(transfer);
      transfer = new(1'b1, REG_THRESHOLD, 32'h0000_7777);
      transfer.select = 1'b0;
      transfers.push_back(transfer);
      ahb_run(transfers);
      foreach (transfers[index])
        if (transfers[index].resp || transfers[index].waits != 0)
          fail($sformatf("IDLE, BUSY or unselected transfer %0d: response %b after %0d wait states",
                         index, transfers[index].resp, transfers[index].waits));

      transfers.delete();
      transfer = new(1'b1, REG_THETA, 32'h0000_3333);
      transfer.held_off = 1'b1;
      transfers.push_back(transfer);
      ahb_run(transfers);
      expect_read(REG_THETA, {16'h0, DEFAULT_THETA}, 32'hffff, "THETA_INV2 after IDLE, BUSY and held-off transfers");
      expect_read(REG_THRESHOLD, {16'h0, DEFAULT_THRESHOLD}, 32'hffff, "P2P_THRESHOLD after an unselected write");

      transfers.delete();
      transfer = new(1'b1, REG_THETA + 12'h3, 32'h0000_1234);
      transfer.size = 3'b000;
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_THETA + 12'h2, 32'h0);
      transfer.size = 3'b001;
      transfers.push_back(transfer);
      ahb_run(transfers);
      if (transfers[0].resp || transfers[1].resp || transfers[1].rdata[15:0] !== 16'h1234)
        fail($sformatf("byte-addressed write of THETA_INV2 reads back %h", transfers[1].rdata));
      set_config(DEFAULT_THETA, DEFAULT_THRESHOLD);
    endtask

    function bit config_is_default();
      return case_config[0] == DEFAULT_THETA && case_config[1] == DEFAULT_THRESHOLD;
    endfunction

    task wait_roots_done(int count, int limit, string label);
      logic [47:0] done;
      longint start;
      start = clk_cycle;
      done = 0;
      while (done < 48'(count)) begin
        read_counter(CNT_ROOTS, done);
        if (clk_cycle - start > limit)
          fatal($sformatf("%s: ROOTS_DONE stays %0d, %0d expected, %0d pairs accepted", label, done, count, roots_accepted));
      end
    endtask

    task wait_running(string label);
      logic [31:0] status;
      longint start;
      start = clk_cycle;
      status = 32'h0;
      while (!status[3]) begin
        read_status(status);
        if (clk_cycle - start > 2000)
          fatal($sformatf("%s: the run does not start, STATUS %02h", label, status[7:0]));
      end
    endtask

    // random uses the defaults and leafpairs a larger theta^-2; a threshold that did not apply shows
    // in its OVERSIZE count
    task run_config();
      logic [15:0] theta_leaf;
      logic [15:0] threshold_leaf;
      AhbTransfer transfers[$];
      AhbTransfer transfer;
      check_register_map();

      prepare_case("random", 1'b0);
      if (!config_is_default())
        fatal("case random does not use the default configuration");
      run_batch("config: defaults", 0, 1'b0, 4000);
      ahb_write(REG_COUNT, 32'h0);
      expect_read(REG_COUNT, case_counts[3][31:0], 32'hffff_ffff, "COUNT0_LO after a write to it");

      read_case("leafpairs");
      theta_leaf = case_config[0];
      threshold_leaf = case_config[1];
      set_config(case_config[0], case_config[1]);
      load_tree(1'b0);
      run_batch("config: written between batches", 0, 1'b0, 4000);

      clear_counters();
      clear_results();
      queue_roots(0, 1, 0, 1'b0, 0);
      wait_running("config: write during a run");
      set_config(DEFAULT_THETA, DEFAULT_THRESHOLD);
      queue_roots(1, case_root_count - 1, 3, 1'b0, 0);
      finish_batch("config: defaults written during the run", 4000);

      prepare_case("random", 1'b0);
      run_batch("config: defaults from the next run", 0, 1'b0, 4000);

      clear_counters();
      clear_results();
      for (int index = 0; index < 3; index++) begin
        queue_roots(index, 1, 0, 1'b0, 0);
        wait_roots_done(index + 1, 5000, "config: slow pairs");
        if (index == 0)
          ahb_write(REG_THETA, 32'h0000_2400);
        if (index == 1)
          ahb_write(REG_THRESHOLD, 32'h0000_0020);
      end
      queue_roots(3, case_root_count - 3, 0, 1'b0, 0);
      finish_batch("config: writes while walkers idle between slow pairs", 4000);

      read_case("leafpairs");
      load_tree(1'b0);
      clear_counters();
      clear_results();
      stream_hold = 1'b1;
      queue_roots(0, case_root_count, 0, 1'b0, 0);
      transfer = new(1'b1, REG_THETA, {16'h0, theta_leaf});
      transfers.push_back(transfer);
      transfer = new(1'b1, REG_THRESHOLD, {16'h0, threshold_leaf});
      transfers.push_back(transfer);
      ahb_run(transfers);
      stream_hold = 1'b0;
      if (transfers[0].resp || transfers[1].resp)
        fail("config: back-to-back writes got ERROR");
      finish_batch("config: batch at once after two writes", 4000);
    endtask

    task check_zero_counters(string label);
      logic [47:0] values [7];
      read_counters(values);
      foreach (values[index])
        if (values[index] != 0)
          fail($sformatf("%s: counter %0d is %0d", label, index, values[index]));
    endtask

    // a one-node load leaves the empty state with the tree intact
    function void touch_tree(int after_roots);
      queue_fill(0, case_tree[0], 1'b1, 0, after_roots);
    endfunction

    task run_core_reset();
      AhbTransfer transfers[$];
      AhbTransfer transfer;
      logic [31:0] theta_now;
      real nominal;
      prepare_case("leafpairs", 1'b0);
      if (config_is_default())
        fatal("case leafpairs uses the default configuration");
      theta_now = {16'h0, case_config[0][15:0]};

      set_ready(READY_RANDOM, 30, READY_RANDOM, 30);
      start_batch(40, 1'b0);
      while (got_cc_total + got_pp_total < 3)
        main_clk(1);
      transfer = new(1'b0, REG_ID, 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_THETA, 32'h0);
      transfers.push_back(transfer);
      fork
        pulse_core_reset(4, 3);
        begin
          @(posedge vif.hclk);
          ahb_run(transfers);
        end
      join
      root_flush = 1'b1;
      if (transfers[0].resp || transfers[1].resp || transfers[0].waits != 0 || transfers[1].waits != 0 ||
          transfers[0].rdata[31:8] !== 24'h4454_08 || transfers[1].rdata !== theta_now)
        fail($sformatf("core_reset: ID and THETA_INV2 during the reset read %h %h", transfers[0].rdata, transfers[1].rdata));
      main_clk(2);
      check_lists("core_reset: records before the reset", 1'b1);
      wait_fill_ready(400, "core_reset: configuration after the reset");
      expect_status(ST_CONFIGURED, 32'h3f, "core_reset: after the reset");
      check_zero_counters("core_reset: after the reset");

      set_ready(READY_ON, 100, READY_ON, 100);
      clear_results();
      stream_hold = 1'b1;
      touch_tree(0);
      queue_roots(0, case_root_count, 0, 1'b0, 0);
      main_clk(1);
      stream_hold = 1'b0;
      finish_batch("core_reset: pairs waiting as root_ready rises", 4000);

      drive_rst_n = 1'b0;
      repeat (12) @(posedge vif.hclk);
      transfers.delete();
      transfer = new(1'b0, REG_STATUS, 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_COUNT, 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b1, REG_THETA, theta_now ^ 32'h0000_0800);
      transfers.push_back(transfer);
      transfer = new(1'b1, REG_CTRL, 32'h3);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_ID, 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_THETA, 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_COUNT + 12'h4, 32'h0);
      transfers.push_back(transfer);
      ahb_run(transfers);
      for (int index = 0; index < 4; index++)
        if (!transfers[index].resp)
          fail($sformatf("core_reset: access to 0x%03h during the reset got OKAY", transfers[index].addr));
      for (int index = 4; index < 7; index++)
        if (transfers[index].resp || transfers[index].waits != 0)
          fail($sformatf("core_reset: read of 0x%03h during the reset: response %b after %0d wait states",
                         transfers[index].addr, transfers[index].resp, transfers[index].waits));
      if (transfers[5].rdata !== theta_now)
        fail($sformatf("core_reset: THETA_INV2 reads %h after a refused write", transfers[5].rdata));
      drive_rst_n = 1'b1;
      wait_fill_ready(400, "core_reset: configuration after a long reset");
      expect_status(ST_CONFIGURED, 32'h3f, "core_reset: after a long reset");
      expect_read(REG_THETA, theta_now, 32'hffff_ffff, "core_reset: THETA_INV2 after a long reset");

      touch_tree(0);
      wait_fill_done(100);
      set_ready(READY_RANDOM, 20, READY_RANDOM, 20);
      start_batch(40, 1'b0);
      while (got_cc_total + got_pp_total < 3)
        main_clk(1);
      pulse_core_reset(4, 3);
      root_flush = 1'b1;
      main_clk(2);
      check_lists("core_reset: records before the second reset", 1'b1);
      wait_fill_ready(400, "core_reset: configuration after the second reset");
      set_ready(READY_ON, 100, READY_ON, 100);
      clear_results();
      touch_tree(0);
      while (!seen_root_ready)
        main_clk(1);
      queue_roots(0, case_root_count, 0, 1'b0, 0);
      finish_batch("core_reset: pairs offered after root_ready rises", 4000);

      // every walker issues in every cycle when the reset comes, and clk runs slower than hclk so
      // that the minimum reset is four clk cycles, fewer than a pair takes from issue to decision
      prepare_case("counting", 1'b0);
      start_batch(0, 1'b0);
      while (roots_accepted < WALKERS * contexts)
        main_clk(1);
      main_clk(100);
      nominal = clk_period;
      clk_period = 4.3;
      main_clk(2);
      pulse_core_reset(4, 3);
      root_flush = 1'b1;
      main_clk(2);
      clk_period = nominal;
      check_lists("core_reset: records before a reset at full issue", 1'b1);
      wait_fill_ready(400, "core_reset: configuration after a reset at full issue");
      prepare_case("leafpairs", 1'b0);
      run_batch("core_reset: batch after a reset at full issue", 0, 1'b0, 4000);
    endtask

    task run_fabric_reset();
      AhbTransfer transfers[$];
      AhbTransfer transfer;
      logic [15:0] theta_leaf;
      logic [15:0] threshold_leaf;
      prepare_case("leafpairs", 1'b0);
      theta_leaf = case_config[0];
      threshold_leaf = case_config[1];

      start_batch(40, 1'b0);
      while (roots_accepted < case_root_count / 2)
        main_clk(1);
      transfer = new(1'b0, REG_ID, 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_THETA, 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_THRESHOLD, 32'h0);
      transfers.push_back(transfer);
      pulse_fabric_reset(2);
      ahb_run(transfers);
      if (transfers[0].resp || transfers[0].waits != 0 || transfers[0].rdata[31:8] !== 24'h4454_08)
        fail($sformatf("fabric_reset: ID read right after the reset: %h, response %b, %0d waits",
                       transfers[0].rdata, transfers[0].resp, transfers[0].waits));
      if (transfers[1].rdata[15:0] !== DEFAULT_THETA || transfers[2].rdata[15:0] !== DEFAULT_THRESHOLD)
        fail($sformatf("fabric_reset: configuration reads %h %h after the reset", transfers[1].rdata, transfers[2].rdata));
      finish_batch("fabric_reset: batch across the reset", 4000);

      read_case("random");
      if (!config_is_default())
        fatal("case random does not use the default configuration");
      load_tree(1'b0);
      run_batch("fabric_reset: defaults in the next batch", 0, 1'b0, 4000);

      transfers.delete();
      transfer = new(1'b1, REG_THETA, {16'h0, theta_leaf});
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_THETA, 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b1, REG_THRESHOLD, {16'h0, threshold_leaf});
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_THRESHOLD, 32'h0);
      transfers.push_back(transfer);
      pulse_fabric_reset(2);
      ahb_run(transfers);
      foreach (transfers[index])
        if (transfers[index].resp)
          fail($sformatf("fabric_reset: access to 0x%03h right after the reset got ERROR", transfers[index].addr));
      if (transfers[1].rdata[15:0] !== theta_leaf || transfers[3].rdata[15:0] !== threshold_leaf)
        fail($sformatf("fabric_reset: write right after the reset reads back %h %h", transfers[1].rdata, transfers[3].rdata));
      read_case("leafpairs");
      load_tree(1'b0);
      run_batch("fabric_reset: write in the first cycle applies", 0, 1'b0, 4000);

      transfers.delete();
      transfer = new(1'b0, REG_STATUS, 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_THETA, 32'h0);
      transfers.push_back(transfer);
      pulse_fabric_reset(2);
      ahb_run(transfers);
      if (transfers[0].resp || transfers[0].rdata[5:0] !== 6'(ST_CONFIGURED | ST_LOADED | ST_BATCH_END))
        fail($sformatf("fabric_reset: STATUS read right after the reset: %h, response %b", transfers[0].rdata, transfers[0].resp));
      if (transfers[1].rdata[15:0] !== DEFAULT_THETA)
        fail($sformatf("fabric_reset: THETA_INV2 reads %h after the reset", transfers[1].rdata));
    endtask

    // string literals of unequal length in ?: are padded as vectors
    function string domain_name(bit core);
      if (core)
        return "core";
      return "fabric";
    endfunction

    function string access_name(bit write);
      if (write)
        return "THETA_INV2 write";
      return "COUNT0_LO read";
    endfunction

    task sweep_point(bit core, bit write, int offset, logic [15:0] other_theta, output int outcome);
      AhbTransfer transfers[$];
      AhbTransfer transfer;
      logic [15:0] theta;
      logic [15:0] threshold;
      logic [31:0] status;
      string label;
      label = $sformatf("resets: %s reset %0d %s cycles from the address phase of a %s",
                        domain_name(core), offset, core ? "clk" : "hclk", access_name(write));
      if (write)
        transfer = new(1'b1, REG_THETA, {16'h0, other_theta});
      else
        transfer = new(1'b0, REG_COUNT, 32'h0);
      transfers.push_back(transfer);
      if (offset < 0) begin
        fork
          pulse_core_reset(4, 3);
          begin
            repeat (-offset) @(posedge vif.clk);
            ahb_run(transfers);
          end
        join
      end else begin
        fork
          ahb_run(transfers);
          begin
            while (!transfer.taken)
              @(posedge vif.hclk);
            if (core) begin
              repeat (offset) @(posedge vif.clk);
              pulse_core_reset(4, 3);
            end else begin
              repeat (offset) @(posedge vif.hclk);
              pulse_fabric_reset(2);
            end
          end
        join
      end
      outcome = transfer.aborted ? 2 : transfer.resp ? 1 : 0;
      wait_fill_ready(400, label);
      read_config(theta, threshold);
      if (core) begin
        if (write && !transfer.resp && theta !== other_theta)
          fail($sformatf("%s: write completed but THETA_INV2 reads %h", label, theta));
        if (write && transfer.resp && theta !== case_config[0])
          fail($sformatf("%s: write refused but THETA_INV2 reads %h", label, theta));
        if (!write && !transfer.resp && transfer.rdata != 32'h0 && transfer.rdata != case_counts[3][31:0])
          fail($sformatf("%s: COUNT0_LO read %h", label, transfer.rdata));
        if (threshold !== case_config[1])
          fail($sformatf("%s: P2P_THRESHOLD reads %h", label, threshold));
      end else begin
        if (theta !== DEFAULT_THETA || threshold !== DEFAULT_THRESHOLD)
          fail($sformatf("%s: configuration reads %h %h after the fabric reset", label, theta, threshold));
      end
      read_status(status);
      if (status[5:0] !== 6'(ST_CONFIGURED) && status[5:0] !== 6'(ST_CONFIGURED | ST_LOADED | ST_BATCH_END))
        fail($sformatf("%s: STATUS %02h", label, status[7:0]));
      if (theta !== case_config[0] || threshold !== case_config[1])
        set_config(case_config[0], case_config[1]);
      if (!status[1]) begin
        touch_tree(0);
        wait_fill_done(100);
        main_clk(4);
      end
      run_batch(label, 0, 1'b0, 2000);
    endtask

    task run_resets();
      AhbTransfer transfer;
      int clk_span;
      int hclk_span;
      logic [15:0] other_theta;
      prepare_case("small", 1'b0);
      run_batch("resets: after both resets from a random state", 0, 1'b0, 2000);
      other_theta = case_config[0] ^ 16'h0c00;

      ahb_access(1'b1, REG_THETA, {16'h0, other_theta}, transfer);
      clk_span = int'(transfer.done_clk - transfer.addr_clk);
      hclk_span = transfer.waits + 1;
      ahb_write(REG_THETA, {16'h0, case_config[0][15:0]});
      $display("resets: a THETA_INV2 write takes %0d hclk and %0d clk cycles", hclk_span, clk_span);

      for (int kind = 0; kind < 4; kind++) begin
        bit core;
        bit write;
        int outcome;
        int tally[3];
        core = kind < 2;
        write = kind[0];
        tally = '{0, 0, 0};
        for (int offset = core ? -8 : 0; offset <= (core ? clk_span + 3 : hclk_span + 2); offset++) begin
          sweep_point(core, write, offset, other_theta, outcome);
          tally[outcome]++;
        end
        $display("resets: %s reset across a %s: %0d OKAY, %0d ERROR, %0d cut by the reset",
                 domain_name(core), access_name(write), tally[0], tally[1], tally[2]);
      end
    endtask

    task hold_and_poll(int cycles, string label);
      logic [31:0] status;
      bit pending;
      longint start;
      int fills;
      start = clk_cycle;
      fills = fills_accepted;
      while (clk_cycle - start < cycles) begin
        pending = seen_cc_valid || seen_pp_valid;
        read_status(status);
        if (pending && (status[4] || !status[3]))
          fail($sformatf("%s: STATUS %02h while records wait", label, status[7:0]));
        if (pending && fills_accepted != fills)
          fail($sformatf("%s: fill beat taken while records wait", label));
      end
    endtask

    task run_end_of_run();
      prepare_case("small", 1'b0);
      if (case_cc_count == 0 || case_pp_count == 0)
        prepare_case("random", 1'b0);

      set_ready(READY_OFF, 0, READY_ON, 100);
      start_batch(0, 1'b0);
      wait_roots_sent(2000);
      main_clk(4);
      touch_tree(0);
      hold_and_poll(1500, "end_of_run: cc_ready low");
      if (!seen_cc_valid)
        fail("end_of_run: no cell-cell record held while cc_ready was low");
      set_ready(READY_ON, 100, READY_ON, 100);
      finish_batch("end_of_run: cc_ready low at the end", 4000);
      wait_fill_done(100);
      if (last_fill_cycle <= last_record_cycle)
        fail("end_of_run: the next load started before the last cell-cell record left");

      set_ready(READY_ON, 100, READY_OFF, 0);
      start_batch(0, 1'b0);
      wait_roots_sent(2000);
      main_clk(4);
      touch_tree(0);
      hold_and_poll(1500, "end_of_run: pp_ready low");
      if (!seen_pp_valid)
        fail("end_of_run: no particle record held while pp_ready was low");
      set_ready(READY_ON, 100, READY_ON, 100);
      finish_batch("end_of_run: pp_ready low at the end", 4000);
      wait_fill_done(100);
      if (last_fill_cycle <= last_record_cycle)
        fail("end_of_run: the next load started before the last particle record left");

      prepare_case("random", 1'b0);
      start_batch(0, 1'b0);
      wait_roots_sent(20000);
      set_ready(READY_OFF, 0, READY_OFF, 0);
      main_clk(4);
      touch_tree(0);
      hold_and_poll(2500, "end_of_run: both lists held");
      set_ready(READY_RANDOM, 30, READY_RANDOM, 30);
      finish_batch("end_of_run: both lists held at the end", 8000);
      wait_fill_done(100);
      set_ready(READY_ON, 100, READY_ON, 100);
    endtask

    task run_deep();
      prepare_case("deep_diagonal", 1'b0);
      run_batch("deep: diagonal", 0, 1'b0, 5000);
      expect_status(ST_CONFIGURED | ST_LOADED | ST_BATCH_END, 32'h3f, "deep: diagonal");
      prepare_case("corner", 1'b0);
      run_batch("deep: corner", 0, 1'b0, 25000);
      expect_status(ST_CONFIGURED | ST_LOADED | ST_BATCH_END, 32'h3f, "deep: corner");
    endtask

    task run_overflow();
      logic [47:0] values [7];
      // both cases place their chain walks by walker, so they run first, while the round-robin
      // dispatch starts at walker 0, as it does after a reset and after whole rounds of eight pairs
      prepare_case("overflow", 1'b0);
      run_batch("overflow", 0, 1'b0, 50000);
      expect_status(ST_CONFIGURED | ST_LOADED | ST_BATCH_END | ST_OVERFLOW, 32'h3f, "overflow: after the batch");

      prepare_case("overflow_late", 1'b0);
      run_batch("overflow: later contexts", 0, 1'b0, 50000);
      expect_status(ST_CONFIGURED | ST_LOADED | ST_BATCH_END | ST_OVERFLOW, 32'h3f, "overflow: later contexts");
      ahb_write(REG_CTRL, 32'h2);
      expect_status(ST_CONFIGURED | ST_LOADED | ST_BATCH_END, 32'h3f, "overflow: after CLEAR_OVERFLOW");
      read_counter(CNT_OVERFLOWS, values[0]);
      if (values[0] == 0)
        fail("overflow: CLEAR_OVERFLOW cleared the counter");
      clear_counters();
      read_counters(values);
      foreach (values[index])
        if (values[index] != 0)
          fail($sformatf("overflow: counter %0d is %0d after CLEAR_COUNTERS", index, values[index]));
      prepare_case("small", 1'b0);
      run_batch("overflow: next batch", 0, 1'b0, 2000);
      expect_status(ST_CONFIGURED | ST_LOADED | ST_BATCH_END, 32'h3f, "overflow: next batch");

      check_clear_while_counting("overflow: CLEAR_COUNTERS while every walker counts");
    endtask

    // a clear lands in one clk cycle inside its CTRL write, so the tests left at the end lie between
    // the case total less the TESTS read just before the write, and that less at most eight tests
    // a cycle from the address phase of that read to the end of the write
    task check_clear_while_counting(string label);
      AhbTransfer transfers[$];
      AhbTransfer transfer;
      logic [47:0] values [7];
      logic [47:0] expected [7];
      logic [47:0] tests_before;
      logic [47:0] tests_after;
      logic [47:0] total;
      longint span;
      prepare_case("counting", 1'b0);
      start_batch(0, 1'b0);
      while (roots_accepted < WALKERS * contexts)
        main_clk(1);
      main_clk(500);
      transfer = new(1'b0, REG_COUNT + 12'(8 * CNT_TESTS), 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_COUNT + 12'(8 * CNT_TESTS + 4), 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b1, REG_CTRL, 32'h1);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_COUNT + 12'(8 * CNT_TESTS), 32'h0);
      transfers.push_back(transfer);
      transfer = new(1'b0, REG_COUNT + 12'(8 * CNT_TESTS + 4), 32'h0);
      transfers.push_back(transfer);
      ahb_run(transfers);
      foreach (transfers[step])
        if (transfers[step].resp)
          fail($sformatf("%s: access to 0x%03h got ERROR", label, transfers[step].addr));
      tests_before = {transfers[1].rdata[15:0], transfers[0].rdata};
      tests_after = {transfers[4].rdata[15:0], transfers[3].rdata};
      span = transfers[2].done_clk - transfers[0].addr_clk + 2;
      finish_clear_batch(label);

      read_counters(values);
      case_expected(expected);
      total = expected[CNT_TESTS];
      $display("%s: TESTS %0d before the clear, %0d after it, %0d at the end of %0d, %0d cycles from the first read to the end of the clear",
               label, tests_before, tests_after, values[CNT_TESTS], total, span);
      if (tests_before == 0 || tests_before >= total || values[CNT_TESTS] == 0)
        fail($sformatf("%s: the clear did not fall inside the counting", label));
      if (values[CNT_TESTS] > total - tests_before)
        fail($sformatf("%s: TESTS %0d at the end, over the %0d tests left after the read before the clear",
                       label, values[CNT_TESTS], total - tests_before));
      if (values[CNT_TESTS] + tests_before + 48'(8 * span) < total)
        fail($sformatf("%s: TESTS %0d at the end, more than %0d cycles of tests lost to the clear",
                       label, values[CNT_TESTS], span));
      if (tests_after > values[CNT_TESTS])
        fail($sformatf("%s: TESTS %0d after the clear and %0d at the end", label, tests_after, values[CNT_TESTS]));
      for (int index = 0; index < 7; index++)
        if (values[index] > expected[index])
          fail($sformatf("%s: counter %0d is %0d, over the case total %0d", label, index, values[index], expected[index]));
    endtask

    // ROOTS_DONE was cleared with the rest, so the end of the run is taken from STATUS
    task finish_clear_batch(string label);
      logic [31:0] status;
      longint start;
      start = clk_cycle;
      wait_roots_sent(40000);
      status = ST_RUNNING;
      while (status[3]) begin
        read_status(status);
        if (clk_cycle - start > 40000)
          fatal($sformatf("%s: still RUNNING after %0d cycles", label, clk_cycle - start));
      end
      if (!status[4])
        fail($sformatf("%s: STATUS %02h after the run, BATCH_END expected", label, status[7:0]));
      main_clk(4);
      check_lists(label, 1'b0);
    endtask

    task watchdog();
      realtime limit;
      wait (watchdog_ns > 0);
      limit = watchdog_ns;
      #(limit);
      fatal("watchdog expired");
    endtask

    task main();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("cases=%s", case_folder))
        case_folder = "tests/cases";
      main_rng = 32'h9e37_79b9 ^ seed;
      ready_rng = 32'h7f4a_7c15 ^ (seed * 32'd2654435761);
      if (main_rng == 0)
        main_rng = 1;
      if (ready_rng == 0)
        ready_rng = 1;
      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

      case (test_name)
        "workload": watchdog_ns = 100000;
        "config": watchdog_ns = 40000;
        "resets": watchdog_ns = 60000;
        "overflow": watchdog_ns = 120000;
        default: watchdog_ns = 40000;
      endcase
      fork
        watchdog();
      join_none

      if (test_name == "resets")
        startup(4, 3);
      else
        startup(8, 4);

      case (test_name)
        "workload": run_workload();
        "random": run_random();
        "leafpairs": run_leafpairs();
        "backpressure": run_backpressure();
        "overlap": run_overlap();
        "config": run_config();
        "core_reset": run_core_reset();
        "fabric_reset": run_fabric_reset();
        "resets": run_resets();
        "deep": run_deep();
        "overflow": run_overflow();
        "end_of_run": run_end_of_run();
        default: fatal($sformatf("unknown test %s", test_name));
      endcase

      main_clk(16);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in %s", error_count, test_name);
      $finish;
    endtask

  endclass

  DttBench bench;

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    fill_valid = 1'b0;
    fill_last = 1'b0;
    fill_index = 9'h0;
    fill_data = 128'h0;
    root_valid = 1'b0;
    root_last = 1'b0;
    root_data = 32'h0;
    cc_ready = 1'b1;
    pp_ready = 1'b1;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'h0;
    hready_hold = 1'b0;
    bench = new(bus);
    bench.main();
  end

  // inputs change at falling edges, half a cycle before the design samples them. The pins are
  // written here and not from the class, because Verilator does not wake all of the design's
  // combinational logic for writes made inside class methods.
  always @(negedge clk) begin
    if (bench != null) begin
      rst_n = bench.drive_rst_n;
      bench.clk_step(rst_n);
      fill_valid = bench.drive_fill_valid;
      fill_last = bench.drive_fill_last;
      fill_index = bench.drive_fill_index;
      fill_data = bench.drive_fill_data;
      root_valid = bench.drive_root_valid;
      root_last = bench.drive_root_last;
      root_data = bench.drive_root_data;
      cc_ready = bench.drive_cc_ready;
      pp_ready = bench.drive_pp_ready;
    end
  end

  always @(negedge hclk) begin
    if (bench != null) begin
      hresetn = bench.drive_hresetn;
      bench.hclk_step(hresetn);
      hsel = bench.drive_hsel;
      haddr = bench.drive_haddr;
      htrans = bench.drive_htrans;
      hwrite = bench.drive_hwrite;
      hsize = bench.drive_hsize;
      hwdata = bench.drive_hwdata;
      hready_hold = bench.drive_hready_hold;
    end
  end

endmodule
