// ----------------------------------------------------------------------------
// mbist_ctrl.sv  March C- controller for N memories in parallel
// ----------------------------------------------------------------------------

module mbist_ctrl #(
  parameter int N = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  output logic            busy,
  output logic            fail,
  output logic            done,

  output logic            bist_en,
  output logic            bist_wen,
  output logic [6:0]      bist_waddr,
  output logic [63:0]     bist_wdata,
  output logic            bist_ren,
  output logic [6:0]      bist_raddr,
  input  logic [N*64-1:0] rdata
);

  // Elements, each a sweep of the 128 words:
  //   0 (w0)   1 up (r0, w1)   2 up (r1, w0)   3 down (r0, w1)
  //   4 down (r1, w0)   5 (r0)
  // An element with a read and a write spends two cycles on each word, the
  // read first. The write of a word so lands before the next word is read,
  // as the March order requires, and no word is read in the cycle in which
  // it is written.

  logic         running;
  logic [1:0]   drain;
  logic [2:0]   element;
  logic [6:0]   index;
  logic         phase;
  logic         read_value;
  logic         check_valid;
  logic         check_value;
  logic [N-1:0] mismatch;

  logic         has_write;
  logic         has_read;
  logic         two_ops;
  logic         descending;
  logic         write_one;
  logic         read_one;
  logic [6:0]   address;

  // ==========================================================================
  // Element decode
  // ==========================================================================

  assign has_write  = (element != 3'd5);
  assign has_read   = (element != 3'd0);
  assign two_ops    = has_write & has_read;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign write_one  = (element == 3'd1) | (element == 3'd3);
  assign read_one   = (element == 3'd2) | (element == 3'd4);
  assign address    = descending ? ~index : index;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      drain   <= 2'd0;
      element <= 3'd0;
      index   <= 7'd0;
      phase   <= 1'b0;
      busy    <= 1'b0;
      done    <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      drain   <= 2'd0;
      element <= 3'd0;
      index   <= 7'd0;
      phase   <= 1'b0;
      busy    <= 1'b1;
      done    <= 1'b0;
    end else if (running) begin
      done <= 1'b0;
      if (two_ops & ~phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        index <= index + 7'd1;
        if (index == 7'd127) begin
          if (element == 3'd5) begin
            running <= 1'b0;
            drain   <= 2'd3;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
      if (drain == 2'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  // ==========================================================================
  // Memory pins, registered
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_en    <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_waddr <= 7'd0;
      bist_raddr <= 7'd0;
      bist_wdata <= 64'd0;
      read_value <= 1'b0;
    end else begin
      bist_en    <= start | running | (drain != 2'd0);
      bist_wen   <= running & has_write & (phase | ~has_read) & ~start;
      bist_ren   <= running & has_read & ~phase & ~start;
      bist_waddr <= address;
      bist_raddr <= address;
      bist_wdata <= {64{write_one}};
      read_value <= read_one;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Read data is valid in the cycle after the read edge. Each memory's
  // mismatch is registered before the sticky flag to keep the macro output
  // path to one compare. A start drops the reads still in flight, so a
  // restart never inherits a miscompare of the run it ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
      mismatch    <= '0;
    end else begin
      check_valid <= bist_ren & ~start;
      check_value <= read_value;
      for (int m = 0; m < N; m++) begin
        mismatch[m] <= check_valid & ~start & (|(rdata[m*64 +: 64] ^ {64{check_value}}));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (|mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
