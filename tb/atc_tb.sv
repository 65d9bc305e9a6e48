`timescale 1ns/1ps

// Self-checking top-level testbench of atc
module atc_tb;
  import atc_model_pkg::*;

  // A reset reaches the port logic through a synchronizer and two more flops,
  // so transfers are still taken at the first two edges after the pin falls.
  localparam int RESET_SETTLE_EDGES = 2;

  localparam int AHB_OKAY         = 0;
  localparam int AHB_ERROR        = 1;
  localparam int AHB_ABORTED      = 2;
  localparam int AHB_NOT_ACCEPTED = 3;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  localparam int BIST_OPERATIONS = 20480;

  // Install buffer depth of the design, and the most core edges that one
  // install holds the read-modify-write slot: up to two edges for a lookup
  // ahead of the read, four from the read at S1 to its result at S5, and up
  // to two more before the write.
  localparam int INSTALL_DEPTH     = 4;
  localparam int RMW_SLOT_CYCLES   = 8;

  // ports

  logic        core_clk = 0;
  logic        fab_clk = 0;
  logic        tck = 0;
  logic        por_n = 0;
  logic        core_rst_n = 0;
  logic        fab_rst_n = 0;
  logic        trst_n = 0;

  logic        dma_req_valid = 0;
  logic        dma_req_ready;
  logic [63:0] dma_req_iova = '0;
  logic [5:0]  dma_req_func = '0;
  logic [9:0]  dma_req_tag = '0;

  logic        dma_rsp_valid;
  logic        dma_rsp_ready = 0;
  logic [9:0]  dma_rsp_tag;
  logic [1:0]  dma_rsp_status;
  logic [51:0] dma_rsp_page;
  logic [7:0]  dma_rsp_perm;

  logic        db_valid = 0;
  logic        db_ready;
  logic [7:0]  db_ring = '0;
  logic [15:0] db_head = '0;

  logic        ats_req_valid;
  logic        ats_req_ready = 0;
  logic [7:0]  ats_req_tag;
  logic [5:0]  ats_req_func;
  logic [51:0] ats_req_page;

  logic        ats_cpl_valid = 0;
  logic        ats_cpl_ready;
  logic [7:0]  ats_cpl_tag = '0;
  logic [1:0]  ats_cpl_status = '0;
  logic [51:0] ats_cpl_page = '0;
  logic [1:0]  ats_cpl_size = '0;
  logic [7:0]  ats_cpl_perm = '0;

  logic        inv_req_valid = 0;
  logic        inv_req_ready;
  logic [4:0]  inv_req_itag = '0;
  logic [5:0]  inv_req_func = '0;
  logic [51:0] inv_req_page = '0;
  logic        inv_req_size = 0;
  logic        inv_req_global = 0;

  logic        inv_cpl_valid;
  logic        inv_cpl_ready = 0;
  logic [5:0]  inv_cpl_func;
  logic [4:0]  inv_cpl_itag;

  logic        ahb_hsel = 0;
  logic [13:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        tms = 1;
  logic        tdi = 0;
  logic        tdo;

  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  atc dut (.*);

  // ------------------------------------------------------------------
  // clocks

  real core_period_ns = 0.88889;
  bit  core_clk_stopped = 0;
  bit  fab_clk_stopped = 0;

  // a stopped clock stays low
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) core_clk = !core_clk_stopped;
      #(core_period_ns / 2.0) core_clk = 0;
    end
  end

  initial forever #1.25 fab_clk = !fab_clk_stopped && !fab_clk;

  initial forever #10 tck = ~tck;

  // ------------------------------------------------------------------
  // bench state

  atc_model model = new();

  string  test_name = "workload";
  int     seed = 1;
  int     max_errors = 4;
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  longint cycle = 0;
  longint fab_cycle = 0;
  bit     checks_on = 0;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void fail(string text);
    model.error(text);
  endfunction

  // reset tracking, core domain
  int     core_reset_edges = 0;
  bit     core_episode_por = 0;
  bit     core_episode_up = 0;
  longint core_release_edge = -1;
  longint core_last_reset_edge = -100;
  bit     core_up = 0;
  longint core_up_edge = -1;
  longint sweep_min_cycles = SWEEP_CYCLES;
  longint bist_start_cycle = -1;
  int     core_reset_count = 0;

  // reset tracking, fabric domain
  int     fab_reset_edges = 0;

  // ------------------------------------------------------------------
  // channel queues and policies

  typedef struct {
    bit [5:0]  func;
    bit [63:0] iova;
    longint    not_before;
  } lookup_item_t;

  typedef struct {
    bit [7:0]  ring;
    bit [15:0] head;
  } doorbell_item_t;

  typedef struct {
    bit [7:0]  tag;
    bit [5:0]  func;
    bit [51:0] page;
    longint    due;
    bit [1:0]  status;
    bit [51:0] cpl_page;
    bit [1:0]  size;
    bit [7:0]  perm;
    longint    stamp;
    bit        bogus;
  } completion_item_t;

  typedef struct {
    longint    t;
    bit [7:0]  tag;
    bit [5:0]  func;
    bit [51:0] page;
  } request_log_t;

  lookup_item_t     lookup_queue [$];
  doorbell_item_t   doorbell_queue [$];
  inv_rec           inv_queue [$];
  completion_item_t host_pending [$];
  completion_item_t cpl_current;
  request_log_t     request_log [$];
  int               request_count [key_t];

  bit dma_req_fire = 0;
  bit db_fire = 0;
  bit cpl_fire = 0;
  bit inv_req_fire = 0;
  int next_tag = 0;

  int rsp_ready_mode = READY_HIGH;
  int rsp_ready_percent = 100;
  int ats_ready_mode = READY_HIGH;
  int ats_ready_percent = 100;
  int inv_cpl_ready_mode = READY_HIGH;
  int inv_cpl_ready_percent = 100;

  // host model settings
  int  host_latency = 256;
  int  host_jitter = 0;
  bit  host_hold_all = 0;
  bit  host_hold_until_inv_cpl = 0;
  bit  host_hold_func [64];
  bit  host_hold_key [key_t];
  int  host_error_once [key_t];
  int  host_error_percent = 0;
  bit [1:0] host_large [key_t];
  longint host_key_due [key_t];
  int  next_itag = 0;

  // statistics and phase counters
  longint ats_valid_since = 0;
  longint last_ats_activity = 0;
  int     inv_cpl_count = 0;
  int     inv_accept_count = 0;
  int     response_count = 0;
  int     doorbell_count = 0;
  bit     measure_on = 0;
  int     measure_offered = 0;
  int     measure_accepted = 0;
  int     measure_max_latency = 0;
  int     measure_ok_responses = 0;
  int     measure_func = -1;
  longint last_response_cycle [int];
  longint cpl_accept_edge [key_t];
  bit [1:0] last_status [key_t];

  initial
    for (int f = 0; f < 64; f++)
      host_hold_func[f] = 0;

  // ------------------------------------------------------------------
  // core domain monitor: samples every port at the rising edge

  bit          prev_rsp_valid = 0;
  bit          prev_rsp_ready = 0;
  bit [73:0]   prev_rsp_payload = '0;
  bit          prev_ats_valid = 0;
  bit          prev_ats_ready = 0;
  bit [65:0]   prev_ats_payload = '0;
  bit          prev_inv_cpl_valid = 0;
  bit          prev_inv_cpl_ready = 0;
  bit [10:0]   prev_inv_cpl_payload = '0;

  event core_sampled;

  // Closures of the lookup port while a lookup is offered, the core is up,
  // no BIST run owns the port and at most six lookups are unanswered, so that
  // neither reset, init sweep, BIST nor answer room closes it. Only other
  // operations taking the S1 slot are left, and for those the interface
  // specification (DMA lookup channel) allows two cycles at a time.
  localparam int READY_GAP_BOUND = 2;
  int     ready_gap = 0;
  int     ready_gap_longest = 0;
  longint ready_gap_closed = 0;
  longint ready_gap_offered = 0;

  always @(posedge core_clk) begin
    bit pin_low;
    bit quiet;
    bit stable;
    cycle++;
    model.now = cycle;
    pin_low = !core_rst_n || !por_n;

    // reset episodes
    if (pin_low) begin
      if (core_reset_edges == 0) begin
        core_episode_por = 0;
        core_episode_up = core_up && cycle > core_release_edge + 4;
        core_up = 0;
      end
      if (!por_n)
        core_episode_por = 1;
      core_reset_edges++;
      core_last_reset_edge = cycle;
      core_release_edge = -1;
    end else if (core_reset_edges > 0) begin
      core_release_edge = cycle;
      core_reset_edges = 0;
    end
    quiet = (pin_low && core_reset_edges > RESET_SETTLE_EDGES) ||
            (!pin_low && core_release_edge >= 0 && cycle <= core_release_edge + 2);
    stable = !pin_low && cycle > core_last_reset_edge + 3;

    if (!dma_rsp_ready)
      model.rsp_ready_low_last = cycle;
    if (ats_req_valid || (ats_cpl_valid && ats_cpl_ready))
      last_ats_activity = cycle;
    if (ats_req_valid && !prev_ats_valid)
      ats_valid_since = cycle;

    if (checks_on) begin
      // nothing moves while the core is in reset
      if (quiet && (dma_req_ready || db_ready || ats_cpl_ready || inv_req_ready))
        fail($sformatf("input ready high while the core is in reset (dma_req %b db %b ats_cpl %b inv_req %b)",
                       dma_req_ready, db_ready, ats_cpl_ready, inv_req_ready));
      // the domain enters reset at the second edge, not before
      if (pin_low && core_episode_up && core_reset_edges <= RESET_SETTLE_EDGES && !ats_cpl_ready)
        fail($sformatf("ats_cpl_ready low at edge %0d after the reset pin fell, before the domain is in reset",
                       core_reset_edges));
      if (quiet && (dma_rsp_valid || ats_req_valid || inv_cpl_valid))
        fail($sformatf("output valid high while the core is in reset (dma_rsp %b ats_req %b inv_cpl %b)",
                       dma_rsp_valid, ats_req_valid, inv_cpl_valid));

      // init sweep and BIST keep the lookup port closed
      if (!pin_low && core_release_edge >= 0 && !core_up && dma_req_ready) begin
        if (cycle - core_release_edge < sweep_min_cycles)
          fail($sformatf("dma_req_ready rose %0d cycles after the reset ended, before the %0d-cycle init sweep",
                         cycle - core_release_edge, SWEEP_CYCLES));
      end
      if (bist_start_cycle >= 0 && cycle > bist_start_cycle + 40 && dma_req_ready &&
          cycle < bist_start_cycle + BIST_OPERATIONS + SWEEP_CYCLES)
        fail($sformatf("dma_req_ready high %0d cycles after the BIST start", cycle - bist_start_cycle));
      if (bist_start_cycle >= 0 && cycle > bist_start_cycle + 40 && db_ready &&
          cycle < bist_start_cycle + BIST_OPERATIONS + SWEEP_CYCLES)
        fail($sformatf("db_ready high %0d cycles after the BIST start", cycle - bist_start_cycle));
      if (!pin_low && dma_req_ready && !core_up) begin
        core_up = 1;
        core_up_edge = cycle;
      end
      if (core_up && !ats_cpl_ready && !pin_low)
        fail("ats_cpl_ready low while the core is out of reset");

      // the lookup port closes for other operations two cycles at a time
      if (!pin_low && core_up && bist_start_cycle < 0 && dma_req_valid &&
          model.outstanding_lookups() <= 6) begin
        ready_gap_offered++;
        if (dma_req_ready) begin
          ready_gap = 0;
        end else begin
          ready_gap++;
          ready_gap_closed++;
          if (ready_gap > ready_gap_longest)
            ready_gap_longest = ready_gap;
          if (ready_gap == READY_GAP_BOUND + 1)
            fail($sformatf("dma_req_ready low %0d cycles in a row with a lookup offered and %0d unanswered (bound %0d)",
                           ready_gap, model.outstanding_lookups(), READY_GAP_BOUND));
        end
      end else begin
        ready_gap = 0;
      end

      // outputs hold until taken
      if (stable && prev_rsp_valid && !prev_rsp_ready &&
          (!dma_rsp_valid || {dma_rsp_tag, dma_rsp_status, dma_rsp_page, dma_rsp_perm} != prev_rsp_payload))
        fail("dma_rsp dropped or changed before it was taken");
      if (stable && prev_ats_valid && !prev_ats_ready &&
          (!ats_req_valid || {ats_req_tag, ats_req_func, ats_req_page} != prev_ats_payload))
        fail("ats_req dropped or changed before it was taken");
      if (stable && prev_inv_cpl_valid && !prev_inv_cpl_ready &&
          (!inv_cpl_valid || {inv_cpl_func, inv_cpl_itag} != prev_inv_cpl_payload))
        fail("inv_cpl dropped or changed before it was taken");
    end

    if (model.verbose >= 2) begin
      if (inv_req_valid && inv_req_ready)
        $display("%0d inv_req itag %0d func %0d page %0h size %b global %b", cycle, inv_req_itag, inv_req_func, inv_req_page, inv_req_size, inv_req_global);
      if (ats_cpl_valid && ats_cpl_ready)
        $display("%0d ats_cpl tag %02h status %0d page %0h size %0d perm %02h", cycle, ats_cpl_tag, ats_cpl_status, ats_cpl_page, ats_cpl_size, ats_cpl_perm);
      if (ats_req_valid && ats_req_ready)
        $display("%0d ats_req tag %02h func %0d page %0h", cycle, ats_req_tag, ats_req_func, ats_req_page);
      if (dma_req_valid && dma_req_ready)
        $display("%0d dma_req tag %0d func %0d page %0h", cycle, dma_req_tag, dma_req_func, dma_req_iova[63:12]);
      if (dma_rsp_valid && dma_rsp_ready)
        $display("%0d dma_rsp tag %0d status %0d page %0h perm %02h", cycle, dma_rsp_tag, dma_rsp_status, dma_rsp_page, dma_rsp_perm);
      if (inv_cpl_valid && inv_cpl_ready)
        $display("%0d inv_cpl func %0d itag %0d", cycle, inv_cpl_func, inv_cpl_itag);
      if (db_valid && db_ready)
        $display("%0d doorbell ring %0d head %0d", cycle, db_ring, db_head);
    end

    // Transfers
    // A netlist starts from random flop values, so nothing that moves before
    // the power-on reset has acted counts as a transfer. The order lets
    // same-edge events see each other.
    if (checks_on) begin
      if (inv_req_valid && inv_req_ready) begin
        inv_req_fire = 1;
        inv_accept_count++;
        model.inv_accept(cycle, inv_req_itag, inv_req_func, inv_req_page, inv_req_size, inv_req_global);
      end
      if (ats_cpl_valid && ats_cpl_ready) begin
        cpl_fire = 1;
        if (model.completion(cycle, ats_cpl_tag, ats_cpl_status, ats_cpl_page, ats_cpl_size, ats_cpl_perm,
                             cpl_current.stamp, cpl_current.func, cpl_current.page, cpl_current.bogus))
          watch_waiters(ats_cpl_tag[5:0]);
        cpl_accept_edge[make_key(cpl_current.func, cpl_current.page)] = cycle;
      end
      if (ats_req_valid && ats_req_ready)
        record_request();
      if (dma_req_valid && dma_req_ready) begin
        dma_req_fire = 1;
        model.lookup_accept(cycle, dma_req_tag, dma_req_func, dma_req_iova);
        if (measure_on)
          measure_accepted++;
      end
      if (measure_on && dma_req_valid)
        measure_offered++;
      if (dma_rsp_valid && dma_rsp_ready)
        record_response();
      if (inv_cpl_valid && inv_cpl_ready) begin
        inv_cpl_count++;
        model.inv_complete(cycle, inv_cpl_func, inv_cpl_itag);
      end
      if (db_valid && db_ready) begin
        db_fire = 1;
        doorbell_count++;
        model.doorbell(cycle, db_ring, db_head);
      end
    end

    // the reset acts once it has passed the synchronizer
    if (pin_low && core_reset_edges == RESET_SETTLE_EDGES) begin
      if (core_episode_por)
        model.por_reset(cycle);
      else
        model.core_reset(cycle);
      core_reset_count++;
      host_after_reset();
      waiter_watch.delete();
      sole_waiter_tag.delete();
    end

    prev_rsp_valid = dma_rsp_valid;
    prev_rsp_ready = dma_rsp_ready;
    prev_rsp_payload = {dma_rsp_tag, dma_rsp_status, dma_rsp_page, dma_rsp_perm};
    prev_ats_valid = ats_req_valid;
    prev_ats_ready = ats_req_ready;
    prev_ats_payload = {ats_req_tag, ats_req_func, ats_req_page};
    prev_inv_cpl_valid = inv_cpl_valid;
    prev_inv_cpl_ready = inv_cpl_ready;
    prev_inv_cpl_payload = {inv_cpl_func, inv_cpl_itag};

    if (checks_on)
      model.tick(cycle);
    if (model.errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors in test %s, stopping", model.errors, test_name);
      $finish;
    end
    -> core_sampled;
  end

  function automatic void record_request();
    request_log_t entry;
    key_t key;
    completion_item_t item;
    int latency;
    key = make_key(ats_req_func, ats_req_page);
    entry.t = cycle;
    entry.tag = ats_req_tag;
    entry.func = ats_req_func;
    entry.page = ats_req_page;
    request_log.push_back(entry);
    if (request_count.exists(key))
      request_count[key]++;
    else
      request_count[key] = 1;
    model.ats_request(cycle, ats_req_tag, ats_req_func, ats_req_page, ats_valid_since);
    note_sole_waiter(ats_req_tag[5:0], key);

    // host answers with the translation it holds now
    item.tag = ats_req_tag;
    item.func = ats_req_func;
    item.page = ats_req_page;
    item.bogus = 0;
    item.stamp = model.current_stamp(ats_req_func, ats_req_page);
    item.size = host_size(ats_req_func, ats_req_page);
    model.host_translation(ats_req_func, ats_req_page, item.stamp, item.size, item.cpl_page, item.perm);
    item.status = 0;
    if (host_error_once.exists(key)) begin
      case (host_error_once[key])
        1, 2, 3: item.status = 2'(host_error_once[key]);
        default: item.size = 2'd3;
      endcase
      host_error_once.delete(key);
    end else if (host_error_percent > 0 && chance(host_error_percent)) begin
      item.status = 2'(random_range(1, 3));
    end
    latency = host_latency + (host_jitter > 0 ? random_range(0, host_jitter) : 0);
    item.due = cycle + latency;

    // a test can set the exact edge of one page's completion: due d transfers at edge d + 1
    if (host_key_due.exists(key)) begin
      item.due = host_key_due[key];
      host_key_due.delete(key);
    end
    host_schedule(item);
  endfunction

  function automatic void record_response();
    int tag;
    int latency;
    tag = dma_rsp_tag;
    response_count++;
    if (model.lookups.exists(tag)) begin
      latency = int'(cycle - model.lookups[tag].t_acc);
      if (measure_on && latency > measure_max_latency)
        measure_max_latency = latency;
      if (measure_on && dma_rsp_status == STATUS_OK && model.lookups[tag].func == measure_func)
        measure_ok_responses++;
    end
    last_response_cycle[tag] = cycle;
    count_overtaking(tag);
    if (model.lookups.exists(tag))
      last_status[make_key(model.lookups[tag].func, model.lookups[tag].page)] = dma_rsp_status;
    model.response(cycle, tag, dma_rsp_status, dma_rsp_page, dma_rsp_perm);
  endfunction

  // ------------------------------------------------------------------
  // order of waiting answers

  // The pending buffer sends queued answers round-robin over its
  // 2 * TRACKER_DEPTH slots. Of the answers queued after a waiting lookup's,
  // at most one from each other slot leaves before it, and the response port
  // sends at most two other responses before each waiting answer it takes.
  // A response counts as queued later when the host first gave its answer
  // after the completion that the waiting lookup needs.
  typedef struct {
    longint t_queued;
    int     overtaken;
  } waiter_watch_t;

  waiter_watch_t waiter_watch [int];
  int            sole_waiter_tag [int];
  longint        sole_waiter_acc [int];
  int            waiters_watched = 0;
  int            overtaken_most = 0;

  function automatic int overtaking_bound();
    int slots;
    slots = 2 * model.depth;
    return (slots - 1) + 2 * (slots + 1);
  endfunction

  function automatic bit waits_for(int tag, key_t key);
    return model.lookups.exists(tag) && !model.lookups[tag].expect_hit &&
           make_key(model.lookups[tag].func, model.lookups[tag].page) == key;
  endfunction

  // A request that only one waiting lookup of its page can have asked for
  // was allocated by that lookup, so the lookup is linked to its entry.
  function automatic void note_sole_waiter(int entry, key_t key);
    int count;
    int tag_found;
    count = 0;
    tag_found = -1;
    foreach (model.lookups[tag])
      if (waits_for(tag, key) && model.lookups[tag].t_acc < cycle) begin
        count++;
        tag_found = tag;
      end
    if (count == 1 && !(model.probe_allowance.exists(key) && model.probe_allowance[key] > 0)) begin
      sole_waiter_tag[entry] = tag_found;
      sole_waiter_acc[entry] = model.lookups[tag_found].t_acc;
    end else begin
      sole_waiter_tag.delete(entry);
    end
  endfunction

  // Lookups linked to the entry of a completion that the block uses: the one
  // that allocated it, and those accepted after its request was sent and long
  // enough before the completion to pass S4 while the entry was live.
  function automatic void watch_waiters(int entry);
    key_t key;
    longint t_sent;
    key = make_key(model.requests[entry].func, model.requests[entry].page);
    t_sent = model.requests[entry].t_sent;
    foreach (model.lookups[tag]) begin
      bit joined;
      bit allocated;
      if (!waits_for(tag, key) || waiter_watch.exists(tag))
        continue;
      joined = model.lookups[tag].t_acc >= t_sent && model.lookups[tag].t_acc <= cycle - 16;
      allocated = sole_waiter_tag.exists(entry) && sole_waiter_tag[entry] == tag &&
                  sole_waiter_acc[entry] == model.lookups[tag].t_acc;
      if (joined || allocated) begin
        waiter_watch[tag] = '{t_queued: cycle, overtaken: 0};
        waiters_watched++;
      end
    end
    sole_waiter_tag.delete(entry);
  endfunction

  // Called for each response at its transfer, before the model retires its lookup
  function automatic void count_overtaking(int tag);
    key_t key;
    longint first_given;
    if (waiter_watch.exists(tag)) begin
      if (waiter_watch[tag].overtaken > overtaken_most)
        overtaken_most = waiter_watch[tag].overtaken;
      waiter_watch.delete(tag);
    end
    if (!model.lookups.exists(tag) || dma_rsp_status == STATUS_DISABLED)
      return;
    key = make_key(model.lookups[tag].func, model.lookups[tag].page);
    if (!model.given.exists(key))
      return;
    first_given = -1;
    foreach (model.given[key][i]) begin
      given_rec rec;
      rec = model.given[key][i];
      if (rec.status == dma_rsp_status && rec.page == dma_rsp_page && rec.perm == dma_rsp_perm &&
          (first_given < 0 || rec.t_given < first_given))
        first_given = rec.t_given;
    end
    if (first_given < 0)
      return;
    foreach (waiter_watch[waiting]) begin
      if (waiter_watch[waiting].t_queued >= first_given)
        continue;
      waiter_watch[waiting].overtaken++;
      if (waiter_watch[waiting].overtaken == overtaking_bound() + 1 && model.lookups.exists(waiting))
        fail($sformatf("tag %0d func %0d page 0x%0h, whose completion was taken at %0d, overtaken by %0d later answers (bound %0d)",
                       waiting, model.lookups[waiting].func, model.lookups[waiting].page,
                       waiter_watch[waiting].t_queued, waiter_watch[waiting].overtaken, overtaking_bound()));
    end
  endfunction

  // ------------------------------------------------------------------
  // host interface model

  function automatic bit [1:0] host_size(bit [5:0] f, bit [51:0] p);
    if (host_large.exists(make_key(f, p & ~52'h3FFFF)) && host_large[make_key(f, p & ~52'h3FFFF)] == 2)
      return 2'd2;
    if (host_large.exists(make_key(f, p & ~52'h1FF)) && host_large[make_key(f, p & ~52'h1FF)] == 1)
      return 2'd1;
    return 2'd0;
  endfunction

  function automatic void host_schedule(completion_item_t item);
    int position;
    position = host_pending.size();
    while (position > 0 && host_pending[position - 1].due > item.due)
      position--;
    host_pending.insert(position, item);
  endfunction

  function automatic bit host_held(completion_item_t item);
    if (item.bogus)
      return 0;
    if (host_hold_all || host_hold_func[item.func])
      return 1;
    if (host_hold_key.exists(make_key(item.func, item.page)) && host_hold_key[make_key(item.func, item.page)])
      return 1;
    if (host_hold_until_inv_cpl && (model.inv_current != null || model.inv_issued.size() != 0))
      return 1;
    return 0;
  endfunction

  // Requests sent before a core reset are still answered by the host; the
  // block must drop them by their epoch.
  function automatic void host_after_reset();
    lookup_queue.delete();
    doorbell_queue.delete();
  endfunction

  function automatic void send_bogus_completion(bit [7:0] tag, bit [51:0] page);
    completion_item_t item;
    item.tag = tag;
    item.func = '0;
    item.page = '0;
    item.due = cycle;
    item.status = 0;
    item.cpl_page = page;
    item.size = 0;
    item.perm = 8'hA5;
    item.stamp = 0;
    item.bogus = 1;
    host_schedule(item);
  endfunction

  function automatic inv_rec invalidate(bit [5:0] f, bit [51:0] page, bit size = 0, bit global_all = 0);
    inv_rec inv;
    inv = new(5'(next_itag), f, page, size, global_all);
    next_itag = (next_itag + 1) % 32;
    model.issue_inv(inv);
    inv_queue.push_back(inv);
    return inv;
  endfunction

  // Invalidation offered so that it can transfer at edge t at the earliest
  function automatic inv_rec invalidate_at(bit [5:0] f, bit [51:0] page, longint t, bit size = 0, bit global_all = 0);
    inv_rec inv;
    inv = invalidate(f, page, size, global_all);
    inv.not_before = t - 1;
    return inv;
  endfunction

  // ------------------------------------------------------------------
  // core domain drivers, on the falling edge

  function automatic int free_tag();
    for (int i = 0; i < 1024; i++) begin
      int tag;
      tag = (next_tag + i) % 1024;
      if (!model.lookups.exists(tag)) begin
        next_tag = (tag + 1) % 1024;
        return tag;
      end
    end
    return 0;
  endfunction

  function automatic bit ready_value(int mode, int percent);
    case (mode)
      READY_HIGH:   return 1;
      READY_RANDOM: return chance(percent);
      default:      return 0;
    endcase
  endfunction

  always @(negedge core_clk) begin
    // lookups
    if (dma_req_fire) begin
      dma_req_fire = 0;
      dma_req_valid = 0;
      if (lookup_queue.size() > 0)
        void'(lookup_queue.pop_front());
    end
    if (!dma_req_valid && lookup_queue.size() > 0 && lookup_queue[0].not_before <= cycle) begin
      dma_req_valid = 1;
      dma_req_func = lookup_queue[0].func;
      dma_req_iova = lookup_queue[0].iova;
      dma_req_tag = 10'(free_tag());
    end

    // doorbells
    if (db_fire) begin
      db_fire = 0;
      db_valid = 0;
      if (doorbell_queue.size() > 0)
        void'(doorbell_queue.pop_front());
    end
    if (!db_valid && doorbell_queue.size() > 0) begin
      db_valid = 1;
      db_ring = doorbell_queue[0].ring;
      db_head = doorbell_queue[0].head;
    end

    // invalidations
    if (inv_req_fire) begin
      inv_req_fire = 0;
      inv_req_valid = 0;
      if (inv_queue.size() > 0)
        void'(inv_queue.pop_front());
    end
    if (!inv_req_valid && inv_queue.size() > 0 && inv_queue[0].not_before <= cycle) begin
      inv_req_valid = 1;
      inv_req_itag = inv_queue[0].itag;
      inv_req_func = inv_queue[0].func;
      inv_req_page = inv_queue[0].page;
      inv_req_size = inv_queue[0].size;
      inv_req_global = inv_queue[0].global_all;
    end

    // completions
    if (cpl_fire) begin
      cpl_fire = 0;
      ats_cpl_valid = 0;
    end
    if (!ats_cpl_valid) begin
      for (int i = 0; i < host_pending.size(); i++) begin
        if (host_pending[i].due > cycle)
          break;
        if (!host_held(host_pending[i])) begin
          cpl_current = host_pending[i];
          host_pending.delete(i);
          ats_cpl_valid = 1;
          ats_cpl_tag = cpl_current.tag;
          ats_cpl_status = cpl_current.status;
          ats_cpl_page = cpl_current.cpl_page;
          ats_cpl_size = cpl_current.size;
          ats_cpl_perm = cpl_current.perm;
          break;
        end
      end
    end

    // readies
    dma_rsp_ready = ready_value(rsp_ready_mode, rsp_ready_percent);
    ats_req_ready = ready_value(ats_ready_mode, ats_ready_percent);
    inv_cpl_ready = ready_value(inv_cpl_ready_mode, inv_cpl_ready_percent);
  end

  // ------------------------------------------------------------------
  // fabric domain monitor and AHB-Lite master

  bit        fab_s_hreadyout = 1;
  bit        fab_s_hresp = 0;
  bit [31:0] fab_s_hrdata = '0;
  bit        fab_prev_hreadyout = 1;
  bit        fab_prev_hresp = 0;
  bit        fab_prev_stable = 0;
  bit        ahb_busy = 0;
  int        ahb_wait_limit = 4000;
  event      fab_sampled;

  always @(posedge fab_clk) begin
    bit pin_low;
    bit stable;
    fab_cycle++;
    pin_low = !fab_rst_n || !por_n;
    if (pin_low)
      fab_reset_edges++;
    else
      fab_reset_edges = 0;
    stable = !pin_low;
    fab_s_hreadyout = ahb_hreadyout;
    fab_s_hresp = ahb_hresp;
    fab_s_hrdata = ahb_hrdata;
    if (checks_on) begin
      if (pin_low && fab_reset_edges > RESET_SETTLE_EDGES && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("AHB slave in reset drives hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (stable && fab_prev_stable && ahb_hresp && ahb_hreadyout && !(fab_prev_hresp && !fab_prev_hreadyout))
        fail("AHB ERROR response without its first cycle");
      if (stable && fab_prev_stable && fab_prev_hresp && !fab_prev_hreadyout && !(ahb_hresp && ahb_hreadyout))
        fail("AHB ERROR response not completed in its second cycle");
    end
    fab_prev_hreadyout = ahb_hreadyout;
    fab_prev_hresp = ahb_hresp;
    fab_prev_stable = stable;
    -> fab_sampled;
  end

  task automatic ahb_transfer(input bit write, input bit [13:0] address, input bit [31:0] wdata,
                              input bit [2:0] size, output bit [31:0] rdata, output int result,
                              output longint t_start, output longint t_end);
    bit first;
    int waited;
    while (ahb_busy)
      @(negedge fab_clk);
    ahb_busy = 1;
    rdata = '0;
    @(negedge fab_clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    result = AHB_OKAY;
    t_start = cycle;

    // address phase
    forever begin
      @(fab_sampled);
      if (!fab_rst_n || !por_n) begin
        result = AHB_ABORTED;
        break;
      end
      if (fab_s_hreadyout)
        break;
    end

    // data phase
    if (result != AHB_ABORTED) begin
      @(negedge fab_clk);
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwdata = write ? wdata : 32'h0;
      first = 1;
      waited = 0;
      forever begin
        @(fab_sampled);
        if (!fab_rst_n || !por_n) begin
          result = AHB_ABORTED;
          break;
        end
        if (fab_s_hreadyout) begin
          if (first)
            result = AHB_NOT_ACCEPTED;
          else
            result = fab_s_hresp ? AHB_ERROR : AHB_OKAY;
          rdata = fab_s_hrdata;
          break;
        end
        first = 0;
        waited++;
        if (waited > ahb_wait_limit) begin
          fail($sformatf("AHB access to 0x%04h never completed", address));
          result = AHB_ABORTED;
          break;
        end
      end
    end
    @(negedge fab_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    t_end = cycle;
    ahb_busy = 0;
  endtask

  function automatic bit address_mapped(bit [13:0] address);
    if (address[1:0] != 0)
      return 0;
    if (address == ADDR_ATC_ID || address == ADDR_ATC_STATUS || address == ADDR_ATC_CONFIG)
      return 1;
    if (address >= ADDR_FUNC_RANGE && address < ADDR_FUNC_CTRL + 256)
      return 1;
    if (address >= ADDR_RING && address < ADDR_RING + 4096)
      return 1;
    return 0;
  endfunction

  function automatic bit core_surely_in_reset();
    return core_reset_edges > 40;
  endfunction

  // Register write with its expected response and its effect on the model
  task automatic reg_write(bit [13:0] address, bit [31:0] value, bit [2:0] size = 3'd2);
    bit [31:0] unused;
    int result;
    int expected;
    longint t_start;
    longint t_end;
    bit in_reset;
    int f;
    in_reset = core_surely_in_reset();
    expected = (address_mapped(address) && size == 2 && !in_reset) ? AHB_OKAY : AHB_ERROR;
    f = (address >> 2) & 63;
    if (expected == AHB_OKAY && address >= ADDR_FUNC_RANGE && address < ADDR_FUNC_RANGE + 256 &&
        model.range_write_error(f, value))
      expected = AHB_ERROR;
    if (expected == AHB_OKAY && address >= ADDR_FUNC_CTRL && address < ADDR_FUNC_CTRL + 256)
      model.ctrl_write_start(f, value[0], cycle);
    ahb_transfer(1, address, value, size, unused, result, t_start, t_end);
    if (result == AHB_ABORTED || result == AHB_NOT_ACCEPTED)
      return;
    if (!(in_reset && !core_surely_in_reset()) && result != expected)
      fail($sformatf("AHB write 0x%04h <= 0x%08x (hsize %0d): %s, expected %s", address, value, size,
                     result == AHB_ERROR ? "ERROR" : "OKAY", expected == AHB_ERROR ? "ERROR" : "OKAY"));
    if (result != AHB_OKAY)
      return;
    if (address >= ADDR_FUNC_RANGE && address < ADDR_FUNC_RANGE + 256)
      model.range_write(f, value, 0);
    else if (address >= ADDR_FUNC_CTRL && address < ADDR_FUNC_CTRL + 256)
      model.ctrl_write_end(f, value[0], cycle);
    else if (address >= ADDR_RING && address < ADDR_RING + 4096)
      model.ring_write((address - ADDR_RING) >> 4, address[3:2], value, t_start);
  endtask

  // Register read checked against the model
  task automatic reg_read(bit [13:0] address, output bit [31:0] value, input bit [2:0] size = 3'd2);
    int result;
    int expected;
    longint t_start;
    longint t_end;
    bit [31:0] expect_value;
    bit [31:0] mask;
    bit in_reset;
    int in_use;
    in_reset = core_surely_in_reset();
    expected = (address_mapped(address) && size == 2 && !in_reset) ? AHB_OKAY : AHB_ERROR;
    ahb_transfer(0, address, 32'h0, size, value, result, t_start, t_end);
    if (result == AHB_ABORTED || result == AHB_NOT_ACCEPTED)
      return;
    if (in_reset && !core_surely_in_reset())
      return;
    if (result != expected) begin
      fail($sformatf("AHB read 0x%04h (hsize %0d): %s, expected %s", address, size,
                     result == AHB_ERROR ? "ERROR" : "OKAY", expected == AHB_ERROR ? "ERROR" : "OKAY"));
      return;
    end
    if (result != AHB_OKAY)
      return;
    if (!core_up || cycle < core_last_reset_edge + 8)
      return;
    in_use = -1;
    if (address == ADDR_ATC_STATUS) begin
      repeat (16) @(negedge core_clk);
      if (last_ats_activity < t_start - 16 && core_up)
        in_use = model.outstanding_requests();
    end
    void'(model.read_expect(address, t_start, t_end, in_use, expect_value, mask));
    if ((value & mask) != (expect_value & mask))
      fail($sformatf("AHB read 0x%04h returned 0x%08x, expected 0x%08x under mask 0x%08x",
                     address, value, expect_value, mask));
    if (address >= ADDR_FUNC_CTRL && address < ADDR_FUNC_CTRL + 256)
      model.check_ctrl_read((address >> 2) & 63, value, t_start, t_end);
    if (address >= ADDR_RING && address < ADDR_RING + 4096 && address[3:2] == 3)
      model.check_ring_run((address - ADDR_RING) >> 4, value, t_start);
  endtask

  task automatic read_config();
    bit [31:0] value;
    int result;
    longint t_start;
    longint t_end;
    ahb_transfer(0, ADDR_ATC_CONFIG, 0, 3'd2, value, result, t_start, t_end);
    if (result != AHB_OKAY || value[31:7] != 0 || value[6:0] < 16 || value[6:0] > 48)
      fail($sformatf("ATC_CONFIG read 0x%08x (result %0d): TRACKER_DEPTH must be 16 to 48", value, result));
    else
      model.depth = value[6:0];
  endtask

  task automatic wait_enabled(int f, int timeout = 3000);
    bit [31:0] value;
    longint start;
    start = cycle;
    forever begin
      reg_read(ADDR_FUNC_CTRL + 14'(4 * f), value);
      if (value[1:0] == 2)
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("function %0d not enabled %0d cycles after its enable", f, timeout));
        break;
      end
      repeat (20) @(negedge core_clk);
    end
  endtask

  task automatic setup_function(int f, int base, int size_log2);
    reg_write(ADDR_FUNC_RANGE + 14'(4 * f), 32'((size_log2 << 8) | base));
    reg_write(ADDR_FUNC_CTRL + 14'(4 * f), 32'd1);
    wait_enabled(f);
  endtask

  task automatic disable_function(int f);
    reg_write(ADDR_FUNC_CTRL + 14'(4 * f), 32'd0);
  endtask

  task automatic program_ring(int r, bit [63:0] base, int size_log2, int stride_log2, int f, int count, bit enable = 1);
    bit [13:0] address;
    address = ADDR_RING + 14'(16 * r);
    reg_write(address, base[31:0]);
    reg_write(address + 4, base[63:32]);
    reg_write(address + 8, {enable, 17'd0, 6'(f), 4'(stride_log2), 4'(size_log2)});
    reg_write(address + 12, 32'(count));
  endtask

  task automatic check_ring(int r);
    bit [31:0] value;
    for (int i = 0; i < 4; i++)
      reg_read(ADDR_RING + 14'(16 * r + 4 * i), value);
  endtask

  // ------------------------------------------------------------------
  // TAP master

  bit tap_in_reset = 1;

  always @(negedge trst_n or negedge por_n)
    tap_in_reset = 1;

  task automatic tap_idle();
    bit unused;
    if (tap_in_reset)
      tap_step(0, 0, unused);
  endtask

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    tap_in_reset = tap_in_reset && tms_value;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_ir(bit [3:0] code, output bit [3:0] captured);
    bit unused;
    bit out_bit;
    bit [3:0] shifted;
    shifted = '0;
    tap_idle();
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out_bit);
      shifted = shifted | (4'(out_bit) << i);
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    captured = shifted;
  endtask

  task automatic tap_dr(bit [63:0] data_in, int length, output bit [63:0] data_out);
    bit unused;
    bit out_bit;
    bit [63:0] shifted;
    shifted = '0;
    tap_idle();
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out_bit);
      shifted = shifted | (64'(out_bit) << i);
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    data_out = shifted;
  endtask

  // Scan through the pause states: Capture, Shift to bit split, Exit1, two
  // cycles in Pause, Exit2, Shift to the end, then Exit1, Pause, Exit2 and
  // Update. A length of zero goes from Capture straight to Exit1.
  task automatic tap_scan_paused(bit ir, bit [63:0] data_in, int length, int split, output bit [63:0] data_out);
    bit unused;
    bit out_bit;
    data_out = '0;
    tap_idle();
    tap_step(1, 0, unused);
    if (ir)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    if (length == 0) begin
      tap_step(1, 0, unused);
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      return;
    end
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], out_bit);
      data_out = data_out | (64'(out_bit) << i);
      if (i == split - 1 && i != length - 1) begin
        tap_step(0, 0, unused);
        tap_step(0, 0, unused);
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
      end
    end
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [3:0] captured;
    tap_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("TAP instruction register captured %b, expected 0001", captured));
  endtask

  task automatic check_idcode(bit select);
    bit [63:0] value;
    if (select)
      tap_instruction(4'b0001);
    tap_dr(64'h0, 32, value);
    if (value[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE read 0x%08x, expected 0x%08x", value[31:0], IDCODE_VALUE));
  endtask

  task automatic scan_config_access(bit [1:0] write_value, bit [1:0] expect_value);
    bit [63:0] value;
    tap_instruction(4'b0010);
    tap_dr({62'd0, write_value}, 2, value);
    if (value[1:0] != expect_value)
      fail($sformatf("SCAN_CONFIG read %b, expected %b", value[1:0], expect_value));
  endtask

  task automatic bist_status(output bit [10:0] status);
    bit [63:0] value;
    tap_instruction(4'b0100);
    tap_dr(64'h0, 11, value);
    status = value[10:0];
  endtask

  // The run starts at Update-DR, and the core sees it a few cycles later
  task automatic bist_start();
    bit [63:0] value;
    bit unused;
    tap_instruction(4'b0011);
    tap_idle();
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 1, unused);
    tap_step(1, 0, unused);
    bist_start_cycle = cycle;
    model.bist_done(cycle);
    model.bist_phase = 2;
    tap_step(0, 0, unused);
    fork
      begin
        wait_cycles(100);
        if (model.bist_phase == 2)
          model.bist_phase = 1;
      end
    join_none
  endtask

  // Runs BIST and checks done, pass and the fail flags
  task automatic bist_run(int fail_macro);
    bit [10:0] status;
    bit [10:0] expected;
    longint start;
    bist_start();
    start = bist_start_cycle;
    repeat (4000) @(negedge core_clk);
    bist_status(status);
    if (status[0])
      fail($sformatf("BIST_STATUS 0x%03h reports done %0d cycles into a %0d-operation run", status, cycle - start, BIST_OPERATIONS));
    forever begin
      repeat (1000) @(negedge core_clk);
      bist_status(status);
      if (status[0])
        break;
      if (cycle - start > 4 * BIST_OPERATIONS) begin
        fail("BIST never reported done");
        break;
      end
    end
    if (cycle - start < BIST_OPERATIONS)
      fail($sformatf("BIST done after %0d cycles, fewer than its %0d operations", cycle - start, BIST_OPERATIONS));
    expected = fail_macro < 0 ? 11'b000_0000_0011 : (11'b1 | (11'b1 << (fail_macro + 2)));
    if (status != expected)
      fail($sformatf("BIST_STATUS 0x%03h, expected 0x%03h", status, expected));
    model.bist_phase = 2;
    wait_cycles(SWEEP_CYCLES + 40);
    bist_start_cycle = -1;
    model.bist_phase = 0;
  endtask

  // ------------------------------------------------------------------
  // traffic

  function automatic void lookup(int f, bit [51:0] page);
    lookup_item_t item;
    item.func = 6'(f);
    item.iova = {page, 12'(random32())};
    item.not_before = 0;
    lookup_queue.push_back(item);
  endfunction

  // Lookup offered so that it can transfer at edge t at the earliest
  function automatic void lookup_at(int f, bit [51:0] page, longint t);
    lookup_item_t item;
    item.func = 6'(f);
    item.iova = {page, 12'(random32())};
    item.not_before = t - 1;
    lookup_queue.push_back(item);
  endfunction

  function automatic void ring_doorbell(int r, int head);
    doorbell_item_t item;
    item.ring = 8'(r);
    item.head = 16'(head);
    doorbell_queue.push_back(item);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit host_busy();
    return host_pending.size() != 0 || ats_cpl_valid;
  endfunction

  task automatic wait_quiet(int timeout = 20000, bit include_host = 1);
    longint start;
    start = cycle;
    forever begin
      @(negedge core_clk);
      if (lookup_queue.size() == 0 && !dma_req_valid && model.outstanding_lookups() == 0 &&
          inv_queue.size() == 0 && !inv_req_valid && model.inv_current == null &&
          doorbell_queue.size() == 0 && !db_valid && (!include_host || !host_busy()))
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d lookups, host %0d, inv %0d",
                       timeout, model.outstanding_lookups(), host_pending.size(), inv_queue.size()));
        break;
      end
    end
  endtask

  task automatic wait_requests(int count, int timeout = 2000);
    longint start;
    start = cycle;
    while (request_log.size() < count && cycle - start < timeout)
      @(negedge core_clk);
  endtask

  function automatic int requests_for(int f, bit [51:0] page);
    key_t key;
    key = make_key(6'(f), page);
    return request_count.exists(key) ? request_count[key] : 0;
  endfunction

  function automatic int logged_requests(int f, bit [51:0] page);
    int count;
    count = 0;
    foreach (request_log[i])
      if (request_log[i].func == f && request_log[i].page == page)
        count++;
    return count;
  endfunction

  // Waits for the first request of (f, page) in the log and returns its cycle
  task automatic wait_request_of(int f, bit [51:0] page, output longint t_sent, input int timeout = 2000);
    longint start;
    start = cycle;
    t_sent = -1;
    while (t_sent < 0) begin
      foreach (request_log[i])
        if (request_log[i].func == f && request_log[i].page == page)
          t_sent = request_log[i].t;
      if (t_sent >= 0)
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("no ats_req for func %0d page 0x%0h", f, page));
        break;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_core_up(int timeout = 3000);
    longint start;
    start = cycle;
    while (!core_up && cycle - start < timeout)
      @(negedge core_clk);
    if (!core_up)
      fail($sformatf("dma_req_ready not high %0d cycles after reset", timeout));
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic power_on();
    por_n = 0;
    core_rst_n = 0;
    fab_rst_n = 0;
    trst_n = 0;
    #100;
    checks_on = 1;
    #20;
    @(negedge core_clk);
    core_rst_n = 1;
    fab_rst_n = 1;
    trst_n = 1;
    por_n = 1;
    wait_core_up();
    wait_cycles(4);
  endtask

  task automatic pulse_core_reset(int edges);
    #(core_period_ns * 0.3);
    core_rst_n = 0;
    repeat (edges) @(posedge core_clk);
    #(core_period_ns * 0.2);
    core_rst_n = 1;
  endtask

  // ------------------------------------------------------------------
  // directed and random tests

  `include "atc_tests.svh"

  // ------------------------------------------------------------------
  // run control

  initial begin
    longint watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("verbose=%d", model.verbose));
    random_state = mix64(64'(seed) ^ 64'h5EED);
    if (random_state == 0)
      random_state = 1;
    watchdog_ns = 200000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(watchdog_ns * 1ns);
        $display("BENCH FAIL: watchdog expired at %0t in test %s", $time, test_name);
        $finish;
      end
    join_none
    $display("test %s seed %0d core period %0.5f ns", test_name, seed, core_period_ns);
    power_on();
    read_config();
    run_test(test_name);
    model.end_check();
    if (model.errors == 0) begin
      $display("lookups %0d responses %0d sure hits %0d ats_req %0d completions %0d (dropped %0d) invalidations %0d",
               model.lookups_accepted, model.responses_seen, model.hits_seen, model.requests_seen,
               model.completions_seen, model.completions_dropped, model.invalidations_done);
      $display("waiting lookups watched %0d, overtaken by at most %0d later answers (bound %0d)",
               waiters_watched, overtaken_most, overtaking_bound());
      $display("lookup port closed %0d of %0d offered cycles on account of other operations, at most %0d in a row (bound %0d)",
               ready_gap_closed, ready_gap_offered, ready_gap_longest, READY_GAP_BOUND);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    end
    $finish;
  end

endmodule
