interface dtt_engine_if;

  logic clk;
  logic hclk;
  logic fill_ready;
  logic root_ready;
  logic cc_valid;
  logic [255:0] cc_data;
  logic pp_valid;
  logic [63:0] pp_data;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

endinterface
