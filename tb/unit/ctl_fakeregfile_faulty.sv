// ----------------------------------------------------------------------------
// ctl_fakeregfile_faulty.sv  Register file model with an injected fault
// ----------------------------------------------------------------------------

// Same pins as the macro model. The fault is chosen at run time:
//   +fault=stuck  +fault_word=W +fault_bit=B +fault_value=V  bit B of word W stuck at V
//   +fault=alias  +fault_word=W +fault_alias=A               a write to W also writes A
//   +fault_after=K                                           the stuck bit shows only from
//                                                            the (K+1)th read of word W on
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] words [128];
  string       fault_kind;
  int          fault_word;
  int          fault_bit;
  int          fault_value;
  int          fault_alias;
  int          fault_after;
  int          word_reads = 0;

  initial begin
    fault_kind  = "none";
    fault_word  = 0;
    fault_bit   = 0;
    fault_value = 1;
    fault_alias = 1;
    fault_after = 0;
    void'($value$plusargs("fault_after=%d", fault_after));
    void'($value$plusargs("fault=%s", fault_kind));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("fault_alias=%d", fault_alias));
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (fault_kind == "alias" && int'(waddr_in) == fault_word) begin
        words[fault_alias[6:0]] <= (words[fault_alias[6:0]] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
      if (int'(raddr_in) == fault_word) begin
        word_reads <= word_reads + 1;
        if (fault_kind == "stuck" && word_reads >= fault_after) begin
          rdata_out[fault_bit] <= fault_value[0];
        end
      end
    end
  end

endmodule
