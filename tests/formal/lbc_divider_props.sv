// Divider proof harness

module lbc_divider_props #(
  parameter int RATIO = 2
) (
  input logic clk_core,
  input logic rst,
  input logic sync_pulse
);

  localparam logic [1:0] LAST = 2'(RATIO - 1);

  logic       clk_div;
  logic       loaded;
  logic       phase_error;
  logic [1:0] count;

  // The proof runs on clk_core alone, so the kit cell is replaced by a
  // model that passes its enable through. Here clk_div is high in the
  // clk_core cycle before each rising edge of the divided clock.
  lbc_divider #(.RATIO(RATIO)) dut (
    .clk_core    (clk_core),
    .rst         (rst),
    .test_mode   (1'b0),
    .sync_pulse  (sync_pulse),
    .clk_div     (clk_div),
    .loaded      (loaded),
    .phase_error (phase_error),
    .count       (count)
  );

  // mark the cycles after the first edge
  // The gate enable holds its power-up value until the first edge, so
  // every check starts one cycle later.
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  // count idle cycles since the last enabled one
  logic       enable_seen = 1'b0;
  logic [1:0] idle_cycles;

  always_ff @(posedge clk_core) begin
    if (started && clk_div) begin
      enable_seen   <= 1'b1;
      idle_cycles <= 2'd0;
    end else if (!clk_div && idle_cycles != 2'd3) begin
      idle_cycles <= idle_cycles + 2'd1;
    end
  end

  // follow the edge count from the loading pulse
  // The pulse register is loaded at count 3, so the pulse is sampled at
  // count 4, which is count 0 modulo either ratio.
  logic       reset_seen = 1'b0;
  logic       tracking = 1'b0;
  logic [1:0] edge_count;
  logic       pulse_sampled;
  logic       error_expected;
  logic       wrong_phase;

  assign wrong_phase = ((edge_count + 2'd1) & LAST) != 2'd0;

  always_ff @(posedge clk_core) begin
    edge_count <= edge_count + 2'd1;
    if (rst) begin
      reset_seen <= 1'b1;
      tracking   <= 1'b0;
    end else if (sync_pulse && reset_seen && !tracking) begin
      tracking   <= 1'b1;
      edge_count <= 2'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    pulse_sampled  <= sync_pulse && !rst;
    error_expected <= sync_pulse && !rst && tracking && wrong_phase;
  end

  // check the period from any start state
  always_comb begin
    if (started && enable_seen && clk_div) begin
      period_check: assert (idle_cycles >= LAST);
    end
  end

  // check the count against the gate enable
  always_comb begin
    if (started) begin
      count_range: assert (count <= LAST);
      enable_at_last: assert (clk_div == (count == LAST));
    end
    if (started && enable_seen) begin
      idle_covers_count: assert (idle_cycles >= count);
    end
  end

  // check the loaded phase
  always_comb begin
    if (reset_seen) begin
      loaded_after_pulse: assert (loaded == tracking);
    end
    if (tracking) begin
      count_in_phase: assert (count == (edge_count & LAST));
      rise_at_multiple: assert (clk_div == (((edge_count + 2'd1) & LAST) == 2'd0));
      tracking_after_reset: assert (reset_seen);
    end
    if (reset_seen) begin
      reset_after_start: assert (started);
    end
  end

  // check the phase error strobe
  always_comb begin
    if (reset_seen) begin
      error_strobe: assert (phase_error == error_expected);
    end
    if (started && phase_error) begin
      error_from_pulse: assert (pulse_sampled);
    end
  end

endmodule
