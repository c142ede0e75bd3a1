// Table clear sequencer

module lbc_table_clear (
  input  logic       clk,
  input  logic       rst,
  output logic       busy,
  output logic [6:0] address
);

  // step through every address once after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
      address <= '0;
    end else if (busy) begin
      address <= address + 7'd1;
      if (address == 7'd127) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
