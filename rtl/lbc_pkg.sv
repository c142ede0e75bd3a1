// Gilgit-LBC shared types

package lbc_pkg;

  // verdict kinds
  localparam logic [2:0] KIND_OTHER     = 3'd0;
  localparam logic [2:0] KIND_PARSE     = 3'd1;
  localparam logic [2:0] KIND_NO_FLOW   = 3'd2;
  localparam logic [2:0] KIND_UNTRACKED = 3'd3;
  localparam logic [2:0] KIND_CHECKED   = 3'd4;

  // window classes
  localparam logic [1:0] CLASS_ON_TIME = 2'd0;
  localparam logic [1:0] CLASS_EARLY   = 2'd1;
  localparam logic [1:0] CLASS_LATE    = 2'd2;
  localparam logic [1:0] CLASS_NONE    = 2'd3;

  // sequence results
  localparam logic [1:0] SEQ_IN_ORDER    = 2'd0;
  localparam logic [1:0] SEQ_LOSS        = 2'd1;
  localparam logic [1:0] SEQ_OLD         = 2'd2;
  localparam logic [1:0] SEQ_NOT_CHECKED = 2'd3;

  // EtherTypes
  localparam logic [15:0] ETHERTYPE_VLAN  = 16'h8100;
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [15:0] ETHERTYPE_ROE   = 16'hFC3D;

  // register reset values
  localparam logic [31:0] BLOCK_ID        = 32'h4C42_4301;
  localparam logic [31:0] CONTROL_RESET   = 32'h0010_0800;
  localparam logic [31:0] EARLY_RESET     = 32'h8000_0000;
  localparam logic [31:0] LATE_RESET      = 32'h7FFF_FFFF;

  // one message from a port partition to the top
  typedef struct packed {
    logic [7:0]  flow;
    logic        track;
    logic        restart;
    logic [1:0]  class_code;
    logic [7:0]  seq;
    logic        ebit;
    logic [6:0]  subseq;
    logic [19:0] symbol;
    logic [19:0] symbol_floor;
    logic [31:0] time_arrival;
    logic [31:0] expiry_floor;
  } request_t;

  // symbols in one frame-number period: 35840 x 2^mu, mu clipped to 4
  function automatic logic [19:0] symbol_period(input logic [2:0] numerology);
    logic [2:0] mu;
    mu = (numerology > 3'd4) ? 3'd4 : numerology;
    return 20'd35840 << mu;
  endfunction

endpackage
