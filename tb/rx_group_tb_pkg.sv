// ----------------------------------------------------------------------------
// rx_group_tb_pkg.sv  Testbench constants, block coding and shared stores
// ----------------------------------------------------------------------------

package rx_group_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES      = 20;
  localparam int PHYS       = 4;
  localparam int STORE_BITS = 17;
  localparam int STORE      = 1 << STORE_BITS;
  localparam int ROW_STORE  = 4096;
  localparam int OVERHEAD_RING = 64;

  // --------------------------------------------------------------------------
  // Specification figures used by the checks
  // --------------------------------------------------------------------------

  // Line rate: pma_valid high 165 cycles in every 272 on a lane
  localparam int  LINE_VALID  = 165;
  localparam int  LINE_PERIOD = 272;
  localparam int  BLOCK_BITS  = 66;

  // Throughput and latency limits
  localparam real PHY_GBPS_LIMIT     = 103.125;
  localparam real GROUP_GBPS_LIMIT   = 412.5;
  localparam int  PHY_LATENCY_LIMIT  = 22;
  localparam int  TOP_LATENCY_LIMIT  = 8;

  // Pipeline depths at zero skew: 18 + LANES_PER_MATCHER through a partition,
  // a fixed 5 through the top. Only the end-to-end latency (pma_* to grp_*)
  // is seen at the ports, so phy_latency_cycles is its maximum less the top's
  // depth, and top_latency_cycles its maximum less the partition's depth.
  // Depths and not budgets are subtracted, because a budget above the real
  // depth would hide an excess. An excess in either level raises both figures.
  localparam int  LANES_PER_MATCHER  = 4;
  localparam int  PHY_DEPTH_CYCLES   = 18 + LANES_PER_MATCHER;
  localparam int  TOP_DEPTH_CYCLES   = 5;

  // A row's first pair at zero skew with the identity lane map, its blocks
  // reaching the marker engine in turn 0: input register and gearbox 2,
  // marker engine 1 and one more for lane 1, served in the next turn,
  // crossbar 2, memory 3, descrambler and output register 2. Lanes 0 and 1
  // come first on their write ports in read order and are the first pair
  // read, so they have no queue or read wait.
  localparam int  FIRST_PAIR_DEPTH_CYCLES = 2 + 2 + 2 + 3 + 2;

  // Lane skew tolerance in blocks, inter-PHY skew in cycles at blk_*. With
  // evenly spread valid a PHY never aligns from one block and one byte
  // beyond the tolerance. At exactly one block the late lane's marker and the
  // early lane's block complete in one cycle, and the marker engines' turns
  // decide whether it aligns.
  localparam int  LANE_SKEW_SPREAD_BLOCKS  = 21;
  localparam int  LANE_SKEW_BURST_BLOCKS   = 19;
  localparam int  LANE_SKEW_HELD_BLOCKS    = 17;
  localparam int  LANE_SKEW_BEYOND_BITS    = BLOCK_BITS + 8;
  localparam int  GROUP_STORE_SKEW_CYCLES  = 156;
  localparam int  PHY_SKEW_TOLERANCE_CYCLES = 224;
  localparam int  LOSS_OF_SIGNAL_CYCLES    = 128;
  localparam int  BLOCK_LOCK_HEADERS       = 64;
  localparam int  BLOCK_LOCK_LOSS_HEADERS  = 65;

  // Largest lead of a lane over its PHY's stream at a start (TIMING_LEAD)
  localparam int  LANE_LEAD_MAX_BITS       = 8 * BLOCK_BITS;

  // Reset lengths, each in cycles of its own clock. From fabric edge 2 after
  // the fall ahb_hreadyout is high, and the first AHB address phase after a
  // fabric reset is taken at fabric edge 11 after the rise. The gated
  // regions of the core side reset at core edge 6 after the fall.
  // After a core reset, core-side registers are served normally from 19 core
  // edges after the rise plus 2 fabric cycles. Core edge 7 after the rise is
  // the first normal edge, and turn 0 of every marker engine ends there.
  localparam int  CORE_RESET_MIN_CYCLES     = 8;
  localparam int  FABRIC_RESET_MIN_CYCLES   = 4;
  localparam int  FABRIC_RESET_FIRST_EDGE   = 11;
  localparam int  FABRIC_RESET_READY_EDGE   = 2;
  localparam int  CORE_RESET_GATED_EDGE     = 6;
  localparam int  CORE_RESET_FIRST_EDGE     = 7;
  localparam int  CORE_RESET_SETTLE_CYCLES  = 19;
  localparam int  CORE_RESET_SETTLE_FABRIC  = 2;

  // AHB wait states; a late synchronizer may add one to a crossing
  localparam int  FABRIC_WAIT_STATES    = 0;
  localparam int  GROUP_WAIT_STATES     = 5;
  localparam int  PARTITION_WAIT_STATES = 6;
  localparam int  ERROR_WAIT_STATES     = 1;
  localparam int  LATE_WAIT_STATES      = 1;

  // Legal register values; a write outside them is ignored whole
  localparam int  AM_PERIOD_MIN = 64;
  localparam int  AM_PERIOD_MAX = 16384;
  localparam int  OH_PERIOD_MIN = 1024;
  localparam int  OH_PERIOD_MAX = 32767;

  // Settings of the runs
  localparam int  TEST_AM_PERIOD = AM_PERIOD_MIN;
  localparam int  TEST_OH_PERIOD = OH_PERIOD_MIN;
  localparam int  ODD_OH_PERIOD  = OH_PERIOD_MIN + 1;

  // Lane map with no pattern: logical lane of each physical lane
  localparam int  SCATTERED_MAP [LANES] = '{
    7, 12, 3, 18, 9, 2, 15, 5, 11, 1, 17, 14, 4, 19, 8, 13, 0, 10, 6, 16
  };

  // Lane maps in which read order decides when a pair leaves. On each PHY
  // one pair waits on a lane whose block meets another block of its write
  // port in the same cycle and must be granted first: PHY 0 logical lane 6
  // against lane 10 in one lane group; PHY 1 lane 4 against lane 0, eight
  // blocks early, in one lane group; PHY 2 lane 0 against lane 4 in one lane
  // group; PHY 3 lane 2 in lane group 3 against lane 6, two blocks early, in
  // lane group 0, also across a marker. On PHY 1 lane 0's block arrives one
  // cycle ahead of lane 4's and is kept waiting, as lane 8 on physical lane
  // 3 takes write port 0 in that cycle, so the two rounds exactly eight apart
  // are compared.
  localparam int  TIMING_MAP [PHYS][LANES] = '{
    '{0, 1, 2, 7, 14, 4, 3, 18, 5, 9, 6, 11, 12, 13, 10, 8, 16, 17, 15, 19},
    '{2, 1, 3, 8, 6, 7, 9, 0, 4, 13, 11, 15, 5, 10, 12, 14, 16, 17, 18, 19},
    '{1, 5, 2, 6, 7, 0, 3, 8, 9, 4, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19},
    '{0, 1, 15, 6, 4, 5, 3, 7, 8, 9, 10, 11, 12, 13, 14, 16, 17, 18, 19, 2}
  };

  // Lateness of each physical lane in cycles, whole matchers at a time, and
  // lead in bits
  localparam int  TIMING_LATE [PHYS][LANES] = '{
    '{0, 0, 0, 0, 0, 0, 0, 0, 3, 3, 3, 3, 3, 3, 3, 3, 0, 0, 0, 0},
    '{0, 0, 0, 1, 1, 1, 1, 1, 4, 4, 4, 4, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}
  };
  localparam int  TIMING_LEAD [PHYS][LANES] = '{
    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 0, 0, 0, 0, 0, 0, 8 * BLOCK_BITS, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 0, 0, 2 * BLOCK_BITS, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}
  };

  // Lane map in which logical lane 0, on physical lane 19, meets logical
  // lane 16, two blocks early on physical lane 15, at write port 0. Lane 0's
  // last block before a marker must go ahead of lane 16's first block after
  // it, which already counts the next period. Logical lane 1 takes the same
  // matcher turn as lane 0, so pair 0 leaves with lane 0's block.
  localparam int  PERIOD_MAP [LANES] = '{
    19, 3, 2, 1, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 15, 17, 18, 0
  };
  localparam int  PERIOD_EARLY_LANE = 15;

  // MBIST run time of one controller, and a bound for the whole run, in
  // core cycles
  localparam int  MBIST_CONTROLLER_CYCLES = 1283;
  localparam int  MBIST_MAX_CYCLES        = 6000;

  // Power windows of the workload and power runs (idle, one PHY up, full
  // load), each opened once the state has settled
  localparam int  POWER_WINDOW_CYCLES = 3000;
  localparam int  POWER_SETTLE_CYCLES = 200;

  // --------------------------------------------------------------------------
  // Register map (byte addresses)
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH     = 16'h0004;
  localparam logic [15:0] ADDR_BUS_STATUS  = 16'h0008;
  localparam logic [15:0] ADDR_GRP_CTRL    = 16'h0100;
  localparam logic [15:0] ADDR_OH_PERIOD   = 16'h0104;
  localparam logic [15:0] ADDR_GRP_STATUS  = 16'h0108;
  localparam logic [15:0] ADDR_GRP_ERRORS  = 16'h010C;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0110;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0114;

  localparam logic [31:0] ID_VALUE         = 32'h5250_4353;
  localparam logic [31:0] OH_PERIOD_RESET  = 32'd20461;
  localparam logic [31:0] AM_PERIOD_RESET  = 32'd16384;

  localparam int REG_PHY_CTRL    = 8'h00;
  localparam int REG_AM_PERIOD   = 8'h01;
  localparam int REG_PHY_STATUS  = 8'h02;
  localparam int REG_BLOCK_LOCK  = 8'h03;
  localparam int REG_AM_LOCK     = 8'h04;
  localparam int REG_ALIGN_LOSS  = 8'h05;
  localparam int REG_OVERFLOW    = 8'h06;
  localparam int REG_LANE_MAP    = 8'h20;
  localparam int REG_BIP_ERRORS  = 8'h40;

  function automatic logic [15:0] phy_address(int phy, int register);
    return 16'h1000 + 16'(phy * 16'h400) + 16'(register * 4);
  endfunction

  // --------------------------------------------------------------------------
  // Block coding
  // --------------------------------------------------------------------------

  localparam logic [1:0] HEADER_DATA    = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;
  localparam logic [1:0] HEADER_INVALID = 2'b00;

  localparam logic [1:0] TYPE_DATA      = 2'b00;
  localparam logic [1:0] TYPE_CONTROL   = 2'b01;
  localparam logic [1:0] TYPE_OVERHEAD  = 2'b10;
  localparam logic [1:0] TYPE_INVALID   = 2'b11;

  // Lane codes M0, M1, M2 of the 20 PCS lanes
  localparam logic [23:0] LANE_CODE [LANES] = '{
    24'hC16821, 24'h9D718E, 24'h594BE8, 24'h4D957B, 24'hF50709,
    24'hDD14C2, 24'h9A4A26, 24'h7B4566, 24'hA02476, 24'h68C9FB,
    24'hFD6C99, 24'hB99155, 24'h5CB9B2, 24'h1AF8BD, 24'h83C7CA,
    24'h3536CD, 24'hC4314C, 24'hADD6B7, 24'h5F662A, 24'hC0F0E5
  };

  // Control block types that are never taken for the overhead block
  localparam logic [7:0] CONTROL_TYPES [8] = '{
    8'h1E, 8'h2D, 8'h33, 8'h55, 8'h66, 8'h78, 8'h87, 8'hFF
  };

  // BIP-8 bit i covers block bits i + 2 + 8j, bit 3 also bit 0, bit 4 also bit 1
  function automatic logic [65:0] bip_mask(int parity_bit);
    logic [65:0] mask;
    mask = '0;
    for (int position = 2; position < 66; position++) begin
      if ((position - 2) % 8 == parity_bit) begin
        mask[position] = 1'b1;
      end
    end
    if (parity_bit == 3) begin
      mask[0] = 1'b1;
    end
    if (parity_bit == 4) begin
      mask[1] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [65:0] BIP_MASK [8] = '{
    bip_mask(0), bip_mask(1), bip_mask(2), bip_mask(3),
    bip_mask(4), bip_mask(5), bip_mask(6), bip_mask(7)
  };

  function automatic logic [7:0] bip8(logic [65:0] block);
    logic [7:0] parity;
    parity[0] = ^(block & BIP_MASK[0]);
    parity[1] = ^(block & BIP_MASK[1]);
    parity[2] = ^(block & BIP_MASK[2]);
    parity[3] = ^(block & BIP_MASK[3]);
    parity[4] = ^(block & BIP_MASK[4]);
    parity[5] = ^(block & BIP_MASK[5]);
    parity[6] = ^(block & BIP_MASK[6]);
    parity[7] = ^(block & BIP_MASK[7]);
    return parity;
  endfunction

  function automatic logic [65:0] marker_block(int lane, logic [7:0] bip);
    logic [63:0] payload;
    logic [7:0]  m0;
    logic [7:0]  m1;
    logic [7:0]  m2;
    m0 = LANE_CODE[lane][23:16];
    m1 = LANE_CODE[lane][15:8];
    m2 = LANE_CODE[lane][7:0];
    payload = {~bip, ~m2, ~m1, ~m0, bip, m2, m1, m0};
    return {payload, HEADER_CONTROL};
  endfunction

  function automatic logic [63:0] next_random(ref logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // --------------------------------------------------------------------------
  // Shared expected-block store, indexed by a PHY's data block number
  // --------------------------------------------------------------------------

  // Written by the transmit model, read by the scoreboard
  logic [65:0] expected_block   [PHYS][STORE];
  logic [63:0] scrambled_payload[PHYS][STORE];
  logic [1:0]  expected_type    [PHYS][STORE];
  int          stored_index     [PHYS][STORE];
  int          last_bit_cycle   [PHYS][STORE];
  bit          delivered        [PHYS][STORE];
  int          generated        [PHYS];

  // Marker rows: cycle in which a lane's marker completed, by row number
  int          marker_cycle     [PHYS][ROW_STORE];

  // --------------------------------------------------------------------------
  // Transmit controls, one set per PHY
  // --------------------------------------------------------------------------

  localparam int PATTERN_LINE  = 0;
  localparam int PATTERN_MAX   = 1;
  localparam int PATTERN_BURST = 2;

  localparam int OVERHEAD_INTACT       = 0;
  localparam int OVERHEAD_DATA_HEADER  = 1;
  localparam int OVERHEAD_DATA_DAMAGED = 2;
  localparam int OVERHEAD_WRONG_CODE   = 3;
  localparam int OVERHEAD_INVALID      = 4;

  localparam logic [3:0] MARKER_GOOD      = 4'd0;
  localparam logic [3:0] MARKER_HEADER_00 = 4'd1;
  localparam logic [3:0] MARKER_HEADER_11 = 4'd2;
  localparam logic [3:0] MARKER_HEADER_10 = 4'd3;
  localparam logic [3:0] MARKER_BAD_CODE  = 4'd4;
  localparam logic [3:0] MARKER_BAD_M4    = 4'd5;
  localparam logic [3:0] MARKER_BAD_M5    = 4'd6;
  localparam logic [3:0] MARKER_BAD_M6    = 4'd7;

  // Down and lane_down drop the bits, so the stream keeps its place in time.
  // A pause holds the stream and adds its length to the PHY's delay. A lane
  // hold skips that many valid cycles of one lane and adds to its skew.
  // Corrupt gives the number of data blocks of a logical lane that are sent
  // with an invalid header, and BIP mismatch counts the markers of a logical
  // lane whose BIP3 then differs from the parity of the blocks on the line.
  bit          tx_start_request [PHYS];
  logic [63:0] tx_seed          [PHYS];
  bit          tx_running       [PHYS];
  bit          tx_down          [PHYS];
  bit          tx_lane_down     [PHYS][LANES];
  int          tx_pause         [PHYS];
  int          tx_pattern       [PHYS];
  int          tx_fast_cycles   [PHYS];
  int          tx_lane_phase    [PHYS][LANES];
  int          tx_lane_map      [PHYS][LANES];
  int          tx_lane_skew     [PHYS][LANES];
  int          tx_lane_advance  [PHYS][LANES];
  int          tx_lane_hold     [PHYS][LANES];
  int          tx_corrupt       [PHYS][LANES];
  int          tx_corrupted     [PHYS];
  int          tx_corrupted_last[PHYS];
  int          tx_bip_mismatch  [PHYS][LANES];

  // Faults at fixed places. The overhead fault replaces the sync header or
  // payload of the overhead block with that data block number. Each marker
  // damage nibble, lowest first, applies to the next marker of a logical
  // lane. Catch-up gives that many cycles of pma_valid always high.
  int          tx_overhead_fault_index [PHYS];
  int          tx_overhead_fault       [PHYS];
  logic [31:0] tx_marker_damage        [PHYS][LANES];
  int          tx_catch_up             [PHYS];

  // A control block at the locked overhead place leaves typed as control or
  // as the overhead block, as the interface leaves it open
  int          either_type_index       [PHYS];

  // Coding of the four PHYs. Markers sit at lane positions
  // am_phase + m * am_period, and every other lane position is a data row.
  // Each PHY has its own first overhead block.
  int          am_period;
  int          am_phase;
  int          oh_period;
  int          oh_offset [PHYS];

  function automatic bit is_overhead_index(int phy, int index);
    return index >= oh_offset[phy] && ((index - oh_offset[phy]) % oh_period) == 0;
  endfunction

  function automatic bit is_marker_position(int position);
    return position >= am_phase && ((position - am_phase) % am_period) == 0;
  endfunction

  function automatic int data_row(int position);
    if (position <= am_phase) begin
      return position;
    end
    return position - ((position - am_phase - 1) / am_period + 1);
  endfunction

  // First data block number after marker m
  function automatic int marker_next_index(int marker);
    return (am_phase + marker * (am_period - 1)) * LANES;
  endfunction

endpackage
