// Core of the translation cache: the lookup pipeline from the DMA skid
// buffer through the four way slices to the S5 decision, and the tracker,
// install buffer, pending buffer, invalidation engine and sweeps around it.
// Every array access passes S1 to S5 in order, one a cycle, so a hit leaves
// the response register five edges after its request was taken.
module atc_core
  import atc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        por_rst,
  input  logic        test_enable,

  input  logic        dma_req_valid,
  output logic        dma_req_ready,
  // the page offset stays with the hub
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] dma_req_iova,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]  dma_req_func,
  input  logic [9:0]  dma_req_tag,
  output logic        dma_rsp_valid,
  input  logic        dma_rsp_ready,
  output logic [9:0]  dma_rsp_tag,
  output logic [1:0]  dma_rsp_status,
  output logic [51:0] dma_rsp_page,
  output logic [7:0]  dma_rsp_perm,

  output logic        ats_req_valid,
  input  logic        ats_req_ready,
  output logic [7:0]  ats_req_tag,
  output logic [5:0]  ats_req_func,
  output logic [51:0] ats_req_page,
  input  logic        ats_cpl_valid,
  output logic        ats_cpl_ready,
  input  logic [7:0]  ats_cpl_tag,
  input  logic [1:0]  ats_cpl_status,
  input  logic [51:0] ats_cpl_page,
  input  logic [1:0]  ats_cpl_size,
  input  logic [7:0]  ats_cpl_perm,

  input  logic        inv_req_valid,
  output logic        inv_req_ready,
  input  logic [4:0]  inv_req_itag,
  input  logic [5:0]  inv_req_func,
  input  logic [51:0] inv_req_page,
  input  logic        inv_req_size,
  input  logic        inv_req_global,
  output logic        inv_cpl_valid,
  input  logic        inv_cpl_ready,
  output logic [5:0]  inv_cpl_func,
  output logic [4:0]  inv_cpl_itag,

  input  logic        probe_valid,
  output logic        probe_ready,
  input  logic [5:0]  probe_func,
  input  logic [51:0] probe_page,

  input  logic        func_cfg_valid,
  input  logic        func_cfg_write,
  input  logic        func_cfg_ctrl,
  input  logic [5:0]  func_cfg_index,
  input  logic [31:0] func_cfg_wdata,
  output logic        func_cfg_done,
  output logic [31:0] func_cfg_rdata,
  output logic        func_cfg_error,
  output logic [63:0] func_enabled,

  output logic        init_busy,
  output logic        enable_busy,
  output logic        inv_busy,
  output logic [6:0]  tracker_used,
  output logic [1:0]  epoch,

  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [2:0]  bist_background,
  input  logic        bist_write_invert,
  input  logic        bist_check,
  input  logic        bist_expect_invert,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);

  localparam int PI = PENDING_INDEX_WIDTH;
  localparam int PC = PENDING_COUNT_WIDTH;
  localparam int TI = TRACKER_INDEX_WIDTH;
  localparam int TC = TRACKER_COUNT_WIDTH;

  logic accept_enable;
  logic init_running;
  logic rst_seen;

  // S0
  logic        head_valid;
  logic [51:0] head_page;
  logic [5:0]  head_func;
  logic [9:0]  head_tag;
  logic        head_pop;
  logic        head_room;
  logic        room_idle;
  logic        room_taken;
  logic        head_admit;
  logic [2:0]  lookups_ahead;
  logic [5:0]  query_func;
  logic [7:0]  query_base;
  logic [3:0]  query_size;

  // probes
  logic        probe_held;
  logic [5:0]  probe_held_func;
  logic [51:0] probe_held_page;
  logic        probe_taken;

  // function table
  logic [5:0]  range_func;
  logic [5:0]  range_read_func;
  logic [7:0]  range_base;
  logic [3:0]  range_size;
  logic        sweep_pending;
  logic [5:0]  sweep_func;
  logic        sweep_done;
  logic        sweep_abort;
  logic        sweep_active;
  logic        disable_valid;
  logic [5:0]  disable_func;

  // stages
  op_t         s2_op;
  logic [7:0]  s2_bucket;
  logic [5:0]  s2_func;
  logic [51:0] s2_page;
  logic [9:0]  s2_tag;
  logic [PI-1:0] s2_slot;
  logic        s2_forced_miss;
  op_t         s3_op;
  logic [7:0]  s3_bucket;
  logic [5:0]  s3_func;
  logic [51:0] s3_page;
  logic [9:0]  s3_tag;
  logic [PI-1:0] s3_slot;
  logic        s3_forced_miss;
  op_t         s4_op;
  logic [7:0]  s4_bucket;
  logic [5:0]  s4_func;
  logic [51:0] s4_page;
  logic [9:0]  s4_tag;
  logic [PI-1:0] s4_slot;
  logic        s4_forced_miss;
  op_t         s5_op;
  logic [7:0]  s5_bucket;
  logic [5:0]  s5_func;
  logic [51:0] s5_page;
  logic [9:0]  s5_tag;
  logic [PI-1:0] s5_slot;
  logic        s5_forced_miss;
  logic        s3_enabled;
  logic        s4_enabled;
  logic        s5_enabled;
  logic        s5_same_key;
  logic [2:0]  lookups_in_flight;
  logic [2:0]  retries_in_flight;
  logic [2:0]  retries_granted;

  // way slices
  logic [3:0]   slice_tag_we;
  logic [3:0]   slice_translation_we;
  logic         s2_query_read;
  logic         s2_scan_read;
  logic [51:0]  s4_key_mask;
  logic [7:0]   way_match;
  logic [7:0]   way_valid;
  logic [255:0] slice_translation;

  // read-modify-write slot
  logic        install_request;
  logic [1:0]  install_index;
  logic [5:0]  install_func;
  logic [51:0] install_page;
  logic [7:0]  install_bucket;
  logic        install_grant;
  logic        install_cancelled;
  logic [63:0] install_tag;
  logic [63:0] install_translation;
  logic        inv_scan_request;
  logic [7:0]  inv_scan_bucket;
  logic        inv_scan_grant;
  logic        sweep_request;
  logic [7:0]  sweep_bucket;
  logic [5:0]  sweep_rmw_func;
  logic        sweep_grant;
  logic        rmw_result_valid;
  logic        rmw_write;
  logic        rmw_upper;
  logic [3:0]  rmw_slices;
  logic        rmw_done;
  logic [1:0]  context_owner;
  logic [1:0]  context_index;
  logic [51:0] context_mask;
  logic        context_upper;
  logic [3:0]  context_slices;
  logic [7:0]  init_bucket;
  logic        init_grant;

  // invalidation
  logic        inv_compare;
  logic [5:0]  inv_func;
  logic [51:0] inv_page;
  logic [51:0] inv_mask;
  logic        flag_active;
  logic        drain_mark;
  logic        pending_drain;
  logic        response_drain;

  // tracker
  logic          tracker_match_valid;
  logic [TI-1:0] tracker_match_index;
  logic          tracker_free_valid;
  logic [TI-1:0] tracker_free_index;
  logic [TC-1:0] tracker_used_count;
  logic          alloc_valid;
  logic          prev_alloc_valid;
  logic [TI-1:0] prev_alloc_index;
  logic          free_event_valid;
  logic [TI-1:0] free_event_index;
  logic [ANSWER_WIDTH-1:0] free_event_answer;
  logic          free_event_drain;
  logic          tracker_drain;
  logic          completion_valid;
  logic [5:0]    completion_func;
  logic [51:0]   completion_page;
  logic [7:0]    completion_bucket;
  logic [ANSWER_WIDTH-1:0] completion_answer;
  logic          completion_cancel;
  logic          install_room;
  logic          tracker_sweep_busy;
  logic          install_sweep_busy;
  logic          pending_sweep_busy;

  // install buffer match
  logic                    install_match_valid;
  logic [ANSWER_WIDTH-1:0] install_match_answer;

  // pending buffer
  logic                    slot_write;
  logic                    slot_write_new;
  logic [PI-1:0]           slot_write_index;
  logic [2:0]              slot_write_state;
  logic [9:0]              slot_write_tag;
  logic [5:0]              slot_write_func;
  logic [TI-1:0]           slot_write_link;
  logic [ANSWER_WIDTH-1:0] slot_write_data;
  logic [PC-1:0]           pending_free;
  logic                    entryless_waiting;
  logic                    retry_enable;
  logic                    retry_valid;
  logic [PI-1:0]           retry_slot;
  logic [5:0]              retry_func;
  logic [51:0]             retry_page;
  logic [7:0]              retry_bucket;
  logic                    retry_taken;
  logic                    answer_valid;
  logic [9:0]              answer_tag;
  logic [ANSWER_WIDTH-1:0] answer_data;
  logic                    answer_drain;
  logic                    answer_taken;

  // S5 outputs
  logic                    rsp_valid;
  logic [9:0]              rsp_tag;
  logic [ANSWER_WIDTH-1:0] rsp_answer;
  logic                    plru_write;
  logic [6:0]              plru_row_next;
  logic [6:0]              plru_row;
  logic [3:0]              response_count;

  // bist_done comes a cycle before the init sweep starts, so it closes the
  // ports and counts as the sweep for the ports outside the core as well
  assign accept_enable = ~rst & ~init_running & ~bist_active & ~bist_done;
  assign init_busy     = init_running | bist_done;

  // epoch, advanced at the start of every core reset
  always_ff @(posedge clk) begin
    rst_seen <= rst;
    if (por_rst)
      epoch <= 2'd0;
    else if (rst && !rst_seen)
      epoch <= epoch + 2'd1;
  end

  // S0
  atc_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .accept_enable (accept_enable),
    .admit         (head_admit),
    .req_valid     (dma_req_valid),
    .req_ready     (dma_req_ready),
    .req_page      (dma_req_iova[63:12]),
    .req_func      (dma_req_func),
    .req_tag       (dma_req_tag),
    .head_valid    (head_valid),
    .head_page     (head_page),
    .head_func     (head_func),
    .head_tag      (head_tag),
    .head_pop      (head_pop)
  );

  // probe register
  assign probe_ready = accept_enable & ~probe_held;

  always_ff @(posedge clk) begin
    if (rst)
      probe_held <= 1'b0;
    else if (probe_valid && probe_ready)
      probe_held <= 1'b1;
    else if (probe_taken)
      probe_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (probe_valid && probe_ready) begin
      probe_held_func <= probe_func;
      probe_held_page <= probe_page;
    end
  end

  // The invalidation compare and the enable sweep share one registered range
  // port. The sweep takes a range only when the last read was of its function.
  assign range_func = inv_compare ? inv_func : sweep_func;

  atc_func_table u_func_table (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .cfg_valid      (func_cfg_valid),
    .cfg_write      (func_cfg_write),
    .cfg_ctrl       (func_cfg_ctrl),
    .cfg_index      (func_cfg_index),
    .cfg_wdata      (func_cfg_wdata),
    .cfg_done       (func_cfg_done),
    .cfg_rdata      (func_cfg_rdata),
    .cfg_error      (func_cfg_error),
    .query_func     (query_func),
    .query_base     (query_base),
    .query_size     (query_size),
    .scan_claim     (inv_compare),
    .scan_func      (range_func),
    .scan_base      (range_base),
    .scan_size      (range_size),
    .scan_read_func (range_read_func),
    .func_enabled   (func_enabled),
    .sweep_pending  (sweep_pending),
    .sweep_func     (sweep_func),
    .sweep_done     (sweep_done),
    .sweep_abort    (sweep_abort),
    .disable_valid  (disable_valid),
    .disable_func   (disable_func)
  );

  // S1
  always_comb begin
    lookups_in_flight = 3'd0;
    for (int stage = 0; stage < 4; stage++) begin
      op_t stage_op;
      case (stage)
        0:       stage_op = s2_op;
        1:       stage_op = s3_op;
        2:       stage_op = s4_op;
        default: stage_op = s5_op;
      endcase
      lookups_in_flight = lookups_in_flight + 3'(stage_op == OP_LOOKUP);
    end
  end

  // Retries from S2 to S5 are counted as they are granted and leave S5,
  // which keeps the stage decode off the retry select.
  always_ff @(posedge clk) begin
    if (rst)
      retries_granted <= 3'd0;
    else
      retries_granted <= retries_granted + 3'(retry_taken) - 3'(s5_op == OP_RETRY);
  end

  assign retries_in_flight = retries_granted + 3'(retry_valid);

  // Ready is decided a cycle ahead, so room is kept for the lookups from S1
  // to S5, the one taken at this edge and the one that ready admits next.
  // Both outcomes of the transfer are formed first to keep dma_req_valid
  // at the end of the path.
  assign lookups_ahead = lookups_in_flight + 3'(head_valid);
  assign room_idle     = (4'(response_count) + 4'(lookups_ahead) < 4'(RESPONSE_DEPTH)) && (pending_free > PC'(lookups_ahead));
  assign room_taken    = (4'(response_count) + 4'(lookups_ahead) + 4'd1 < 4'(RESPONSE_DEPTH)) && (pending_free > PC'(lookups_ahead) + PC'(1));
  assign head_room     = (dma_req_valid & dma_req_ready) ? room_taken : room_idle;
  assign retry_enable = (TC'(TRACKER_DEPTH) - tracker_used_count) > TC'(retries_in_flight);

  atc_arbiter u_arbiter (
    .clk               (clk),
    .rst               (rst),
    .bist_active       (bist_active),
    .head_valid        (head_valid),
    .head_page         (head_page),
    .head_func         (head_func),
    .head_tag          (head_tag),
    .head_room         (head_room),
    .head_taken        (dma_req_valid & dma_req_ready),
    .head_pop          (head_pop),
    .head_admit        (head_admit),
    .retry_valid       (retry_valid),
    .retry_slot        (retry_slot),
    .retry_func        (retry_func),
    .retry_page        (retry_page),
    .retry_bucket      (retry_bucket),
    .retry_taken       (retry_taken),
    .probe_valid       (probe_held),
    .probe_func        (probe_held_func),
    .probe_page        (probe_held_page),
    .probe_taken       (probe_taken),
    .query_func        (query_func),
    .query_base        (query_base),
    .query_size        (query_size),
    .init_busy         (init_running),
    .init_bucket       (init_bucket),
    .init_grant        (init_grant),
    .install_request   (install_request),
    .install_index     (install_index),
    .install_func      (install_func),
    .install_page      (install_page),
    .install_bucket    (install_bucket),
    .install_cancelled (install_cancelled),
    .install_grant     (install_grant),
    .inv_request       (inv_scan_request),
    .inv_bucket        (inv_scan_bucket),
    .inv_func          (inv_func),
    .inv_page          (inv_page),
    .inv_mask          (inv_mask),
    .inv_grant         (inv_scan_grant),
    .sweep_request     (sweep_request),
    .sweep_bucket      (sweep_bucket),
    .sweep_func        (sweep_rmw_func),
    .sweep_grant       (sweep_grant),
    .rmw_result_valid  (rmw_result_valid),
    .rmw_write         (rmw_write),
    .rmw_upper         (rmw_upper),
    .rmw_slices        (rmw_slices),
    .rmw_done          (rmw_done),
    .context_owner     (context_owner),
    .context_index     (context_index),
    .context_mask      (context_mask),
    .context_upper     (context_upper),
    .context_slices    (context_slices),
    .flag_active       (flag_active),
    .flag_func         (inv_func),
    .flag_page         (inv_page),
    .flag_mask         (inv_mask),
    .s2_op             (s2_op),
    .s2_bucket         (s2_bucket),
    .s2_func           (s2_func),
    .s2_page           (s2_page),
    .s2_tag            (s2_tag),
    .s2_slot           (s2_slot),
    .s2_forced_miss    (s2_forced_miss)
  );

  // S2 to S5 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_op <= OP_NONE;
      s4_op <= OP_NONE;
      s5_op <= OP_NONE;
    end else begin
      s3_op <= s2_op;
      s4_op <= s3_op;
      s5_op <= s4_op;
    end
  end

  // A function must already be enabled when its lookup reads the array,
  // because the last write of its enable sweep may still be ahead of it.
  always_ff @(posedge clk) begin
    s3_bucket      <= s2_bucket;
    s3_func        <= s2_func;
    s3_page        <= s2_page;
    s3_tag         <= s2_tag;
    s3_slot        <= s2_slot;
    s3_forced_miss <= s2_forced_miss;
    s3_enabled     <= func_enabled[s2_func];
    s4_bucket      <= s3_bucket;
    s4_func        <= s3_func;
    s4_page        <= s3_page;
    s4_tag         <= s3_tag;
    s4_slot        <= s3_slot;
    s4_forced_miss <= s3_forced_miss;
    s4_enabled     <= s3_enabled;
    s5_bucket      <= s4_bucket;
    s5_func        <= s4_func;
    s5_page        <= s4_page;
    s5_tag         <= s4_tag;
    s5_slot        <= s4_slot;
    s5_forced_miss <= s4_forced_miss;
    s5_enabled     <= s4_enabled & func_enabled[s4_func];
    s5_same_key    <= is_query(s4_op) && is_query(s5_op) && (s4_func == s5_func) && (s4_page == s5_page);
  end

  // way slices
  assign s2_query_read = is_read(s2_op) && (s2_op != OP_SCAN_READ);
  assign s2_scan_read  = s2_op == OP_SCAN_READ;
  assign s4_key_mask   = (s4_op == OP_SCAN_READ) ? context_mask : 52'd0;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign slice_tag_we[s]         = (s2_op == OP_INIT_WRITE) || (((s2_op == OP_SCAN_WRITE) || (s2_op == OP_INSTALL_WRITE)) && context_slices[s]);
    assign slice_translation_we[s] = (s2_op == OP_INIT_WRITE) || ((s2_op == OP_INSTALL_WRITE) && context_slices[s]);

    atc_way_slice u_slice (
      .clk                   (clk),
      .rst                   (rst),
      .test_enable           (test_enable),
      .tag_ce                (s2_query_read | s2_scan_read | slice_tag_we[s]),
      .tag_we                (slice_tag_we[s]),
      .translation_ce        (s2_query_read | slice_translation_we[s]),
      .translation_we        (slice_translation_we[s]),
      .address               (s2_bucket),
      .write_scan            (s2_op == OP_SCAN_WRITE),
      .write_install         (s2_op == OP_INSTALL_WRITE),
      .write_upper           (context_upper),
      .install_tag           (install_tag),
      .install_translation   (install_translation),
      .capture_tag           (is_read(s3_op)),
      .capture_translation   (is_read(s3_op) && (s3_op != OP_SCAN_READ)),
      .key_func              (s4_func),
      .key_page              (s4_page),
      .key_mask              (s4_key_mask),
      .hold_load             ((s4_op == OP_INSTALL_READ) || (s4_op == OP_SCAN_READ)),
      .match                 (way_match[2 * s +: 2]),
      .valid                 (way_valid[2 * s +: 2]),
      .translation           (slice_translation[64 * s +: 64]),
      .bist_active           (bist_active),
      .bist_ce               (bist_ce),
      .bist_we               (bist_we),
      .bist_addr             (bist_addr),
      .bist_background       (bist_background),
      .bist_write_invert     (bist_write_invert),
      .bist_check            (bist_check),
      .bist_expect_invert    (bist_expect_invert),
      .bist_clear            (bist_clear),
      .bist_fail_tag         (bist_fail[s]),
      .bist_fail_translation (bist_fail[4 + s])
    );
  end

  atc_plru u_plru (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .read_bucket  (s4_bucket),
    .read_row     (plru_row),
    .write_enable (plru_write),
    .write_bucket (s5_bucket),
    .write_row    (plru_row_next)
  );

  // tracker and completions
  atc_tracker u_tracker (
    .clk               (clk),
    .rst               (rst),
    .por_rst           (por_rst),
    .test_enable       (test_enable),
    .epoch             (epoch),
    .match_enable      (is_query(s4_op)),
    .match_forced      (s4_forced_miss),
    .match_func        (s4_func),
    .match_page        (s4_page),
    .match_valid       (tracker_match_valid),
    .match_index       (tracker_match_index),
    .free_valid        (tracker_free_valid),
    .free_index        (tracker_free_index),
    .used_count        (tracker_used_count),
    .alloc_valid       (alloc_valid),
    .alloc_func        (s5_func),
    .alloc_page        (s5_page),
    .alloc_bucket      (s5_bucket),
    .ats_req_valid     (ats_req_valid),
    .ats_req_ready     (ats_req_ready),
    .ats_req_tag       (ats_req_tag),
    .ats_req_func      (ats_req_func),
    .ats_req_page      (ats_req_page),
    .ats_cpl_valid     (ats_cpl_valid),
    .ats_cpl_ready     (ats_cpl_ready),
    .ats_cpl_tag       (ats_cpl_tag),
    .ats_cpl_status    (ats_cpl_status),
    .ats_cpl_page      (ats_cpl_page),
    .ats_cpl_size      (ats_cpl_size),
    .ats_cpl_perm      (ats_cpl_perm),
    .free_event_valid  (free_event_valid),
    .free_event_index  (free_event_index),
    .free_event_answer (free_event_answer),
    .free_event_drain  (free_event_drain),
    .install_valid     (completion_valid),
    .install_func      (completion_func),
    .install_page      (completion_page),
    .install_bucket    (completion_bucket),
    .install_answer    (completion_answer),
    .install_cancel    (completion_cancel),
    .install_room      (install_room),
    .inv_compare       (inv_compare),
    .inv_func          (inv_func),
    .inv_page          (inv_page),
    .inv_mask          (inv_mask),
    .drain_pending     (tracker_drain),
    .disable_valid     (disable_valid),
    .disable_func      (disable_func),
    .sweep_func        (sweep_func),
    .sweep_busy        (tracker_sweep_busy)
  );

  always_ff @(posedge clk) begin
    if (rst)
      prev_alloc_valid <= 1'b0;
    else
      prev_alloc_valid <= alloc_valid;
    prev_alloc_index <= tracker_free_index;
  end

  atc_install_buffer u_install_buffer (
    .clk                 (clk),
    .rst                 (rst),
    .write_valid         (completion_valid),
    .write_func          (completion_func),
    .write_page          (completion_page),
    .write_bucket        (completion_bucket),
    .write_answer        (completion_answer),
    .write_cancel        (completion_cancel),
    .write_room          (install_room),
    .request_valid       (install_request),
    .request_index       (install_index),
    .request_func        (install_func),
    .request_page        (install_page),
    .request_bucket      (install_bucket),
    .request_grant       (install_grant),
    .context_index       (context_index),
    .context_cancelled   (install_cancelled),
    .context_tag         (install_tag),
    .context_translation (install_translation),
    .install_done        (rmw_done && (context_owner == OWNER_INSTALL)),
    .match_enable        (is_query(s4_op)),
    .match_func          (s4_func),
    .match_page          (s4_page),
    .match_valid         (install_match_valid),
    .match_answer        (install_match_answer),
    .inv_compare         (inv_compare),
    .inv_func            (inv_func),
    .inv_page            (inv_page),
    .inv_mask            (inv_mask),
    .disable_valid       (disable_valid),
    .disable_func        (disable_func),
    .sweep_func          (sweep_func),
    .sweep_busy          (install_sweep_busy)
  );

  // S5
  atc_lookup_s5 u_s5 (
    .op                   (s5_op),
    .bucket               (s5_bucket),
    .func                 (s5_func),
    .page                 (s5_page),
    .tag                  (s5_tag),
    .slot                 (s5_slot),
    .forced_miss          (s5_forced_miss),
    .enabled              (s5_enabled),
    .disable_valid        (disable_valid),
    .disable_func         (disable_func),
    .way_match            (way_match),
    .way_valid            (way_valid),
    .slice_translation    (slice_translation),
    .plru_row             (plru_row),
    .tracker_match_valid  (tracker_match_valid),
    .tracker_match_index  (tracker_match_index),
    .tracker_free_valid   (tracker_free_valid),
    .tracker_free_index   (tracker_free_index),
    .tracker_used         (tracker_used_count),
    .free_event_valid     (free_event_valid),
    .free_event_index     (free_event_index),
    .free_event_answer    (free_event_answer),
    .same_key_prev        (s5_same_key),
    .prev_alloc_valid     (prev_alloc_valid),
    .prev_alloc_index     (prev_alloc_index),
    .install_match_valid  (install_match_valid),
    .install_match_answer (install_match_answer),
    .entryless_waiting    (entryless_waiting),
    .retries_idle         (retries_in_flight == 3'd0),
    .rsp_valid            (rsp_valid),
    .rsp_tag              (rsp_tag),
    .rsp_answer           (rsp_answer),
    .slot_write           (slot_write),
    .slot_write_new       (slot_write_new),
    .slot_write_index     (slot_write_index),
    .slot_write_state     (slot_write_state),
    .slot_write_tag       (slot_write_tag),
    .slot_write_func      (slot_write_func),
    .slot_write_link      (slot_write_link),
    .slot_write_data      (slot_write_data),
    .alloc_valid          (alloc_valid),
    .plru_write           (plru_write),
    .plru_row_next        (plru_row_next),
    .rmw_result_valid     (rmw_result_valid),
    .rmw_write            (rmw_write),
    .rmw_upper            (rmw_upper),
    .rmw_slices           (rmw_slices)
  );

  atc_pending_buffer u_pending (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .slot_write        (slot_write),
    .slot_write_new    (slot_write_new),
    .slot_write_index  (slot_write_index),
    .slot_write_state  (slot_write_state),
    .slot_write_tag    (slot_write_tag),
    .slot_write_func   (slot_write_func),
    .slot_write_link   (slot_write_link),
    .slot_write_data   (slot_write_data),
    .free_count        (pending_free),
    .entryless_waiting (entryless_waiting),
    .free_event_valid  (free_event_valid),
    .free_event_index  (free_event_index),
    .free_event_answer (free_event_answer),
    .free_event_drain  (free_event_drain),
    .disable_valid     (disable_valid),
    .disable_func      (disable_func),
    .retry_enable      (retry_enable),
    .retry_valid       (retry_valid),
    .retry_slot        (retry_slot),
    .retry_func        (retry_func),
    .retry_page        (retry_page),
    .retry_bucket      (retry_bucket),
    .retry_taken       (retry_taken),
    .answer_valid      (answer_valid),
    .answer_tag        (answer_tag),
    .answer_data       (answer_data),
    .answer_drain      (answer_drain),
    .answer_taken      (answer_taken),
    .drain_mark        (drain_mark),
    .drain_pending     (pending_drain),
    .sweep_func        (sweep_func),
    .sweep_busy        (pending_sweep_busy)
  );

  atc_rsp_queue u_rsp_queue (
    .clk            (clk),
    .rst            (rst),
    .s5_valid       (rsp_valid),
    .s5_tag         (rsp_tag),
    .s5_answer      (rsp_answer),
    .answer_valid   (answer_valid),
    .answer_tag     (answer_tag),
    .answer_data    (answer_data),
    .answer_drain   (answer_drain),
    .answer_taken   (answer_taken),
    .count          (response_count),
    .drain_mark     (drain_mark),
    .drain_pending  (response_drain),
    .dma_rsp_valid  (dma_rsp_valid),
    .dma_rsp_ready  (dma_rsp_ready),
    .dma_rsp_tag    (dma_rsp_tag),
    .dma_rsp_status (dma_rsp_status),
    .dma_rsp_page   (dma_rsp_page),
    .dma_rsp_perm   (dma_rsp_perm)
  );

  // invalidations and sweeps
  atc_inv_engine u_inv (
    .clk            (clk),
    .rst            (rst),
    .por_rst        (por_rst),
    .accept_enable  (~bist_active & ~bist_done),
    .init_busy      (init_running),
    .inv_req_valid  (inv_req_valid),
    .inv_req_ready  (inv_req_ready),
    .inv_req_itag   (inv_req_itag),
    .inv_req_func   (inv_req_func),
    .inv_req_page   (inv_req_page),
    .inv_req_size   (inv_req_size),
    .inv_req_global (inv_req_global),
    .inv_cpl_valid  (inv_cpl_valid),
    .inv_cpl_ready  (inv_cpl_ready),
    .inv_cpl_func   (inv_cpl_func),
    .inv_cpl_itag   (inv_cpl_itag),
    .compare        (inv_compare),
    .inv_func       (inv_func),
    .inv_page       (inv_page),
    .inv_mask       (inv_mask),
    .flag_active    (flag_active),
    .drain_mark     (drain_mark),
    .drain_pending  (pending_drain | response_drain | tracker_drain),
    .range_base     (range_base),
    .range_size     (range_size),
    .scan_request   (inv_scan_request),
    .scan_bucket    (inv_scan_bucket),
    .scan_grant     (inv_scan_grant),
    .scan_done      (rmw_done && (context_owner == OWNER_INVALIDATE)),
    .busy           (inv_busy)
  );

  atc_sweep u_sweep (
    .clk           (clk),
    .rst           (rst),
    .bist_done     (bist_done),
    .init_busy     (init_running),
    .init_bucket   (init_bucket),
    .init_grant    (init_grant),
    .sweep_pending (sweep_pending),
    .sweep_func    (sweep_func),
    .sweep_abort   (sweep_abort),
    .sweep_done    (sweep_done),
    .range_free    (range_read_func == sweep_func),
    .range_base    (range_base),
    .range_size    (range_size),
    .func_busy     (tracker_sweep_busy | install_sweep_busy | pending_sweep_busy),
    .rmw_request   (sweep_request),
    .rmw_bucket    (sweep_bucket),
    .rmw_func      (sweep_rmw_func),
    .rmw_grant     (sweep_grant),
    .rmw_done      (rmw_done && (context_owner == OWNER_SWEEP)),
    .active        (sweep_active)
  );

  assign enable_busy  = sweep_pending | sweep_active;
  assign tracker_used = 7'(tracker_used_count);

endmodule
