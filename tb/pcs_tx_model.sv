// ----------------------------------------------------------------------------
// pcs_tx_model.sv  Transmit model of one 20-lane PHY
// ----------------------------------------------------------------------------

module pcs_tx_model
  import rx_group_tb_pkg::*;
#(
  parameter int PHY = 0
) (
  input  logic         core_clk,
  input  int           cycle,
  output logic [159:0] pma_data,
  output logic [19:0]  pma_valid
);

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------

  localparam int LANE_RING = 1024;

  logic [63:0] payload_random;
  logic [63:0] junk_random;
  logic [57:0] scrambler;
  logic [65:0] lane_block     [LANES][LANE_RING];
  int          lane_block_tag [LANES][LANE_RING];
  int          lane_generated [LANES];
  logic [7:0]  lane_bip       [LANES];
  logic [7:0]  lane_bip_line  [LANES];
  int          lane_position  [LANES];
  int          pattern_count;
  int          run_cycles;
  bit          corrupt_polarity;

  // Loop bounds held in variables, so that the simulator keeps these loops
  // rolled instead of copying the block generator into every iteration
  int          lane_count;
  int          byte_width;
  int          payload_width;

  initial begin
    payload_random   = 64'h1;
    junk_random      = 64'h9E37_79B9_7F4A_7C15 ^ 64'(PHY);
    corrupt_polarity = 1'b0;
    lane_count       = LANES;
    byte_width       = 8;
    payload_width    = 64;
    pattern_count    = 0;
    run_cycles       = 0;
    pma_data         = '0;
    pma_valid        = '0;
    tx_start_request[PHY]  = 1'b0;
    tx_seed[PHY]           = 64'(PHY + 1);
    tx_running[PHY]        = 1'b0;
    tx_down[PHY]           = 1'b0;
    tx_pause[PHY]          = 0;
    tx_pattern[PHY]        = PATTERN_LINE;
    tx_fast_cycles[PHY]    = 0;
    tx_corrupted[PHY]      = 0;
    tx_corrupted_last[PHY] = -1;
    tx_overhead_fault_index[PHY] = -1;
    tx_overhead_fault[PHY]       = OVERHEAD_INTACT;
    tx_catch_up[PHY]             = 0;
    either_type_index[PHY]       = -1;
    generated[PHY]         = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_lane_down[PHY][lane]    = 1'b0;
      tx_lane_phase[PHY][lane]   = 0;
      tx_lane_map[PHY][lane]     = lane;
      tx_lane_skew[PHY][lane]    = 0;
      tx_lane_advance[PHY][lane] = 0;
      tx_lane_hold[PHY][lane]    = 0;
      tx_corrupt[PHY][lane]      = 0;
      tx_bip_mismatch[PHY][lane] = 0;
      tx_marker_damage[PHY][lane] = '0;
      lane_generated[lane]       = 0;
      lane_bip[lane]             = '0;
      lane_bip_line[lane]        = '0;
      lane_position[lane]        = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Start of a stream: every lane at its first block, skews applied
  // --------------------------------------------------------------------------

  function automatic void start(logic [63:0] stream_seed);
    logic [63:0] first;
    payload_random = stream_seed | 64'h1;
    first          = next_random(payload_random);
    scrambler      = first[57:0];
    generated[PHY] = 0;
    pattern_count  = 0;
    run_cycles     = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_generated[lane] = 0;
      lane_bip[lane]       = '0;
      lane_bip_line[lane]  = '0;
      lane_position[lane]  = -tx_lane_skew[PHY][lane];
    end
    for (int index = 0; index < STORE; index++) begin
      stored_index[PHY][index]   = -1;
      last_bit_cycle[PHY][index] = -1;
      delivered[PHY][index]      = 1'b0;
    end
    for (int row = 0; row < ROW_STORE; row++) begin
      marker_cycle[PHY][row] = -1;
    end
    tx_running[PHY] = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Aggregate stream: one data block, scrambled, into the shared store
  // --------------------------------------------------------------------------

  function automatic void generate_block();
    int          index;
    int          slot;
    logic [63:0] payload;
    logic [63:0] scrambled;
    logic [63:0] choice;
    logic [1:0]  header;
    logic [1:0]  kind;
    logic        scrambled_bit;

    index   = generated[PHY];
    slot    = index % STORE;
    payload = next_random(payload_random);
    choice  = next_random(payload_random);
    if (is_overhead_index(PHY, index)) begin
      payload[7:0]   = 8'h4B;
      payload[35:32] = 4'h5;
      header         = HEADER_CONTROL;
      kind           = TYPE_OVERHEAD;
    end else if (choice[2:0] == 3'd0) begin
      payload[7:0] = CONTROL_TYPES[choice[5:3]];
      header       = HEADER_CONTROL;
      kind         = TYPE_CONTROL;
    end else if (choice[5:0] == 6'd1) begin
      // Ordered set with another O code: a near miss for overhead lock
      payload[7:0]   = 8'h4B;
      payload[35:32] = 4'h5 ^ {1'b0, choice[12:10] | 3'b001};
      header         = HEADER_CONTROL;
      kind           = TYPE_CONTROL;
    end else begin
      header = HEADER_DATA;
      kind   = TYPE_DATA;
    end

    // Overhead fault
    if (index == tx_overhead_fault_index[PHY] && kind == TYPE_OVERHEAD) begin
      case (tx_overhead_fault[PHY])
        OVERHEAD_DATA_HEADER: begin
          header = HEADER_DATA;
          kind   = TYPE_DATA;
        end
        OVERHEAD_DATA_DAMAGED: begin
          payload[7:0] = ~payload[7:0];
          header       = HEADER_DATA;
          kind         = TYPE_DATA;
        end
        OVERHEAD_WRONG_CODE: begin
          payload[35:32]         = 4'h6;
          kind                   = TYPE_CONTROL;
          either_type_index[PHY] = index;
        end
        OVERHEAD_INVALID: begin
          header = HEADER_INVALID;
          kind   = TYPE_INVALID;
        end
        default: ;
      endcase
    end

    // Scrambler x^58 + x^39 + 1 over the payload bits in line order
    for (int bit_index = 0; bit_index < payload_width; bit_index++) begin
      scrambled_bit        = payload[bit_index] ^ scrambler[38] ^ scrambler[57];
      scrambled[bit_index] = scrambled_bit;
      scrambler            = {scrambler[56:0], scrambled_bit};
    end

    expected_block[PHY][slot]    = {payload, header};
    scrambled_payload[PHY][slot] = scrambled;
    expected_type[PHY][slot]     = kind;
    stored_index[PHY][slot]      = index;
    last_bit_cycle[PHY][slot]    = -1;
    delivered[PHY][slot]         = 1'b0;
    generated[PHY]               = index + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Lane stream: the next block of one logical lane
  // --------------------------------------------------------------------------

  // The tag is the data block number, or -1 - row for a marker
  function automatic void generate_lane_block(int logical);
    int          position;
    int          index;
    int          slot;
    logic [65:0] block;

    position = lane_generated[logical];
    if (is_marker_position(position)) begin
      block             = marker_block(logical, lane_bip[logical]);
      case (tx_marker_damage[PHY][logical][3:0])
        MARKER_HEADER_00: block[1:0] = 2'b00;
        MARKER_HEADER_11: block[1:0] = 2'b11;
        MARKER_HEADER_10: block[1:0] = 2'b10;
        MARKER_BAD_CODE:  block[9:2] = ~block[9:2];
        MARKER_BAD_M4:    block[41:34] = ~block[41:34];
        MARKER_BAD_M5:    block[49:42] = ~block[49:42];
        MARKER_BAD_M6:    block[57:50] = ~block[57:50];
        default: ;
      endcase
      tx_marker_damage[PHY][logical] = tx_marker_damage[PHY][logical] >> 4;
      if (lane_bip_line[logical] != lane_bip[logical]) begin
        tx_bip_mismatch[PHY][logical]++;
      end
      lane_bip[logical]      = bip8(block);
      lane_bip_line[logical] = lane_bip[logical];
      lane_block_tag[logical][position % LANE_RING] = -1 - (position - am_phase) / am_period;
    end else begin
      index = data_row(position) * LANES + logical;
      while (generated[PHY] <= index) begin
        generate_block();
      end
      slot               = index % STORE;
      block              = {scrambled_payload[PHY][slot], expected_block[PHY][slot][1:0]};
      lane_bip[logical] ^= bip8(block);

      // Line error on the header, after the BIP: delivered as invalid
      if (tx_corrupt[PHY][logical] > 0 && expected_type[PHY][slot] != TYPE_OVERHEAD) begin
        block[1:0]                     = corrupt_polarity ? 2'b11 : 2'b00;
        corrupt_polarity               = !corrupt_polarity;
        expected_block[PHY][slot][1:0] = HEADER_INVALID;
        expected_type[PHY][slot]       = TYPE_INVALID;
        tx_corrupt[PHY][logical]--;
        tx_corrupted[PHY]++;
        tx_corrupted_last[PHY] = index;
      end
      lane_bip_line[logical] ^= bip8(block);
      lane_block_tag[logical][position % LANE_RING] = index;
    end
    lane_block[logical][position % LANE_RING] = block;
    lane_generated[logical]                    = position + 1;
  endfunction

  // Bit at a stream position of a logical lane. Ahead of the stream a skewed
  // lane carries data blocks at the stream's block phase.
  function automatic logic lane_bit(int logical, int position);
    int          block_number;
    logic [63:0] seed_word;
    logic [65:0] filler;
    if (position < 0) begin
      block_number = (position - 65) / 66;
      seed_word    = 64'h6A09_E667_F3BC_C909 ^ (64'(block_number) << 20) ^ 64'(logical);
      filler       = {next_random(seed_word), HEADER_DATA};
      return filler[position - block_number * 66];
    end
    block_number = position / 66;
    if (lane_generated[logical] < block_number - LANE_RING / 2) begin
      lane_generated[logical] = block_number - LANE_RING / 2;
    end
    while (lane_generated[logical] <= block_number) begin
      generate_lane_block(logical);
    end
    return lane_block[logical][block_number % LANE_RING][position % 66];
  endfunction

  // Eight bits from a stream position, out of one or two stored blocks. The
  // first and last bits are taken as single bits to generate those blocks
  // in the same order as bit by bit.
  function automatic logic [7:0] lane_byte(int logical, int position);
    logic [7:0]   bits;
    logic [131:0] pair;
    int           block_number;
    int           offset;
    if (position < 0) begin
      for (int bit_index = 0; bit_index < byte_width; bit_index++) begin
        bits[bit_index] = lane_bit(logical, position + bit_index);
      end
      return bits;
    end
    block_number = position / 66;
    offset       = position % 66;
    void'(lane_bit(logical, position));
    if (offset <= 66 - 8) begin
      return lane_block[logical][block_number % LANE_RING][offset +: 8];
    end
    void'(lane_bit(logical, position + 7));
    pair = {lane_block[logical][(block_number + 1) % LANE_RING], lane_block[logical][block_number % LANE_RING]};
    return pair[offset +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Valid patterns
  // --------------------------------------------------------------------------

  function automatic bit pattern_valid(int which, int count);
    longint now;
    now = longint'(count);
    case (which)
      PATTERN_MAX:   return 1'b1;
      PATTERN_BURST: return (now % LINE_PERIOD) < LINE_VALID;
      default:       return ((now + 1) * LINE_VALID) / LINE_PERIOD != (now * LINE_VALID) / LINE_PERIOD;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Serializer: eight bits a valid cycle on each physical lane
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    logic [159:0] data;
    logic [19:0]  valid;
    logic [7:0]   byte_bits;
    logic [63:0]  junk [3];
    bit           shown;
    bit           lane_valid;
    int           logical;
    int           position;
    int           tag;
    int           label;
    int           now_pattern;

    label = cycle + 1;
    for (int word = 0; word < 3; word++) begin
      junk[word] = next_random(junk_random);
    end
    data  = {junk[2][31:0], junk[1], junk[0]};
    valid = '0;

    if (tx_start_request[PHY]) begin
      tx_start_request[PHY] = 1'b0;
      start(tx_seed[PHY]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_position[lane] += tx_lane_advance[PHY][lane];
      tx_lane_advance[PHY][lane] = 0;
    end

    if (tx_running[PHY] && tx_pause[PHY] > 0) begin
      tx_pause[PHY]--;
    end else if (tx_running[PHY]) begin
      now_pattern = (run_cycles < tx_fast_cycles[PHY]) ? PATTERN_MAX : tx_pattern[PHY];
      if (tx_catch_up[PHY] > 0) begin
        now_pattern = PATTERN_MAX;
        tx_catch_up[PHY]--;
      end
      for (int lane = 0; lane < lane_count; lane++) begin
        lane_valid = pattern_valid(now_pattern, pattern_count + tx_lane_phase[PHY][lane]);
        if (lane_valid && tx_lane_hold[PHY][lane] > 0) begin
          tx_lane_hold[PHY][lane]--;
        end else if (lane_valid) begin
          logical   = tx_lane_map[PHY][lane];
          shown     = !tx_down[PHY] && !tx_lane_down[PHY][lane];
          byte_bits = lane_byte(logical, lane_position[lane]);

          // Last bit of a block in this byte
          position = lane_position[lane] + 65 - ((lane_position[lane] % 66) + 66) % 66;
          if (shown && position >= 0 && position < lane_position[lane] + 8) begin
            tag = lane_block_tag[logical][(position / 66) % LANE_RING];
            if (tag >= 0) begin
              last_bit_cycle[PHY][tag % STORE] = label;
            end else begin
              marker_cycle[PHY][(-1 - tag) % ROW_STORE] = label;
            end
          end
          lane_position[lane] += 8;
          if (shown) begin
            data[8 * lane +: 8] = byte_bits;
            valid[lane]         = 1'b1;
          end
        end
      end
      run_cycles++;
      if (run_cycles == tx_fast_cycles[PHY]) begin
        pattern_count = 0;
      end else begin
        pattern_count++;
      end
    end

    pma_data  <= data;
    pma_valid <= valid;
  end

endmodule
