module dtt_record_fifo #(
  parameter int WIDTH = 31,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             not_full
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [WIDTH-1:0]        entry [DEPTH];

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] record;

    assign entry[i] = record;

    dtt_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= push_data;
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];

  // pointers and count
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + COUNT_BITS'(1);
    else if (pop && !push)
      count_next = count - COUNT_BITS'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_full <= 1'b1;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + POINTER_BITS'(1);
      if (pop)
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + POINTER_BITS'(1);
      count <= count_next;
      not_full <= count_next != COUNT_BITS'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && push)
      assert (not_full) else $error("record fifo pushed while full");
    if (rst_n && pop)
      assert (head_valid) else $error("record fifo popped while empty");
  end

endmodule
