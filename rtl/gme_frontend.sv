// Input packet decoder with configuration banks, luma serializer and load stream.
module gme_frontend
  import gme_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  // INPUT STREAM
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output cfg_t         cfg_bank [0:1],

  // LUMA TO THE DETECTOR
  output logic         luma_valid,
  output logic [7:0]   luma_sample,
  output logic         luma_first,
  output logic [7:0]   luma_tag,
  input  logic         luma_ready,
  output logic         luma_abort,
  input  logic         frame_path_busy,
  output logic [1:0]   luma_ended,

  // LOAD STREAM TO THE WARP EVALUATOR
  output logic         wp_valid,
  output logic [2:0]   wp_kind,
  output logic [7:0]   wp_beat,
  output logic [255:0] wp_data,
  input  logic         wp_ready,
  input  logic         frame_end_done,
  input  logic [7:0]   frame_end_tag,

  // MODEL TABLE
  output logic         host_model_we,
  output logic [7:0]   host_model_tag,
  output logic [31:0]  host_model_mat [0:5],
  output logic [1:0]   bank_take,

  // STATUS PACKETS
  output logic         status_valid,
  output logic [63:0]  status_data,
  output logic         status_last,
  input  logic         status_ready
);

  // Cycles that a taken sample or abort counts as path activity before
  // frame_path_busy, registered here, can show it.
  localparam logic [2:0] PATH_GUARD = 3'd4;

  // PACKET STATES (ONE-HOT)
  localparam int ST_HEAD    = 0;   // header in the buffer, decoded this cycle
  localparam int ST_CHECK   = 1;   // decoded header checked against bank and frame state
  localparam int ST_ACT     = 2;   // checked header waits for its resources
  localparam int ST_LUMA    = 3;   // luma row data, one sample a cycle
  localparam int ST_LOAD    = 4;   // SOURCE or WINDOW data onto the load stream
  localparam int ST_CANCEL  = 5;   // cancel beat after a short SOURCE or WINDOW
  localparam int ST_DISCARD = 6;   // drop beats up to tlast
  localparam int ST_ABORT   = 7;   // wait for the luma path to drain, then abort the frame

  // INPUT SKID BUFFER
  logic         beat_valid;
  logic [255:0] beat;
  logic         beat_last;
  logic         take;

  gme_frontend_skid u_skid (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat),
    .beat_last     (beat_last),
    .beat_take     (take)
  );

  // STATE
  logic [7:0]   st;
  logic [7:0]   st_next;
  logic         then_discard;       // ST_ABORT continues into ST_DISCARD
  logic [2:0]   load_kind;
  logic [7:0]   data_index;
  logic         at_last;            // current data beat is the last one the type allows
  logic [7:0]   exp_last;
  logic [31:0]  sample_sel;         // one-hot sample of the current luma beat
  logic         first_pending;

  logic [1:0]   cfg_valid;          // bank taken and not yet released
  logic [1:0]   fe_accepted;        // FRAME_END of the bank's tag accepted
  logic [1:0]   fe_seen;            // warp evaluator finished that FRAME_END
  logic [147:0] cfg_body [0:1];
  logic [7:0]   cfg_tag [0:1];

  logic         frame_active;
  logic [7:0]   frame_tag;
  logic [8:0]   next_row;
  logic [7:0]   path_tag;
  logic [2:0]   guard;
  logic         busy_q;
  logic         fe_done_q;
  logic [7:0]   fe_tag_q;

  logic         sb_exists;
  logic [7:0]   sb_tag;

  logic [15:0]  count_after;        // error count that the next status packet reports

  // DECODED HEADER
  logic [7:0]   ev_type;
  logic [7:0]   ev_tag;
  logic         ev_bank;
  logic         ev_last;
  logic [8:0]   ev_row;
  logic         ev_short_tail;      // last beat of the row holds 16 samples
  logic [7:0]   ev_exp_last;
  logic         ev_config;
  logic         ev_luma;
  logic         ev_model;
  logic         ev_source;
  logic         ev_window;
  logic         ev_frame_end;
  logic         ev_config_ok;
  logic         ev_model_ok;
  logic         ev_sb_inside;
  logic         ev_row0;
  logic         ev_row_next;
  logic         ev_final_row;
  logic         ev_tag_cfg;         // tag equals the tag stored in its bank
  logic         ev_tag_frame;       // tag equals the open luma frame's tag
  logic         ev_tag_sb;          // tag equals the current superblock's tag

  // CHECKED HEADER
  logic         ck_need_status;
  logic [3:0]   ck_code;
  logic         ck_wait_cfg;
  logic         ck_wait_wp;
  logic         ck_wait_path;
  logic         ck_wait_model;
  logic         ck_cfg;
  logic         ck_frame_end;
  logic         ck_load;
  logic         ck_row;
  logic         ck_start;
  logic         ck_dummy;
  logic [2:0]   ck_wp_kind;
  logic [7:0]   ck_after;           // state after the action

  // HEADER FIELDS
  logic [7:0]   hdr_type;
  logic [7:0]   hdr_tag;
  logic         hdr_bank;
  logic [8:0]   hdr_row;
  logic [8:0]   hdr_sb_x;
  logic [8:0]   hdr_sb_y;
  logic [8:0]   hdr_width;          // geometry of the bank named by the header
  logic [8:0]   hdr_height;

  assign hdr_type   = beat[7:0];
  assign hdr_tag    = beat[15:8];
  assign hdr_bank   = beat[8];
  assign hdr_row    = beat[24:16];
  assign hdr_sb_x   = beat[24:16];
  assign hdr_sb_y   = beat[33:25];
  assign hdr_width  = cfg_bank[hdr_bank].width;
  assign hdr_height = cfg_bank[hdr_bank].height;

  // CONFIG FIELDS
  logic [8:0]   new_width;
  logic [8:0]   new_height;
  logic [7:0]   new_fast_t;
  logic [5:0]   new_radius;
  logic [4:0]   new_ratio;
  logic [31:0]  new_seed;
  logic [6:0]   new_hyps;
  logic [147:0] new_body;           // cfg_t without its valid bit

  assign new_width  = beat[24:16];
  assign new_height = beat[33:25];
  assign new_fast_t = beat[41:34];
  assign new_radius = beat[47:42];
  assign new_ratio  = beat[52:48];
  assign new_seed   = beat[95:64];
  assign new_hyps   = beat[102:96];
  assign new_body   = {beat[15:8], new_width, new_height, new_fast_t, new_radius, new_ratio,
                       beat[62:53], new_seed, new_hyps, beat[115:104], beat[121:120],
                       beat[135:128], beat[191:160]};

  // FIELD CHECKS
  logic        config_ok;
  logic        model_ok;
  logic [31:0] hdr_mat [0:5];

  assign config_ok = (new_width >= 9'd32) & (new_width <= 9'd480) & (new_width[3:0] == 4'd0)
                   & (new_height >= 9'd8) & (new_height <= 9'd270)
                   & (new_fast_t != 8'd0)
                   & (new_radius != 6'd0)
                   & (new_ratio != 5'd0) & (new_ratio <= 5'd16)
                   & (new_seed != 32'd0)
                   & (new_hyps != 7'd0) & (new_hyps <= 7'd64);

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      hdr_mat[k] = beat[32 * k + 32 +: 32];
    end
  end

  assign model_ok = beat[16]
                  & ($signed(hdr_mat[0]) >= -32'sd4194304) & ($signed(hdr_mat[0]) <= 32'sd4194304)
                  & ($signed(hdr_mat[1]) >= -32'sd4194304) & ($signed(hdr_mat[1]) <= 32'sd4194304)
                  & ($signed(hdr_mat[2]) >= 32'sd57344) & ($signed(hdr_mat[2]) <= 32'sd73728)
                  & ($signed(hdr_mat[3]) >= -32'sd8192) & ($signed(hdr_mat[3]) <= 32'sd8192)
                  & ($signed(hdr_mat[4]) >= -32'sd8192) & ($signed(hdr_mat[4]) <= 32'sd8192)
                  & ($signed(hdr_mat[5]) >= 32'sd57344) & ($signed(hdr_mat[5]) <= 32'sd73728);

  // HEADER DECODE
  // Compares against frame_tag, sb_tag, cfg_tag and next_row stay valid into
  // ST_CHECK, because only this state machine's own actions change them.
  logic decode;

  always_ff @(posedge clk) begin
    if (decode) begin
      ev_type       <= hdr_type;
      ev_tag        <= hdr_tag;
      ev_bank       <= hdr_bank;
      ev_last       <= beat_last;
      ev_row        <= hdr_row;
      ev_short_tail <= hdr_width[4];
      ev_config     <= (hdr_type == PKT_CONFIG);
      ev_luma       <= (hdr_type == PKT_LUMA);
      ev_model      <= (hdr_type == PKT_MODEL);
      ev_source     <= (hdr_type == PKT_SOURCE);
      ev_window     <= (hdr_type == PKT_WINDOW);
      ev_frame_end  <= (hdr_type == PKT_FRAME_END);
      ev_config_ok  <= config_ok;
      ev_model_ok   <= model_ok;
      ev_sb_inside  <= ({hdr_sb_x, 3'b000} < {3'b000, hdr_width})
                     & ({hdr_sb_y, 3'b000} < {3'b000, hdr_height});
      ev_row0       <= (hdr_row == 9'd0);
      ev_row_next   <= (hdr_row == next_row);
      ev_final_row  <= (hdr_row + 9'd1 == hdr_height);
      ev_tag_cfg    <= (hdr_tag == cfg_tag[hdr_bank]);
      ev_tag_frame  <= (hdr_tag == frame_tag);
      ev_tag_sb     <= (hdr_tag == sb_tag);
      if (hdr_type == PKT_SOURCE) begin
        ev_exp_last <= 8'(SOURCE_BEATS - 1);
      end else if (hdr_type == PKT_WINDOW) begin
        ev_exp_last <= 8'(WINDOW_BEATS - 1);
      end else begin
        ev_exp_last <= {4'b0000, 4'((hdr_width - 9'd1) >> 5)};
      end
    end
  end

  // BANK HOLDING
  // A bank stops holding its tag once its FRAME_END is accepted and no luma
  // frame of that tag is open, even while the release itself still waits.
  logic [1:0] bank_free;
  logic       holds;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = ~cfg_valid[b] | (fe_accepted[b] & ~(frame_active & (frame_tag == cfg_tag[b])));
    end
  end

  assign holds = ~bank_free[ev_bank] & ev_tag_cfg;

  // HEADER CHECK
  logic       row_expected;
  logic [3:0] code;
  logic       data_type;
  logic       zero_type;

  assign row_expected = frame_active ? (ev_tag_frame & ev_row_next) : ev_row0;
  assign data_type    = ev_luma | ev_source | ev_window;
  assign zero_type    = ev_config | ev_model | ev_frame_end;

  always_comb begin
    code = ERR_TYPE;
    if (ev_config) begin
      if (holds) begin
        code = ERR_BANK;
      end else if (bank_free[ev_bank] & ~ev_config_ok) begin
        code = ERR_FIELD;
      end else begin
        code = 4'd0;
      end
    end else if (ev_luma) begin
      if (~holds) begin
        code = ERR_FIELD;
      end else if (~row_expected) begin
        code = ERR_ROW;
      end else begin
        code = 4'd0;
      end
    end else if (ev_model) begin
      code = (holds & ev_model_ok) ? 4'd0 : ERR_FIELD;
    end else if (ev_source) begin
      code = (holds & ev_sb_inside) ? 4'd0 : ERR_FIELD;
    end else if (ev_window) begin
      code = (holds & sb_exists & ev_tag_sb) ? 4'd0 : ERR_FIELD;
    end else if (ev_frame_end) begin
      code = holds ? 4'd0 : ERR_FIELD;
    end
  end

  always_ff @(posedge clk) begin
    if (st[ST_CHECK]) begin
      ck_need_status <= (code != 4'd0) | (zero_type & ~ev_last) | (data_type & ev_last);
      ck_code        <= (code != 4'd0) ? code : ERR_LENGTH;
      ck_wait_cfg    <= (code == 4'd0) & ev_config;
      ck_wait_wp     <= (code == 4'd0) & (ev_frame_end | ev_source | ev_window);
      ck_wait_path   <= (code == 4'd0) & ev_luma & ev_row0;
      ck_wait_model  <= (code == 4'd0) & ev_model;
      ck_cfg         <= (code == 4'd0) & ev_config;
      ck_frame_end   <= (code == 4'd0) & ev_frame_end;
      ck_load        <= (code == 4'd0) & (ev_source | ev_window);
      ck_row         <= (code == 4'd0) & ev_luma;
      ck_start       <= (code == 4'd0) & ev_luma & ev_row0;
      ck_dummy       <= (code == 4'd0) & ev_luma & ev_row0 & ev_last;
      ck_wp_kind     <= ev_frame_end ? WP_FRAME_END : (ev_source ? WP_SRC_HDR : WP_WIN_HDR);
      ck_after       <= 8'd0;
      if ((code != 4'd0) & ev_luma & frame_active) begin
        ck_after[ST_ABORT] <= 1'b1;
      end else if ((code == 4'd0) & (ev_source | ev_window)) begin
        ck_after[ST_CANCEL] <= ev_last;
        ck_after[ST_LOAD]   <= ~ev_last;
      end else if ((code == 4'd0) & ev_luma) begin
        ck_after[ST_ABORT] <= ev_last;
        ck_after[ST_LUMA]  <= ~ev_last;
      end else begin
        ck_after[ST_HEAD]    <= ev_last;
        ck_after[ST_DISCARD] <= ~ev_last;
      end
    end
  end

  // LUMA STAGE
  // The detector takes a sample in every cycle out of reset (luma_ready is its reset
  // inverted), so the output register needs no spare behind it.
  logic       luma_out_open;
  logic       luma_busy;
  logic       lpush;
  logic [7:0] lpush_sample;
  logic       lpush_first;

  assign lpush_first   = first_pending | st[ST_ACT];
  assign luma_out_open = ~luma_valid | luma_ready;
  assign luma_busy     = luma_valid;

  always_comb begin
    lpush_sample = 8'd0;
    for (int x = 0; x < 32; x++) begin
      lpush_sample = lpush_sample | (beat[8 * x +: 8] & {8{sample_sel[x]}});
    end
  end

  // LOAD STREAM SOURCE
  logic       wpush;
  logic [2:0] wpush_kind;
  logic [7:0] wpush_beat;
  logic       wpa_ready;
  logic       near_occupied;
  logic       far_occupied;
  logic       pipe_empty;

  // The warp evaluator reads luma_ended and the model table when it accepts a
  // WINDOW header, so every change to either waits until the load stream has
  // delivered all earlier beats.
  assign pipe_empty = ~near_occupied & ~far_occupied;

  // PATH ACTIVITY
  logic path_working;

  assign path_working = frame_active | luma_busy | (guard != 3'd0) | busy_q;

  // PACKET CONTROL
  logic       status_free;
  logic       sfire;
  logic [3:0] scode;
  logic       act;
  logic       cfg_write;
  logic       fe_accept;
  logic       frame_start;
  logic       frame_done;
  logic       abort_now;
  logic       sb_set;
  logic       data_take;
  logic       sample_last;
  logic       short_beat;
  logic       long_beat;

  assign status_free = ~status_valid;
  assign short_beat  = beat_last & ~at_last;
  assign long_beat   = at_last & ~beat_last;
  assign sample_last = sample_sel[31] | (at_last & ev_short_tail & sample_sel[15]);

  // STATE MOVES
  logic act_ok;
  logic go_act;
  logic go_luma_short;
  logic go_luma_push;
  logic go_luma_end;
  logic go_row_end;
  logic go_load;
  logic go_load_end;
  logic go_cancel;
  logic go_discard;
  logic go_abort;

  assign act_ok        = (~ck_need_status | status_free)
                       & ~(ck_wait_cfg & cfg_valid[ev_bank])
                       & ~(ck_wait_wp & ~wpa_ready)
                       & ~(ck_wait_path & (path_working | ~pipe_empty))
                       & ~(ck_wait_model & ~host_model_we);
  assign go_act        = st[ST_ACT] & act_ok;
  assign go_luma_short = st[ST_LUMA] & beat_valid & short_beat & status_free;
  assign go_luma_push  = st[ST_LUMA] & beat_valid & ~short_beat
                       & (~(sample_last & long_beat) | status_free)
                       & (~(sample_last & at_last & ev_final_row) | pipe_empty);
  assign go_luma_end   = go_luma_push & sample_last;
  assign go_row_end    = go_luma_end & at_last;
  assign go_load       = st[ST_LOAD] & beat_valid & wpa_ready & (~(short_beat | long_beat) | status_free);
  assign go_load_end   = go_load & at_last;
  assign go_cancel     = st[ST_CANCEL] & wpa_ready;
  assign go_discard    = st[ST_DISCARD] & beat_valid;
  assign go_abort      = st[ST_ABORT] & ~luma_busy & pipe_empty;

  // ACTIONS
  assign decode      = st[ST_HEAD] & beat_valid;
  assign act         = go_act;
  assign take        = go_act | go_luma_short | go_luma_end | go_load | go_discard;
  assign data_take   = go_luma_end | go_load;
  assign sfire       = (go_act & ck_need_status) | go_luma_short | (go_row_end & long_beat)
                     | (go_load & short_beat) | (go_load_end & long_beat);
  assign scode       = st[ST_ACT] ? ck_code : ERR_LENGTH;
  assign cfg_write   = go_act & ck_cfg;
  assign fe_accept   = go_act & ck_frame_end;
  assign sb_set      = go_act & ck_load & ev_source;
  assign frame_start = go_act & ck_start;
  assign frame_done  = go_row_end & ev_final_row;
  assign abort_now   = go_abort;

  // A row 0 that ends before its first full beat still opens the frame with
  // one sample, so the detector has a frame to abort.
  assign lpush       = (go_act & ck_dummy) | (go_luma_short & first_pending) | go_luma_push;

  assign wpush       = (go_act & (ck_frame_end | ck_load)) | go_load | go_cancel;
  assign wpush_kind  = st[ST_ACT] ? ck_wp_kind : (st[ST_CANCEL] ? WP_CANCEL : load_kind);
  assign wpush_beat  = st[ST_ACT] ? 8'd0 : data_index;

  // NEXT STATE
  assign st_next[ST_HEAD]    = (st[ST_HEAD] & ~beat_valid) | (go_act & ck_after[ST_HEAD])
                             | (go_row_end & ~long_beat) | (go_load_end & ~long_beat) | go_cancel
                             | (go_discard & beat_last) | (go_abort & ~then_discard);
  assign st_next[ST_CHECK]   = decode;
  assign st_next[ST_ACT]     = st[ST_CHECK] | (st[ST_ACT] & ~act_ok);
  assign st_next[ST_LUMA]    = (go_act & ck_after[ST_LUMA]) | (st[ST_LUMA] & ~go_luma_short & ~go_row_end);
  assign st_next[ST_LOAD]    = (go_act & ck_after[ST_LOAD]) | (st[ST_LOAD] & ~(go_load & (short_beat | at_last)));
  assign st_next[ST_CANCEL]  = (go_act & ck_after[ST_CANCEL]) | (go_load & short_beat) | (st[ST_CANCEL] & ~wpa_ready);
  assign st_next[ST_DISCARD] = (go_act & ck_after[ST_DISCARD]) | (go_row_end & long_beat) | (go_load_end & long_beat)
                             | (st[ST_DISCARD] & ~(beat_valid & beat_last)) | (go_abort & then_discard);
  assign st_next[ST_ABORT]   = (go_act & ck_after[ST_ABORT]) | go_luma_short | (st[ST_ABORT] & ~go_abort);

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      st <= 8'd1 << ST_HEAD;
    end else begin
      st <= st_next;
    end
  end

  // Only a header error enters ST_ABORT with beats still to drop.
  always_ff @(posedge clk) begin
    if (act) begin
      then_discard <= ~ev_last;
    end else if (st[ST_LUMA]) begin
      then_discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (act) begin
      load_kind  <= ev_source ? WP_SRC_DATA : WP_WIN_DATA;
      exp_last   <= ev_exp_last;
      data_index <= 8'd0;
      at_last    <= (ev_exp_last == 8'd0);
    end else if (data_take) begin
      data_index <= data_index + 8'd1;
      at_last    <= (data_index + 8'd1 == exp_last);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | act) begin
      sample_sel <= 32'd1;
    end else if (lpush & st[ST_LUMA] & ~short_beat) begin
      sample_sel <= sample_last ? 32'd1 : {sample_sel[30:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
    end else if (act) begin
      first_pending <= ck_start & ~ev_last;
    end else if (lpush) begin
      first_pending <= 1'b0;
    end
  end

  // LUMA FRAME
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      luma_ended   <= 2'b00;
    end else begin
      if (frame_start) begin
        frame_active        <= 1'b1;
        luma_ended[ev_bank] <= 1'b0;
      end
      if (frame_done | abort_now) begin
        frame_active             <= 1'b0;
        luma_ended[frame_tag[0]] <= 1'b1;
      end
      if (cfg_write) begin
        luma_ended[ev_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_tag <= ev_tag;
      path_tag  <= ev_tag;
      luma_tag  <= ev_tag;
    end
    if (act & ck_row) begin
      next_row <= ev_row + 9'd1;
    end
  end

  // PATH GUARD AND INPUT FLOPS
  always_ff @(posedge clk) begin
    if (rst) begin
      guard     <= 3'd0;
      busy_q    <= 1'b0;
      fe_done_q <= 1'b0;
    end else begin
      busy_q    <= frame_path_busy;
      fe_done_q <= frame_end_done;
      if ((luma_valid & luma_ready) | abort_now) begin
        guard <= PATH_GUARD;
      end else if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fe_tag_q <= frame_end_tag;
  end

  // CONFIGURATION BANKS
  logic [1:0] release_bank;
  logic [1:0] cfg_clk;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      release_bank[b] = cfg_valid[b] & fe_accepted[b] & fe_seen[b]
                      & ~(path_working & (path_tag == cfg_tag[b]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid   <= 2'b00;
      fe_accepted <= 2'b00;
      fe_seen     <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (cfg_write & (ev_bank == b[0])) begin
          cfg_valid[b]   <= 1'b1;
          fe_accepted[b] <= 1'b0;
          fe_seen[b]     <= 1'b0;
        end else if (release_bank[b]) begin
          cfg_valid[b]   <= 1'b0;
          fe_accepted[b] <= 1'b0;
          fe_seen[b]     <= 1'b0;
        end else begin
          if (fe_accept & (ev_bank == b[0])) begin
            fe_accepted[b] <= 1'b1;
          end
          if (fe_done_q & cfg_valid[b] & (fe_tag_q == cfg_tag[b])) begin
            fe_seen[b] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [147:0] body_q;

    gme_clock_gate u_gate (
      .clk     (clk),
      .en      ((cfg_write & (ev_bank == 1'(b))) | rst),
      .test_en (scan_en),
      .gclk    (cfg_clk[b])
    );

    always_ff @(posedge cfg_clk[b]) begin
      body_q <= new_body;
    end

    assign cfg_body[b] = body_q;
    assign cfg_bank[b] = {cfg_valid[b], cfg_body[b]};
    assign cfg_tag[b]  = cfg_body[b][147:140];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_take <= 2'b00;
    end else begin
      bank_take[0] <= cfg_write & ~ev_bank;
      bank_take[1] <= cfg_write & ev_bank;
    end
  end

  // CURRENT SUPERBLOCK
  always_ff @(posedge clk) begin
    if (rst) begin
      sb_exists <= 1'b0;
    end else if (sb_set) begin
      sb_exists <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sb_set) begin
      sb_tag <= ev_tag;
    end
  end

  // HOST MODEL
  // The write pulse comes a cycle before the header is taken, so the header
  // still drives the parameters from the buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_model_we <= 1'b0;
    end else begin
      host_model_we <= st[ST_ACT] & ck_wait_model & pipe_empty & ~host_model_we
                     & (~ck_need_status | status_free);
    end
  end

  assign host_model_tag = ev_tag;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      host_model_mat[k] = hdr_mat[k];
    end
  end

  // STATUS PACKETS
  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
      count_after  <= 16'd1;
    end else begin
      if (sfire) begin
        status_valid <= 1'b1;
        if (count_after != 16'hFFFF) begin
          count_after <= count_after + 16'd1;
        end
      end else if (status_ready) begin
        status_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sfire) begin
      status_data <= {16'd0, count_after, 4'd0, scode, ev_type, ev_tag, OUT_STATUS};
    end
  end

  assign status_last = 1'b1;

  // LUMA OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_valid <= 1'b0;
      luma_abort <= 1'b0;
    end else begin
      if (luma_out_open) begin
        luma_valid <= lpush;
      end
      luma_abort <= abort_now;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_out_open) begin
      luma_sample <= lpush_sample;
      luma_first  <= lpush_first;
    end
  end

  // A sample pushed against a closed output register would be lost.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lpush && !luma_out_open)) else $error("luma sample pushed while the detector holds luma_ready low");
    end
  end

  // LOAD STREAM PIPELINE
  // Two registered stages carry the stream from the west strip to the warp
  // evaluator. Each stage's ready is a flop, so no ready path crosses the die.
  logic         wpb_valid;
  logic [2:0]   wpb_kind;
  logic [7:0]   wpb_beat;
  logic [255:0] wpb_data;
  logic         wpb_ready;

  gme_frontend_load_stage u_load_near (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (wpush),
    .in_kind   (wpush_kind),
    .in_beat   (wpush_beat),
    .in_data   (beat),
    .in_ready  (wpa_ready),
    .out_valid (wpb_valid),
    .out_kind  (wpb_kind),
    .out_beat  (wpb_beat),
    .out_data  (wpb_data),
    .out_ready (wpb_ready),
    .occupied  (near_occupied)
  );

  gme_frontend_load_stage u_load_far (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (wpb_valid),
    .in_kind   (wpb_kind),
    .in_beat   (wpb_beat),
    .in_data   (wpb_data),
    .in_ready  (wpb_ready),
    .out_valid (wp_valid),
    .out_kind  (wp_kind),
    .out_beat  (wp_beat),
    .out_data  (wp_data),
    .out_ready (wp_ready),
    .occupied  (far_occupied)
  );

endmodule
