// ----------------------------------------------------------------------------
// rx_lane_fe.sv  Lane input register, gearbox and block lock
// ----------------------------------------------------------------------------

module rx_lane_fe (
  input  logic        core_clk,
  input  logic        phy_gclk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        phy_on,
  input  logic [7:0]  pma_data,
  input  logic        pma_valid,
  output logic        in_valid,
  output logic        fe_valid,
  output logic [65:0] fe_block,
  output logic        fe_lock
);

  // ==========================================================================
  // Ungated side: input register, gate enable, loss of signal
  // ==========================================================================

  logic [7:0] in_data;
  logic       lane_enable;
  logic       lane_on;
  logic       lane_rst;
  logic [7:0] low_count;
  logic       signal_lost;

  // The lane gate opens for every reset cycle, and the lane region takes its
  // reset one edge later, so the open edge after the last reset cycle still
  // finds the region in reset.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      in_data     <= '0;
      in_valid    <= 1'b0;
      lane_enable <= 1'b1;
      lane_on     <= 1'b0;
      lane_rst    <= 1'b1;
    end else begin
      in_data     <= pma_data;
      in_valid    <= pma_valid;
      lane_enable <= pma_valid;
      lane_on     <= lane_enable;
      lane_rst    <= 1'b0;
    end
  end

  // Loss of signal after more than 128 low cycles. The flag is held until an
  // edge has reached the lane region with the flag set, which needs both the
  // lane enable and the partition gate of that edge.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      low_count   <= '0;
      signal_lost <= 1'b0;
    end else begin
      if (in_valid) begin
        low_count <= '0;
      end else if (!low_count[7]) begin
        low_count <= low_count + 8'd1;
      end

      if (signal_lost && lane_on && phy_on) begin
        signal_lost <= 1'b0;
      end else if (!in_valid && low_count[7]) begin
        signal_lost <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lane clock gate
  // ==========================================================================

  logic lane_clk;

  cg_gate u_lane_gate (
    .clk     (phy_gclk),
    .en      (lane_enable),
    .test_en (test_en),
    .gclk    (lane_clk)
  );

  // ==========================================================================
  // Gearbox
  // ==========================================================================

  // The window keeps the last 65 received bits, oldest at bit 0, and the
  // byte in the input register joins it on top. Fill counts the bits of the
  // window not yet taken into a block. The emit flag and the
  // one-hot block position for the next byte are registered, so the block
  // path is a single 8-way selection.
  logic [64:0] window;
  logic [6:0]  fill;
  logic        emit_next;
  logic [7:0]  emit_select;
  logic        block_fresh;
  logic        slip_pending;

  logic [72:0] window_next;
  logic [65:0] block_next;
  logic [6:0]  fill_step;
  logic [6:0]  fill_next;

  assign window_next = {in_data, window};

  always_comb begin
    block_next = '0;
    for (int position = 0; position < 8; position++) begin
      block_next = block_next | ({66{emit_select[position]}} & window_next[position +: 66]);
    end
  end

  // A slip is applied two lane edges after its block, at least six edges
  // before the next block can complete, so fill never goes below zero.
  always_comb begin
    if (emit_next) begin
      fill_step = fill - 7'd58;
    end else begin
      fill_step = fill + 7'd8;
    end
    fill_next = fill_step - {6'd0, slip_pending};
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      window      <= '0;
      fill        <= '0;
      emit_next   <= 1'b0;
      emit_select <= '0;
      block_fresh <= 1'b0;
      fe_block    <= '0;
    end else begin
      window      <= window_next[72:8];
      fill        <= fill_next;
      emit_next   <= fill_next >= 7'd58;
      block_fresh <= emit_next;
      for (int position = 0; position < 8; position++) begin
        emit_select[position] <= fill_next == 7'(65 - position);
      end
      if (emit_next) begin
        fe_block <= block_next;
      end
    end
  end

  // ==========================================================================
  // Block lock
  // ==========================================================================

  // The header of a block is judged at the lane edge after the block.
  logic       locked;
  logic [9:0] header_count;
  logic [6:0] invalid_count;
  logic       header_valid;

  assign header_valid = fe_block[0] ^ fe_block[1];

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      locked        <= 1'b0;
      header_count  <= '0;
      invalid_count <= '0;
      slip_pending  <= 1'b0;
    end else begin
      slip_pending <= 1'b0;
      if (signal_lost) begin
        locked        <= 1'b0;
        header_count  <= '0;
        invalid_count <= '0;
      end else if (block_fresh) begin
        if (!locked) begin
          invalid_count <= '0;
          if (!header_valid) begin
            slip_pending <= 1'b1;
            header_count <= '0;
          end else if (header_count == 10'd63) begin
            locked       <= 1'b1;
            header_count <= '0;
          end else begin
            header_count <= header_count + 10'd1;
          end
        end else begin
          if (!header_valid && invalid_count == 7'd64) begin
            locked        <= 1'b0;
            slip_pending  <= 1'b1;
            header_count  <= '0;
            invalid_count <= '0;
          end else if (header_count == 10'd1023) begin
            header_count  <= '0;
            invalid_count <= '0;
          end else begin
            header_count  <= header_count + 10'd1;
            invalid_count <= invalid_count + {6'd0, !header_valid};
          end
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The marker engine samples on the partition clock, so the block valid is
  // qualified with the lane enable of the last partition edge. A valid held
  // by a closed lane gate is then never taken twice, and one held by a
  // closed partition gate is taken once, at the next open edge.
  logic lane_seen;

  always_ff @(posedge phy_gclk) begin
    if (rst) begin
      lane_seen <= 1'b0;
    end else begin
      lane_seen <= lane_enable;
    end
  end

  assign fe_valid = block_fresh & lane_seen;
  assign fe_lock  = locked & !signal_lost;

endmodule
