// Deliberate test bug: the phase load can shorten a divided period

module lbc_divider_short #(
  parameter int RATIO = 2
) (
  input  logic       clk_core,
  input  logic       rst,
  input  logic       test_mode,
  input  logic       sync_pulse,
  output logic       clk_div,
  output logic       loaded,
  output logic       phase_error,
  output logic [1:0] count
);

  // RATIO is 2 or 4, so RATIO - 1 also masks the count
  localparam logic [1:0] LAST = 2'(RATIO - 1);

  logic [1:0] count_free;
  logic [1:0] count_next;
  logic       reload;
  logic       gate_enable;

  // step the count, reload it from the pulse until loaded
  // The reload takes the pulse as sampled at count 3 instead of count 4,
  // so the gate opens in the cycle after the pulse whatever the phase.
  assign count_free = (count + 2'd1) & LAST;
  assign reload     = sync_pulse & (rst | !loaded);
  assign count_next = reload ? LAST : count_free;

  always_ff @(posedge clk_core) begin
    count       <= count_next;
    gate_enable <= (count_next == LAST);
  end

  // track the load and later pulses
  always_ff @(posedge clk_core) begin
    if (rst) begin
      loaded      <= 1'b0;
      phase_error <= 1'b0;
    end else begin
      loaded      <= loaded | sync_pulse;
      phase_error <= sync_pulse & loaded & (count_free != 2'd0);
    end
  end

  lbc_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_div)
  );

endmodule
