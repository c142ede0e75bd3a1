// Event record FIFO

module lbc_event_fifo (
  input  logic         clk_core,
  input  logic         clk_t4,
  input  logic         core_reset,
  input  logic         t4_reset,

  // records from stage R, clk_core
  input  logic         record_valid,
  input  logic [127:0] record,

  // counts for the registers, clk_core
  output logic [6:0]   level,
  output logic [31:0]  drops,

  // record output, clk_t4
  output logic [127:0] evt_data,
  output logic         evt_valid,
  input  logic         evt_ready
);

  logic [6:0]   write_pointer;
  logic [7:0]   dropped;
  logic         full;
  logic         write_enable;
  logic         drop;
  logic [127:0] write_data;
  logic         field_unused;

  logic [6:0]   read_pointer;
  logic [6:0]   release_pointer;
  logic         staged;
  logic         take;
  logic         read_enable;
  logic [63:0]  read_high;
  logic [63:0]  read_low;

  // Write side, clk_core

  // A record keeps its macro slot until it has left evt_data, so the level
  // counts every record not yet delivered and never exceeds 64.
  assign level = write_pointer - release_pointer;
  assign full  = level[6] | t4_reset;

  assign write_enable = record_valid & !full;
  assign drop         = record_valid & full;
  assign write_data   = {record[127:112], dropped, record[103:0]};
  assign field_unused = ^record[111:104];

  // The pointer is cleared by the clk_t4 reset so that both sides of the
  // FIFO leave reset together and the read side never sees a stale pointer.
  always_ff @(posedge clk_core) begin
    if (t4_reset) begin
      write_pointer <= 7'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // count the drops for the next record and for EVT_DROPS
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      dropped <= 8'd0;
      drops   <= 32'd0;
    end else if (drop) begin
      if (dropped != 8'hFF) begin
        dropped <= dropped + 8'd1;
      end
      drops <= drops + 32'd1;
    end else if (write_enable) begin
      dropped <= 8'd0;
    end
  end

  // Macros, high and low halves of a record

  lbc_sram_64x64 u_fifo_high (
    .read_clk     (clk_t4),
    .read_enable  (read_enable),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_high),
    .write_clk    (clk_core),
    .write_enable (write_enable),
    .write_addr   (write_pointer[5:0]),
    .write_data   (write_data[127:64])
  );

  lbc_sram_64x64 u_fifo_low (
    .read_clk     (clk_t4),
    .read_enable  (read_enable),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_low),
    .write_clk    (clk_core),
    .write_enable (write_enable),
    .write_addr   (write_pointer[5:0]),
    .write_data   (write_data[63:0])
  );

  // Read side, clk_t4

  // The macro output register is the first of two stages and evt_data the
  // second, so one record can leave at every clk_t4 edge.
  assign take        = staged & (!evt_valid | evt_ready);
  assign read_enable = (read_pointer != write_pointer) & (!staged | take);

  always_ff @(posedge clk_t4) begin
    if (t4_reset) begin
      read_pointer    <= 7'd0;
      release_pointer <= 7'd0;
      staged          <= 1'b0;
      evt_valid       <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (evt_valid && evt_ready) begin
        release_pointer <= release_pointer + 7'd1;
      end
      staged    <= read_enable | (staged & !take);
      evt_valid <= take | (evt_valid & !evt_ready);
    end
  end

  always_ff @(posedge clk_t4) begin
    if (take) begin
      evt_data <= {read_high, read_low};
    end
  end

endmodule
