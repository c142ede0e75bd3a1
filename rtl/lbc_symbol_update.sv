// Symbol entry update

module lbc_symbol_update (
  input  logic [63:0] word,
  input  logic        skip,
  input  logic        empty,
  input  logic        older,
  input  logic        live,
  input  logic        equal,
  input  logic        other_ports,
  input  logic [3:0]  port_bit,
  input  logic [19:0] symbol,
  input  logic [31:0] arrival,
  output logic        replace,
  output logic        correlated,
  output logic [7:0]  copies,
  output logic [63:0] new_word,
  output logic [63:0] kept_word,
  output logic [63:0] next_word
);

  logic       same;
  logic [7:0] word_count;
  logic [7:0] count;

  // choose the action
  assign replace = ~skip & (empty | older | ~live);
  assign same = ~skip & ~empty & ~older & live & equal;
  assign correlated = same & other_ports;

  // message count, saturating
  assign word_count = word[7:0];
  assign count = (word_count == 8'hFF) ? word_count : word_count + 8'd1;

  // new entry, or the old one with this port merged
  assign new_word = {symbol, port_bit, arrival, 8'd1};
  assign kept_word = same ? {word[63:44], word[43:40] | port_bit, word[39:8], count} : word;
  assign next_word = replace ? new_word : kept_word;

  // count for the event record, zero when the entry is left as it was
  assign copies = replace ? 8'd1 : (same ? count : 8'd0);

endmodule
