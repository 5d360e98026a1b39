module dtt_ahb_regs #(
  parameter int NUM_CONTEXTS = dtt_pkg::NUM_CONTEXTS
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:2] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [15:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        link_start,
  output logic [37:0] link_request,
  input  logic        link_idle,
  input  logic        link_done,
  input  logic        core_up_sync,
  input  logic        core_configured_sync,
  input  logic [47:0] answer_bundle
);

  localparam logic [31:0] ID_VALUE = {16'h4454, 8'(dtt_pkg::NUM_WALKERS), 8'(NUM_CONTEXTS)};
  localparam logic [15:0] THETA_DEFAULT = 16'h1000;
  localparam logic [15:0] THRESHOLD_DEFAULT = 16'h0040;

  typedef enum logic [1:0] {
    RESPOND,
    CAPTURE,
    WAIT_CORE,
    ERROR_FIRST
  } state_t;

  typedef enum logic [2:0] {
    ACCESS_STATUS,
    ACCESS_COUNT,
    ACCESS_CONTROL,
    ACCESS_THETA,
    ACCESS_THRESHOLD
  } access_t;

  state_t      state;
  access_t     access;
  logic [2:0]  access_counter;
  logic        access_sent;
  logic        config_pending;
  logic [15:0] write_data;
  logic [15:0] theta;
  logic [15:0] threshold;
  logic [15:0] count_high;

  // address decode at the pins
  logic        transfer;
  logic        hit_id;
  logic        hit_control;
  logic        hit_status;
  logic        hit_theta;
  logic        hit_threshold;
  logic        hit_count;
  logic        hit_count_low;
  logic        hit_count_high;
  logic        core_access;
  logic        zero_wait_read;
  logic [31:0] zero_wait_data;
  access_t     access_decoded;

  assign transfer = hsel && hready && htrans_active && hreadyout;
  assign hit_id = haddr == 10'h000;
  assign hit_control = haddr == 10'h001;
  assign hit_status = haddr == 10'h002;
  assign hit_theta = haddr == 10'h004;
  assign hit_threshold = haddr == 10'h005;
  assign hit_count = haddr[11:6] == 6'b000001 && haddr[5:3] != 3'b111;
  assign hit_count_low = hit_count && !haddr[2];
  assign hit_count_high = hit_count && haddr[2];

  always_comb begin
    core_access = 1'b0;
    access_decoded = ACCESS_STATUS;
    if (hwrite) begin
      if (hit_control) begin
        core_access = 1'b1;
        access_decoded = ACCESS_CONTROL;
      end else if (hit_theta) begin
        core_access = 1'b1;
        access_decoded = ACCESS_THETA;
      end else if (hit_threshold) begin
        core_access = 1'b1;
        access_decoded = ACCESS_THRESHOLD;
      end
    end else begin
      if (hit_status) begin
        core_access = 1'b1;
        access_decoded = ACCESS_STATUS;
      end else if (hit_count_low) begin
        core_access = 1'b1;
        access_decoded = ACCESS_COUNT;
      end
    end
  end

  assign zero_wait_read = transfer && !hwrite && !core_access;

  always_comb begin
    zero_wait_data = '0;
    if (hit_id)
      zero_wait_data = ID_VALUE;
    else if (hit_theta)
      zero_wait_data = {16'h0000, theta};
    else if (hit_threshold)
      zero_wait_data = {16'h0000, threshold};
    else if (hit_count_high)
      zero_wait_data = {16'h0000, count_high};
  end

  // the defaults go first after a fabric reset, as does a configuration for a core that
  // came up unconfigured
  logic config_due;
  logic send_config;
  logic send_access;

  assign config_due = config_pending || !core_configured_sync;
  assign send_config = link_idle && core_up_sync && config_due;
  assign send_access = link_idle && core_up_sync && !config_due && state == WAIT_CORE && !access_sent;
  assign link_start = send_config || send_access;

  // request fields: clear overflow, clear counters, counter, counter read, threshold, theta
  always_comb begin
    link_request = {2'b00, 3'b000, 1'b0, threshold, theta};
    if (send_access) begin
      link_request[37] = access == ACCESS_CONTROL && write_data[1];
      link_request[36] = access == ACCESS_CONTROL && write_data[0];
      link_request[35:33] = access_counter;
      link_request[32] = access == ACCESS_COUNT;
      if (access == ACCESS_THRESHOLD)
        link_request[31:16] = write_data;
      if (access == ACCESS_THETA)
        link_request[15:0] = write_data;
    end
  end

  // slave state and response registers
  logic access_done;
  logic access_failed;

  assign access_done = state == WAIT_CORE && access_sent && link_done;
  assign access_failed = state == WAIT_CORE && !access_done && !core_up_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= RESPOND;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      access_sent <= 1'b0;
      config_pending <= 1'b1;
    end else begin
      case (state)
        RESPOND: begin
          hresp <= 1'b0;
          if (transfer && core_access) begin
            hreadyout <= 1'b0;
            if (core_up_sync) begin
              state <= CAPTURE;
            end else begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end
          end
        end
        CAPTURE: begin
          if (core_up_sync) begin
            state <= WAIT_CORE;
          end else begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
        end
        WAIT_CORE: begin
          if (access_done) begin
            state <= RESPOND;
            hreadyout <= 1'b1;
          end else if (access_failed) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
        end
        default: begin
          state <= RESPOND;
          hreadyout <= 1'b1;
        end
      endcase
      if (send_access)
        access_sent <= 1'b1;
      else if (access_done || access_failed)
        access_sent <= 1'b0;
      if (link_done)
        config_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && core_access) begin
      access <= access_decoded;
      access_counter <= haddr[5:3];
    end
  end

  // write data, taken in the first data cycle
  logic write_clk;

  dtt_clock_gate u_write_gate (
    .clk         (hclk),
    .enable      (state == CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= hwdata;
  end

  // read data
  logic read_clk;
  logic read_load;

  assign read_load = zero_wait_read || access_done || !hresetn;

  dtt_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!hresetn)
      hrdata <= '0;
    else if (access_done)
      hrdata <= answer_bundle[31:0];
    else
      hrdata <= zero_wait_data;
  end

  // configuration registers, changed when their write completes
  logic theta_clk;
  logic threshold_clk;
  logic count_high_clk;

  dtt_clock_gate u_theta_gate (
    .clk         (hclk),
    .enable      (!hresetn || (access_done && access == ACCESS_THETA)),
    .test_enable (scan_en),
    .gated_clk   (theta_clk)
  );

  always_ff @(posedge theta_clk) begin
    if (!hresetn)
      theta <= THETA_DEFAULT;
    else
      theta <= write_data;
  end

  dtt_clock_gate u_threshold_gate (
    .clk         (hclk),
    .enable      (!hresetn || (access_done && access == ACCESS_THRESHOLD)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!hresetn)
      threshold <= THRESHOLD_DEFAULT;
    else
      threshold <= write_data;
  end

  // high half of the last counter snapshot
  dtt_clock_gate u_count_high_gate (
    .clk         (hclk),
    .enable      (!hresetn || (access_done && access == ACCESS_COUNT)),
    .test_enable (scan_en),
    .gated_clk   (count_high_clk)
  );

  always_ff @(posedge count_high_clk) begin
    if (!hresetn)
      count_high <= '0;
    else
      count_high <= answer_bundle[47:32];
  end

  // wait states exactly while an access is with the core or in its first error cycle
  always_ff @(posedge hclk) begin
    if (hresetn)
      assert (hreadyout == (state == RESPOND)) else $error("hreadyout out of step with the slave state");
  end

endmodule
