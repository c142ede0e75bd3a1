// Clock divider with phase load

module lbc_divider #(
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
  // The pulse is sampled at clk_core count 4, a multiple of RATIO, so a
  // reload always sets the count to zero.
  assign count_free = (count + 2'd1) & LAST;
  assign reload     = sync_pulse & (rst | !loaded);
  assign count_next = reload ? 2'd0 : count_free;

  // Neither the count nor the gate enable is reset, so a pulse that comes
  // during reset still sets the phase. A reload that moves the phase skips
  // the next rising edge of clk_div and so lengthens one period.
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
