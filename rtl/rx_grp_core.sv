// ----------------------------------------------------------------------------
// rx_grp_core.sv  Group datapath behind the group clock gate
// ----------------------------------------------------------------------------

module rx_grp_core #(
  parameter int BLK_INFLIGHT = 6,
  parameter int START_WINDOW = 224
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         gate_on,
  input  logic         grp_enable,
  input  logic [14:0]  oh_period,
  input  logic [511:0] blk_data,
  input  logic [15:0]  blk_type,
  input  logic [3:0]   blk_valid,
  input  logic [3:0]   phy_aligned,
  output logic [3:0]   blk_ready,
  output logic [527:0] grp_data,
  output logic [15:0]  grp_type,
  output logic         grp_valid,
  output logic [3:0]   oh_lock,
  output logic         group_aligned,
  output logic         restart,
  output logic         busy,
  input  logic         bist_en,
  input  logic         bist_wen,
  input  logic [6:0]   bist_waddr,
  input  logic [63:0]  bist_wdata,
  input  logic         bist_ren,
  input  logic [6:0]   bist_raddr,
  output logic [511:0] bist_rdata
);

  // Free entries kept for the pairs that can still arrive once blk_ready is
  // low: the in-flight pairs, the pair in the first low cycle, the pair
  // presented while blk_ready is computed and the input register.
  localparam int RESERVE     = 2 * (BLK_INFLIGHT + 3);
  localparam int READY_LIMIT = 256 - RESERVE;

  // ==========================================================================
  // Members
  // ==========================================================================

  logic         active;
  logic         capture_enable;
  logic         clear;
  logic         read;
  logic         relock;
  logic [3:0]   member_busy;
  logic [3:0]   stray;
  logic [3:0]   started;
  logic [3:0]   overflow;
  logic [3:0]   available_without_read;
  logic [3:0]   available_after_read;
  logic [3:0]   room_without_read;
  logic [3:0]   room_after_read;
  logic [511:0] member_data;
  logic [15:0]  member_type;

  for (genvar p = 0; p < 4; p++) begin : g_member
    logic         pair_valid;
    logic [127:0] pair_data;
    logic [3:0]   pair_type;
    logic [1:0]   pair_mark;

    rx_oh_lock u_oh_lock (
      .clk         (clk),
      .rst         (rst),
      .oh_period   (oh_period),
      .phy_aligned (phy_aligned[p]),
      .relock      (relock),
      .blk_data    (blk_data[128*p +: 128]),
      .blk_type    (blk_type[4*p +: 4]),
      .blk_valid   (blk_valid[p]),
      .pair_valid  (pair_valid),
      .pair_data   (pair_data),
      .pair_type   (pair_type),
      .pair_mark   (pair_mark),
      .oh_lock     (oh_lock[p]),
      .stray       (stray[p]),
      .busy        (member_busy[p])
    );

    rx_grp_deskew #(
      .READY_LIMIT (READY_LIMIT)
    ) u_deskew (
      .clk                    (clk),
      .rst                    (rst),
      .test_en                (test_en),
      .clear                  (clear),
      .capture_enable         (capture_enable),
      .in_valid               (pair_valid),
      .in_data                (pair_data),
      .in_type                (pair_type),
      .in_mark                (pair_mark),
      .read                   (read),
      .started                (started[p]),
      .overflow               (overflow[p]),
      .available_without_read (available_without_read[p]),
      .available_after_read   (available_after_read[p]),
      .room_without_read      (room_without_read[p]),
      .room_after_read        (room_after_read[p]),
      .out_data               (member_data[128*p +: 128]),
      .out_type               (member_type[4*p +: 4]),
      .bist_en                (bist_en),
      .bist_wen               (bist_wen),
      .bist_waddr             (bist_waddr),
      .bist_wdata             (bist_wdata),
      .bist_ren               (bist_ren),
      .bist_raddr             (bist_raddr),
      .bist_rdata             (bist_rdata[128*p +: 128])
    );
  end

  // ==========================================================================
  // Packer and alignment control
  // ==========================================================================

  logic mismatch;
  logic packer_valid;
  logic packer_busy;
  logic control_restart;
  logic control_busy;

  // A slipped member restarts the group and drops every overhead lock
  assign mismatch = active && (|stray);

  rx_packer u_packer (
    .clk                    (clk),
    .rst                    (rst),
    .active                 (active),
    .available_without_read (available_without_read),
    .available_after_read   (available_after_read),
    .room_without_read      (room_without_read),
    .room_after_read        (room_after_read),
    .member_data            (member_data),
    .member_type            (member_type),
    .read                   (read),
    .blk_ready              (blk_ready),
    .grp_data               (grp_data),
    .grp_type               (grp_type),
    .grp_valid              (packer_valid),
    .busy                   (packer_busy)
  );

  rx_grp_ctrl #(
    .START_WINDOW (START_WINDOW)
  ) u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .grp_enable     (grp_enable),
    .bist_en        (bist_en),
    .phy_aligned    (phy_aligned),
    .oh_lock        (oh_lock),
    .started        (started),
    .overflow       (overflow),
    .mismatch       (mismatch),
    .active         (active),
    .capture_enable (capture_enable),
    .clear          (clear),
    .group_aligned  (group_aligned),
    .restart        (control_restart),
    .relock         (relock),
    .busy           (control_busy)
  );

  // ==========================================================================
  // Outputs to ungated logic
  // ==========================================================================

  assign grp_valid = packer_valid && gate_on;
  assign restart   = control_restart && gate_on;

  // Registered for the gate enable logic. Every way out of idle starts at a
  // member alignment or a blk_valid, which the enable sees directly, so the
  // extra cycle only holds the gate open one cycle longer.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= control_busy || packer_busy || (|member_busy);
    end
  end

endmodule
