// Reset pipeline and readiness

module lbc_reset_control (
  input  logic clk_core,
  input  logic clk_t4,
  input  logic rst_n_sync,
  input  logic clear_busy,
  input  logic t2_loaded,
  input  logic t4_loaded,
  output logic reset_stage,
  output logic core_reset,
  output logic tables_ready,
  output logic core_ready,
  output logic core_open,
  output logic t4_reset
);

  logic clear_seen;

  // distribute the clk_core reset
  // Two stages after the synchronizer let the AXI slave drop its readies
  // before the clk_core domain enters reset.
  always_ff @(posedge clk_core) begin
    reset_stage <= !rst_n_sync;
    core_reset  <= reset_stage;
  end

  // wait for the table clear to start and end
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      clear_seen   <= clear_busy;
      tables_ready <= 1'b0;
    end else begin
      clear_seen   <= clear_seen | clear_busy;
      tables_ready <= tables_ready | (clear_seen & !clear_busy);
    end
  end

  // open for traffic and register access
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= tables_ready & t2_loaded & t4_loaded;
    end
  end

  assign core_open = rst_n_sync & core_ready;

  // hold clk_t4 in reset until its phase is loaded
  always_ff @(posedge clk_t4) begin
    t4_reset <= !(rst_n_sync & t4_loaded);
  end

endmodule
