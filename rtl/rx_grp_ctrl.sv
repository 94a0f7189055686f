// ----------------------------------------------------------------------------
// rx_grp_ctrl.sv  Group alignment state and restart
// ----------------------------------------------------------------------------

module rx_grp_ctrl #(
  parameter int START_WINDOW = 224
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       grp_enable,
  input  logic       bist_en,
  input  logic [3:0] phy_aligned,
  input  logic [3:0] oh_lock,
  input  logic [3:0] started,
  input  logic [3:0] overflow,
  input  logic       mismatch,
  output logic       active,
  output logic       capture_enable,
  output logic       clear,
  output logic       group_aligned,
  output logic       restart,
  output logic       relock,
  output logic       busy
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;

  localparam int WINDOW_WIDTH = $clog2(START_WINDOW + 1);

  logic [1:0]              state;
  logic [WINDOW_WIDTH-1:0] window_count;

  // ==========================================================================
  // Stop conditions
  // ==========================================================================

  logic members_ready;
  logic enabled;
  logic window_expired;
  logic fault;
  logic stop;

  assign members_ready = (&phy_aligned) && (&oh_lock);
  assign enabled       = grp_enable && !bist_en;

  // Every member must catch its overhead block within the window after the
  // first one. A later catch is either a skew beyond the stores or an
  // overhead block of another period, which the data cannot tell apart.
  // The last member may still start in the window's final cycle.
  assign window_expired = (state == START) && (window_count == WINDOW_WIDTH'(START_WINDOW)) && !(&started);

  assign fault = !members_ready || (|overflow) || mismatch || window_expired;
  assign stop  = (state != IDLE) && (!enabled || fault);

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      restart <= 1'b0;
      relock  <= 1'b0;
    end else begin
      restart <= stop && enabled;
      relock  <= mismatch;
      case (state)
        IDLE: begin
          if (enabled && members_ready && !relock) begin
            state <= START;
          end
        end

        START: begin
          if (stop) begin
            state <= IDLE;
          end else if (&started) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (stop) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= '0;
    end else if (state != START) begin
      window_count <= '0;
    end else if ((|started) && !window_expired) begin
      window_count <= window_count + WINDOW_WIDTH'(1);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign active         = (state != IDLE);
  assign capture_enable = (state == START);
  assign clear          = (state == IDLE);
  assign group_aligned  = (state == RUN);
  assign busy           = active || restart || relock;

endmodule
