// ----------------------------------------------------------------------------
// rx_deskew.sv  Lane stores: four memories, pointers and flags
// ----------------------------------------------------------------------------

module rx_deskew (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             flush_all,
  input  logic [19:0]      fifo_flush,
  input  logic [3:0]       issue_valid,
  input  logic [4*5-1:0]   issue_rank,
  input  logic [3:0]       port_valid,
  input  logic [4*5-1:0]   port_rank,
  input  logic [4*2-1:0]   port_kind,
  input  logic [19:0]      pop,
  output logic [19:0]      fifo_nonempty,
  output logic [19:0]      fifo_marker,
  output logic [19:0]      fifo_full,
  output logic [19:0]      fifo_high,
  output logic [20*7-1:0]  write_row,
  output logic [20*7-1:0]  read_row,
  output logic [20*2-1:0]  head_kind,
  output logic             busy,
  input  logic [3:0]       port_wen,
  input  logic [4*7-1:0]   port_waddr,
  input  logic [4*64-1:0]  port_wdata,
  input  logic [3:0]       read_en,
  input  logic [4*7-1:0]   read_addr,
  output logic [4*64-1:0]  read_data,
  input  logic             bist_en,
  input  logic             bist_wen,
  input  logic [6:0]       bist_waddr,
  input  logic [63:0]      bist_wdata,
  input  logic             bist_ren,
  input  logic [6:0]       bist_raddr,
  output logic [4*64-1:0]  bist_rdata
);

  // ==========================================================================
  // Lane stores
  // ==========================================================================

  // Logical lane n lives in memory n mod 4, rows 24 x (n div 4) onwards, so
  // only port n mod 4 writes it. Pointers and flags follow the port register
  // in the cycle its block is written to the memory, and the read side sees
  // that block as already stored.
  for (genvar n = 0; n < 20; n++) begin : g_lane
    localparam int PORT = n % 4;
    localparam int RANK = n / 4;

    logic issue;
    logic write;
    assign issue = issue_valid[PORT] & issue_rank[5*PORT + RANK];
    assign write = port_rank[5*PORT + RANK];

    rx_dsk_lane #(
      .BASE (24 * RANK)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .flush      (flush_all | fifo_flush[n]),
      .issue      (issue),
      .write      (write),
      .write_kind (port_kind[2*PORT +: 2]),
      .read       (pop[n]),
      .present    (fifo_nonempty[n]),
      .marker     (fifo_marker[n]),
      .full       (fifo_full[n]),
      .high       (fifo_high[n]),
      .write_row  (write_row[7*n +: 7]),
      .read_row   (read_row[7*n +: 7]),
      .head       (head_kind[2*n +: 2])
    );
  end

  assign busy = (|fifo_nonempty) | (|port_valid);

  // ==========================================================================
  // Memories
  // ==========================================================================

  for (genvar m = 0; m < 4; m++) begin : g_memory
    mem_2p_128x64 u_memory (
      .clk        (clk),
      .test_en    (test_en),
      .bist_en    (bist_en),
      .wen        (port_wen[m]),
      .waddr      (port_waddr[7*m +: 7]),
      .wdata      (port_wdata[64*m +: 64]),
      .ren        (read_en[m]),
      .raddr      (read_addr[7*m +: 7]),
      .rdata      (read_data[64*m +: 64]),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr)
    );
  end

  assign bist_rdata = read_data;

endmodule
