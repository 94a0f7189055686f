// ----------------------------------------------------------------------------
// rx_packer.sv  Group read and output register
// ----------------------------------------------------------------------------

module rx_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         active,
  input  logic [3:0]   available_without_read,
  input  logic [3:0]   available_after_read,
  input  logic [3:0]   room_without_read,
  input  logic [3:0]   room_after_read,
  input  logic [511:0] member_data,
  input  logic [15:0]  member_type,
  output logic         read,
  output logic [3:0]   blk_ready,
  output logic [527:0] grp_data,
  output logic [15:0]  grp_type,
  output logic         grp_valid,
  output logic         busy
);

  // ==========================================================================
  // Read decision
  // ==========================================================================

  logic [3:0] available;

  assign read = active && (&available);

  // Both flags are registered from lookahead terms, so the read decision is a
  // four-input AND of flops and blk_ready leaves a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      available <= '0;
      blk_ready <= '1;
    end else if (read) begin
      available <= available_after_read;
      blk_ready <= room_after_read;
    end else begin
      available <= available_without_read;
      blk_ready <= room_without_read;
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic memory_valid;
  logic register_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_valid   <= 1'b0;
      register_valid <= 1'b0;
    end else begin
      memory_valid   <= read;
      register_valid <= memory_valid && active;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [527:0] word;

  // Block j comes from member j/2, header rebuilt from its type.
  for (genvar j = 0; j < 8; j++) begin : g_block
    logic [1:0] block_type;
    logic [1:0] header;

    assign block_type = member_type[2*j +: 2];

    always_comb begin
      case (block_type)
        2'b00:   header = 2'b10;
        2'b11:   header = 2'b00;
        default: header = 2'b01;
      endcase
    end

    assign word[66*j +: 66] = {member_data[64*j +: 64], header};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
      grp_data  <= '0;
      grp_type  <= '0;
    end else begin
      grp_valid <= register_valid && active;
      if (register_valid) begin
        grp_data <= word;
        grp_type <= member_type;
      end
    end
  end

  assign busy = memory_valid || register_valid || grp_valid;

endmodule
