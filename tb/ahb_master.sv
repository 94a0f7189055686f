// ----------------------------------------------------------------------------
// ahb_master.sv  AHB-Lite master for single transfers
// ----------------------------------------------------------------------------

module ahb_master (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  // Slave outputs and the reset pin as they were just before each
  // fabric_clk edge. Every fabric-side wait of the testbench goes through
  // this block: Verilator resumes a plain @(posedge fabric_clk) and this
  // event at different points of one time step, so mixing them miscounts
  // edges by one.
  clocking sample @(posedge fabric_clk);
    default input #1step;
    input ahb_hrdata, ahb_hreadyout, ahb_hresp, fabric_rst_n;
  endclocking

  localparam logic [1:0] TRANS_IDLE    = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ  = 2'b10;
  localparam int         WAIT_LIMIT    = 4000;

  // Results of the last transfer
  bit  abort_on_reset;
  bit  two_cycle_error;
  bit  aborted;
  bit  hung;
  int  wait_cycles;
  bit  in_address_phase;
  bit  in_data_phase;
  int  transfers;

  initial begin
    ahb_hsel         = 1'b0;
    ahb_haddr        = '0;
    ahb_htrans       = TRANS_IDLE;
    ahb_hwrite       = 1'b0;
    ahb_hsize        = 3'd2;
    ahb_hburst       = 3'd0;
    ahb_hprot        = 4'b0011;
    ahb_hwdata       = '0;
    abort_on_reset   = 1'b1;
    two_cycle_error  = 1'b0;
    aborted          = 1'b0;
    hung             = 1'b0;
    wait_cycles      = 0;
    in_address_phase = 1'b0;
    in_data_phase    = 1'b0;
    transfers        = 0;
  end

  // Fabric edges, counted on the same event as the transfers
  task automatic cycles(int count);
    repeat (count) @(sample);
  endtask

  // One single transfer. A fabric reset during it aborts it, as it resets a
  // real master too; error is then 1 and aborted is set.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    bit accepted;
    aborted         = 1'b0;
    hung            = 1'b0;
    two_cycle_error = 1'b0;
    wait_cycles     = 0;
    rdata       = '0;
    error       = 1'b1;

    // Address phase
    @(sample);
    ahb_hsel         <= 1'b1;
    ahb_haddr        <= address;
    ahb_htrans       <= TRANS_NONSEQ;
    ahb_hwrite       <= write;
    ahb_hsize        <= size;
    in_address_phase  = 1'b1;
    accepted          = 1'b0;
    while (!accepted) begin
      @(sample);
      if (sample.fabric_rst_n !== 1'b1 && abort_on_reset) begin
        aborted = 1'b1;
      end else begin
        accepted = sample.ahb_hreadyout === 1'b1;
      end
      if (aborted) begin
        break;
      end
    end
    in_address_phase = 1'b0;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
    ahb_hwrite <= 1'b0;
    if (aborted) begin
      return;
    end

    // Data phase
    ahb_hwdata   <= write ? wdata : 32'h0;
    in_data_phase = 1'b1;
    transfers++;
    forever begin
      @(sample);
      wait_cycles++;
      if (sample.fabric_rst_n !== 1'b1 && abort_on_reset) begin
        aborted = 1'b1;
        break;
      end
      if (sample.ahb_hreadyout === 1'b1) begin
        rdata = sample.ahb_hrdata;
        error = sample.ahb_hresp === 1'b1;
        two_cycle_error &= error;
        break;
      end
      if (sample.ahb_hresp === 1'b1) begin
        // First cycle of a two-cycle ERROR response
        two_cycle_error = 1'b1;
      end
      if (wait_cycles > WAIT_LIMIT) begin
        hung = 1'b1;
        break;
      end
    end
    in_data_phase = 1'b0;
  endtask

  // Idle transfer with the slave selected: must change nothing
  task automatic idle_transfer(input logic [15:0] address, input bit write);
    @(sample);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= TRANS_IDLE;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'd2;
    @(sample);
    ahb_hsel   <= 1'b0;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= 32'hDEAD_BEEF;
    @(sample);
  endtask

endmodule
