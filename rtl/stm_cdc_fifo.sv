// Clock-crossing FIFO
module stm_cdc_fifo
  import stm_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_load,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_full_if_push,

  input  logic             rd_clk,
  input  logic             rd_link_n,
  input  logic             rd_rst_n,
  input  logic             rd_advance,
  input  logic             rd_allow,
  output logic             rd_load,
  output logic [WIDTH-1:0] rd_next,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic [3:0]       rd_wptr,
  output logic [3:0]       rd_rptr
);

  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] rd_bin_inc;

  // Advance the write pointer
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_inc;
  logic [3:0] wr_gray_inc;
  logic [3:0] rd_gray_sync;
  logic [3:0] wr_full_gray;

  assign wr_bin_inc = wr_bin + 4'd1;
  assign wr_gray_inc = wr_bin_inc ^ {1'b0, wr_bin_inc[3:1]};

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_push) begin
      wr_bin <= wr_bin_inc;
      wr_gray <= wr_gray_inc;
    end
  end

  stm_sync #(
    .WIDTH(4)
  ) u_rd_sync (
    .clk(wr_clk),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  // Compare with the synchronized read pointer
  assign wr_full_gray = {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign wr_full = wr_gray == wr_full_gray;
  assign wr_full_if_push = wr_gray_inc == wr_full_gray;

  // Store the entries
  logic [WIDTH-1:0] entries [CDC_DEPTH];

  for (genvar i = 0; i < CDC_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    // Write the entry at the pointer on every W handshake. A discarded beat
    // leaves the pointer in place, so that entry is never read.
    stm_clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_load && wr_bin[2:0] == 3'(i)),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wr_data;
    end

    assign entries[i] = entry_q;
  end

  // Synchronize the write pointer
  logic [3:0] wr_gray_sync;
  logic       rd_empty;

  stm_sync #(
    .WIDTH(4)
  ) u_wr_sync (
    .clk(rd_clk),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  // Reset crossing. Either reset clears both sides, each on its own clock's
  // edges. rd_link_n stays low until the write side has been cleared, so the
  // read side never compares its cleared pointer with an older write
  // pointer, and while it is low the FIFO reads as empty, also to the flush.
  assign rd_empty = !rd_link_n || rd_gray == wr_gray_sync;
  assign rd_load = rd_advance && rd_allow && !rd_empty;

  assign rd_bin_inc = rd_bin + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_link_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_load) begin
      rd_bin <= rd_bin_inc;
      rd_gray <= rd_bin_inc ^ {1'b0, rd_bin_inc[3:1]};
    end
  end

  // Pop into the output register
  assign rd_next = entries[rd_bin[2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= rd_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else if (rd_advance) begin
      rd_valid <= rd_load;
    end
  end

  // Report both pointers for the flush
  assign rd_wptr = rd_link_n ? {wr_gray_sync[3], ^wr_gray_sync[3:2], ^wr_gray_sync[3:1], ^wr_gray_sync[3:0]}
                             : rd_bin;
  assign rd_rptr = rd_bin;

endmodule
