// Flow sequence check

module lbc_flow_compare (
  input  logic [63:0] table_word [2],
  input  logic [1:0]  select_table,
  input  logic [63:0] forward_word [2],
  input  logic [1:0]  select_forward,
  input  logic        track,
  input  logic [7:0]  seq,
  input  logic [6:0]  subseq,
  output logic [63:0] word,
  output logic        first,
  output logic        in_order,
  output logic        loss,
  output logic        advance,
  output logic [6:0]  delta,
  output logic [1:0]  result
);

  logic        word_known;
  logic [7:0]  word_exp_seq;
  logic [6:0]  word_exp_sub;
  logic [7:0]  seq_distance;
  logic [6:0]  sub_distance;
  logic        seq_equal;
  logic        seq_ahead;
  logic        sub_equal;
  logic        sub_ahead;
  logic        loss_sub;
  logic        loss_seq;

  // Select the word from its table bank or from the two results ahead. No
  // select is set for a restart, which reads as a cleared word.
  assign word = ({64{select_table[0]}} & table_word[0])
              | ({64{select_table[1]}} & table_word[1])
              | ({64{select_forward[0]}} & forward_word[0])
              | ({64{select_forward[1]}} & forward_word[1]);

  assign word_known = word[63];
  assign word_exp_seq = word[62:55];
  assign word_exp_sub = word[54:48];

  // compare with the expected position
  assign seq_distance = seq - word_exp_seq;
  assign sub_distance = subseq - word_exp_sub;
  assign seq_equal = seq == word_exp_seq;
  assign seq_ahead = ~seq_equal & ~seq_distance[7];
  assign sub_equal = subseq == word_exp_sub;
  assign sub_ahead = subseq > word_exp_sub;

  // classify the message
  assign first = track & ~word_known;
  assign in_order = track & word_known & seq_equal & sub_equal;
  assign loss_sub = track & word_known & seq_equal & sub_ahead;
  assign loss_seq = track & word_known & seq_ahead;
  assign loss = loss_sub | loss_seq;
  assign advance = track & (~word_known | seq_ahead | (seq_equal & (sub_equal | sub_ahead)));

  // lost messages, valid with loss
  assign delta = seq_equal ? sub_distance : seq_distance[6:0];

  // sequence result
  always_comb begin
    if (~track | first) begin
      result = lbc_pkg::SEQ_NOT_CHECKED;
    end else if (in_order) begin
      result = lbc_pkg::SEQ_IN_ORDER;
    end else if (loss) begin
      result = lbc_pkg::SEQ_LOSS;
    end else begin
      result = lbc_pkg::SEQ_OLD;
    end
  end

endmodule
