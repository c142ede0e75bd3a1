// Flow word update

module lbc_flow_update (
  input  logic [63:0] word,
  input  logic        track,
  input  logic        first,
  input  logic        in_order,
  input  logic        loss,
  input  logic        advance,
  input  logic [6:0]  delta,
  input  logic [7:0]  next_seq,
  input  logic [6:0]  next_sub,
  input  logic [7:0]  burst_gap,
  output logic [63:0] next_word,
  output logic        burst,
  output logic        wrap
);

  logic [23:0] losses;
  logic        losses_carry;
  logic [15:0] bursts;
  logic        bursts_carry;
  logic [7:0]  word_run;
  logic [7:0]  run;
  logic [7:0]  exp_seq;
  logic [6:0]  exp_sub;

  // A loss starts a new burst after a long enough run.
  assign word_run = word[7:0];
  assign burst = loss & (word_run >= burst_gap);

  // loss and burst counts
  assign {losses_carry, losses} = {1'b0, word[47:24]} + {18'd0, {7{loss}} & delta};
  assign {bursts_carry, bursts} = {1'b0, word[23:8]} + {16'd0, burst};
  assign wrap = losses_carry | bursts_carry;

  // in-order run length, saturating
  always_comb begin
    if (first) begin
      run = 8'hFF;
    end else if (in_order & (word_run != 8'hFF)) begin
      run = word_run + 8'd1;
    end else if (loss) begin
      run = '0;
    end else begin
      run = word_run;
    end
  end

  // expected position
  assign exp_seq = advance ? next_seq : word[62:55];
  assign exp_sub = advance ? next_sub : word[54:48];

  assign next_word = {word[63] | track, exp_seq, exp_sub, losses, bursts, run};

endmodule
