// ----------------------------------------------------------------------------
// rx_rd.sv  Lane alignment, logical-order read and output register
// ----------------------------------------------------------------------------

module rx_rd (
  input  logic             clk,
  input  logic             rst,
  input  logic             bist_busy,
  input  logic             descramble_en,
  input  logic             gate_on,
  input  logic             blk_ready,
  input  logic [19:0]      lane_am_lock,
  input  logic [20*5-1:0]  lane_number,
  input  logic             xbar_overflow,
  input  logic [19:0]      fifo_flush,
  input  logic [19:0]      fifo_nonempty,
  input  logic [19:0]      fifo_marker,
  input  logic [19:0]      fifo_high,
  input  logic [20*2-1:0]  head_kind,
  input  logic [20*7-1:0]  read_row,
  output logic [19:0]      pop,
  output logic [3:0]       read_en,
  output logic [4*7-1:0]   read_addr,
  input  logic [4*64-1:0]  read_data,
  output logic             flush_all,
  output logic             round_clear,
  output logic [127:0]     blk_data,
  output logic [3:0]       blk_type,
  output logic             blk_valid,
  output logic             aligned,
  output logic             map_error,
  output logic             align_loss,
  output logic             overflow,
  output logic             busy
);

  // ==========================================================================
  // Map check
  // ==========================================================================

  logic map_valid;

  rx_rd_map u_map (
    .clk          (clk),
    .rst          (rst),
    .lane_am_lock (lane_am_lock),
    .lane_number  (lane_number),
    .map_valid    (map_valid),
    .map_error    (map_error)
  );

  // ==========================================================================
  // Flush
  // ==========================================================================

  // An overflow or an MBIST run empties every staging register and lane
  // store in the following cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_all <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      flush_all <= xbar_overflow | bist_busy;
      overflow  <= xbar_overflow;
    end
  end

  // ==========================================================================
  // Lane heads
  // ==========================================================================

  logic [19:0] marker;
  logic [9:0]  nonempty_even;
  logic [9:0]  nonempty_odd;
  logic [9:0]  marker_even;
  logic [9:0]  marker_odd;

  assign marker = fifo_marker;

  for (genvar k = 0; k < 10; k++) begin : g_pair_head
    assign nonempty_even[k] = fifo_nonempty[2*k];
    assign nonempty_odd[k]  = fifo_nonempty[2*k+1];
    assign marker_even[k]   = marker[2*k];
    assign marker_odd[k]    = marker[2*k+1];
  end

  // ==========================================================================
  // Alignment and read decision
  // ==========================================================================

  logic [9:0] pair;
  logic       seed;
  logic       stop;
  logic       any_flush;
  logic       all_nonempty;
  logic       all_marker;
  logic       marker_ready;
  logic       any_marker;
  logic       row_start;
  logic       odd_pair;
  logic       pair_present;
  logic       pair_marker;
  logic       steady;
  logic       misplaced;
  logic       leave;
  logic       align;
  logic       marker_row;
  logic       pair_go;

  assign stop         = flush_all | bist_busy;
  assign any_flush    = |fifo_flush;
  assign all_nonempty = &fifo_nonempty;
  assign all_marker   = &marker;
  assign any_marker   = |marker;
  assign row_start    = pair[0];
  assign odd_pair     = |(pair & 10'b1010101010);
  assign pair_present = |(pair & nonempty_even & nonempty_odd);
  assign pair_marker  = |(pair & (marker_even | marker_odd));

  // A row holds markers on every lane or on none. A marker anywhere else
  // means the lanes have slipped. A row start with a marker on some lane
  // reads nothing until the row is complete, so the read decision does not
  // wait for the slip test.
  assign steady     = aligned & ~stop & map_valid & ~any_flush;
  assign misplaced  = row_start ? (all_nonempty & any_marker & ~all_marker) : pair_marker;
  assign leave      = aligned & (stop | ~map_valid | any_flush | misplaced);
  assign marker_row = steady & row_start & marker_ready;
  assign pair_go    = steady & pair_present & ~pair_marker & ~(row_start & any_marker) & blk_ready;
  assign align      = ~aligned & ~stop & map_valid & ~any_flush & marker_ready;

  // Out of alignment, data heads are dropped and marker heads wait for the
  // other lanes. A marker is dropped too once its store is nearly full, so
  // that the search itself never overflows a store.
  always_comb begin
    for (int n = 0; n < 20; n++) begin
      if (align || marker_row) begin
        pop[n] = 1'b1;
      end else if (aligned) begin
        pop[n] = pair_go & pair[n/2];
      end else begin
        pop[n] = fifo_nonempty[n] & (~marker[n] | fifo_high[n]);
      end
    end
  end

  // A full marker row is acted on one cycle after it is seen, which keeps the
  // twenty-lane test off the pop path. Its heads cannot change in between
  // unless a lane pops or is flushed, and then the row is seen again.
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_ready <= 1'b0;
    end else begin
      marker_ready <= all_marker & ~(|pop) & ~any_flush & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned     <= 1'b0;
      pair        <= 10'd1;
      seed        <= 1'b0;
      align_loss  <= 1'b0;
      round_clear <= 1'b0;
    end else begin
      if (align) begin
        aligned <= 1'b1;
      end else if (leave) begin
        aligned <= 1'b0;
      end

      if (align || leave) begin
        pair <= 10'd1;
      end else if (pair_go) begin
        pair <= {pair[8:0], pair[9]};
      end

      if (align) begin
        seed <= 1'b1;
      end else if (pair_go) begin
        seed <= 1'b0;
      end

      align_loss  <= leave;
      round_clear <= align;
    end
  end

  // ==========================================================================
  // Memory read
  // ==========================================================================

  // Pair k reads lanes 2k and 2k+1 from memories 0 and 1 when k is even and
  // from memories 2 and 3 when k is odd.
  logic [6:0] row_even;
  logic [6:0] row_odd;
  logic [1:0] kind_even;
  logic [1:0] kind_odd;

  always_comb begin
    row_even  = 7'd0;
    row_odd   = 7'd0;
    kind_even = 2'd0;
    kind_odd  = 2'd0;
    for (int k = 0; k < 10; k++) begin
      row_even  = row_even  | ({7{pair[k]}} & read_row[7*(2*k) +: 7]);
      row_odd   = row_odd   | ({7{pair[k]}} & read_row[7*(2*k+1) +: 7]);
      kind_even = kind_even | ({2{pair[k]}} & head_kind[2*(2*k) +: 2]);
      kind_odd  = kind_odd  | ({2{pair[k]}} & head_kind[2*(2*k+1) +: 2]);
    end
  end

  logic       issue_valid;
  logic       issue_seed;
  logic       issue_odd;
  logic [3:0] issue_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en     <= 4'd0;
      read_addr   <= '0;
      issue_valid <= 1'b0;
      issue_seed  <= 1'b0;
      issue_odd   <= 1'b0;
      issue_kind  <= 4'd0;
    end else begin
      read_en     <= {{2{pair_go & odd_pair}}, {2{pair_go & ~odd_pair}}};
      issue_valid <= pair_go;
      if (pair_go) begin
        issue_seed <= seed;
        issue_odd  <= odd_pair;
        issue_kind <= {kind_odd, kind_even};
        if (odd_pair) begin
          read_addr[7*2 +: 7] <= row_even;
          read_addr[7*3 +: 7] <= row_odd;
        end else begin
          read_addr[7*0 +: 7] <= row_even;
          read_addr[7*1 +: 7] <= row_odd;
        end
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // The memory presents its word in the cycle after the read edge, and the
  // read register takes it there.
  logic         data_valid;
  logic         data_seed;
  logic         data_odd;
  logic [3:0]   data_kind;
  logic         held_valid;
  logic         held_seed;
  logic [3:0]   held_kind;
  logic [127:0] held_payload;
  logic         plain_valid;
  logic [3:0]   plain_kind;
  logic [127:0] plain_payload;
  logic         out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid   <= 1'b0;
      data_seed    <= 1'b0;
      data_odd     <= 1'b0;
      data_kind    <= 4'd0;
      held_valid   <= 1'b0;
      held_seed    <= 1'b0;
      held_kind    <= 4'd0;
      held_payload <= 128'd0;
    end else begin
      data_valid <= issue_valid & ~stop;
      held_valid <= data_valid & ~stop;
      if (issue_valid) begin
        data_seed <= issue_seed;
        data_odd  <= issue_odd;
        data_kind <= issue_kind;
      end
      if (data_valid) begin
        held_seed    <= data_seed;
        held_kind    <= data_kind;
        held_payload <= data_odd ? read_data[255:128] : read_data[127:0];
      end
    end
  end

  rx_descrambler u_descrambler (
    .clk       (clk),
    .rst       (rst),
    .enable    (descramble_en),
    .load      (held_valid),
    .scrambled (held_payload),
    .plain     (plain_payload)
  );

  // The seed pair only fills the descrambler history.
  always_ff @(posedge clk) begin
    if (rst) begin
      plain_valid <= 1'b0;
      plain_kind  <= 4'd0;
      out_valid   <= 1'b0;
      blk_data    <= 128'd0;
      blk_type    <= 4'd0;
    end else begin
      plain_valid <= held_valid & ~held_seed & ~stop;
      out_valid   <= plain_valid & ~stop;
      if (held_valid) begin
        plain_kind <= held_kind;
      end
      if (plain_valid) begin
        blk_data <= plain_payload;
        blk_type <= plain_kind;
      end
    end
  end

  // A pair held behind a closed partition gate is presented only once.
  assign blk_valid = out_valid & gate_on;

  // ==========================================================================
  // Status
  // ==========================================================================

  assign busy = aligned | flush_all | issue_valid | data_valid | held_valid | plain_valid | out_valid;

endmodule
