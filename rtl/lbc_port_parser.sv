// Message header parser

module lbc_port_parser (
  input  logic         clk_p2,
  input  logic         reset,
  input  logic [2:0]   numerology,
  input  logic [31:0]  radio_time,

  // P0 word
  input  logic [255:0] p0_data,
  input  logic         p0_valid,
  input  logic         p0_sop,
  input  logic         p0_eop,

  // P1 fields for lookup and classification
  output logic [17:0]  p1_key,
  output logic [15:0]  p1_symbol_scaled,
  output logic [19:0]  p1_symbol_base,
  output logic [31:0]  p1_arrival,

  // P2 message that looks up its flow
  output logic         p2_lookup,

  // P3 message
  output logic         p3_valid,
  output logic         p3_lookup,
  output logic [2:0]   p3_kind,
  output logic [7:0]   p3_seq,
  output logic         p3_ebit,
  output logic [6:0]   p3_subseq
);

  import lbc_pkg::KIND_OTHER;
  import lbc_pkg::KIND_PARSE;
  import lbc_pkg::KIND_UNTRACKED;
  import lbc_pkg::KIND_CHECKED;
  import lbc_pkg::ETHERTYPE_VLAN;
  import lbc_pkg::ETHERTYPE_ECPRI;
  import lbc_pkg::ETHERTYPE_ROE;
  import lbc_pkg::symbol_period;

  logic        reset_q;
  logic [2:0]  mu;
  logic [19:0] period;
  logic [31:0] p0_arrival;

  logic [7:0]  octet  [32];
  logic [7:0]  header [12];
  logic [15:0] outer_type;
  logic        vlan;
  logic [15:0] ether_type;
  logic        is_ecpri;
  logic        is_roe;

  logic [3:0]  ecpri_revision;
  logic [7:0]  ecpri_type;
  logic [7:0]  frame_id;
  logic [3:0]  subframe_id;
  logic [5:0]  slot_id;
  logic [5:0]  symbol_id;
  logic [15:0] coarse_symbol;
  logic [9:0]  fine_symbol;
  logic        ecpri_fields_ok;
  logic [19:0] roe_symbol;
  logic        roe_fields_ok;

  logic [2:0]  kind;
  logic [1:0]  key_kind;

  logic        p1_valid;
  logic [2:0]  p1_kind;
  logic [7:0]  p1_seq;
  logic        p1_ebit;
  logic [6:0]  p1_subseq;

  logic        p2_valid;
  logic [2:0]  p2_kind;
  logic [7:0]  p2_seq;
  logic        p2_ebit;
  logic [6:0]  p2_subseq;
  logic        followed;

  // register the clk_core reset request on clk_p2
  always_ff @(posedge clk_p2) begin
    reset_q <= reset;
  end

  // numerology, above 4 taken as 4
  always_ff @(posedge clk_p2) begin
    mu     <= (numerology > 3'd4) ? 3'd4 : numerology;
    period <= symbol_period(numerology);
  end

  // arrival time, captured with the P0 word
  always_ff @(posedge clk_p2) begin
    p0_arrival <= radio_time;
  end

  // bytes of the first word
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      octet[index] = p0_data[255 - 8*index -: 8];
    end
  end

  // EtherType and one VLAN tag
  assign outer_type = {octet[12], octet[13]};
  assign vlan       = (outer_type == ETHERTYPE_VLAN);
  assign ether_type = vlan ? {octet[16], octet[17]} : outer_type;
  assign is_ecpri   = (ether_type == ETHERTYPE_ECPRI);
  assign is_roe     = (ether_type == ETHERTYPE_ROE);

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      header[index] = vlan ? octet[18 + index] : octet[14 + index];
    end
  end

  // eCPRI common header and radio application header
  assign ecpri_revision = header[0][7:4];
  assign ecpri_type     = header[1];
  assign frame_id       = header[9];
  assign subframe_id    = header[10][7:4];
  assign slot_id        = {header[10][3:0], header[11][7:6]};
  assign symbol_id      = header[11][5:0];

  assign ecpri_fields_ok = (subframe_id <= 4'd9)
                        && ((slot_id >> mu) == 6'd0)
                        && (symbol_id <= 6'd13);

  // split the running symbol number
  // P2 adds (frame x 140 + subframe x 14) x 2^mu to slot x 14 + symbol, which
  // keeps the VLAN select and the shift by mu out of one clk_p2 cycle.
  assign coarse_symbol = 16'(frame_id) * 16'd140 + 16'(subframe_id) * 16'd14;
  assign fine_symbol   = 10'(slot_id) * 10'd14 + 10'(symbol_id);

  // IEEE 1914.3 ordering information
  assign roe_symbol    = {header[5][3:0], header[6], header[7]};
  assign roe_fields_ok = (roe_symbol < period);

  // verdict kind, KIND_CHECKED while the lookup is still to come
  always_comb begin
    if (p0_eop) begin
      kind = KIND_PARSE;
    end else if (!is_ecpri && !is_roe) begin
      kind = KIND_OTHER;
    end else if (is_ecpri && (ecpri_revision != 4'd1)) begin
      kind = KIND_PARSE;
    end else if (is_ecpri && (ecpri_type != 8'd0) && (ecpri_type != 8'd2)) begin
      kind = KIND_UNTRACKED;
    end else if (is_ecpri ? !ecpri_fields_ok : !roe_fields_ok) begin
      kind = KIND_PARSE;
    end else begin
      kind = KIND_CHECKED;
    end
  end

  always_comb begin
    if (is_roe) begin
      key_kind = 2'd2;
    end else if (ecpri_type == 8'd2) begin
      key_kind = 2'd1;
    end else begin
      key_kind = 2'd0;
    end
  end

  // P1
  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid && p0_sop;
    end
  end

  always_ff @(posedge clk_p2) begin
    p1_kind    <= kind;
    p1_arrival <= p0_arrival;
    if (is_roe) begin
      p1_key           <= {key_kind, header[0], header[1]};
      p1_symbol_scaled <= 16'd0;
      p1_symbol_base   <= roe_symbol;
      p1_seq           <= header[4];
      p1_ebit          <= 1'b1;
      p1_subseq        <= 7'd0;
    end else begin
      p1_key           <= {key_kind, header[4], header[5]};
      p1_symbol_scaled <= coarse_symbol;
      p1_symbol_base   <= 20'(fine_symbol);
      p1_seq           <= header[6];
      p1_ebit          <= header[7][7];
      p1_subseq        <= header[7][6:0];
    end
  end

  // P2, a start of packet right behind this one makes it a parse error
  assign followed = p0_valid && p0_sop;

  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      p2_valid  <= 1'b0;
      p2_lookup <= 1'b0;
    end else begin
      p2_valid  <= p1_valid;
      p2_lookup <= p1_valid && !followed && (p1_kind == KIND_CHECKED);
    end
  end

  always_ff @(posedge clk_p2) begin
    p2_kind   <= followed ? KIND_PARSE : p1_kind;
    p2_seq    <= p1_seq;
    p2_ebit   <= p1_ebit;
    p2_subseq <= p1_subseq;
  end

  // P3
  always_ff @(posedge clk_p2) begin
    if (reset_q) begin
      p3_valid  <= 1'b0;
      p3_lookup <= 1'b0;
    end else begin
      p3_valid  <= p2_valid;
      p3_lookup <= p2_lookup;
    end
  end

  always_ff @(posedge clk_p2) begin
    p3_kind   <= p2_kind;
    p3_seq    <= p2_seq;
    p3_ebit   <= p2_ebit;
    p3_subseq <= p2_subseq;
  end

endmodule
