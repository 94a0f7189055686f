// ----------------------------------------------------------------------------
// rx_dsk_lane.sv  Pointers and kind flags of one lane store
// ----------------------------------------------------------------------------

module rx_dsk_lane #(
  parameter int BASE = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       flush,
  input  logic       issue,
  input  logic       write,
  input  logic [1:0] write_kind,
  input  logic       read,
  output logic       present,
  output logic       marker,
  output logic       full,
  output logic       high,
  output logic [6:0] write_row,
  output logic [6:0] read_row,
  output logic [1:0] head
);

  localparam int         DEPTH       = 24;
  localparam logic [1:0] KIND_MARKER = 2'b10;

  logic [4:0]            write_pointer;
  logic [4:0]            write_pointer_next;
  logic [4:0]            read_pointer;
  logic [4:0]            read_pointer_next;
  logic [4:0]            fill;
  logic [DEPTH-1:0][1:0] kind;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // Steps are formed from the registers alone, and the late read only
  // chooses among them. They are written as gates, because synthesis merges
  // an increment and a decrement under one select into a single adder with
  // the select on its carry path.
  function automatic logic [4:0] step_up(input logic [4:0] value);
    logic [4:0] carry;
    carry[0] = 1'b1;
    for (int i = 1; i < 5; i++) begin
      carry[i] = carry[i-1] & value[i-1];
    end
    step_up = value ^ carry;
  endfunction

  function automatic logic [4:0] step_down(input logic [4:0] value);
    logic [4:0] borrow;
    borrow[0] = 1'b1;
    for (int i = 1; i < 5; i++) begin
      borrow[i] = borrow[i-1] & ~value[i-1];
    end
    step_down = value ^ borrow;
  endfunction

  logic [4:0] fill_up;
  logic [4:0] fill_down;

  assign fill_up            = step_up(fill);
  assign fill_down          = step_down(fill);
  assign write_pointer_next = (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
  assign read_pointer_next  = (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      fill          <= 5'd0;
    end else if (flush) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      fill          <= 5'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer_next;
      end
      if (read) begin
        read_pointer <= read_pointer_next;
      end
      if (write && !read) begin
        fill <= fill_up;
      end else if (read && !write) begin
        fill <= fill_down;
      end
    end
  end

  // ==========================================================================
  // Kind flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      kind <= '0;
    end else if (write) begin
      kind[write_pointer] <= write_kind;
    end
  end

  // ==========================================================================
  // Registered status
  // ==========================================================================

  // The read side decides on these flags in the cycle they are needed, so
  // they are kept as registers and built from the next state. The new head
  // comes from the write itself when the store holds only that block.
  logic       nonempty;
  logic [1:0] head_kind;
  logic       head_marker;
  logic       fill_one;
  logic       head_from_write;

  assign fill_one        = fill == 5'd1;
  assign head_from_write = write & (read ? fill_one : ~nonempty);

  always_ff @(posedge clk) begin
    if (rst) begin
      nonempty    <= 1'b0;
      head_kind   <= 2'd0;
      head_marker <= 1'b0;
    end else if (flush) begin
      nonempty    <= 1'b0;
      head_kind   <= 2'd0;
      head_marker <= 1'b0;
    end else begin
      if (write && !read) begin
        nonempty <= 1'b1;
      end else if (read && !write) begin
        nonempty <= ~fill_one;
      end

      if (head_from_write) begin
        head_kind   <= write_kind;
        head_marker <= write_kind == KIND_MARKER;
      end else if (read) begin
        head_kind   <= kind[read_pointer_next];
        head_marker <= kind[read_pointer_next] == KIND_MARKER;
      end else begin
        head_kind   <= kind[read_pointer];
        head_marker <= kind[read_pointer] == KIND_MARKER;
      end
    end
  end

  // ==========================================================================
  // Room, counted from the choice of a block
  // ==========================================================================

  // Occupancy counts a block from the cycle it is chosen for the port
  // register, so full and high are registers that the port choice reads
  // without any arithmetic of its own.
  logic [4:0] occupancy;
  logic [4:0] occupancy_up;
  logic [4:0] occupancy_down;
  logic       occupancy_last;
  logic       occupancy_high;

  assign occupancy_up   = step_up(occupancy);
  assign occupancy_down = step_down(occupancy);
  assign occupancy_last = occupancy == 5'(DEPTH - 1);
  assign occupancy_high = occupancy >= 5'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 5'd0;
      full      <= 1'b0;
      high      <= 1'b0;
    end else if (flush) begin
      occupancy <= 5'd0;
      full      <= 1'b0;
      high      <= 1'b0;
    end else if (issue && !read) begin
      occupancy <= occupancy_up;
      full      <= occupancy_last;
      high      <= occupancy_high;
    end else if (read && !issue) begin
      occupancy <= occupancy_down;
      full      <= 1'b0;
      high      <= full;
    end
  end

  // ==========================================================================
  // Status with the block in the port register counted as stored
  // ==========================================================================

  always_comb begin
    present   = nonempty | write;
    head      = nonempty ? head_kind : write_kind;
    marker    = nonempty ? head_marker : write & (write_kind == KIND_MARKER);
    write_row = 7'(BASE) + {2'd0, write ? write_pointer_next : write_pointer};
    read_row  = 7'(BASE) + {2'd0, read_pointer};
  end

  // The checks start after the first reset, since a gate-level run starts
  // every register at a random value. This register feeds them alone.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // A block is never chosen for a full store, and a read never meets an
  // empty one.
  assert property (@(posedge clk) disable iff (rst || flush || !checking) !issue || !full);
  assert property (@(posedge clk) disable iff (rst || !checking) occupancy == fill + 5'(write));
  assert property (@(posedge clk) disable iff (rst || flush || !checking) !read || present);
  assert property (@(posedge clk) disable iff (rst || !checking) nonempty == (fill != 5'd0));

endmodule
