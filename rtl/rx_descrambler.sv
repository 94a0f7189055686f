// ----------------------------------------------------------------------------
// rx_descrambler.sv  Two-block descrambler, x^58 + x^39 + 1
// ----------------------------------------------------------------------------

module rx_descrambler (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         load,
  input  logic [127:0] scrambled,
  output logic [127:0] plain
);

  // stream[57:0] is the history, oldest bit first, and stream[185:58] the two
  // blocks of this cycle in line order (block 0 payload bit 0 first).
  logic [57:0]  history;
  logic [185:0] stream;
  logic [127:0] descrambled;

  assign stream = {scrambled, history};

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      descrambled[i] = stream[i + 58] ^ stream[i + 19] ^ stream[i];
    end
  end

  // History advances on every pair, including the seed pair and with the
  // descrambler bypassed.
  always_ff @(posedge clk) begin
    if (rst) begin
      history <= 58'd0;
      plain   <= 128'd0;
    end else if (load) begin
      history <= scrambled[127:70];
      plain   <= enable ? descrambled : scrambled;
    end
  end

endmodule
