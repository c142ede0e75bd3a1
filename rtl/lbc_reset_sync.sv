// Reset synchronizer

module lbc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  // Both edges pass through the two stages, so no asynchronous clear is used
  // and every register behind this sees assert and release at a clock edge.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n_async};
  end

  // bypass in test mode
  assign rst_n_sync = test_mode ? rst_n_async : stages[1];

endmodule
