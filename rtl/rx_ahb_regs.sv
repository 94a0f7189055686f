// ----------------------------------------------------------------------------
// rx_ahb_regs.sv  AHB-Lite slave and fabric-side registers
// ----------------------------------------------------------------------------

module rx_ahb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        busy,
  input  logic        core_busy,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request_start,
  output logic        request_write,
  output logic [10:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_done,
  input  logic [31:0] response_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5250_4353;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ERROR,
    STATE_CORE_START,
    STATE_CORE_WAIT
  } state_t;

  state_t state;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic        accept;
  logic        malformed;
  logic        fabric_block;
  logic        core_top;
  logic        core_phy;
  logic        core_access;
  logic [31:0] fabric_rdata;
  logic        scratch_write;
  logic [31:0] scratch;

  assign accept       = ahb_hsel & ahb_htrans[1] & ahb_hready & ~busy;
  assign malformed    = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign fabric_block = (ahb_haddr[15:8] == 8'h00);
  assign core_top     = (ahb_haddr[15:8] == 8'h01) & (ahb_haddr[7:2] <= 6'h05);
  assign core_phy     = (ahb_haddr[15:12] == 4'h1);
  assign core_access  = core_top | core_phy;

  // A read of SCRATCH right behind its write takes the write data, which is
  // on the bus in the same cycle.
  always_comb begin
    fabric_rdata = '0;
    if (fabric_block) begin
      case (ahb_haddr[7:2])
        6'h00:   fabric_rdata = ID_VALUE;
        6'h01:   fabric_rdata = scratch_write ? ahb_hwdata : scratch;
        6'h02:   fabric_rdata = {31'd0, core_busy};
        default: fabric_rdata = '0;
      endcase
    end
  end

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  // Fabric-side registers answer with no wait state. A core-side access waits
  // one cycle for its write data, starts the crossing and waits for the
  // response. An ERROR takes two cycles, the first with hreadyout low.
  always_ff @(posedge clk) begin
    if (busy) begin
      state         <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      scratch_write <= 1'b0;
    end else begin
      case (state)
        STATE_ERROR: begin
          state         <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
          scratch_write <= 1'b0;
        end
        STATE_CORE_START: begin
          if (core_busy) begin
            state     <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= STATE_CORE_WAIT;
          end
        end
        STATE_CORE_WAIT: begin
          if (response_done) begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= request_write ? 32'd0 : response_rdata;
          end else if (core_busy) begin
            state     <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end
        end
        default: begin
          ahb_hresp     <= 1'b0;
          ahb_hrdata    <= '0;
          scratch_write <= 1'b0;
          if (accept) begin
            if (malformed | (core_access & core_busy)) begin
              state         <= STATE_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (core_access) begin
              state         <= STATE_CORE_START;
              ahb_hreadyout <= 1'b0;
            end else begin
              ahb_hreadyout <= 1'b1;
              ahb_hrdata    <= ahb_hwrite ? 32'd0 : fabric_rdata;
              scratch_write <= ahb_hwrite & fabric_block & (ahb_haddr[7:2] == 6'h01);
            end
          end else begin
            ahb_hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Fabric-side registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= ahb_hwdata;
    end
  end

  // ==========================================================================
  // Crossing request
  // ==========================================================================

  // Address and direction are taken in the address phase, the write data at
  // the end of the first data cycle, when the crossing starts.
  always_ff @(posedge clk) begin
    if (accept & core_access) begin
      request_write <= ahb_hwrite;
      request_addr  <= ahb_haddr[12:2];
    end
  end

  assign request_start = (state == STATE_CORE_START) & ~core_busy & ~busy;
  assign request_wdata = ahb_hwdata;

endmodule
