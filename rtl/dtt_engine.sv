module dtt_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         fill_valid,
  input  logic         fill_last,
  input  logic [8:0]   fill_index,
  input  logic [127:0] fill_data,
  output logic         fill_ready,
  input  logic         root_valid,
  input  logic         root_last,
  input  logic [31:0]  root_data,
  output logic         root_ready,
  output logic         cc_valid,
  output logic [255:0] cc_data,
  input  logic         cc_ready,
  output logic         pp_valid,
  output logic [63:0]  pp_data,
  input  logic         pp_ready,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int NUM_CONTEXTS = dtt_pkg::NUM_CONTEXTS;

  // the interface ignores these input bits
  logic [37:0] unused_inputs;

  assign unused_inputs = {hsize, haddr[1:0], htrans[0], hwdata[31:16], root_data[31], fill_data[127:113]};

  // resets
  logic       core_rst_n;
  logic [3:0] walker_rst;

  dtt_reset_tree u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .walker_rst (walker_rst)
  );

  // registers and domain crossing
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
  logic [47:0] answer;
  logic [47:0] answer_bundle;
  logic        take;
  logic        respond;
  logic [37:0] request;

  dtt_ahb_regs #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_ahb_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr[11:2]),
    .htrans_active        (htrans[1]),
    .hwrite               (hwrite),
    .hwdata               (hwdata[15:0]),
    .hready               (hready),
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
    .scan_en              (scan_en),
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

  dtt_core_link u_core_link (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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

  // walker ports
  logic [7:0]       walker_root_ready;
  logic [7:0]       walker_root_valid;
  logic [7:0][30:0] walker_root_data;
  logic [3:0][15:0] column_theta;
  logic [3:0][15:0] column_threshold;
  logic [7:0]       walker_busy;
  logic [7:0]       ev_test;
  logic [7:0]       ev_cc;
  logic [7:0]       ev_pp;
  logic [7:0]       ev_split;
  logic [7:0]       ev_oversize;
  logic [7:0]       ev_overflow;
  logic [7:0]       ev_done;
  logic [7:0]       walker_cc_valid;
  logic [7:0][30:0] walker_cc_data;
  logic [7:0]       walker_cc_ready;
  logic [7:0]       walker_pp_valid;
  logic [7:0][63:0] walker_pp_data;
  logic [7:0]       walker_pp_ready;
  logic [3:0]       column_valid;
  logic [3:0][8:0]  column_index;
  logic [3:0][112:0] column_data;

  // counters and core control
  logic [47:0] snapshot;
  logic [3:0]  done_count;
  logic        overflow_seen;
  logic [5:0]  status;
  logic        fill_held;
  logic        load_pending;
  logic        root_waiting;
  logic        batch_dispatched;
  logic        roots_outstanding;
  logic        roots_allowed;
  logic        dispatch_enable;
  logic        run_start;
  logic        cc_empty;
  logic        pp_empty;
  logic        cc_idle;
  logic        pp_idle;

  dtt_event_counters u_event_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ev_test       (ev_test),
    .ev_cc         (ev_cc),
    .ev_pp         (ev_pp),
    .ev_split      (ev_split),
    .ev_oversize   (ev_oversize),
    .ev_overflow   (ev_overflow),
    .ev_done       (ev_done),
    .clear         (respond && request[36]),
    .select        (request[35:33]),
    .snapshot      (snapshot),
    .done_count    (done_count),
    .overflow_seen (overflow_seen)
  );

  // a counter read answers with its snapshot, any other request with STATUS
  assign answer = request[32] ? snapshot : {snapshot[47:32], 26'd0, status};

  dtt_core_control u_core_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .take              (take),
    .respond           (respond),
    .request_config    (request[31:0]),
    .clear_overflow    (request[37]),
    .configured        (configured),
    .fill_held         (fill_held),
    .load_pending      (load_pending),
    .root_waiting      (root_waiting),
    .batch_dispatched  (batch_dispatched),
    .roots_outstanding (roots_outstanding),
    .walker_busy       (walker_busy),
    .walker_cc_valid   (walker_cc_valid),
    .walker_pp_valid   (walker_pp_valid),
    .cc_empty          (cc_empty),
    .pp_empty          (pp_empty),
    .cc_idle           (cc_idle),
    .pp_idle           (pp_idle),
    .overflow_seen     (overflow_seen),
    .done_count        (done_count),
    .fill_ready        (fill_ready),
    .roots_allowed     (roots_allowed),
    .dispatch_enable   (dispatch_enable),
    .run_start         (run_start),
    .status            (status),
    .column_theta      (column_theta),
    .column_threshold  (column_threshold)
  );

  // node fill
  dtt_fill_broadcast u_fill_broadcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_last    (fill_last),
    .fill_index   (fill_index),
    .fill_data    (fill_data[112:0]),
    .fill_ready   (fill_ready),
    .fill_held    (fill_held),
    .load_pending (load_pending),
    .column_valid (column_valid),
    .column_index (column_index),
    .column_data  (column_data)
  );

  // root pairs
  dtt_root_dispatch #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_root_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .root_valid        (root_valid),
    .root_last         (root_last),
    .root_data         (root_data[30:0]),
    .root_ready        (root_ready),
    .roots_allowed     (roots_allowed),
    .dispatch_enable   (dispatch_enable),
    .run_start         (run_start),
    .done_count        (done_count),
    .root_waiting      (root_waiting),
    .batch_dispatched  (batch_dispatched),
    .roots_outstanding (roots_outstanding),
    .walker_root_ready (walker_root_ready),
    .walker_root_valid (walker_root_valid),
    .walker_root_data  (walker_root_data)
  );

  // list outputs
  dtt_cc_merge u_cc_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .walker_cc_valid (walker_cc_valid),
    .walker_cc_data  (walker_cc_data),
    .walker_cc_ready (walker_cc_ready),
    .cc_valid        (cc_valid),
    .cc_data         (cc_data),
    .cc_ready        (cc_ready),
    .cc_empty        (cc_empty),
    .cc_idle         (cc_idle)
  );

  dtt_pp_merge u_pp_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .walker_pp_valid (walker_pp_valid),
    .walker_pp_data  (walker_pp_data),
    .walker_pp_ready (walker_pp_ready),
    .pp_valid        (pp_valid),
    .pp_data         (pp_data),
    .pp_ready        (pp_ready),
    .pp_empty        (pp_empty),
    .pp_idle         (pp_idle)
  );

  // walker w sits in column w mod 4, and engine chain 2w runs through its chains 0 and 1,
  // chain 2w+1 through its chains 2 and 3
  logic [7:0][3:0] walker_scan;

  for (genvar w = 0; w < 8; w++) begin : g_scan
    assign scan_out[2*w] = walker_scan[w][1];
    assign scan_out[2*w+1] = walker_scan[w][3];
  end

  dtt_walker u_walker_0 (
    .clk               (clk),
    .rst               (walker_rst[0]),
    .fill_valid        (column_valid[0]),
    .fill_index        (column_index[0]),
    .fill_data         ({15'd0, column_data[0]}),
    .root_valid        (walker_root_valid[0]),
    .root_data         ({1'b0, walker_root_data[0]}),
    .root_ready        (walker_root_ready[0]),
    .cfg_theta_inv2    (column_theta[0]),
    .cfg_p2p_threshold (column_threshold[0]),
    .busy              (walker_busy[0]),
    .ev_test           (ev_test[0]),
    .ev_cc             (ev_cc[0]),
    .ev_pp             (ev_pp[0]),
    .ev_split          (ev_split[0]),
    .ev_oversize       (ev_oversize[0]),
    .ev_overflow       (ev_overflow[0]),
    .ev_done           (ev_done[0]),
    .scan_en           (scan_en),
    .scan_in           ({walker_scan[0][2], scan_in[1], walker_scan[0][0], scan_in[0]}),
    .scan_out          (walker_scan[0]),
    .cc_valid          (walker_cc_valid[0]),
    .cc_data           (walker_cc_data[0]),
    .cc_ready          (walker_cc_ready[0]),
    .pp_valid          (walker_pp_valid[0]),
    .pp_data           (walker_pp_data[0]),
    .pp_ready          (walker_pp_ready[0])
  );

  dtt_walker u_walker_1 (
    .clk               (clk),
    .rst               (walker_rst[1]),
    .fill_valid        (column_valid[1]),
    .fill_index        (column_index[1]),
    .fill_data         ({15'd0, column_data[1]}),
    .root_valid        (walker_root_valid[1]),
    .root_data         ({1'b0, walker_root_data[1]}),
    .root_ready        (walker_root_ready[1]),
    .cfg_theta_inv2    (column_theta[1]),
    .cfg_p2p_threshold (column_threshold[1]),
    .busy              (walker_busy[1]),
    .ev_test           (ev_test[1]),
    .ev_cc             (ev_cc[1]),
    .ev_pp             (ev_pp[1]),
    .ev_split          (ev_split[1]),
    .ev_oversize       (ev_oversize[1]),
    .ev_overflow       (ev_overflow[1]),
    .ev_done           (ev_done[1]),
    .scan_en           (scan_en),
    .scan_in           ({walker_scan[1][2], scan_in[3], walker_scan[1][0], scan_in[2]}),
    .scan_out          (walker_scan[1]),
    .cc_valid          (walker_cc_valid[1]),
    .cc_data           (walker_cc_data[1]),
    .cc_ready          (walker_cc_ready[1]),
    .pp_valid          (walker_pp_valid[1]),
    .pp_data           (walker_pp_data[1]),
    .pp_ready          (walker_pp_ready[1])
  );

  dtt_walker u_walker_2 (
    .clk               (clk),
    .rst               (walker_rst[2]),
    .fill_valid        (column_valid[2]),
    .fill_index        (column_index[2]),
    .fill_data         ({15'd0, column_data[2]}),
    .root_valid        (walker_root_valid[2]),
    .root_data         ({1'b0, walker_root_data[2]}),
    .root_ready        (walker_root_ready[2]),
    .cfg_theta_inv2    (column_theta[2]),
    .cfg_p2p_threshold (column_threshold[2]),
    .busy              (walker_busy[2]),
    .ev_test           (ev_test[2]),
    .ev_cc             (ev_cc[2]),
    .ev_pp             (ev_pp[2]),
    .ev_split          (ev_split[2]),
    .ev_oversize       (ev_oversize[2]),
    .ev_overflow       (ev_overflow[2]),
    .ev_done           (ev_done[2]),
    .scan_en           (scan_en),
    .scan_in           ({walker_scan[2][2], scan_in[5], walker_scan[2][0], scan_in[4]}),
    .scan_out          (walker_scan[2]),
    .cc_valid          (walker_cc_valid[2]),
    .cc_data           (walker_cc_data[2]),
    .cc_ready          (walker_cc_ready[2]),
    .pp_valid          (walker_pp_valid[2]),
    .pp_data           (walker_pp_data[2]),
    .pp_ready          (walker_pp_ready[2])
  );

  dtt_walker u_walker_3 (
    .clk               (clk),
    .rst               (walker_rst[3]),
    .fill_valid        (column_valid[3]),
    .fill_index        (column_index[3]),
    .fill_data         ({15'd0, column_data[3]}),
    .root_valid        (walker_root_valid[3]),
    .root_data         ({1'b0, walker_root_data[3]}),
    .root_ready        (walker_root_ready[3]),
    .cfg_theta_inv2    (column_theta[3]),
    .cfg_p2p_threshold (column_threshold[3]),
    .busy              (walker_busy[3]),
    .ev_test           (ev_test[3]),
    .ev_cc             (ev_cc[3]),
    .ev_pp             (ev_pp[3]),
    .ev_split          (ev_split[3]),
    .ev_oversize       (ev_oversize[3]),
    .ev_overflow       (ev_overflow[3]),
    .ev_done           (ev_done[3]),
    .scan_en           (scan_en),
    .scan_in           ({walker_scan[3][2], scan_in[7], walker_scan[3][0], scan_in[6]}),
    .scan_out          (walker_scan[3]),
    .cc_valid          (walker_cc_valid[3]),
    .cc_data           (walker_cc_data[3]),
    .cc_ready          (walker_cc_ready[3]),
    .pp_valid          (walker_pp_valid[3]),
    .pp_data           (walker_pp_data[3]),
    .pp_ready          (walker_pp_ready[3])
  );

  dtt_walker u_walker_4 (
    .clk               (clk),
    .rst               (walker_rst[0]),
    .fill_valid        (column_valid[0]),
    .fill_index        (column_index[0]),
    .fill_data         ({15'd0, column_data[0]}),
    .root_valid        (walker_root_valid[4]),
    .root_data         ({1'b0, walker_root_data[4]}),
    .root_ready        (walker_root_ready[4]),
    .cfg_theta_inv2    (column_theta[0]),
    .cfg_p2p_threshold (column_threshold[0]),
    .busy              (walker_busy[4]),
    .ev_test           (ev_test[4]),
    .ev_cc             (ev_cc[4]),
    .ev_pp             (ev_pp[4]),
    .ev_split          (ev_split[4]),
    .ev_oversize       (ev_oversize[4]),
    .ev_overflow       (ev_overflow[4]),
    .ev_done           (ev_done[4]),
    .scan_en           (scan_en),
    .scan_in           ({walker_scan[4][2], scan_in[9], walker_scan[4][0], scan_in[8]}),
    .scan_out          (walker_scan[4]),
    .cc_valid          (walker_cc_valid[4]),
    .cc_data           (walker_cc_data[4]),
    .cc_ready          (walker_cc_ready[4]),
    .pp_valid          (walker_pp_valid[4]),
    .pp_data           (walker_pp_data[4]),
    .pp_ready          (walker_pp_ready[4])
  );

  dtt_walker u_walker_5 (
    .clk               (clk),
    .rst               (walker_rst[1]),
    .fill_valid        (column_valid[1]),
    .fill_index        (column_index[1]),
    .fill_data         ({15'd0, column_data[1]}),
    .root_valid        (walker_root_valid[5]),
    .root_data         ({1'b0, walker_root_data[5]}),
    .root_ready        (walker_root_ready[5]),
    .cfg_theta_inv2    (column_theta[1]),
    .cfg_p2p_threshold (column_threshold[1]),
    .busy              (walker_busy[5]),
    .ev_test           (ev_test[5]),
    .ev_cc             (ev_cc[5]),
    .ev_pp             (ev_pp[5]),
    .ev_split          (ev_split[5]),
    .ev_oversize       (ev_oversize[5]),
    .ev_overflow       (ev_overflow[5]),
    .ev_done           (ev_done[5]),
    .scan_en           (scan_en),
    .scan_in           ({walker_scan[5][2], scan_in[11], walker_scan[5][0], scan_in[10]}),
    .scan_out          (walker_scan[5]),
    .cc_valid          (walker_cc_valid[5]),
    .cc_data           (walker_cc_data[5]),
    .cc_ready          (walker_cc_ready[5]),
    .pp_valid          (walker_pp_valid[5]),
    .pp_data           (walker_pp_data[5]),
    .pp_ready          (walker_pp_ready[5])
  );

  dtt_walker u_walker_6 (
    .clk               (clk),
    .rst               (walker_rst[2]),
    .fill_valid        (column_valid[2]),
    .fill_index        (column_index[2]),
    .fill_data         ({15'd0, column_data[2]}),
    .root_valid        (walker_root_valid[6]),
    .root_data         ({1'b0, walker_root_data[6]}),
    .root_ready        (walker_root_ready[6]),
    .cfg_theta_inv2    (column_theta[2]),
    .cfg_p2p_threshold (column_threshold[2]),
    .busy              (walker_busy[6]),
    .ev_test           (ev_test[6]),
    .ev_cc             (ev_cc[6]),
    .ev_pp             (ev_pp[6]),
    .ev_split          (ev_split[6]),
    .ev_oversize       (ev_oversize[6]),
    .ev_overflow       (ev_overflow[6]),
    .ev_done           (ev_done[6]),
    .scan_en           (scan_en),
    .scan_in           ({walker_scan[6][2], scan_in[13], walker_scan[6][0], scan_in[12]}),
    .scan_out          (walker_scan[6]),
    .cc_valid          (walker_cc_valid[6]),
    .cc_data           (walker_cc_data[6]),
    .cc_ready          (walker_cc_ready[6]),
    .pp_valid          (walker_pp_valid[6]),
    .pp_data           (walker_pp_data[6]),
    .pp_ready          (walker_pp_ready[6])
  );

  dtt_walker u_walker_7 (
    .clk               (clk),
    .rst               (walker_rst[3]),
    .fill_valid        (column_valid[3]),
    .fill_index        (column_index[3]),
    .fill_data         ({15'd0, column_data[3]}),
    .root_valid        (walker_root_valid[7]),
    .root_data         ({1'b0, walker_root_data[7]}),
    .root_ready        (walker_root_ready[7]),
    .cfg_theta_inv2    (column_theta[3]),
    .cfg_p2p_threshold (column_threshold[3]),
    .busy              (walker_busy[7]),
    .ev_test           (ev_test[7]),
    .ev_cc             (ev_cc[7]),
    .ev_pp             (ev_pp[7]),
    .ev_split          (ev_split[7]),
    .ev_oversize       (ev_oversize[7]),
    .ev_overflow       (ev_overflow[7]),
    .ev_done           (ev_done[7]),
    .scan_en           (scan_en),
    .scan_in           ({walker_scan[7][2], scan_in[15], walker_scan[7][0], scan_in[14]}),
    .scan_out          (walker_scan[7]),
    .cc_valid          (walker_cc_valid[7]),
    .cc_data           (walker_cc_data[7]),
    .cc_ready          (walker_cc_ready[7]),
    .pp_valid          (walker_pp_valid[7]),
    .pp_data           (walker_pp_data[7]),
    .pp_ready          (walker_pp_ready[7])
  );

endmodule
