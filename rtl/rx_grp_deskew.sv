// ----------------------------------------------------------------------------
// rx_grp_deskew.sv  Group deskew store of one PHY
// ----------------------------------------------------------------------------

module rx_grp_deskew #(
  parameter int READY_LIMIT = 238
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         clear,
  input  logic         capture_enable,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_type,
  input  logic [1:0]   in_mark,
  input  logic         read,
  output logic         started,
  output logic         overflow,
  output logic         available_without_read,
  output logic         available_after_read,
  output logic         room_without_read,
  output logic         room_after_read,
  output logic [127:0] out_data,
  output logic [3:0]   out_type,
  input  logic         bist_en,
  input  logic         bist_wen,
  input  logic [6:0]   bist_waddr,
  input  logic [63:0]  bist_wdata,
  input  logic         bist_ren,
  input  logic [6:0]   bist_raddr,
  output logic [127:0] bist_rdata
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [8:0] count;
  logic [6:0] write_address;
  logic       capture;
  logic       store;
  logic       write;

  // The store starts at the pair that holds the overhead block, so a word
  // never joins the last pair of a row to the first of the next. A pair is
  // refused when fewer than two entries are free before this edge, so a
  // write never meets the read of the same entry.
  assign capture  = capture_enable && !started && in_valid && (|in_mark);
  assign store    = started && in_valid && !clear;
  assign overflow = store && (count > 9'd254);
  assign write    = capture || (store && !overflow);

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic [1:0] increment;
  logic [8:0] count_sum;
  logic [8:0] count_drained;

  assign increment = write ? 2'd2 : 2'd0;

  assign count_sum     = count + {7'd0, increment};
  assign count_drained = count_sum - 9'd2;

  // Lookahead flags for the packer, which selects them with its read decision.
  assign available_without_read = !clear && (count_sum >= 9'd2);
  assign available_after_read   = !clear && (count_sum >= 9'd4);
  assign room_without_read      = clear || (count_sum <= 9'(READY_LIMIT));
  assign room_after_read        = clear || (count_sum <= 9'(READY_LIMIT + 2));

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [6:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      started       <= 1'b0;
      count         <= '0;
      write_address <= '0;
      read_address  <= '0;
    end else if (clear) begin
      started       <= 1'b0;
      count         <= '0;
      write_address <= '0;
      read_address  <= '0;
    end else begin
      if (read) begin
        count <= count_drained;
      end else begin
        count <= count_sum;
      end

      if (write) begin
        write_address <= write_address + 7'd1;
      end

      if (capture) begin
        started      <= 1'b1;
        read_address <= write_address;
      end else if (read) begin
        read_address <= read_address + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [63:0] rdata_even;
  logic [63:0] rdata_odd;

  mem_2p_128x64 u_memory_even (
    .clk        (clk),
    .test_en    (test_en),
    .bist_en    (bist_en),
    .wen        (write),
    .waddr      (write_address),
    .wdata      (in_data[63:0]),
    .ren        (read),
    .raddr      (read_address),
    .rdata      (rdata_even),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr)
  );

  mem_2p_128x64 u_memory_odd (
    .clk        (clk),
    .test_en    (test_en),
    .bist_en    (bist_en),
    .wen        (write),
    .waddr      (write_address),
    .wdata      (in_data[127:64]),
    .ren        (read),
    .raddr      (read_address),
    .rdata      (rdata_odd),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr)
  );

  assign bist_rdata = {rdata_odd, rdata_even};

  // ==========================================================================
  // Type flags
  // ==========================================================================

  logic [1:0]  type_even [128];
  logic [1:0]  type_odd  [128];
  logic [15:0] write_row;
  logic [7:0]  write_column;

  // One-hot copies of the write address, so a flag enable is a three-input AND
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_row    <= 16'd1;
      write_column <= 8'd1;
    end else if (write) begin
      write_column <= {write_column[6:0], write_column[7]};
      if (write_column[7]) begin
        write_row <= {write_row[14:0], write_row[15]};
      end
    end
  end

  // Flags are written for every valid pair, committed or not, to keep the
  // commit decision off their enables. An uncommitted pair only lands on a
  // free entry, or on an occupied one after an overflow, which discards the
  // store anyway.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 128; i++) begin
        type_even[i] <= 2'b00;
        type_odd[i]  <= 2'b00;
      end
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (in_valid && write_row[i / 8] && write_column[i % 8]) begin
          type_even[i] <= in_type[1:0];
          type_odd[i]  <= in_type[3:2];
        end
      end
    end
  end

  // ==========================================================================
  // Read register
  // ==========================================================================

  // The flag read is split over two cycles, eight entries by the upper address
  // bits and then one by the lower bits, beside the memory read and its read
  // register. The macro output holds until the next read, so the read register
  // loads every cycle and needs no enable.
  logic [1:0]  part_even [8];
  logic [1:0]  part_odd  [8];
  logic [2:0]  low_q;
  logic [63:0] data_even;
  logic [63:0] data_odd;
  logic [1:0]  kind_even;
  logic [1:0]  kind_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        part_even[i] <= 2'b00;
        part_odd[i]  <= 2'b00;
      end
      low_q     <= '0;
      data_even <= '0;
      data_odd  <= '0;
      kind_even <= '0;
      kind_odd  <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        part_even[i] <= type_even[{read_address[6:3], 3'(i)}];
        part_odd[i]  <= type_odd[{read_address[6:3], 3'(i)}];
      end
      low_q     <= read_address[2:0];
      data_even <= rdata_even;
      data_odd  <= rdata_odd;
      kind_even <= part_even[low_q];
      kind_odd  <= part_odd[low_q];
    end
  end

  // Pairs leave as the partition delivered them
  assign out_data = {data_odd, data_even};
  assign out_type = {kind_odd, kind_even};

endmodule
