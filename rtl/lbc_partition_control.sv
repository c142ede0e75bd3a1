// Partition control outputs

module lbc_partition_control (
  input  logic       clk_core,
  input  logic       reset,
  input  logic       reset_stage,
  input  logic       sync_count1,
  input  logic       core_ready,
  input  logic [2:0] numerology,
  input  logic [7:0] expiry,
  input  logic [3:0] port_phase_error,

  output logic       ctl_div_sync,
  output logic       ctl_rst_n,
  output logic       ctl_ready,
  output logic [2:0] ctl_numerology,
  output logic [7:0] ctl_expiry,
  output logic [3:0] phase_error
);

  // Phase pulse at count 2 and the block reset. Neither is reset: the pulse
  // must pass during reset and the other is the reset itself.
  always_ff @(posedge clk_core) begin
    ctl_div_sync <= sync_count1;
    ctl_rst_n    <= !reset_stage;
  end

  // register readiness and settings
  always_ff @(posedge clk_core) begin
    if (reset) begin
      ctl_ready      <= 1'b0;
      ctl_numerology <= 3'd0;
      ctl_expiry     <= lbc_pkg::CONTROL_RESET[23:16];
    end else begin
      ctl_ready      <= core_ready;
      ctl_numerology <= (numerology > 3'd4) ? 3'd4 : numerology;
      ctl_expiry     <= expiry;
    end
  end

  // capture the partition phase flags
  always_ff @(posedge clk_core) begin
    if (reset) begin
      phase_error <= 4'd0;
    end else begin
      phase_error <= port_phase_error;
    end
  end

endmodule
