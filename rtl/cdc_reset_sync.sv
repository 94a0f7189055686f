// ----------------------------------------------------------------------------
// cdc_reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module cdc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_sync
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  assign rst_n_sync = sync_out;

endmodule
