// Warp evaluator that scores models by AV1 block warp against the source superblock.
module gme_warp
  import gme_pkg::*;
#(
  parameter int H_LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // SOURCE SRAM
  output logic         src_req,
  output logic         src_we,
  output logic [7:0]   src_addr,
  output logic [127:0] src_wdata,
  input  logic         src_rvalid,
  input  logic [127:0] src_rdata,

  // REFERENCE WINDOW SRAM
  output logic         ref_req,
  output logic         ref_we,
  output logic [7:0]   ref_addr,
  output logic [255:0] ref_wdata,
  input  logic         ref_rvalid,
  input  logic [255:0] ref_rdata,

  // LOAD STREAM
  input  logic         wp_valid,
  input  logic [2:0]   wp_kind,
  input  logic [7:0]   wp_beat,
  input  logic [255:0] wp_data,
  output logic         wp_ready,

  input  cfg_t         cfg_bank [0:1],
  input  logic [1:0]   luma_ended,

  // MODEL TABLE
  output logic [7:0]   rd_tag,
  output logic         rd_entry,
  input  logic         rd_filled,
  input  logic         rd_valid,
  input  logic [31:0]  rd_mat [0:5],

  // RESULTS
  output logic         warp_valid,
  output logic [63:0]  warp_data,
  output logic         warp_last,
  input  logic         warp_ready,

  output logic         frame_end_done,
  output logic [7:0]   frame_end_tag
);

  // Three lanes drain a row every 2.7 cycles, so they get a deeper row buffer.
  localparam int ROW_DEPTH = (H_LANES == 3) ? 8 : 4;

  // COMMAND QUEUE AND SLOTS
  logic               cmd_valid;
  logic               cmd_frame_end;
  logic [7:0]         cmd_tag;
  logic               cmd_entry;
  logic [2:0]         cmd_reason;
  logic               cmd_slot;
  logic               cmd_pop;
  logic               slot_release;
  logic [1:0]         slot_done;
  logic [1:0]         slot_run;
  logic [1:0]         slot_shear_ok;
  logic signed [15:0] slot_alpha [0:1];
  logic signed [15:0] slot_beta [0:1];
  logic signed [15:0] slot_gamma [0:1];
  logic signed [15:0] slot_delta [0:1];
  logic signed [31:0] slot_base_x [0:1];
  logic signed [31:0] slot_base_y [0:1];
  logic signed [17:0] slot_mat [0:1][2:5];
  logic signed [13:0] slot_wx [0:1];
  logic signed [13:0] slot_wy [0:1];
  logic [1:0]         slot_parity;
  logic [6:0]         slot_rows [0:1];
  logic [1:0]         slot_final;

  // READ FRONT
  logic               read_active;
  logic               read_slot;
  logic [6:0]         win_front;
  logic [6:0]         src_front;

  // SRAM ACCESS
  logic               ref_read;
  logic [7:0]         ref_raddr;
  logic [1:0]         ref_tag_kind;
  logic [4:0]         ref_tag_offset;
  logic [3:0]         ref_tag_shift;
  logic [3:0]         ref_tag_top;
  logic [2:0]         ref_tag_column;
  logic               src_read;
  logic [7:0]         src_raddr;
  logic               src_tag_half;
  logic [2:0]         src_tag_row;
  logic               src_tag_upper;
  logic               ref_write;
  logic [7:0]         ref_waddr;
  logic               src_write;
  logic [7:0]         src_waddr;

  // HOLDING BUFFERS
  logic [3:0]         row_wr;
  logic [3:0]         row_rd;
  logic [119:0]       row_buffer [0:ROW_DEPTH-1];
  logic [2:0]         err_wr;
  logic [2:0]         err_rd;
  logic [31:0]        err_buffer [0:3];
  logic [63:0]        src_buffer [0:1][0:7];

  // HALVES
  logic [1:0]         half_claim;
  logic [1:0]         half_hfill;
  logic [1:0]         half_src_fill;
  logic [1:0]         half_vstart;
  logic [1:0]         half_vbusy;
  logic signed [13:0] tbuf [0:1][0:14][0:7];

  // QUEUES
  logic               hq_wr;
  logic               hq_rd;
  logic [15:0]        hq_sx4;
  logic               hq_half;
  logic               hq_toggle;
  logic [2:0]         vq_wr;
  logic [2:0]         vq_rd;
  logic [15:0]        vq_sy4 [0:3];
  logic [3:0]         vq_half;
  logic [3:0]         vq_toggle;
  logic [3:0]         oq_wr;
  logic [3:0]         oq_rd;
  logic [1:0]         oq_kind [0:7];
  logic [7:0]         oq_tag [0:7];
  logic [7:0]         oq_entry;
  logic [5:0]         oq_block [0:7];
  logic [2:0]         oq_reason [0:7];
  logic [1:0]         sum_wr;
  logic [1:0]         sum_rd;
  logic [21:0]        block_error [0:1];

  // MODEL BROADCAST
  logic signed [15:0] bc_alpha;
  logic signed [15:0] bc_beta;
  logic signed [15:0] bc_gamma;
  logic signed [15:0] bc_delta;
  logic               ack_h;
  logic               ack_v;

  // STALL
  logic               stall;
  logic               stall_next;

  // SRAM PORTS
  // Reads of the sequencer win the port, and a load write waits with wp_ready low.
  assign ref_req   = ref_read | ref_write;
  assign ref_we    = ~ref_read;
  assign ref_addr  = ref_read ? ref_raddr : ref_waddr;
  assign ref_wdata = wp_data;
  assign src_req   = src_read | src_write;
  assign src_we    = ~src_read;
  assign src_addr  = src_read ? src_raddr : src_waddr;

  // LOAD
  gme_warp_load u_load (
    .clk           (clk),
    .rst           (rst),
    .wp_valid      (wp_valid),
    .wp_kind       (wp_kind),
    .wp_beat       (wp_beat),
    .wp_data       (wp_data),
    .wp_ready      (wp_ready),
    .luma_ended    (luma_ended),
    .rd_tag        (rd_tag),
    .rd_entry      (rd_entry),
    .rd_filled     (rd_filled),
    .rd_valid      (rd_valid),
    .rd_mat        (rd_mat),
    .ref_read_now  (ref_read),
    .src_read_now  (src_read),
    .ref_write     (ref_write),
    .ref_waddr     (ref_waddr),
    .src_write     (src_write),
    .src_waddr     (src_waddr),
    .src_wdata     (src_wdata),
    .cmd_valid     (cmd_valid),
    .cmd_frame_end (cmd_frame_end),
    .cmd_tag       (cmd_tag),
    .cmd_entry     (cmd_entry),
    .cmd_reason    (cmd_reason),
    .cmd_slot      (cmd_slot),
    .cmd_pop       (cmd_pop),
    .slot_release  (slot_release),
    .slot_done     (slot_done),
    .slot_run      (slot_run),
    .slot_shear_ok (slot_shear_ok),
    .slot_alpha    (slot_alpha),
    .slot_beta     (slot_beta),
    .slot_gamma    (slot_gamma),
    .slot_delta    (slot_delta),
    .slot_base_x   (slot_base_x),
    .slot_base_y   (slot_base_y),
    .slot_mat      (slot_mat),
    .slot_wx       (slot_wx),
    .slot_wy       (slot_wy),
    .slot_parity   (slot_parity),
    .slot_rows     (slot_rows),
    .slot_final    (slot_final),
    .read_active   (read_active),
    .read_slot     (read_slot),
    .win_front     (win_front),
    .src_front     (src_front)
  );

  // SEQUENCER
  gme_warp_seq #(
    .H_LANES (H_LANES)
  ) u_seq (
    .clk            (clk),
    .rst            (rst),
    .stall          (stall),
    .cfg_bank       (cfg_bank),
    .cmd_valid      (cmd_valid),
    .cmd_frame_end  (cmd_frame_end),
    .cmd_tag        (cmd_tag),
    .cmd_entry      (cmd_entry),
    .cmd_reason     (cmd_reason),
    .cmd_slot       (cmd_slot),
    .cmd_pop        (cmd_pop),
    .slot_release   (slot_release),
    .slot_done      (slot_done),
    .slot_run       (slot_run),
    .slot_shear_ok  (slot_shear_ok),
    .slot_alpha     (slot_alpha),
    .slot_beta      (slot_beta),
    .slot_gamma     (slot_gamma),
    .slot_delta     (slot_delta),
    .slot_base_x    (slot_base_x),
    .slot_base_y    (slot_base_y),
    .slot_mat       (slot_mat),
    .slot_wx        (slot_wx),
    .slot_wy        (slot_wy),
    .slot_parity    (slot_parity),
    .slot_rows      (slot_rows),
    .slot_final     (slot_final),
    .read_active    (read_active),
    .read_slot      (read_slot),
    .win_front      (win_front),
    .src_front      (src_front),
    .ref_read       (ref_read),
    .ref_raddr      (ref_raddr),
    .ref_tag_kind   (ref_tag_kind),
    .ref_tag_offset (ref_tag_offset),
    .ref_tag_shift  (ref_tag_shift),
    .ref_tag_top    (ref_tag_top),
    .ref_tag_column (ref_tag_column),
    .src_read       (src_read),
    .src_raddr      (src_raddr),
    .src_tag_half   (src_tag_half),
    .src_tag_row    (src_tag_row),
    .src_tag_upper  (src_tag_upper),
    .row_popped     (row_rd),
    .err_popped     (err_rd),
    .half_claim     (half_claim),
    .half_vstart    (half_vstart),
    .half_vbusy     (half_vbusy),
    .hq_wr          (hq_wr),
    .hq_rd          (hq_rd),
    .hq_sx4         (hq_sx4),
    .hq_half        (hq_half),
    .hq_toggle      (hq_toggle),
    .vq_wr          (vq_wr),
    .vq_rd          (vq_rd),
    .vq_sy4         (vq_sy4),
    .vq_half        (vq_half),
    .vq_toggle      (vq_toggle),
    .oq_wr          (oq_wr),
    .oq_rd          (oq_rd),
    .oq_kind        (oq_kind),
    .oq_tag         (oq_tag),
    .oq_entry       (oq_entry),
    .oq_block       (oq_block),
    .oq_reason      (oq_reason),
    .bc_alpha       (bc_alpha),
    .bc_beta        (bc_beta),
    .bc_gamma       (bc_gamma),
    .bc_delta       (bc_delta),
    .ack_h          (ack_h),
    .ack_v          (ack_v)
  );

  // READ RETURNS
  gme_warp_fetch #(
    .H_LANES (H_LANES)
  ) u_fetch (
    .clk            (clk),
    .rst            (rst),
    .ref_read       (ref_read),
    .ref_tag_kind   (ref_tag_kind),
    .ref_tag_offset (ref_tag_offset),
    .ref_tag_shift  (ref_tag_shift),
    .ref_tag_top    (ref_tag_top),
    .ref_tag_column (ref_tag_column),
    .src_read       (src_read),
    .src_tag_half   (src_tag_half),
    .src_tag_row    (src_tag_row),
    .src_tag_upper  (src_tag_upper),
    .ref_rvalid     (ref_rvalid),
    .ref_rdata      (ref_rdata),
    .src_rvalid     (src_rvalid),
    .src_rdata      (src_rdata),
    .row_wr         (row_wr),
    .row_buffer     (row_buffer),
    .err_wr         (err_wr),
    .err_buffer     (err_buffer),
    .src_buffer     (src_buffer),
    .half_src_fill  (half_src_fill)
  );

  // HORIZONTAL LANES
  gme_warp_hgroup #(
    .H_LANES (H_LANES)
  ) u_hgroup (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stall_next  (stall_next),
    .hq_wr       (hq_wr),
    .hq_rd       (hq_rd),
    .hq_sx4      (hq_sx4),
    .hq_half     (hq_half),
    .hq_toggle   (hq_toggle),
    .row_wr      (row_wr),
    .row_rd      (row_rd),
    .row_buffer  (row_buffer),
    .bc_alpha    (bc_alpha),
    .bc_beta     (bc_beta),
    .ack         (ack_h),
    .half_vstart (half_vstart),
    .half_vbusy  (half_vbusy),
    .half_hfill  (half_hfill),
    .tbuf        (tbuf)
  );

  // VERTICAL LANES
  gme_warp_vgroup #(
    .H_LANES (H_LANES)
  ) u_vgroup (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stall_next    (stall_next),
    .vq_wr         (vq_wr),
    .vq_rd         (vq_rd),
    .vq_sy4        (vq_sy4),
    .vq_half       (vq_half),
    .vq_toggle     (vq_toggle),
    .bc_gamma      (bc_gamma),
    .bc_delta      (bc_delta),
    .ack           (ack_v),
    .half_claim    (half_claim),
    .half_hfill    (half_hfill),
    .half_src_fill (half_src_fill),
    .half_vstart   (half_vstart),
    .half_vbusy    (half_vbusy),
    .tbuf          (tbuf),
    .src_buffer    (src_buffer),
    .sum_wr        (sum_wr),
    .sum_rd        (sum_rd),
    .block_error   (block_error)
  );

  // RESULTS AND GAINS
  gme_warp_out u_out (
    .clk            (clk),
    .rst            (rst),
    .cfg_bank       (cfg_bank),
    .oq_wr          (oq_wr),
    .oq_rd          (oq_rd),
    .oq_kind        (oq_kind),
    .oq_tag         (oq_tag),
    .oq_entry       (oq_entry),
    .oq_block       (oq_block),
    .oq_reason      (oq_reason),
    .sum_wr         (sum_wr),
    .sum_rd         (sum_rd),
    .block_error    (block_error),
    .err_wr         (err_wr),
    .err_rd         (err_rd),
    .err_buffer     (err_buffer),
    .warp_valid     (warp_valid),
    .warp_data      (warp_data),
    .warp_last      (warp_last),
    .warp_ready     (warp_ready),
    .stall          (stall),
    .stall_next     (stall_next),
    .frame_end_done (frame_end_done),
    .frame_end_tag  (frame_end_tag)
  );

endmodule
