// ----------------------------------------------------------------------------
// mem_2p_128x64.sv  Memory wrapper whose read port is always enabled
// ----------------------------------------------------------------------------

module mem_2p_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        bist_en,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr
);

  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_clock;
  logic        read_clock;

  // BIST multiplexers
  assign write_enable  = bist_en ? bist_wen   : wen;
  assign write_address = bist_en ? bist_waddr : waddr;
  assign write_data    = bist_en ? bist_wdata : wdata;
  assign read_enable   = bist_en ? bist_ren   : 1'b1;
  assign read_address  = bist_en ? bist_raddr : raddr;

  // Macro clock gates, open only for an access
  cg_gate u_write_gate (
    .clk     (clk),
    .en      (write_enable),
    .test_en (test_en),
    .gclk    (write_clock)
  );

  cg_gate u_read_gate (
    .clk     (clk),
    .en      (read_enable),
    .test_en (test_en),
    .gclk    (read_clock)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clock),
    .rclk      (read_clock),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
