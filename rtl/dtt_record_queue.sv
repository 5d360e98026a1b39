module dtt_record_queue #(
  parameter int WIDTH = 31
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [4:0]       count,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic             pop;
  logic [WIDTH-1:0] entry [16];

  assign pop = count != 0 && (!out_valid || out_ready);

  // entries
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] record;

    assign entry[i] = record;

    dtt_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      if (push && !pop)
        count <= count + 5'd1;
      else if (pop && !push)
        count <= count - 5'd1;
    end
  end

  // output register at the pins
  logic out_clk;

  dtt_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (pop)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

endmodule
