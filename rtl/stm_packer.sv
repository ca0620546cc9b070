// Per-master packet packer
module stm_packer
  import stm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 pop_load,
  input  logic [3:0]           pop_next_master,
  input  logic                 pop_valid,
  input  logic [3:0]           pop_master,
  input  logic [15:0]          pop_channel,
  input  logic [39:0]          pop_ts,
  input  logic [3:0]           pop_wptr,
  input  logic [3:0]           pop_rptr,

  input  logic                 dec_valid,
  input  logic [3:0]           dec_master,
  input  logic [MASTERS-1:0]   dec_onehot,
  input  logic [15:0]          dec_channel,
  input  logic [1:0]           dec_type,
  input  logic [63:0]          dec_data,
  input  logic                 dec_size64,
  input  logic [39:0]          dec_ts,

  output logic                 advance,

  input  logic [MASTERS-1:0]   fifo_busy,
  input  logic                 drop_valid,
  input  logic [4:0]           drop_master,
  input  logic                 flush_req,
  output logic                 flush_done,

  output logic                 pkt_valid,
  output logic [4:0]           pkt_master,
  output logic [127:0]         pkt_word
);

  logic                        head_valid;
  logic [MASTERS-1:0]          head_onehot;
  logic [3:0]                  head_master;
  logic [4*PACKET_NIBBLES-1:0] head_packet;
  logic                        head_c16;
  logic                        head_resync;
  logic                        head_fits_empty;
  logic [4:0]                  head_len_all;
  logic [4:0]                  head_room_all;
  logic                        head_done;
  logic                        head_peel;

  logic                        flush_start;
  logic                        flush_pop_old;
  logic                        flush_old;
  logic                        sweep_start;
  logic                        sweep_active;

  stm_packer_encoder u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pop_load(pop_load),
    .pop_next_master(pop_next_master),
    .pop_valid(pop_valid),
    .pop_master(pop_master),
    .pop_channel(pop_channel),
    .pop_ts(pop_ts),
    .dec_valid(dec_valid),
    .dec_master(dec_master),
    .dec_onehot(dec_onehot),
    .dec_channel(dec_channel),
    .dec_type(dec_type),
    .dec_data(dec_data),
    .dec_size64(dec_size64),
    .dec_ts(dec_ts),
    .drop_valid(drop_valid),
    .drop_master(drop_master),
    .flush_start(flush_start),
    .flush_pop_old(flush_pop_old),
    .flush_old(flush_old),
    .advance(advance),
    .head_done(head_done),
    .head_peel(head_peel),
    .head_valid(head_valid),
    .head_onehot(head_onehot),
    .head_master(head_master),
    .head_packet(head_packet),
    .head_c16(head_c16),
    .head_resync(head_resync),
    .head_fits_empty(head_fits_empty),
    .head_len_all(head_len_all),
    .head_room_all(head_room_all)
  );

  stm_packer_words u_words (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_onehot(head_onehot),
    .head_master(head_master),
    .head_packet(head_packet),
    .head_c16(head_c16),
    .head_resync(head_resync),
    .head_fits_empty(head_fits_empty),
    .head_len_all(head_len_all),
    .head_room_all(head_room_all),
    .head_done(head_done),
    .head_peel(head_peel),
    .fifo_busy(fifo_busy),
    .drop_valid(drop_valid),
    .drop_master(drop_master),
    .sweep_start(sweep_start),
    .sweep_active(sweep_active),
    .pkt_valid(pkt_valid),
    .pkt_master(pkt_master),
    .pkt_word(pkt_word)
  );

  // Run the flush handshake
  localparam logic [1:0] FLUSH_IDLE = 2'd0;
  localparam logic [1:0] FLUSH_WAIT = 2'd1;
  localparam logic [1:0] FLUSH_SWEEP = 2'd2;
  localparam logic [1:0] FLUSH_DONE = 2'd3;

  logic [1:0] flush_state;
  logic [3:0] flush_target;
  logic       flush_reached;
  logic       reached_now;

  // Every write up to the target has been popped once the read pointer
  // meets it, or once the FIFO runs empty. The empty case also ends the wait
  // after a cluster reset.
  assign reached_now = pop_rptr == flush_target || pop_rptr == pop_wptr;
  assign flush_start = flush_state == FLUSH_IDLE && flush_req;
  assign flush_pop_old = flush_state == FLUSH_WAIT && !flush_reached && !reached_now;
  assign sweep_start = flush_state == FLUSH_WAIT && flush_reached && !flush_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_reached <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_req) begin
            flush_state <= FLUSH_WAIT;
            flush_reached <= 1'b0;
          end
        end
        FLUSH_WAIT: begin
          flush_reached <= flush_reached || reached_now;
          if (sweep_start) begin
            flush_state <= FLUSH_SWEEP;
          end
        end
        FLUSH_SWEEP: begin
          if (!sweep_active) begin
            flush_state <= FLUSH_DONE;
            flush_done <= 1'b1;
          end
        end
        default: begin
          if (!flush_req) begin
            flush_state <= FLUSH_IDLE;
            flush_done <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      flush_target <= pop_wptr;
    end
  end

endmodule
