// Radio time input

module lbc_radio_time (
  input  logic        clk_core,
  input  logic        clk_t4,
  input  logic [63:0] rt_time,
  output logic [63:0] radio_time,
  output logic [31:0] port_time
);

  // capture at the north edge
  always_ff @(posedge clk_t4) begin
    radio_time <= rt_time;
  end

  // pass the low word to the partitions
  always_ff @(posedge clk_core) begin
    port_time <= radio_time[31:0];
  end

endmodule
