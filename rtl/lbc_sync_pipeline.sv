// div_sync capture and pipeline

module lbc_sync_pipeline (
  input  logic clk_core,
  input  logic div_sync,
  output logic sync_count1,
  output logic divider_sync
);

  logic sync_count0;
  logic sync_count2;

  // Capture at the north edge and register to count 3 for the top dividers.
  // None of these is reset, so a pulse during reset still reaches them.
  always_ff @(posedge clk_core) begin
    sync_count0  <= div_sync;
    sync_count1  <= sync_count0;
    sync_count2  <= sync_count1;
    divider_sync <= sync_count2;
  end

endmodule
