module dtt_pp_merge_stage #(
  parameter int WIDTH = 61,
  parameter int DEPTH = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic [1:0]            in_ready,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  input  logic                  out_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  // both inputs are offered room while two entries will be free, so the readies come from one
  // register and a lone sender is never held off by the other input's turn
  logic                    room;
  logic [1:0]              push;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_second;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [WIDTH-1:0]        entry [DEPTH];

  assign in_ready = {room, room};
  assign push = in_valid & in_ready;

  function automatic logic [POINTER_BITS-1:0] step(logic [POINTER_BITS-1:0] pointer);
    return pointer == LAST_ENTRY ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  assign write_second = push[0] ? step(write_pointer) : write_pointer;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             first;
    logic             second;
    logic             entry_clk;
    logic [WIDTH-1:0] record;

    assign first = push[0] && write_pointer == POINTER_BITS'(i);
    assign second = push[1] && write_second == POINTER_BITS'(i);
    assign entry[i] = record;

    dtt_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (first || second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= first ? in_data[0] : in_data[1];
    end
  end

  assign out_valid = count != '0;

  always_comb begin
    out_data = '0;
    for (int i = 0; i < DEPTH; i++)
      if (read_pointer == POINTER_BITS'(i))
        out_data = entry[i];
  end

  // pointers and count
  assign count_next = count + COUNT_BITS'(push[0]) + COUNT_BITS'(push[1]) - COUNT_BITS'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      write_pointer <= push[1] ? step(write_second) : write_second;
      if (out_pop)
        read_pointer <= step(read_pointer);
      count <= count_next;
      room <= count_next <= COUNT_BITS'(DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && out_pop)
      assert (out_valid) else $error("merge stage popped while empty");
  end

endmodule
