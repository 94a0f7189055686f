// ----------------------------------------------------------------------------
// rx_grp_regs.sv  Group registers, partition access, group MBIST
// ----------------------------------------------------------------------------

module rx_grp_regs (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,

  input  logic          request_valid,
  input  logic          request_write,
  input  logic [10:0]   request_addr,
  input  logic [31:0]   request_wdata,
  output logic          response_valid,
  output logic [31:0]   response_rdata,

  output logic [3:0]    cfg_req,
  output logic [3:0]    cfg_write,
  output logic [31:0]   cfg_addr,
  output logic [127:0]  cfg_wdata,
  input  logic [3:0]    sts_ack,
  input  logic [127:0]  sts_rdata,

  input  logic [3:0]    phy_aligned,
  input  logic [3:0]    blk_valid,
  input  logic [3:0]    oh_lock,
  input  logic          group_aligned,
  input  logic          restart,
  input  logic          grp_busy,
  output logic          grp_enable,
  output logic [14:0]   oh_period,
  output logic          grp_gate_en,
  output logic          grp_gate_on,

  output logic          phy_bist_start,
  input  logic [3:0]    phy_bist_busy,
  input  logic [3:0]    phy_bist_fail,
  output logic          bist_en,
  output logic          bist_wen,
  output logic [6:0]    bist_waddr,
  output logic [63:0]   bist_wdata,
  output logic          bist_ren,
  output logic [6:0]    bist_raddr,
  input  logic [511:0]  bist_rdata
);

  localparam int          PIPELINE_DEPTH = 8;
  localparam logic [14:0] OH_PERIOD_RESET = 15'd20461;
  localparam logic [31:0] OH_PERIOD_MIN   = 32'd1024;
  localparam logic [31:0] OH_PERIOD_MAX   = 32'd32767;

  // ==========================================================================
  // Command capture
  // ==========================================================================

  // The request fields are held by the bus side until the response returns,
  // and are taken here in the cycle that the synchronized toggle marks.

  logic        command;
  logic        command_write;
  logic [10:0] command_addr;
  logic [31:0] command_wdata;
  logic        command_top;
  logic        command_phy;
  logic        read;
  logic        write;

  always_ff @(posedge clk) begin
    if (rst) begin
      command <= 1'b0;
    end else begin
      command <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      command_write <= request_write;
      command_addr  <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  assign command_top = command & ~command_addr[10];
  assign command_phy = command & command_addr[10];
  assign read        = command_top & ~command_write;
  assign write       = command_top & command_write;

  // ==========================================================================
  // Group registers
  // ==========================================================================

  logic        select_ctrl;
  logic        select_oh_period;
  logic        select_status;
  logic        select_errors;
  logic        select_bist_ctrl;
  logic        select_bist_status;
  logic        oh_period_legal;
  logic [15:0] error_count;
  logic        bist_start;
  logic [31:0] read_data;
  logic [7:0]  bist_status;

  assign select_ctrl        = (command_addr[9:0] == 10'h040);
  assign select_oh_period   = (command_addr[9:0] == 10'h041);
  assign select_status      = (command_addr[9:0] == 10'h042);
  assign select_errors      = (command_addr[9:0] == 10'h043);
  assign select_bist_ctrl   = (command_addr[9:0] == 10'h044);
  assign select_bist_status = (command_addr[9:0] == 10'h045);

  // Periods under 1024 blocks are refused. The group start window of 224
  // cycles pairs overhead blocks of one frame only while the period exceeds
  // that window plus the tolerated skew of 224 cycles (448 cycles, 659 blocks).
  assign oh_period_legal = (command_wdata >= OH_PERIOD_MIN) & (command_wdata <= OH_PERIOD_MAX);
  assign bist_start      = write & select_bist_ctrl & (command_wdata == 32'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_enable <= 1'b1;
      oh_period  <= OH_PERIOD_RESET;
    end else begin
      if (write & select_ctrl & (command_wdata[31:1] == 31'd0)) begin
        grp_enable <= command_wdata[0];
      end
      if (write & select_oh_period & oh_period_legal) begin
        oh_period <= command_wdata[14:0];
      end
    end
  end

  // Group restarts, clear on read with the event of that cycle kept
  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= '0;
    end else if (read & select_errors) begin
      error_count <= {15'd0, restart};
    end else if (restart & (error_count != 16'hFFFF)) begin
      error_count <= error_count + 16'd1;
    end
  end

  always_comb begin
    read_data = '0;
    if (select_ctrl) begin
      read_data[0] = grp_enable;
    end
    if (select_oh_period) begin
      read_data[14:0] = oh_period;
    end
    if (select_status) begin
      read_data[8:0] = {group_aligned, oh_lock, phy_aligned};
    end
    if (select_errors) begin
      read_data[15:0] = error_count;
    end
    if (select_bist_status) begin
      read_data[7:0] = bist_status;
    end
  end

  // ==========================================================================
  // Partition access
  // ==========================================================================

  logic        phy_pending;
  logic [31:0] phy_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req     <= '0;
      phy_pending <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_req[p] <= command_phy & (command_addr[9:8] == p[1:0]);
      end
      if (command_phy) begin
        phy_pending <= 1'b1;
      end else if (|sts_ack) begin
        phy_pending <= 1'b0;
      end
    end
  end

  // One copy of the request a partition, loaded only for that partition, so
  // that each copy can be placed at its own partition's pins.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (command_phy && (command_addr[9:8] == p[1:0])) begin
        cfg_write[p]          <= command_write;
        cfg_addr[p*8 +: 8]    <= command_addr[7:0];
        cfg_wdata[p*32 +: 32] <= command_wdata;
      end
    end
  end

  always_comb begin
    phy_rdata = '0;
    for (int p = 0; p < 4; p++) begin
      phy_rdata = phy_rdata | (sts_rdata[p*32 +: 32] & {32{sts_ack[p]}});
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  assign response_valid = command_top | (phy_pending & (|sts_ack));
  assign response_rdata = command_top ? (read ? read_data : 32'd0) : phy_rdata;

  // ==========================================================================
  // MBIST
  // ==========================================================================

  // One start strobe serves the group controller and the four partitions.
  // The group controller runs on its own gate, opened one cycle ahead.

  logic       bist_request;
  logic       bist_gate_en;
  logic       bist_clk;
  logic       bist_running;
  logic       bist_fail;
  logic [1:0] bist_wait;
  logic       bist_armed;
  logic       bist_done;
  logic       bist_any_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_request <= 1'b0;
      bist_gate_en <= 1'b1;
    end else begin
      bist_request <= bist_start;
      bist_gate_en <= bist_start | bist_request | bist_running;
    end
  end

  assign phy_bist_start = bist_request;

  cg_gate u_bist_gate (
    .clk     (clk),
    .en      (bist_gate_en),
    .test_en (test_en),
    .gclk    (bist_clk)
  );

  mbist_ctrl #(.N(8)) u_mbist (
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

  // Done since the last start. The partitions raise their busy two cycles
  // after the strobe, so completion is judged only after that wait.
  assign bist_any_busy = bist_request | bist_running | (|phy_bist_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_wait  <= 2'd0;
      bist_armed <= 1'b0;
      bist_done  <= 1'b0;
    end else if (bist_start) begin
      bist_wait  <= 2'd3;
      bist_armed <= 1'b1;
      bist_done  <= 1'b0;
    end else if (bist_wait != 2'd0) begin
      bist_wait <= bist_wait - 2'd1;
    end else if (bist_armed & ~bist_any_busy) begin
      bist_armed <= 1'b0;
      bist_done  <= 1'b1;
    end
  end

  assign bist_status = {phy_bist_fail, bist_fail, bist_fail | (|phy_bist_fail), bist_done, bist_any_busy | bist_armed};

  // ==========================================================================
  // Group gate enable
  // ==========================================================================

  // The group datapath is clocked while any member is aligned or delivers
  // blocks, while it holds blocks itself and during MBIST, and for
  // PIPELINE_DEPTH cycles after the last of these.

  logic       activity;
  logic [3:0] hold;

  assign activity = (|phy_aligned) | (|blk_valid) | grp_busy | bist_request | bist_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_gate_en <= 1'b1;
      hold        <= 4'(PIPELINE_DEPTH);
    end else begin
      if (activity) begin
        hold <= 4'(PIPELINE_DEPTH);
      end else if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end
      grp_gate_en <= activity | (hold != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    grp_gate_on <= grp_gate_en;
  end

endmodule
