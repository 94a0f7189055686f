// ----------------------------------------------------------------------------
// rx_phy_ctrl.sv  Partition registers, counters, gate enable, MBIST
// ----------------------------------------------------------------------------

module rx_phy_ctrl (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_en,
  output logic         rst,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         sts_ack,
  output logic [31:0]  sts_rdata,

  input  logic         aligned,
  input  logic         map_error,
  input  logic [19:0]  block_lock,
  input  logic [19:0]  am_lock,
  input  logic [99:0]  lane_number,
  input  logic [19:0]  bip_error,
  input  logic         align_loss,
  input  logic         overflow,
  input  logic [19:0]  in_valid,
  input  logic         datapath_busy,
  input  logic         blk_valid,

  output logic         gate_en,
  output logic         gate_on,
  output logic         descramble_en,
  output logic [15:0]  am_period,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_fail,
  output logic         bist_en,
  output logic         bist_wen,
  output logic [6:0]   bist_waddr,
  output logic [63:0]  bist_wdata,
  output logic         bist_ren,
  output logic [6:0]   bist_raddr,
  input  logic [255:0] bist_rdata
);

  localparam int          PIPELINE_DEPTH = 24;
  localparam logic [15:0] PERIOD_RESET   = 16'd16384;
  localparam logic [31:0] PERIOD_MIN     = 32'd64;
  localparam logic [31:0] PERIOD_MAX     = 32'd16384;

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================

  logic reset_input;

  always_ff @(posedge clk) begin
    reset_input <= ~core_rst_n;
    rst         <= reset_input;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        read;
  logic        write;
  logic [4:0]  lane;
  logic        lane_hit;
  logic        select_ctrl;
  logic        select_period;
  logic        select_status;
  logic        select_block_lock;
  logic        select_am_lock;
  logic        select_align_loss;
  logic        select_overflow;
  logic        select_lane_map;
  logic        select_bip;
  logic [31:0] read_data;
  logic        period_legal;

  // Boundary registers, so the access takes exactly two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  assign read  = request & ~request_write;
  assign write = request & request_write;

  // Address decode
  assign lane              = request_addr[4:0];
  assign lane_hit          = (lane < 5'd20);
  assign select_ctrl       = (request_addr == 8'h00);
  assign select_period     = (request_addr == 8'h01);
  assign select_status     = (request_addr == 8'h02);
  assign select_block_lock = (request_addr == 8'h03);
  assign select_am_lock    = (request_addr == 8'h04);
  assign select_align_loss = (request_addr == 8'h05);
  assign select_overflow   = (request_addr == 8'h06);
  assign select_lane_map   = (request_addr[7:5] == 3'b001) & lane_hit;
  assign select_bip        = (request_addr[7:5] == 3'b010) & lane_hit;

  // Configuration registers. An AM_PERIOD write outside the legal range is
  // ignored, so the marker engines never see a period they cannot hold.
  assign period_legal = (request_wdata >= PERIOD_MIN) & (request_wdata <= PERIOD_MAX);

  always_ff @(posedge clk) begin
    if (rst) begin
      descramble_en <= 1'b1;
      am_period     <= PERIOD_RESET;
    end else begin
      if (write & select_ctrl & (request_wdata[31:1] == 31'd0)) begin
        descramble_en <= request_wdata[0];
      end
      if (write & select_period & period_legal) begin
        am_period <= request_wdata[15:0];
      end
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // The counters sit behind their own gate, which opens for a counted event
  // or a register access. Events are registered first so that the enable is
  // known one cycle ahead of the counting edge.

  logic        count_en;
  logic        count_clk;
  logic [19:0] bip_event;
  logic        loss_event;
  logic        overflow_event;
  logic [15:0] bip_count [20];
  logic [15:0] loss_count;
  logic [15:0] overflow_count;
  logic [19:0] bip_clear;
  logic        loss_clear;
  logic        overflow_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      bip_event      <= '0;
      loss_event     <= 1'b0;
      overflow_event <= 1'b0;
      count_en       <= 1'b1;
    end else begin
      bip_event      <= bip_error & {20{gate_on}};
      loss_event     <= align_loss & gate_on;
      overflow_event <= overflow & gate_on;
      count_en       <= cfg_req | (gate_on & ((|bip_error) | align_loss | overflow));
    end
  end

  cg_gate u_count_gate (
    .clk     (clk),
    .en      (count_en),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  // Clear on read. An event in the clearing cycle is kept.
  assign loss_clear     = read & select_align_loss;
  assign overflow_clear = read & select_overflow;

  always_comb begin
    for (int p = 0; p < 20; p++) begin
      bip_clear[p] = read & select_bip & (lane == p[4:0]);
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      loss_count <= '0;
    end else if (loss_clear) begin
      loss_count <= {15'd0, loss_event};
    end else if (loss_event & (loss_count != 16'hFFFF)) begin
      loss_count <= loss_count + 16'd1;
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      overflow_count <= '0;
    end else if (overflow_clear) begin
      overflow_count <= {15'd0, overflow_event};
    end else if (overflow_event & (overflow_count != 16'hFFFF)) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  always_ff @(posedge count_clk) begin
    for (int p = 0; p < 20; p++) begin
      if (rst) begin
        bip_count[p] <= '0;
      end else if (bip_clear[p]) begin
        bip_count[p] <= {15'd0, bip_event[p]};
      end else if (bip_event[p] & (bip_count[p] != 16'hFFFF)) begin
        bip_count[p] <= bip_count[p] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read data and acknowledge
  // ==========================================================================

  always_comb begin
    read_data = '0;
    if (select_ctrl) begin
      read_data[0] = descramble_en;
    end
    if (select_period) begin
      read_data[15:0] = am_period;
    end
    if (select_status) begin
      read_data[1:0] = {map_error, aligned};
    end
    if (select_block_lock) begin
      read_data[19:0] = block_lock;
    end
    if (select_am_lock) begin
      read_data[19:0] = am_lock;
    end
    if (select_align_loss) begin
      read_data[15:0] = loss_count;
    end
    if (select_overflow) begin
      read_data[15:0] = overflow_count;
    end
    if (select_lane_map) begin
      read_data[4:0] = lane_number[lane*5 +: 5];
      read_data[8]   = am_lock[lane];
    end
    if (select_bip) begin
      read_data[15:0] = bip_count[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_ack   <= 1'b0;
      sts_rdata <= '0;
    end else begin
      sts_ack   <= request;
      sts_rdata <= read ? read_data : 32'd0;
    end
  end

  // ==========================================================================
  // MBIST
  // ==========================================================================

  // The controller runs on its own gate. The start strobe is held one cycle
  // so that it meets the first open edge.

  logic bist_request;
  logic bist_gate_en;
  logic bist_clk;
  logic bist_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_request <= 1'b0;
      bist_gate_en <= 1'b1;
    end else begin
      bist_request <= bist_start;
      bist_gate_en <= bist_start | bist_request | bist_running;
    end
  end

  cg_gate u_bist_gate (
    .clk     (clk),
    .en      (bist_gate_en),
    .test_en (test_en),
    .gclk    (bist_clk)
  );

  mbist_ctrl #(.N(4)) u_mbist (
    .clk        (bist_clk),
    .rst        (rst),
    .start      (bist_request),
    .busy       (bist_running),
    .fail       (bist_fail),
    .done       (),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .rdata      (bist_rdata)
  );

  assign bist_busy = bist_request | bist_running;

  // ==========================================================================
  // Partition gate enable
  // ==========================================================================

  // The partition stays clocked while any lane sees data or holds block lock,
  // while the PHY is aligned or its datapath holds blocks, and during MBIST.
  // It closes only after PIPELINE_DEPTH further cycles without any of these,
  // which covers every block still in flight behind blk_valid.

  // The lanes' input valid opens the gate for the edge after the one that
  // takes a lane's first byte after a gap, as the lane gate does, so that
  // byte enters the gearbox. The registered enable alone opens it one edge
  // late and loses the first byte of every burst.

  logic       activity;
  logic [4:0] hold;
  logic       gate_held;

  assign activity = (|in_valid) | (|block_lock) | aligned | datapath_busy | blk_valid | bist_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_held <= 1'b1;
      hold      <= 5'(PIPELINE_DEPTH);
    end else begin
      if (activity) begin
        hold <= 5'(PIPELINE_DEPTH);
      end else if (hold != 5'd0) begin
        hold <= hold - 5'd1;
      end
      gate_held <= activity | (hold != 5'd0);
    end
  end

  assign gate_en = gate_held | (|in_valid);

  // Set when the last edge reached the gated region
  always_ff @(posedge clk) begin
    gate_on <= gate_en;
  end

endmodule
