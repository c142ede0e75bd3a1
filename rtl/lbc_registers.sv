// Control and status registers

module lbc_registers (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        test_mode,

  // access from the configuration bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [2:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // status sources
  input  logic        tables_ready,
  input  logic        phase_loaded,
  input  logic [5:0]  phase_error_sources,
  input  logic [6:0]  fifo_level,
  input  logic [31:0] fifo_drops,
  input  logic [63:0] radio_time,

  // settings
  output logic [2:0]  numerology,
  output logic [7:0]  burst_gap,
  output logic [7:0]  expiry
);

  localparam logic [2:0] INDEX_ID        = 3'd0;
  localparam logic [2:0] INDEX_CONTROL   = 3'd1;
  localparam logic [2:0] INDEX_STATUS    = 3'd2;
  localparam logic [2:0] INDEX_EVT_LEVEL = 3'd3;
  localparam logic [2:0] INDEX_EVT_DROPS = 3'd4;
  localparam logic [2:0] INDEX_RT_LOW    = 3'd5;
  localparam logic [2:0] INDEX_RT_HIGH   = 3'd6;

  logic        control_write;
  logic        status_write;
  logic        time_capture;
  logic        control_clk;
  logic        capture_clk;
  logic        phase_error;
  logic [31:0] time_high;
  logic        wdata_unused;

  assign control_write = access_valid & access_write & (access_index == INDEX_CONTROL);
  assign status_write  = access_valid & access_write & (access_index == INDEX_STATUS);
  assign time_capture  = access_valid & !access_write & (access_index == INDEX_RT_LOW);

  // write CONTROL through a clock gate
  // The gate also opens during reset so that the synchronous reset loads.
  lbc_clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (control_write | reset),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      numerology <= lbc_pkg::CONTROL_RESET[2:0];
      burst_gap  <= lbc_pkg::CONTROL_RESET[15:8];
      expiry     <= lbc_pkg::CONTROL_RESET[23:16];
    end else begin
      numerology <= access_wdata[2:0];
      burst_gap  <= access_wdata[15:8];
      expiry     <= access_wdata[23:16];
    end
  end

  // set the phase error flag on any mismatch, clear it on a write of 1
  // A mismatch in the same cycle as the clear wins, so none is lost.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      phase_error <= 1'b0;
    end else if (|phase_error_sources) begin
      phase_error <= 1'b1;
    end else if (status_write && access_wdata[2]) begin
      phase_error <= 1'b0;
    end
  end

  // radio time capture on a read of RT_LOW
  // The low word is returned by that read itself, so only the high word is
  // kept for RT_HIGH.
  lbc_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (time_capture | reset),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      time_high <= 32'd0;
    end else begin
      time_high <= radio_time[63:32];
    end
  end

  // select read data
  always_comb begin
    case (access_index)
      INDEX_ID:        access_rdata = lbc_pkg::BLOCK_ID;
      INDEX_CONTROL:   access_rdata = {8'd0, expiry, burst_gap, 5'd0, numerology};
      INDEX_STATUS:    access_rdata = {29'd0, phase_error, phase_loaded, !tables_ready};
      INDEX_EVT_LEVEL: access_rdata = {25'd0, fifo_level};
      INDEX_EVT_DROPS: access_rdata = fifo_drops;
      INDEX_RT_LOW:    access_rdata = radio_time[31:0];
      INDEX_RT_HIGH:   access_rdata = time_high;
      default:         access_rdata = 32'd0;
    endcase
  end

  assign wdata_unused = ^{access_wdata[31:24], access_wdata[7:3]};

endmodule
