// Tests of atc_tb, one task per +test name

  function automatic bit [51:0] test_page(int f, int region, int index);
    return 52'h0_0400_0000_0000 + (52'(f) << 32) + (52'(region) << 16) + 52'(index);
  endfunction

  task automatic warm_pages(int f, bit [51:0] pages [$]);
    foreach (pages[i])
      lookup(f, pages[i]);
    wait_quiet();
    wait_cycles(INSTALL_SETTLE + 8);
  endtask

  task automatic wait_inv_done(int done_before, int timeout, string what);
    longint start;
    start = cycle;
    while (inv_cpl_count <= done_before && cycle - start < timeout)
      @(negedge core_clk);
    if (inv_cpl_count <= done_before)
      fail($sformatf("%s: no inv_cpl %0d cycles after the invalidation", what, timeout));
  endtask

  task automatic wait_lookups_done(int timeout);
    longint start;
    start = cycle;
    while ((lookup_queue.size() != 0 || dma_req_valid || model.outstanding_lookups() != 0) && cycle - start < timeout)
      @(negedge core_clk);
    if (cycle - start >= timeout)
      fail($sformatf("%0d lookups still unanswered after %0d cycles", model.outstanding_lookups(), timeout));
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // sustained workload: hit rate, miss rate, latency and the power window

  task automatic test_workload();
    bit [51:0] warm [$];
    longint first_accept;
    longint window_start;
    longint window_end;
    int index;
    int window;
    int misses;
    int rate;

    // warm 512 pages of function 1, four per bucket
    setup_function(1, 8'h00, 7);
    setup_function(2, 8'h80, 7);
    setup_function(3, 8'h80, 7);
    host_latency = 20;
    for (int i = 0; i < 512; i++)
      warm.push_back(test_page(1, 0, i));
    warm_pages(1, warm);

    // hit stream, one lookup offered every cycle
    for (int i = 0; i < 2000; i++)
      lookup(1, warm[random_range(0, warm.size() - 1)]);
    measure_offered = 0;
    measure_accepted = 0;
    measure_max_latency = 0;
    measure_on = 1;
    wait (lookup_queue.size() == 0);
    @(negedge core_clk);
    measure_on = 0;
    rate = measure_offered == 0 ? 0 : (100 * measure_accepted) / measure_offered;
    measure_on = 1;
    wait_quiet();
    measure_on = 0;
    $display("FIGURE lookup_rate_pct %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", measure_max_latency);
    if (model.hits_seen < 2000)
      fail($sformatf("only %0d of the streamed lookups were predicted hits", model.hits_seen));

    // all-miss stream against a host that answers after exactly 256 cycles
    host_latency = 256;
    host_jitter = 0;
    index = 0;
    measure_func = 2;
    measure_ok_responses = 0;
    for (int i = 0; i < 8; i++)
      lookup(2, test_page(2, 1, index++));
    wait (model.lookups_accepted > 0 && dma_req_valid == 0 || lookup_queue.size() < 8);
    first_accept = cycle;
    window_start = first_accept + 768;
    window = 1024;
    window_end = window_start + window;
    while (cycle < window_end) begin
      while (lookup_queue.size() < 8)
        lookup(2, test_page(2, 1, index++));
      if (cycle == window_start)
        measure_on = 1;
      @(negedge core_clk);
    end
    measure_on = 0;
    misses = measure_ok_responses;
    $display("FIGURE miss_rate_pct %0d", (misses * 256 * 100) / (window * model.depth));
    $display("misses completed in %0d cycles: %0d at tracker depth %0d", window, misses, model.depth);
    wait_quiet();

    // power window: full-rate lookups with doorbells and invalidations
    program_ring(1, 64'h0000_7700_0000_0000, 8, 12, 3, 8);
    window_start = cycle;
    $display("FIGURE window_start_ns %0d", $time);
    for (int c = 0; c < 2000; c++) begin
      if (lookup_queue.size() < 2) begin
        if (chance(95))
          lookup(1, warm[random_range(0, warm.size() - 1)]);
        else
          lookup(3, test_page(3, 2, index++));
      end
      if (c % 250 == 100)
        ring_doorbell(1, c / 4);
      if (c % 300 == 150 && inv_queue.size() == 0)
        void'(invalidate(1, warm[random_range(0, warm.size() - 1)]));
      @(negedge core_clk);
    end
    $display("FIGURE window_end_ns %0d", $time);
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // invalidations: review rows 1, 2, 3 and E1

  task automatic test_inval();
    bit [51:0] pages [$];
    longint t_sent;
    longint t_cpl;
    int done_before;
    int offsets [$] = '{99, -3, -2, -1, 0, 1, 2, 3, 5};
    bit [51:0] page;
    bit [51:0] hot;
    inv_rec inv;

    setup_function(4, 8'h40, 4);

    // finding 1: the host holds every completion until it has seen inv_cpl
    host_latency = 40;
    host_hold_until_inv_cpl = 1;
    for (int i = 0; i < 6; i++)
      lookup(4, test_page(4, 1, i));
    wait_requests(6);
    done_before = inv_cpl_count;
    void'(invalidate(4, test_page(4, 1, 0)));
    wait_inv_done(done_before, 1500, "single-page invalidation with a stale request outstanding");
    done_before = inv_cpl_count;
    void'(invalidate(4, test_page(4, 1, 3), 1));
    wait_inv_done(done_before, 1500, "range invalidation with stale requests outstanding");
    done_before = inv_cpl_count;
    void'(invalidate(4, 0, 0, 1));
    wait_inv_done(done_before, 1500, "global invalidation with stale requests outstanding");
    host_hold_until_inv_cpl = 0;
    wait_quiet();

    // A single page is scanned in its own bucket. A scan of the function's
    // 16 buckets would take at least 80 cycles.
    done_before = inv_cpl_count;
    inv = invalidate(4, test_page(4, 1, 9));
    wait_inv_done(done_before, 1500, "single-page invalidation of an idle function");
    if (inv.t_cpl - inv.t_acc > 40)
      fail($sformatf("single-page invalidation took %0d cycles, more than a scan of one bucket",
                     inv.t_cpl - inv.t_acc));

    // finding 2: lookups in the cycles around an install, with and without an invalidation
    host_latency = 60;
    foreach (offsets[k]) begin
      page = test_page(4, 2, k);
      request_log.delete();
      lookup(4, page);
      wait_request_of(4, page, t_sent);
      t_cpl = t_sent + host_latency + 1;
      wait_until(t_cpl - 10);
      repeat (30) lookup(4, page);
      if (offsets[k] != 99)
        void'(invalidate_at(4, page, t_cpl + offsets[k]));
      wait_quiet();
      if (offsets[k] == 99 && requests_for(4, page) != 1)
        fail($sformatf("%0d ats_req for one page looked up around its install", requests_for(4, page)));

      // the install of a completion at or after the invalidation's edge is gone
      lookup(4, page);
      wait_quiet();
    end

    // finding 3: a stream of lookups across the whole invalidation
    for (int kind = 0; kind < 3; kind++) begin
      page = test_page(4, 3, 16 * kind + 5);
      pages.delete();
      pages.push_back(page);
      pages.push_back(page + 1);
      warm_pages(4, pages);
      for (int i = 0; i < 120; i++)
        lookup(4, i % 3 == 0 ? page + 1 : page);
      wait_cycles(25);
      case (kind)
        0: void'(invalidate(4, page));
        1: void'(invalidate(4, page | 52'h7, 1));
        default: void'(invalidate(4, 0, 0, 1));
      endcase
      wait_quiet();
    end

    // review E1: answers formed before the compare leave before inv_cpl
    host_latency = 80;
    for (int variant = 0; variant < 6; variant++) begin
      hot = test_page(4, 4, 32 * variant);
      page = hot + 1;
      pages.delete();
      pages.push_back(hot);
      warm_pages(4, pages);
      request_log.delete();
      repeat (3) lookup(4, page);
      wait_request_of(4, page, t_sent);
      t_cpl = t_sent + host_latency + 1;
      wait_until(t_cpl - 30);
      rsp_ready_mode = READY_LOW;
      repeat (12) lookup(4, hot);
      if (variant == 5)
        void'(invalidate_at(4, 0, t_cpl, 0, 1));
      else
        void'(invalidate_at(4, hot | 52'h1, t_cpl + variant - 2, 1));
      wait_cycles(100);
      rsp_ready_mode = READY_HIGH;
      wait_quiet();
    end

    // answers of a completion taken with the invalidation, alone in the
    // stalled response queue, leave before inv_cpl
    host_latency = 40;
    for (int offset = -1; offset <= 1; offset++) begin
      page = test_page(4, 7, offset + 1);
      request_log.delete();
      repeat (3) lookup(4, page);
      wait_request_of(4, page, t_sent);
      t_cpl = t_sent + host_latency + 1;
      void'(invalidate_at(4, page, t_cpl + offset));
      wait_until(t_cpl - 4);
      rsp_ready_mode = READY_LOW;
      wait_cycles(120);
      rsp_ready_mode = READY_HIGH;
      wait_quiet();
    end

    // A completion taken with the invalidation while four others fill the
    // install buffer waits in its entry well past the compare. Its waiters
    // must still get exactly its answer, and before inv_cpl. Requests held at
    // the host move the page through every tracker entry, and every other
    // round the answers of the four others are queued as well.
    for (int round = 0; round < 16; round++) begin
      longint due;
      int held_count;
      int position;
      page = test_page(4, 8, 16 * round);
      held_count = round > 4 ? round - 4 : 0;
      position = round - held_count;
      request_log.delete();
      for (int i = 0; i < held_count; i++) begin
        host_hold_key[make_key(4, test_page(4, 9, 16 * round + i))] = 1;
        lookup(4, test_page(4, 9, 16 * round + i));
      end
      wait_requests(held_count);
      due = cycle + 120;
      for (int i = 0; i < 5; i++)
        if (i == position) begin
          host_key_due[make_key(4, page)] = due;
          repeat (3) lookup(4, page);
        end else begin
          host_key_due[make_key(4, page + 52'(i + 1))] = due - 5 + (i < position ? i + 1 : i);
          lookup(4, page + 52'(i + 1));
        end
      wait_requests(held_count + 5);
      inv = invalidate_at(4, page, due + 1);
      wait_until(round % 2 == 0 ? due - 8 : due + 9);
      rsp_ready_mode = READY_LOW;
      wait_cycles(150);
      rsp_ready_mode = READY_HIGH;
      for (int i = 0; i < held_count; i++)
        host_hold_key[make_key(4, test_page(4, 9, 16 * round + i))] = 0;
      wait_quiet();
      if (inv.t_acc != due + 1)
        fail($sformatf("invalidation accepted at %0d, not with its completion at %0d", inv.t_acc, due + 1));
    end

    // murphi_inv_drain: a lookup answered from the install buffer is still in
    // the response queue at the compare cycle
    host_latency = 30;
    for (int later = 1; later <= 4; later++)
      for (int gap = 1; gap <= 5; gap++) begin
        page = test_page(4, 6, 8 * later + gap);
        request_log.delete();
        lookup(4, page);
        wait_request_of(4, page, t_sent);
        t_cpl = t_sent + host_latency + 1;
        wait_until(t_cpl - 4);
        rsp_ready_mode = READY_LOW;
        wait_until(t_cpl + 1);
        rsp_ready_mode = READY_HIGH;
        lookup_at(4, page, t_cpl + later);
        wait_cycles(1);
        rsp_ready_mode = READY_LOW;
        wait_until(t_cpl + later + gap - 1);
        void'(invalidate(4, page));
        wait_cycles(100);
        rsp_ready_mode = READY_HIGH;
        wait_quiet();
      end

    // stale completion after an acknowledged invalidation
    host_latency = 30;
    page = test_page(4, 5, 0);
    host_hold_key[make_key(4, page)] = 1;
    repeat (2) lookup(4, page);
    wait_request_of(4, page, t_sent);
    done_before = inv_cpl_count;
    void'(invalidate(4, page));
    wait_inv_done(done_before, 500, "invalidation of a held request");
    repeat (2) lookup(4, page);
    wait_cycles(50);
    host_hold_key[make_key(4, page)] = 0;
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // function enable and disable: review rows 8, 18 and E2

  task automatic test_disable();
    bit [31:0] value;
    bit [51:0] pages [$];
    bit [51:0] old_pages [$];
    longint t_start;
    int depth;
    depth = model.depth;

    // lookups of a function never enabled, and range rules
    for (int i = 0; i < 8; i++)
      lookup(5, test_page(5, 0, i));
    wait_quiet();
    reg_write(ADDR_FUNC_RANGE + 4 * 5, 32'h0000_0312);
    reg_write(ADDR_FUNC_RANGE + 4 * 5, 32'h0000_0900);
    reg_write(ADDR_FUNC_RANGE + 4 * 5, 32'h0000_0210);
    reg_read(ADDR_FUNC_RANGE + 4 * 5, value);
    reg_write(ADDR_FUNC_CTRL + 4 * 5, 32'd1);
    wait_enabled(5);
    reg_write(ADDR_FUNC_RANGE + 4 * 5, 32'h0000_0220);
    reg_read(ADDR_FUNC_RANGE + 4 * 5, value);
    reg_write(ADDR_FUNC_CTRL + 4 * 5, 32'd1);
    reg_read(ADDR_FUNC_CTRL + 4 * 5, value);

    // review E2: tracker full, entryless misses waiting, then disable
    setup_function(6, 8'h20, 3);
    host_latency = 30;
    host_hold_func[6] = 1;
    for (int i = 0; i < depth + 12; i++)
      lookup(6, test_page(6, 1, i));
    repeat (4) lookup(6, test_page(6, 1, 2));
    wait_requests(depth, 3000);
    wait_cycles(40);
    reg_read(ADDR_ATC_STATUS, value);
    disable_function(6);
    t_start = cycle;
    while (model.outstanding_lookups() > 0 && cycle - t_start < 400)
      @(negedge core_clk);
    if (model.outstanding_lookups() > 0)
      fail($sformatf("%0d lookups of a disabled function not answered while the host holds its completions",
                     model.outstanding_lookups()));
    wait_quiet(2000, 0);

    // re-range and enable while the stale requests are still out
    reg_write(ADDR_FUNC_RANGE + 4 * 6, 32'h0000_0330);
    reg_write(ADDR_FUNC_CTRL + 4 * 6, 32'd1);
    reg_read(ADDR_FUNC_CTRL + 4 * 6, value);
    reg_read(ADDR_ATC_STATUS, value);
    for (int i = 0; i < 4; i++)
      lookup(6, test_page(6, 1, i));
    wait_quiet(2000, 0);
    host_hold_func[6] = 0;
    wait_quiet();
    wait_enabled(6);
    for (int i = 0; i < 8; i++)
      lookup(6, test_page(6, 1, i));
    wait_quiet();

    // murphi_disable_entryless: a miss of another function waits for an entry
    // while both functions are disabled
    setup_function(26, 8'h60, 2);
    setup_function(27, 8'h64, 2);
    host_hold_func[27] = 1;
    for (int i = 0; i < depth; i++)
      lookup(27, test_page(27, 1, i));
    wait_requests(depth, 3000);
    wait_cycles(20);
    request_log.delete();
    lookup(26, test_page(26, 1, 0));
    wait_cycles(40);
    if (last_status.exists(make_key(26, test_page(26, 1, 0))))
      fail("the lookup behind a full tracker was answered before the disable");
    disable_function(27);
    disable_function(26);
    host_hold_func[27] = 0;
    wait_quiet();
    reg_write(ADDR_FUNC_CTRL + 4 * 26, 32'd1);
    wait_enabled(26);
    wait_cycles(100);
    if (!last_status.exists(make_key(26, test_page(26, 1, 0))) ||
        last_status[make_key(26, test_page(26, 1, 0))] != STATUS_DISABLED)
      fail("a lookup waiting without an entry was not answered DISABLED when its function was disabled");
    if (logged_requests(26, test_page(26, 1, 0)) != 0)
      fail("a lookup of a disabled function sent its ats_req after the disable");

    // finding 8: disable with installs in flight, re-range and enable
    host_latency = 40;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 24; i++)
        lookup(6, test_page(6, 2, i));
      wait_cycles(38 + 3 * round);
      disable_function(6);
      wait_quiet();
      reg_write(ADDR_FUNC_RANGE + 4 * 6, round % 2 ? 32'h0000_0330 : 32'h0000_0238);
      reg_write(ADDR_FUNC_CTRL + 4 * 6, 32'd1);
      wait_enabled(6);
      for (int i = 0; i < 24; i++)
        lookup(6, test_page(6, 2, i));
      wait_quiet();
      wait_cycles(INSTALL_SETTLE);
    end

    // finding 18: back-to-back enables of two functions with old entries
    host_latency = 20;
    setup_function(7, 8'h40, 2);
    setup_function(8, 8'h44, 2);
    pages.delete();
    for (int i = 0; i < 20; i++)
      pages.push_back(test_page(7, 3, i));
    warm_pages(7, pages);
    old_pages.delete();
    for (int i = 0; i < 20; i++)
      old_pages.push_back(test_page(8, 3, i));
    warm_pages(8, old_pages);
    disable_function(7);
    disable_function(8);
    reg_write(ADDR_FUNC_CTRL + 4 * 7, 32'd1);
    reg_write(ADDR_FUNC_CTRL + 4 * 8, 32'd1);
    wait_enabled(8);
    reg_read(ADDR_FUNC_CTRL + 4 * 7, value);
    wait_enabled(7);
    foreach (pages[i])
      lookup(7, pages[i]);
    foreach (old_pages[i])
      lookup(8, old_pages[i]);
    wait_quiet();
    reg_read(ADDR_ATC_STATUS, value);

    // disable while lookups stream, then lookups of the disabled function
    for (int i = 0; i < 60; i++)
      lookup(7, pages[i % 20]);
    wait_cycles(20);
    disable_function(7);
    wait_quiet();
    for (int i = 0; i < 10; i++)
      lookup(7, pages[i]);
    wait_quiet();

    // Disable at the head of the enable queue, first while the sweep waits
    // for a dead request, then at several points of a 256-bucket sweep. The
    // function must read disabled at once, answer DISABLED, and return none
    // of its old translations after the next enable.
    setup_function(28, 8'h68, 2);
    host_hold_key[make_key(28, test_page(28, 1, 0))] = 1;
    lookup(28, test_page(28, 1, 0));
    wait_requests(1);
    disable_function(28);
    reg_write(ADDR_FUNC_CTRL + 4 * 28, 32'd1);
    wait_cycles(60);
    reg_read(ADDR_FUNC_CTRL + 4 * 28, value);
    disable_function(28);
    reg_read(ADDR_FUNC_CTRL + 4 * 28, value);
    host_hold_key[make_key(28, test_page(28, 1, 0))] = 0;
    wait_quiet();
    setup_function(28, 8'h68, 2);
    lookup(28, test_page(28, 1, 0));
    wait_quiet();

    host_latency = 20;
    setup_function(29, 8'h00, 8);
    pages.delete();
    for (int i = 0; i < 24; i++)
      pages.push_back(test_page(29, 1, i));
    warm_pages(29, pages);
    for (int round = 0; round < 6; round++) begin
      disable_function(29);
      reg_write(ADDR_FUNC_CTRL + 4 * 29, 32'd1);
      wait_cycles(200 + 97 * round);
      disable_function(29);
      reg_read(ADDR_FUNC_CTRL + 4 * 29, value);
      foreach (pages[i])
        lookup(29, pages[i]);
      wait_quiet();
      reg_write(ADDR_FUNC_CTRL + 4 * 29, 32'd1);
      wait_enabled(29);
      foreach (pages[i])
        lookup(29, pages[i]);
      wait_quiet();
    end
    disable_function(28);
    disable_function(29);

    // every function through the enable queue, with unlinks in the middle
    // and at the tail while a blocker at the head waits for its requests
    host_latency = 20;
    for (int f = 0; f < 64; f++)
      disable_function(f);
    wait_quiet();
    for (int f = 0; f < 64; f++) begin
      reg_write(ADDR_FUNC_RANGE + 14'(4 * f), 32'h0000_0200 | 32'(4 * f));
      reg_read(ADDR_FUNC_CTRL + 14'(4 * f), value);
    end
    for (int round = 0; round < 2; round++) begin
      int blocker;
      int chain [$];
      blocker = round == 0 ? 0 : 63;
      chain.delete();
      for (int i = 1; i < 64; i++)
        chain.push_back(round == 0 ? i : 63 - i);
      reg_write(ADDR_FUNC_CTRL + 14'(4 * blocker), 32'd1);
      wait_enabled(blocker);
      request_log.delete();
      for (int i = 0; i < 4; i++) begin
        host_hold_key[make_key(6'(blocker), test_page(blocker, 4, i))] = 1;
        lookup(blocker, test_page(blocker, 4, i));
      end
      wait_requests(4);
      disable_function(blocker);
      reg_write(ADDR_FUNC_CTRL + 14'(4 * blocker), 32'd1);
      foreach (chain[i])
        reg_write(ADDR_FUNC_CTRL + 14'(4 * chain[i]), 32'd1);
      for (int i = 1; i < chain.size(); i += 2)
        disable_function(chain[i]);
      disable_function(chain[chain.size() - 1]);
      reg_write(ADDR_FUNC_CTRL + 14'(4 * chain[1]), 32'd1);
      for (int f = 0; f < 64; f++) begin
        lookup(f, test_page(f, 5, round));
        reg_read(ADDR_FUNC_CTRL + 14'(4 * f), value);
      end
      wait_quiet(3000, 0);
      for (int i = 0; i < 4; i++)
        host_hold_key[make_key(6'(blocker), test_page(blocker, 4, i))] = 0;
      wait_quiet();
      wait_enabled(chain[1]);
      for (int f = 0; f < 64; f++) begin
        reg_read(ADDR_FUNC_CTRL + 14'(4 * f), value);
        if (value[1:0] == 1)
          wait_enabled(f);
      end
      for (int f = 0; f < 64; f++)
        lookup(f, test_page(f, 6, round));
      wait_quiet();
      for (int f = 0; f < 64; f++)
        disable_function(f);
    end
  endtask

  // ------------------------------------------------------------------
  // tracker limits, waiters, errors and back-pressure: findings 4, 14, 15, 16, 19

  task automatic test_tracker();
    bit [51:0] warm [$];
    bit [51:0] page;
    longint t_sent;
    longint t_cpl;
    longint t_done;
    int depth;
    int count;
    depth = model.depth;
    setup_function(9, 8'h00, 6);

    // finding 15: more distinct misses than entries, with repeats of one page
    host_latency = 256;
    request_log.delete();
    for (int i = 0; i < 2 * depth + 8; i++) begin
      lookup(9, test_page(9, 1, i));
      if (i % 5 == 0)
        lookup(9, test_page(9, 1, 1000));
    end
    wait_quiet();
    for (int i = 0; i < 2 * depth + 8; i++)
      if (requests_for(9, test_page(9, 1, i)) != 1)
        fail($sformatf("page %0d of the over-depth miss burst sent %0d requests", i, requests_for(9, test_page(9, 1, i))));
    if (requests_for(9, test_page(9, 1, 1000)) != 1)
      fail($sformatf("repeated page sent %0d requests", requests_for(9, test_page(9, 1, 1000))));

    // finding 16: response port stalled longer than a round trip
    for (int i = 0; i < depth; i++)
      lookup(9, test_page(9, 2, i));
    wait_cycles(20);
    rsp_ready_mode = READY_LOW;
    wait_cycles(600);
    if (host_busy())
      fail($sformatf("%0d completions still waiting with the response port stalled", host_pending.size()));
    rsp_ready_mode = READY_HIGH;
    wait_quiet();

    // finding 4: waiters under a full hit stream
    host_latency = 20;
    for (int i = 0; i < 64; i++)
      warm.push_back(test_page(9, 3, i));
    warm_pages(9, warm);
    host_latency = 100;
    model.waiter_bound = 40;
    page = test_page(9, 4, 0);
    request_log.delete();
    repeat (3) lookup(9, page);
    for (int i = 0; i < 400; i++)
      lookup(9, warm[i % 64]);
    wait_request_of(9, page, t_sent);
    t_cpl = t_sent + host_latency + 1;
    wait_until(t_cpl);
    t_done = -1;
    while (cycle < t_cpl + 64) begin
      @(negedge core_clk);
      count = 0;
      foreach (model.lookups[tag])
        if (model.lookups[tag].page == page)
          count++;
      if (count == 0 && t_done < 0)
        t_done = cycle;
    end
    if (t_done < 0 || t_done - t_cpl > 24)
      fail($sformatf("three waiters answered %0d cycles after their completion under a full hit stream", t_done - t_cpl));
    wait_quiet();
    model.waiter_bound = 400;

    // random response back-pressure with hits and misses
    rsp_ready_mode = READY_RANDOM;
    rsp_ready_percent = 60;
    host_latency = 50;
    host_jitter = 40;
    for (int i = 0; i < 600; i++)
      lookup(9, chance(80) ? warm[random_range(0, 63)] : test_page(9, 5, random_range(0, 80)));
    wait_quiet();
    rsp_ready_mode = READY_HIGH;
    host_jitter = 0;

    // finding 14: lookups in every cycle around an error completion, entry reused at once
    host_latency = 60;
    for (int round = 0; round < 2; round++) begin
      page = test_page(9, 6, round);
      host_error_once[make_key(9, page)] = round + 1;
      request_log.delete();
      lookup(9, page);
      wait_request_of(9, page, t_sent);
      t_cpl = t_sent + host_latency + 1;
      wait_until(t_cpl - 8);
      for (int i = 0; i < 40; i++) begin
        lookup(9, page);
        if (i % 4 == 2)
          lookup(9, test_page(9, 7, 8 * round + i));
      end
      wait_quiet();
    end

    // murphi_same_cycle_join: a second lookup of a page meets its completion at S5
    for (int latency = 0; latency < 3; latency++)
      for (int gap = 1; gap <= 10; gap++) begin
        longint start;
        host_latency = latency;
        page = test_page(9, 11, 16 * latency + gap);
        request_log.delete();
        start = cycle + 4;
        lookup_at(9, page, start);
        lookup_at(9, page, start + gap);
        wait_quiet();
        if (logged_requests(9, page) != 1)
          fail($sformatf("%0d ats_req for two lookups %0d cycles apart, host latency %0d", logged_requests(9, page), gap, latency));
      end

    // finding 19 and error codes: large pages and reserved fields
    host_latency = 30;
    host_large[make_key(9, test_page(9, 8, 0) & ~52'h1FF)] = 1;
    host_large[make_key(9, 52'h0_0000_4000_0000)] = 2;
    for (int i = 0; i < 6; i++) begin
      lookup(9, test_page(9, 8, 0) + 52'(i * 37));
      lookup(9, 52'h0_0000_4000_0000 + 52'(i * 4099));
    end
    wait_quiet();
    for (int code = 1; code <= 4; code++) begin
      page = test_page(9, 9, code);
      host_error_once[make_key(9, page)] = code;
      repeat (2) lookup(9, page);
    end
    wait_quiet();

    // completions the block must drop: unknown entry and wrong epoch
    host_hold_all = 1;
    request_log.delete();
    for (int i = 0; i < 4; i++)
      lookup(9, test_page(9, 10, i));
    wait_requests(4);
    for (int i = 0; i < 4; i++) begin
      int idle_entry;
      idle_entry = depth - 1;
      while (idle_entry > 0 && model.requests[idle_entry].outstanding)
        idle_entry--;
      send_bogus_completion({2'(model.epoch + 1 + i % 3), request_log[i].tag[5:0]}, 52'hBAD00 + 52'(i));
      send_bogus_completion({2'(model.epoch), 6'(idle_entry)}, 52'hBAD10 + 52'(i));
      if (depth < 64)
        send_bogus_completion({2'(model.epoch), 6'(random_range(depth, 63))}, 52'hBAD20 + 52'(i));
    end
    wait_cycles(40);
    host_hold_all = 0;
    wait_quiet();

    check_answer_turns(9);
  endtask

  // Every pending slot holds an answer while the response port takes one
  // response every 30 cycles. Each response taken is followed by a new miss,
  // which takes the slot just served and is answered well within the 30
  // cycles, so a slot that the round-robin served again at once would keep
  // the others waiting. The overtaking check judges it.
  task automatic check_answer_turns(int f);
    int slots;
    int index;
    slots = 2 * model.depth;
    host_latency = 2;
    rsp_ready_mode = READY_LOW;

    // two more than the slots, for the answers in the response registers
    for (index = 0; index < slots + 2; index++)
      lookup(f, test_page(f, 12, index));
    wait_cycles(400);

    repeat (150) begin
      rsp_ready_mode = READY_HIGH;
      wait_cycles(1);
      rsp_ready_mode = READY_LOW;
      lookup(f, test_page(f, 12, index));
      index++;
      wait_cycles(29);
    end
    rsp_ready_mode = READY_HIGH;
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // replacement in one bucket: review rows 13, 20 and E4

  // Page number index of function f whose hash selects bucket b of a full range
  function automatic bit [51:0] page_in_bucket(int f, int b, int index);
    bit [51:0] page;
    page = test_page(f, 7, 0) + (52'(index) << 8);
    return page | 52'(8'(b) ^ page_hash(page));
  endfunction

  function automatic bit bucket_odd(int b);
    return $countones(8'(b)) % 2 == 1;
  endfunction

  // Tree PLRU over eight ways: a root, two halves and four way pairs, each
  // node pointing away from the way used last
  function automatic bit [2:0] plru_victim(bit [6:0] row);
    bit [2:0] way;
    way[2] = row[0];
    way[1] = row[0] ? row[2] : row[1];
    way[0] = row[3 + {way[2], way[1]}];
    return way;
  endfunction

  function automatic bit [6:0] plru_touch(bit [6:0] row, bit [2:0] way);
    row[0] = !way[2];
    if (way[2])
      row[2] = !way[1];
    else
      row[1] = !way[1];
    row[3 + {way[2], way[1]}] = !way[0];
    return row;
  endfunction

  // The bucket of a one-bucket function holds fill and the extra pages, and one
  // more page fits in. A page installed twice would push one of them out.
  task automatic check_bucket_holds(int f, bit [51:0] fill [$], bit [51:0] extra_a, bit [51:0] extra_b,
                                    bit [51:0] last, string what);
    bit [51:0] pages [$];
    pages = fill;
    pages.push_back(extra_a);
    if (extra_b != extra_a)
      pages.push_back(extra_b);
    pages.push_back(last);
    lookup(f, last);
    wait_quiet();
    wait_cycles(INSTALL_SETTLE);
    request_log.delete();
    foreach (pages[i])
      lookup(f, pages[i]);
    wait_quiet();
    if (request_log.size() != 0)
      fail($sformatf("%s: %0d of %0d pages were no longer in the bucket", what, request_log.size(), pages.size()));
  endtask

  task automatic test_replace();
    bit [51:0] fill [$];
    bit [51:0] page_a;
    bit [51:0] page_b;
    bit [51:0] page_k;
    longint t_sent;
    int done_before;
    int evicted_count;
    int count;
    int others [2] = '{10, 18};
    int way_page [256][8];
    bit [6:0] plru_row [256];
    int evicted [256][$];
    bit [2:0] victim;
    host_latency = 20;
    setup_function(10, 8'h11, 0);

    // finding 20: two installs into a full bucket
    for (int i = 0; i < 8; i++)
      fill.push_back(test_page(10, 1, i));
    warm_pages(10, fill);
    foreach (fill[i])
      lookup(10, fill[i]);
    wait_quiet();
    if (model.hits_seen < 8)
      fail("a full bucket did not keep its eight entries");
    page_a = test_page(10, 2, 0);
    page_b = test_page(10, 2, 1);
    lookup(10, page_a);
    lookup(10, page_b);
    wait_quiet();
    wait_cycles(INSTALL_SETTLE);
    request_log.delete();
    lookup(10, page_a);
    lookup(10, page_b);
    wait_quiet();
    if (request_log.size() != 0)
      fail("consecutive installs into a full bucket did not keep both new entries");
    request_log.delete();
    foreach (fill[i])
      lookup(10, fill[i]);
    wait_quiet();
    evicted_count = request_log.size();
    if (evicted_count != 2)
      fail($sformatf("%0d of eight old entries were replaced by two installs, expected 2", evicted_count));

    // start again from an empty bucket
    done_before = inv_cpl_count;
    void'(invalidate(10, 0, 0, 1));
    wait_inv_done(done_before, 1000, "global invalidation");
    wait_quiet();

    // a lookup after inv_cpl joins the stale request and gets the answer of its reissue
    fill.delete();
    for (int i = 0; i < 5; i++)
      fill.push_back(test_page(10, 3, i));
    warm_pages(10, fill);
    page_k = test_page(10, 3, 7);
    host_hold_key[make_key(10, page_k)] = 1;
    request_log.delete();
    lookup(10, page_k);
    wait_request_of(10, page_k, t_sent);
    done_before = inv_cpl_count;
    void'(invalidate(10, page_k));
    wait_inv_done(done_before, 1000, "invalidation of a held request");
    request_log.delete();
    lookup(10, page_k);
    wait_cycles(400);
    if (request_log.size() != 0)
      fail($sformatf("%0d ats_req for a page whose stale request is outstanding", request_log.size()));
    host_hold_key[make_key(10, page_k)] = 0;
    wait_quiet();
    if (logged_requests(10, page_k) != 1)
      fail($sformatf("the stale request was sent again %0d times, expected once", logged_requests(10, page_k)));
    wait_cycles(INSTALL_SETTLE);

    // murphi_install_match: a forced miss asks again for a page installed
    // during the invalidation, and the second install must reuse its way
    page_a = test_page(10, 3, 8);
    inv_cpl_ready_mode = READY_LOW;
    done_before = inv_cpl_count;
    void'(invalidate(10, page_a));
    wait (inv_accept_count > 0 && model.inv_current != null);
    request_log.delete();
    lookup(10, page_a);
    wait_lookups_done(2000);
    wait_cycles(60);
    lookup(10, page_a);
    wait_lookups_done(2000);
    if (logged_requests(10, page_a) != 2)
      fail($sformatf("%0d ats_req for lookups forced to miss before and after the install, expected 2",
                     logged_requests(10, page_a)));
    inv_cpl_ready_mode = READY_HIGH;
    wait_inv_done(done_before, 1000, "invalidation held by inv_cpl_ready");
    wait_cycles(INSTALL_SETTLE);
    check_bucket_holds(10, fill, page_k, page_a, test_page(10, 3, 9), "after a page was installed twice during an invalidation");
    done_before = inv_cpl_count;
    void'(invalidate(10, page_a));
    wait_inv_done(done_before, 1000, "second invalidation of the page");
    request_log.delete();
    lookup(10, page_a);
    wait_quiet();
    if (logged_requests(10, page_a) != 1)
      fail("a page invalidated after its second install still hit");

    // review E4: two entryless misses of one page; the second gets its entry
    // after the first was installed and its window had ended, so it goes
    // through the pipeline again and hits. Four ways are filled first, so
    // that the page lands in way 4 and the retry hits in slice 2.
    done_before = inv_cpl_count;
    void'(invalidate(10, 0, 0, 1));
    wait_inv_done(done_before, 1000, "global invalidation");
    fill.push_back(test_page(10, 3, 12));
    warm_pages(10, fill[0:3]);
    setup_function(18, 8'h80, 4);
    for (int i = 0; i <= model.depth; i++)
      host_hold_key[make_key(18, test_page(18, 1, i))] = 1;
    request_log.delete();
    for (int i = 0; i < model.depth; i++)
      lookup(18, test_page(18, 1, i));
    wait_requests(model.depth, 3000);
    page_b = test_page(10, 3, 10);
    lookup(10, page_b);
    lookup(18, test_page(18, 1, model.depth));
    lookup(10, page_b);
    wait_cycles(40);
    host_hold_key[make_key(18, test_page(18, 1, 0))] = 0;
    wait_cycles(200);
    host_hold_key[make_key(18, test_page(18, 1, 1))] = 0;
    wait_cycles(200);
    if (logged_requests(10, page_b) != 1)
      fail($sformatf("%0d ats_req for two entryless misses of one page served 200 cycles apart, expected 1",
                     logged_requests(10, page_b)));
    for (int i = 2; i <= model.depth; i++)
      host_hold_key[make_key(18, test_page(18, 1, i))] = 0;
    wait_quiet();
    wait_cycles(INSTALL_SETTLE);
    warm_pages(10, fill[4:5]);
    check_bucket_holds(10, fill, page_b, page_b, test_page(10, 3, 11), "after two entryless misses of one page");

    // replacement under steady pressure
    for (int i = 0; i < 200; i++)
      lookup(10, test_page(10, 4, random_range(0, 15)));
    wait_quiet();

    // finding 20 in every bucket, with the victims predicted by the tree
    // PLRU. The other functions' entries go first. All 2,048 pages of the
    // fill are offered at once, page index by page index, and each bucket
    // fills in way order only if installs keep the order of their
    // completions. Buckets with an even number of ones in their number then
    // hit way 0, so that buckets one bit apart choose different victims, and
    // pages 8 and 9 go into the even buckets before the odd ones.
    foreach (others[k]) begin
      done_before = inv_cpl_count;
      void'(invalidate(6'(others[k]), 0, 0, 1));
      wait_inv_done(done_before, 3000, "global invalidation");
    end
    setup_function(19, 8'h00, 8);
    for (int i = 0; i < 8; i++)
      for (int b = 0; b < 256; b++) begin
        lookup(19, page_in_bucket(19, b, i));
        way_page[b][i] = i;
        plru_row[b] = plru_touch(plru_row[b], 3'(i));
      end
    wait_quiet();
    wait_cycles(INSTALL_SETTLE);
    for (int b = 0; b < 256; b++)
      if (!bucket_odd(b)) begin
        lookup(19, page_in_bucket(19, b, 0));
        plru_row[b] = plru_touch(plru_row[b], 3'd0);
      end
    wait_quiet();
    for (int i = 8; i < 10; i++)
      for (int parity = 0; parity < 2; parity++) begin
        for (int b = 0; b < 256; b++)
          if (bucket_odd(b) == parity) begin
            victim = plru_victim(plru_row[b]);
            evicted[b].push_back(way_page[b][victim]);
            way_page[b][victim] = i;
            plru_row[b] = plru_touch(plru_row[b], victim);
            lookup(19, page_in_bucket(19, b, i));
          end
        wait_quiet();
        wait_cycles(INSTALL_SETTLE);
      end

    // every page that should be there hits, and every victim misses once
    request_log.delete();
    for (int b = 0; b < 256; b++)
      for (int w = 0; w < 8; w++)
        lookup(19, page_in_bucket(19, b, way_page[b][w]));
    wait_quiet();
    if (request_log.size() != 0)
      fail($sformatf("%0d of the 2048 pages that the PLRU should have kept were evicted (first: func %0d page 0x%0h)",
                     request_log.size(), request_log[0].func, request_log[0].page));
    request_log.delete();
    for (int b = 0; b < 256; b++)
      foreach (evicted[b][k])
        lookup(19, page_in_bucket(19, b, evicted[b][k]));
    wait_quiet();
    count = 0;
    for (int b = 0; b < 256; b++)
      foreach (evicted[b][k])
        if (logged_requests(19, page_in_bucket(19, b, evicted[b][k])) != 1) begin
          if (count == 0)
            fail($sformatf("bucket %0d kept page %0d, which the PLRU chose as a victim", b, evicted[b][k]));
          count++;
        end
    if (count > 1)
      fail($sformatf("%0d predicted victims in all were still in their buckets", count));

    check_install_wait(19);
  endtask

  // Install wait under a sustained miss stream. Every bucket of function f
  // is filled in way order, one page index at a time, so that way 0 is the
  // victim of the next install. Then one new page a bucket streams in, and
  // once the completion of a new page is taken, a lookup of that bucket's
  // way 0 page follows after the bound. The install must have evicted it by
  // then, so that lookup has to miss.
  task automatic check_install_wait(int f);
    int bound;
    int done_before;
    int next_bucket;
    int probed;
    int late;
    bit probe_due [256];
    longint probe_edge [256];
    bound = (model.depth + INSTALL_DEPTH) * RMW_SLOT_CYCLES;

    // empty buckets, filled in way order
    done_before = inv_cpl_count;
    void'(invalidate(6'(f), 0, 0, 1));
    wait_inv_done(done_before, 3000, "global invalidation");
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 256; b++)
        lookup(f, page_in_bucket(f, b, 16 + i));
      wait_quiet();
      wait_cycles(INSTALL_SETTLE);
    end

    // stream of new pages, with each probe put ahead of the stream when due
    request_log.delete();
    next_bucket = 0;
    probed = 0;
    for (int b = 0; b < 256; b++)
      probe_due[b] = 0;
    while (probed < 256) begin
      @(negedge core_clk);
      for (int b = 0; b < next_bucket; b++) begin
        key_t key;
        key = make_key(6'(f), page_in_bucket(f, b, 24));
        if (!probe_due[b] && cpl_accept_edge.exists(key)) begin
          probe_due[b] = 1;
          probe_edge[b] = cpl_accept_edge[key] + bound;
        end
        if (probe_due[b] && probe_edge[b] >= 0 && probe_edge[b] <= cycle) begin
          lookup_item_t item;
          item.func = 6'(f);
          item.iova = {page_in_bucket(f, b, 16), 12'd0};
          item.not_before = 0;
          lookup_queue.insert(dma_req_valid ? 1 : 0, item);
          probe_edge[b] = -1;
          probed++;
        end
      end
      if (next_bucket < 256 && lookup_queue.size() < 2) begin
        lookup(f, page_in_bucket(f, next_bucket, 24));
        next_bucket++;
      end
    end
    wait_quiet();

    late = 0;
    for (int b = 0; b < 256; b++)
      if (logged_requests(f, page_in_bucket(f, b, 16)) != 1) begin
        if (late == 0)
          fail($sformatf("install of func %0d page 0x%0h (bucket %0d) had not reached the array %0d edges after its completion was taken at edge %0d",
                         f, page_in_bucket(f, b, 24), b, bound,
                         cpl_accept_edge[make_key(6'(f), page_in_bucket(f, b, 24))]));
        late++;
      end
    if (late > 1)
      fail($sformatf("%0d of 256 installs in all waited more than %0d edges", late, bound));
  endtask

  // ------------------------------------------------------------------
  // rings and prefetch: finding 17 and the quarter rule

  task automatic expect_probe_requests(int f, bit [51:0] expected [$], string what);
    bit [51:0] seen [$];
    wait_cycles(300);
    foreach (request_log[i])
      if (request_log[i].func == f)
        seen.push_back(request_log[i].page);
    if (seen.size() != expected.size())
      fail($sformatf("%s: %0d probe requests, expected %0d", what, seen.size(), expected.size()));
    foreach (expected[i]) begin
      bit found;
      found = 0;
      foreach (seen[j])
        if (seen[j] == expected[i])
          found = 1;
      if (!found)
        fail($sformatf("%s: no probe request for page 0x%0h", what, expected[i]));
    end
  endtask

  function automatic void window_pages(int r, int first, int count, ref bit [51:0] pages [$]);
    bit [31:0] regs [4];
    regs = model.rings[r].regs;
    model.ring_pages(regs, first, count, pages);
  endfunction

  task automatic test_prefetch();
    bit [31:0] value;
    bit [51:0] expected [$];
    bit [51:0] base_page;
    int done_before;
    int depth;
    int quarter;
    depth = model.depth;
    host_latency = 40;
    setup_function(11, 8'h80, 6);
    program_ring(3, 64'h0000_0040_0000_0000, 6, 10, 11, 16);
    check_ring(3);
    base_page = 52'h0_0000_0400_0000;

    // first doorbell covers descriptors 0 to 15, four per page
    request_log.delete();
    ring_doorbell(3, 0);
    window_pages(3, 0, 16, expected);
    expect_probe_requests(11, expected, "doorbell 0");
    reg_read(ADDR_RING + 16 * 3 + 12, value);
    if (value[31:16] != 15)
      fail($sformatf("last prefetched index %0d after doorbell 0, expected 15", value[31:16]));
    wait_quiet();
    for (int i = 0; i < 4; i++)
      lookup(11, base_page + 52'(i));
    wait_quiet();

    // next doorbell starts after the last prefetched index
    done_before = inv_cpl_count;
    void'(invalidate(11, 0, 0, 1));
    wait_inv_done(done_before, 1000, "global invalidation");
    request_log.delete();
    ring_doorbell(3, 8);
    expected.delete();
    window_pages(3, 16, 8, expected);
    expect_probe_requests(11, expected, "doorbell 8 with run state");
    reg_read(ADDR_RING + 16 * 3 + 12, value);
    wait_quiet();
    wait_cycles(INSTALL_SETTLE);

    // an AHB write discards the run state
    reg_write(ADDR_RING + 16 * 3 + 12, 32'd16);
    reg_read(ADDR_RING + 16 * 3 + 12, value);
    done_before = inv_cpl_count;
    void'(invalidate(11, 0, 0, 1));
    wait_inv_done(done_before, 1000, "global invalidation");
    request_log.delete();
    ring_doorbell(3, 20);
    expected.delete();
    window_pages(3, 20, 16, expected);
    expect_probe_requests(11, expected, "doorbell 20 after the run state was discarded");
    wait_quiet();

    // wrap around the end of the ring
    done_before = inv_cpl_count;
    void'(invalidate(11, 0, 0, 1));
    wait_inv_done(done_before, 1000, "global invalidation");
    request_log.delete();
    ring_doorbell(3, 60);
    expected.delete();
    window_pages(3, 60, 16, expected);
    expect_probe_requests(11, expected, "doorbell 60 wrapping the ring");
    reg_read(ADDR_RING + 16 * 3 + 12, value);
    wait_quiet();

    // a window longer than the ring covers it once, and a page touched at both
    // ends of the wrapped window is probed in its first part
    done_before = inv_cpl_count;
    void'(invalidate(11, 0, 0, 1));
    wait_inv_done(done_before, 1000, "global invalidation");
    program_ring(10, 64'h0000_0044_0000_0000, 3, 11, 11, 12);
    request_log.delete();
    ring_doorbell(10, 5);
    expected.delete();
    window_pages(10, 5, 8, expected);
    expect_probe_requests(11, expected, "doorbell 5 on an eight-descriptor ring with depth 12");
    reg_read(ADDR_RING + 16 * 10 + 12, value);
    if (value[31:16] != 4)
      fail($sformatf("last prefetched index %0d after doorbell 5 on an eight-descriptor ring, expected 4", value[31:16]));
    wait_quiet();
    ring_doorbell(10, 14);
    wait_quiet();
    wait_cycles(100);
    reg_read(ADDR_RING + 16 * 10 + 12, value);
    if (value[31:16] != 5)
      fail($sformatf("last prefetched index %0d after doorbell 14 on an eight-descriptor ring, expected 5", value[31:16]));

    // disabled ring and disabled function are ignored
    program_ring(4, 64'h0000_0041_0000_0000, 4, 12, 11, 8, 0);
    program_ring(5, 64'h0000_0042_0000_0000, 4, 12, 12, 8, 1);
    request_log.delete();
    ring_doorbell(4, 0);
    ring_doorbell(5, 0);
    expected.delete();
    expect_probe_requests(11, expected, "doorbell of a disabled ring");
    expect_probe_requests(12, expected, "doorbell of a disabled function");
    reg_read(ADDR_RING + 16 * 4 + 12, value);
    reg_read(ADDR_RING + 16 * 5 + 12, value);

    // quarter rule: one probe request with one entry over a quarter free
    quarter = depth / 4;
    setup_function(12, 8'hC0, 4);
    host_hold_func[11] = 1;
    host_hold_func[12] = 1;
    for (int i = 0; i < depth - quarter - 1; i++)
      lookup(12, test_page(12, 1, i));
    wait_requests(depth - quarter - 1, 3000);
    done_before = inv_cpl_count;
    void'(invalidate(11, 0, 0, 1));
    wait_inv_done(done_before, 1000, "global invalidation");
    request_log.delete();
    program_ring(6, 64'h0000_0050_0000_0000, 5, 12, 11, 4);
    ring_doorbell(6, 0);
    expected.delete();
    expected.push_back(52'h0_0000_0500_0000);
    expect_probe_requests(11, expected, "doorbell with one entry over a quarter free");
    request_log.delete();
    ring_doorbell(6, 8);
    expected.delete();
    expect_probe_requests(11, expected, "doorbell with a quarter free");
    host_hold_func[11] = 0;
    host_hold_func[12] = 0;
    wait_quiet();

    // finding 17: AHB writes to a ring while its doorbells stream in
    host_latency = 20;
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          ring_doorbell(3, random_range(0, 63));
          wait_cycles(random_range(5, 40));
        end
      end
      begin
        for (int i = 0; i < 12; i++) begin
          case (i % 4)
            0: reg_write(ADDR_RING + 16 * 3, 32'(random32() & 32'hFFFF_F000));
            1: reg_write(ADDR_RING + 16 * 3 + 4, 32'h0000_0040 + 32'(i));
            2: reg_write(ADDR_RING + 16 * 3 + 8, {1'b1, 17'd0, 6'd11, 4'(random_range(8, 12)), 4'(random_range(3, 6))});
            default: reg_write(ADDR_RING + 16 * 3 + 12, 32'(random_range(1, 12)));
          endcase
        end
      end
    join
    wait_quiet();
    wait_cycles(200);
    reg_write(ADDR_RING + 16 * 3 + 12, 32'd6);
    check_ring(3);
    ring_doorbell(3, 5);
    wait_quiet();
    wait_cycles(200);
    reg_read(ADDR_RING + 16 * 3 + 12, value);
    if (value[31:16] != 10)
      fail($sformatf("last prefetched index %0d after doorbell 5 with depth 6, expected 10", value[31:16]));
    wait_quiet();

    // A window of the whole ring that starts in the ring's first page wraps
    // back into that page, which must not be probed a second time. The other
    // 63 pages are warm, and the host answers the first page with an error at
    // once, so a second probe would find nothing and ask again.
    host_latency = 2;
    done_before = inv_cpl_count;
    void'(invalidate(11, 0, 0, 1));
    wait_inv_done(done_before, 1000, "global invalidation");
    program_ring(12, 64'h0000_0048_0000_0000, 8, 10, 11, 256);
    base_page = 52'h0_0000_0480_0000;
    for (int i = 1; i < 64; i++)
      lookup(11, base_page + 52'(i));
    wait_quiet();
    wait_cycles(INSTALL_SETTLE);
    host_error_once[make_key(11, base_page)] = 1;
    request_log.delete();
    ring_doorbell(12, 1);
    expected.delete();
    expected.push_back(base_page);
    expect_probe_requests(11, expected, "doorbell 1 on a 64-page ring that wraps into its first page");
    wait_quiet();

    check_ready_gaps();
  endtask

  // Full-rate hits while a doorbell's probes miss and their completions
  // install: the write pass, the next install's read pass and the probe's
  // reserved slot come together, and the lookup port may still close for at
  // most two cycles in a row (interface specification, DMA lookup channel).
  // The monitor fails a longer closure; this phase makes sure that the mix
  // happened and that the port did close for it.
  task automatic check_ready_gaps();
    int        ROUNDS = 40;
    int        PERIOD = 80;
    bit [51:0] hot [$];
    bit [51:0] page;
    bit        stream_on;
    longint    start;
    longint    closed_before;
    longint    offered_before;
    int        requests_before;
    int        requests;
    int        longest_before;
    host_latency = 2;
    host_jitter = 8;
    setup_function(13, 8'h00, 8);
    for (int i = 0; i < 64; i++)
      hot.push_back(test_page(13, 1, 5 * i));
    for (int i = 0; i < 16; i++)
      hot.push_back(test_page(13, 2, i));
    warm_pages(13, hot);
    requests_before = request_log.size();
    closed_before = ready_gap_closed;
    offered_before = ready_gap_offered;
    longest_before = ready_gap_longest;
    ready_gap_longest = 0;
    stream_on = 1;
    fork
      begin
        // a lookup offered at every edge: the queue never runs dry
        while (stream_on) begin
          while (lookup_queue.size() < 2)
            lookup(13, hot[random_range(0, hot.size() - 1)]);
          @(negedge core_clk);
        end
      end
      begin
        wait_cycles(20);
        for (int round = 0; round < ROUNDS; round++) begin
          // the ring is programmed again once its last doorbell was taken
          while (doorbell_queue.size() != 0 || db_valid)
            @(negedge core_clk);
          start = cycle;
          program_ring(9, 64'h0000_0060_0000_0000 + 64'(round) * 64'h10_0000, 4, 12, 13, 8);
          ring_doorbell(9, 0);
          wait_until(start + PERIOD);
        end
        wait_cycles(60);
        stream_on = 0;
      end
    join
    wait_quiet();
    requests = 0;
    for (int i = requests_before; i < request_log.size(); i++)
      if (request_log[i].page >= 52'h600_0000 && request_log[i].page < 52'h600_0000 + 52'(ROUNDS) * 52'h100)
        requests++;
    for (int round = 0; round < ROUNDS; round++)
      for (int i = 0; i < 8; i++) begin
        page = 52'h600_0000 + 52'(round) * 52'h100 + 52'(i);
        if (requests_for(13, page) != 1)
          fail($sformatf("ready gaps: page 0x%0h of doorbell %0d sent %0d requests", page, round, requests_for(13, page)));
      end
    $display("ready gaps: %0d rounds, %0d probe requests, port closed %0d of %0d offered cycles, at most %0d in a row",
             ROUNDS, requests, ready_gap_closed - closed_before, ready_gap_offered - offered_before, ready_gap_longest);
    if (requests != 8 * ROUNDS)
      fail($sformatf("ready gaps: %0d probe requests for %0d doorbells of eight new pages", requests, ROUNDS));
    if (ready_gap_offered - offered_before < ROUNDS * PERIOD / 2)
      fail($sformatf("ready gaps: only %0d offered cycles were counted", ready_gap_offered - offered_before));
    if (ready_gap_closed - closed_before < ROUNDS)
      fail($sformatf("ready gaps: the port closed only %0d cycles for %0d rounds of installs",
                     ready_gap_closed - closed_before, ROUNDS));
    if (longest_before > ready_gap_longest)
      ready_gap_longest = longest_before;
  endtask

  // ------------------------------------------------------------------
  // core reset alone in mid-traffic: review rows 6, 11, E3 and E5

  task automatic test_core_reset();
    bit [31:0] value;
    bit [51:0] expected [$];
    bit [51:0] warm [$];
    bit [51:0] page_old;
    bit [51:0] page_new;
    longint release_cycle;
    longint t_sent;
    int done_before;
    int epoch_before;
    inv_rec held;
    host_latency = 200;
    setup_function(13, 8'h10, 4);
    program_ring(7, 64'h0000_0060_0000_0000, 6, 12, 13, 8);
    ring_doorbell(7, 0);
    wait_cycles(100);
    for (int i = 0; i < 16; i++)
      warm.push_back(test_page(13, 1, i));

    // murphi_inv_hold: an accepted invalidation whose completion is not taken
    inv_cpl_ready_mode = READY_LOW;
    next_itag = 3;
    held = invalidate(13, test_page(13, 9, 9));
    wait (inv_accept_count > 0);
    wait_cycles(30);

    // mid-traffic: misses outstanding at the host, hits, a busy response port
    host_hold_all = 1;
    rsp_ready_mode = READY_RANDOM;
    rsp_ready_percent = 50;
    for (int i = 0; i < 12; i++)
      lookup(13, test_page(13, 2, i));
    wait_requests(12, 3000);
    for (int i = 0; i < 40; i++)
      lookup(13, test_page(13, 2, i % 12));
    ring_doorbell(7, 3);
    wait_cycles(7);
    fork
      pulse_core_reset(120);
      begin
        wait_cycles(50);
        reg_read(ADDR_ATC_ID, value);
      end
    join
    rsp_ready_mode = READY_HIGH;

    // accesses in the first cycle after the reset
    lookup(13, test_page(13, 3, 0));
    ring_doorbell(7, 1);
    release_cycle = cycle;
    inv_cpl_ready_mode = READY_HIGH;
    void'(invalidate(13, test_page(13, 9, 10)));
    wait_cycles(40);
    reg_read(ADDR_ATC_STATUS, value);
    if (!value[0])
      fail($sformatf("ATC_STATUS 0x%08x does not show the init sweep %0d cycles after the reset", value, cycle - release_cycle));
    wait_core_up();
    if (cycle - release_cycle < 250 && inv_cpl_count > 0)
      fail("held inv_cpl sent before the init sweep");
    wait_quiet(3000, 0);
    if (inv_cpl_count != 2)
      fail($sformatf("%0d inv_cpl after a core reset with one invalidation held and one new, expected 2", inv_cpl_count));
    reg_read(ADDR_FUNC_RANGE + 4 * 13, value);
    reg_read(ADDR_FUNC_CTRL + 4 * 13, value);
    check_ring(7);
    reg_read(ADDR_ATC_STATUS, value);

    // finding 6: new requests reuse the entries, then the old completions arrive
    setup_function(13, 8'h20, 4);
    request_log.delete();
    lookup(13, test_page(13, 9, 9));
    for (int i = 0; i < 12; i++)
      lookup(13, test_page(13, 4, i));
    wait_requests(13, 3000);
    host_hold_all = 0;
    wait_quiet();
    for (int i = 0; i < 12; i++)
      lookup(13, test_page(13, 2, i));
    wait_quiet();

    // finding 11: the run state is gone, so the window starts at the head
    done_before = inv_cpl_count;
    void'(invalidate(13, 0, 0, 1));
    wait_inv_done(done_before, 1000, "global invalidation");
    request_log.delete();
    ring_doorbell(7, 8);
    expected.delete();
    window_pages(7, 8, 8, expected);
    expect_probe_requests(13, expected, "doorbell after a core reset");
    reg_read(ADDR_RING + 16 * 7 + 12, value);
    wait_quiet();

    // murphi_epoch_wrap: a request held at the host across four core resets
    host_latency = 20;
    page_old = test_page(13, 5, 0);
    page_new = test_page(13, 5, 1);
    host_hold_key[make_key(13, page_old)] = 1;
    request_log.delete();
    lookup(13, page_old);
    wait_request_of(13, page_old, t_sent);
    epoch_before = model.epoch;
    wait_cycles(10);
    pulse_core_reset(20);
    wait_cycles(100);
    pulse_core_reset(20);
    wait_core_up();
    for (int k = 0; k < 2; k++) begin
      lookup(13, test_page(13, 5, 2 + k));
      pulse_core_reset(10);
      wait_core_up();
    end
    reg_read(ADDR_ATC_STATUS, value);
    if (model.epoch != epoch_before || value[17:16] != 2'(epoch_before))
      fail($sformatf("epoch %0d after four core resets, expected %0d", value[17:16], epoch_before));
    setup_function(13, 8'h20, 4);
    request_log.delete();
    lookup(13, page_new);
    wait_cycles(300);
    if (request_log.size() != 0)
      fail($sformatf("%0d ats_req sent while a request of the same epoch value was still at the host", request_log.size()));
    host_hold_key[make_key(13, page_old)] = 0;
    wait_quiet();
    if (logged_requests(13, page_new) != 1)
      fail($sformatf("%0d ats_req for the lookup held back by the epoch guard, expected 1", logged_requests(13, page_new)));
    wait_cycles(INSTALL_SETTLE);
    request_log.delete();
    lookup(13, page_old);
    lookup(13, page_new);
    wait_quiet();
    if (logged_requests(13, page_old) != 1 || logged_requests(13, page_new) != 0)
      fail($sformatf("after the epoch wrap: %0d ats_req for the old page (expected 1), %0d for the new one (expected 0)",
                     logged_requests(13, page_old), logged_requests(13, page_new)));

    // lookups offered in every cycle around the assertion, responses streaming
    for (int i = 0; i < 6; i++)
      warm.push_back(test_page(13, 7, i));
    for (int round = 0; round < 3; round++) begin
      setup_function(13, 8'h20, 4);
      warm_pages(13, warm);
      for (int i = 0; i < 200; i++)
        lookup(13, warm[i % warm.size()]);
      wait_cycles(60 + 7 * round);
      pulse_core_reset(8 + round);
      wait_core_up();
    end
  endtask

  // ------------------------------------------------------------------
  // fabric reset alone, AHB errors and register read-back: finding 7

  task automatic ahb_first_after_reset(bit [13:0] address, bit [31:0] old_value, bit [31:0] new_value);
    bit [31:0] value;
    int result;
    longint t_start;
    longint t_end;
    @(negedge fab_clk);
    fab_rst_n = 1;

    // the slave is out of reset at the fourth edge, and the address phase
    // goes out in the cycle right after it
    repeat (4) @(posedge fab_clk);
    ahb_transfer(0, address, 0, 3'd2, value, result, t_start, t_end);
    if (result != AHB_OKAY) begin
      fail($sformatf("AHB read 0x%04h in the first cycle after a fabric reset: %s", address,
                     result == AHB_ERROR ? "ERROR" : result == AHB_NOT_ACCEPTED ? "ignored" : "aborted"));
      return;
    end
    case (address[3:2])
      2'd2: begin
        old_value &= 32'h8000_3FFF;
        new_value &= 32'h8000_3FFF;
      end
      2'd3: begin
        value &= 32'h0000_FFFF;
        old_value &= 32'h0000_FFFF;
        new_value &= 32'h0000_FFFF;
      end
      default: ;
    endcase
    if (value != old_value && value != new_value)
      fail($sformatf("register 0x%04h reads 0x%08x after a write cut by a fabric reset, expected 0x%08x or 0x%08x",
                     address, value, old_value, new_value));
    model.rings[(address - ADDR_RING) >> 4].regs[address[3:2]] = value;
  endtask

  task automatic test_fab_reset();
    bit [31:0] value;
    bit [31:0] unused;
    bit [13:0] address;
    bit [31:0] old_value;
    int result;
    longint t_start;
    longint t_end;
    bit [51:0] warm [$];

    // every register reads back what the model holds
    reg_read(ADDR_ATC_ID, value);
    reg_read(ADDR_ATC_STATUS, value);
    for (int f = 0; f < 64; f += 9) begin
      reg_read(ADDR_FUNC_RANGE + 14'(4 * f), value);
      reg_read(ADDR_FUNC_CTRL + 14'(4 * f), value);
    end
    program_ring(0, 64'hFEDC_BA98_7654_3000, 9, 7, 63, 32'h5A5A_FFFF);
    program_ring(255, 64'h0123_4567_89AB_C000, 15, 12, 1, 32'hFFFF_0001, 0);
    reg_write(ADDR_RING + 16 * 255 + 8, 32'hFFFF_FFFF);
    reg_write(ADDR_RING + 16 * 255 + 8, 32'h0000_0000);
    check_ring(0);
    check_ring(255);
    setup_function(14, 8'hF0, 4);
    reg_read(ADDR_FUNC_RANGE + 4 * 14, value);

    // ERROR responses: size, alignment, unmapped addresses, range rules
    reg_write(ADDR_RING + 16 * 0, 32'h1111_1111, 3'd1);
    reg_write(ADDR_RING + 16 * 0, 32'h2222_2222, 3'd0);
    reg_write(ADDR_RING + 16 * 0, 32'h3333_3333, 3'd3);
    reg_read(ADDR_RING + 16 * 0, value, 3'd1);
    reg_write(ADDR_RING + 16 * 0 + 2, 32'h4444_4444);
    reg_read(ADDR_FUNC_RANGE + 1, value);
    reg_read(14'h000C, value);
    reg_read(14'h00FC, value);
    reg_read(14'h0300, value);
    reg_read(14'h0FFC, value);
    reg_read(14'h2000, value);
    reg_read(14'h3FFC, value);
    reg_write(14'h0400, 32'h1);
    reg_write(14'h2010, 32'h1);
    check_ring(0);
    reg_write(ADDR_FUNC_RANGE + 4 * 14, 32'h0000_0300);
    reg_write(ADDR_FUNC_RANGE + 4 * 15, 32'h0000_0A00);
    reg_write(ADDR_FUNC_RANGE + 4 * 15, 32'h0000_0801);
    reg_write(ADDR_FUNC_RANGE + 4 * 15, 32'h0000_0404);
    reg_write(ADDR_FUNC_RANGE + 4 * 15, 32'hFFFF_F480);
    reg_read(ADDR_FUNC_RANGE + 4 * 14, value);
    reg_read(ADDR_FUNC_RANGE + 4 * 15, value);

    // finding 7: fabric reset in the middle of writes and reads, lookups running
    host_latency = 40;
    for (int i = 0; i < 32; i++)
      warm.push_back(test_page(14, 1, i));
    warm_pages(14, warm);
    for (int k = 0; k < 10; k++) begin
      address = ADDR_RING + 14'(16 * 9 + 4 * (k % 3));
      old_value = model.rings[9].regs[k % 3];
      if (!model.rings[9].known[k % 3]) begin
        reg_write(address, 32'h0);
        old_value = 0;
      end
      for (int i = 0; i < 80; i++)
        lookup(14, chance(90) ? warm[i % 32] : test_page(14, 2, 100 * k + i));
      fork
        ahb_transfer(k % 2 == 0, address, ~old_value, 3'd2, unused, result, t_start, t_end);
        begin
          repeat (k + 1) @(negedge fab_clk);
          fab_rst_n = 0;
        end
      join
      repeat (4) @(posedge fab_clk);
      ahb_first_after_reset(address, old_value, k % 2 == 0 ? ~old_value : old_value);
      model.rings[9].known[k % 3] = 1;
      wait_quiet();
    end
    check_ring(9);
    reg_read(ADDR_ATC_ID, value);
  endtask

  // ------------------------------------------------------------------
  // TAP, TAP reset and BIST

  task automatic test_tap();
    bit [63:0] value;
    bit [31:0] data;
    int result;
    longint t_start;
    longint t_end;
    bit [51:0] warm [$];
    bit [10:0] status;
    bit unused;

    // IDCODE after reset and by instruction, BYPASS for 1111 and unused codes
    check_idcode(0);
    check_idcode(1);
    tap_instruction(4'b1111);
    tap_dr(64'h0000_0000_0000_00B5, 8, value);
    if (value[7:0] != 8'h6A)
      fail($sformatf("BYPASS shifted out 0x%02h, expected 0x6A", value[7:0]));
    tap_instruction(4'b0111);
    tap_dr(64'h0000_0000_0000_0013, 6, value);
    if (value[5:0] != 6'h26)
      fail($sformatf("BYPASS for an unused code shifted out 0x%02h, expected 0x26", value[5:0]));
    scan_config_access(2'b10, 2'b00);
    scan_config_access(2'b10, 2'b10);
    tap_reset();
    check_idcode(0);

    // scans through the pause states, and scans of no bits, which update the
    // register with what it captured (SCAN_CONFIG keeps 01, and the
    // instruction becomes IDCODE)
    tap_scan_paused(1, 64'h1, 4, 3, value);
    if (value[3:0] != 4'b0001)
      fail($sformatf("instruction register captured %b in a paused scan, expected 0001", value[3:0]));
    tap_scan_paused(0, 64'h0, 32, 13, value);
    if (value[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE read 0x%08x in a paused scan, expected 0x%08x", value[31:0], IDCODE_VALUE));
    tap_scan_paused(1, 64'h2, 4, 2, value);
    tap_scan_paused(0, 64'h1, 2, 1, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("SCAN_CONFIG read %b in a paused scan, expected 00", value[1:0]));
    tap_scan_paused(0, 64'h0, 0, 0, value);
    tap_scan_paused(1, 64'h0, 0, 0, value);
    check_idcode(0);

    // The clock-gate override leaves the function undefined, so only
    // test_mode is left set while lookups run.
    scan_config_access(2'b01, 2'b01);

    // TAP reset in the middle of a scan while lookups run
    host_latency = 40;
    setup_function(15, 8'h00, 5);
    for (int i = 0; i < 24; i++)
      warm.push_back(test_page(15, 1, i));
    warm_pages(15, warm);
    for (int i = 0; i < 400; i++)
      lookup(15, chance(85) ? warm[i % 24] : test_page(15, 2, i));
    tap_instruction(4'b0010);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 1, unused);
    @(negedge tck);
    #3;
    trst_n = 0;
    #47;
    trst_n = 1;
    check_idcode(0);
    scan_config_access(2'b00, 2'b00);
    wait_quiet();

    // BIST with a TAP reset in the middle of the run. A ring write waits in
    // the bridge for the context macro, a fabric reset cuts its data phase,
    // and the first access after the reset must wait until the write has
    // finished in the core.
    bist_start();
    fork
      begin
        wait_cycles(6000);
        reg_read(ADDR_ATC_STATUS, data);
        lookup(15, warm[0]);
        ring_doorbell(2, 0);
        trst_n = 0;
        #45;
        trst_n = 1;
        tap_reset();
      end
      begin
        wait_cycles(7000);
        fork
          ahb_transfer(1, ADDR_RING + 16 * 20, 32'h5EED_1234, 3'd2, data, result, t_start, t_end);
          begin
            repeat (200) @(negedge fab_clk);
            fab_rst_n = 0;
          end
        join
        if (result != AHB_ABORTED)
          fail("a ring write during BIST completed before the run ended");
        repeat (4) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1;
        repeat (4) @(posedge fab_clk);
        ahb_wait_limit = 12000;
        ahb_transfer(0, ADDR_ATC_ID, 32'h0, 3'd2, data, result, t_start, t_end);
        ahb_wait_limit = 4000;
        if (result != AHB_OKAY || data != ATC_ID_VALUE)
          fail($sformatf("ATC_ID read after a fabric reset behind a waiting ring write: result %0d, value 0x%08x",
                         result, data));
      end
    join
    forever begin
      wait_cycles(1500);
      bist_status(status);
      if (status[0] || cycle - bist_start_cycle > 4 * BIST_OPERATIONS)
        break;
    end
    if (status != 11'b000_0000_0011)
      fail($sformatf("BIST_STATUS 0x%03h after a run on good macros, expected 0x003", status));
    model.bist_phase = 2;
    wait (lookup_queue.size() == 0);
    wait_quiet();
    bist_start_cycle = -1;
    model.bist_phase = 0;

    // the write cut by the fabric reset took effect after the run
    model.rings[20].regs[0] = 32'h5EED_1234;
    model.rings[20].known[0] = 1;
    reg_read(ADDR_RING + 16 * 20, data);

    // normal traffic after the BIST and its init sweep
    program_ring(2, 64'h0000_0070_0000_0000, 4, 12, 15, 4);
    reg_read(ADDR_FUNC_CTRL + 4 * 15, data);
    for (int i = 0; i < 48; i++)
      lookup(15, warm[i % 24]);
    ring_doorbell(2, 0);
    wait_quiet();
    check_idcode(1);
  endtask

  // ------------------------------------------------------------------
  // power-on reset in mid-traffic

  task automatic test_por();
    bit [31:0] value;
    bit [31:0] data;
    int result;
    longint t_start;
    longint t_end;
    bit [63:0] scan;
    bit [51:0] warm [$];
    host_latency = 60;
    setup_function(16, 8'h30, 3);
    program_ring(8, 64'h0000_0080_0000_0000, 5, 11, 16, 8);
    scan_config_access(2'b01, 2'b00);

    // advance the epoch with a core reset first
    pulse_core_reset(10);
    wait_core_up();
    reg_read(ADDR_ATC_STATUS, value);
    setup_function(16, 8'h30, 3);
    for (int i = 0; i < 16; i++)
      warm.push_back(test_page(16, 1, i));
    warm_pages(16, warm);

    // held invalidation and traffic, then power-on reset
    inv_cpl_ready_mode = READY_LOW;
    void'(invalidate(16, warm[3]));
    wait (inv_accept_count > 0);
    host_hold_all = 1;
    for (int i = 0; i < 60; i++)
      lookup(16, chance(70) ? warm[i % 16] : test_page(16, 2, i));
    ring_doorbell(8, 0);
    wait_cycles(50);
    #0.3;
    por_n = 0;
    #60;
    por_n = 1;
    inv_cpl_ready_mode = READY_HIGH;
    lookup(16, warm[0]);
    wait_core_up();
    wait_cycles(600);
    if (inv_cpl_count != 0)
      fail("inv_cpl for an invalidation accepted before a power-on reset");
    reg_read(ADDR_ATC_STATUS, value);
    check_ring(8);
    check_idcode(0);
    scan_config_access(2'b00, 2'b00);
    setup_function(16, 8'h30, 3);
    host_hold_all = 0;
    for (int i = 0; i < 16; i++)
      lookup(16, warm[i]);
    wait_quiet();

    // Scan shift: with test_mode and scan_en high the fabric flops run on the
    // core clock pin, so a fabric reset takes effect with fab_clk stopped.
    // An AHB read is left waiting first, which a stopped fabric domain would
    // hold. The tester stops both clocks while scan_en changes. The block's
    // state is undefined after the shift, so nothing but the AHB outputs is
    // judged until a power-on reset has acted.
    scan_config_access(2'b01, 2'b00);
    rsp_ready_mode = READY_LOW;
    ats_ready_mode = READY_LOW;
    inv_cpl_ready_mode = READY_LOW;
    fork
      ahb_transfer(0, ADDR_RING + 16 * 8 + 12, 32'h0, 3'd2, data, result, t_start, t_end);
      begin
        repeat (5) @(posedge fab_clk);
        core_clk_stopped = 1;
        fab_clk_stopped = 1;
        #10;
        checks_on = 0;
        scan_en = 1;
        #5;
        core_clk_stopped = 0;
        repeat (2) @(posedge core_clk);
        #0.2;
        fab_rst_n = 0;
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        if (!ahb_hreadyout || ahb_hresp)
          fail($sformatf("fabric reset in scan shift with fab_clk stopped: hreadyout %b hresp %b after four core edges",
                         ahb_hreadyout, ahb_hresp));
        core_clk_stopped = 1;
        #10;
        scan_en = 0;
        por_n = 0;
        #5;
        core_clk_stopped = 0;
        fab_clk_stopped = 0;
      end
    join
    #50;
    checks_on = 1;
    #70;
    por_n = 1;
    fab_rst_n = 1;
    rsp_ready_mode = READY_HIGH;
    ats_ready_mode = READY_HIGH;
    inv_cpl_ready_mode = READY_HIGH;
    wait_core_up();
    check_idcode(0);
    scan_config_access(2'b00, 2'b00);
    setup_function(16, 8'h30, 3);
    for (int i = 0; i < 16; i++)
      lookup(16, warm[i]);
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // BIST with a bridging fault in one macro

  function automatic bit text_contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Fail flag of the macro that +sram_bridge names, -1 when it names none
  function automatic int bridged_macro(string text);
    int slice;
    slice = -1;
    for (int k = 0; k < 4; k++)
      if (text_contains(text, $sformatf("g_slice[%0d]", k)))
        slice = k;
    if (text_contains(text, "u_context_sram"))
      return 8;
    if (slice < 0)
      return -1;
    if (text_contains(text, "u_tag"))
      return slice;
    if (text_contains(text, "u_translation"))
      return 4 + slice;
    return -1;
  endfunction

  task automatic test_bist_fault();
    string text;
    int fail_macro;
    text = "";
    void'($value$plusargs("sram_bridge=%s", text));
    fail_macro = bridged_macro(text);
    if (fail_macro < 0) begin
      fail($sformatf("test bist_fault needs +sram_bridge naming one macro, got \"%s\"", text));
      return;
    end
    $display("bridge of bits 3 and 4 in %s, expecting fail flag %0d", text, fail_macro);
    check_idcode(0);
    bist_run(fail_macro);
  endtask

  // ------------------------------------------------------------------
  // random traffic checked by the model alone

  task automatic random_admin(int f, ref bit stop);
    bit [31:0] value;
    while (!stop) begin
      wait_cycles(random_range(800, 2500));
      if (stop)
        break;
      disable_function(f);
      wait_cycles(random_range(0, 200));
      reg_write(ADDR_FUNC_RANGE + 14'(4 * f), 32'h0000_0400 | 32'(16 * random_range(2, 3)));
      reg_write(ADDR_FUNC_CTRL + 14'(4 * f), 32'd1);
      wait_enabled(f, 6000);
      reg_read(ADDR_ATC_STATUS, value);
      reg_read(ADDR_RING + 16 * 40 + 12, value);
    end
  endtask

  task automatic test_random();
    bit [51:0] pool [6][$];
    int funcs [6] = '{20, 21, 22, 23, 24, 25};
    bit stop;
    int f;
    int index;
    int cycles;
    cycles = 16000;
    void'($value$plusargs("cycles=%d", cycles));
    setup_function(20, 8'h00, 3);
    setup_function(21, 8'h08, 2);
    setup_function(22, 8'h0C, 0);
    setup_function(23, 8'h10, 4);
    setup_function(24, 8'h18, 3);
    setup_function(25, 8'h40, 5);
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 24; j++)
        pool[i].push_back(test_page(funcs[i], j / 8, random_range(0, 4095)));
    host_large[make_key(23, pool[3][0] & ~52'h1FF)] = 1;
    host_large[make_key(25, pool[5][0] & ~52'h3FFFF)] = 2;
    program_ring(40, {20'h00090, pool[0][5], 12'h000}, 5, 10, 20, 12);
    program_ring(41, {20'h000A0, pool[3][7], 12'h800}, 4, 12, 23, 6);
    host_latency = 20;
    host_jitter = 280;
    host_error_percent = 2;
    rsp_ready_mode = READY_RANDOM;
    rsp_ready_percent = 85;
    ats_ready_mode = READY_RANDOM;
    ats_ready_percent = 90;
    inv_cpl_ready_mode = READY_RANDOM;
    inv_cpl_ready_percent = 70;
    stop = 0;
    fork
      random_admin(21, stop);
      begin
        for (int c = 0; c < cycles; c++) begin
          if (lookup_queue.size() < 3 && chance(70)) begin
            index = random_range(0, 6);
            if (index == 6)
              lookup(30, test_page(30, 0, c));
            else if (chance(90))
              lookup(funcs[index], pool[index][random_range(0, 23)]);
            else
              lookup(funcs[index], test_page(funcs[index], 9, random_range(0, 4000)));
          end
          if (chance(1) && inv_queue.size() == 0) begin
            index = random_range(0, 5);
            case (random_range(0, 5))
              0: void'(invalidate(funcs[index], 0, 0, 1));
              1, 2: void'(invalidate(funcs[index], pool[index][random_range(0, 23)] | 52'h3, 1));
              default: void'(invalidate(funcs[index], pool[index][random_range(0, 23)]));
            endcase
          end
          if (chance(1) && doorbell_queue.size() == 0)
            ring_doorbell(chance(50) ? 40 : 41, random_range(0, 40));
          if (c % 4000 == 2000)
            send_bogus_completion({2'(model.epoch + random_range(1, 3)), 6'(random_range(0, 63))}, 52'hBAD55);
          @(negedge core_clk);
        end
        stop = 1;
      end
    join
    rsp_ready_mode = READY_HIGH;
    ats_ready_mode = READY_HIGH;
    inv_cpl_ready_mode = READY_HIGH;
    wait_quiet(30000);
  endtask

  // ------------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "inval":      test_inval();
      "disable":    test_disable();
      "tracker":    test_tracker();
      "replace":    test_replace();
      "prefetch":   test_prefetch();
      "core_reset": test_core_reset();
      "fab_reset":  test_fab_reset();
      "tap":        test_tap();
      "por":        test_por();
      "bist_fault": test_bist_fault();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", name));
    endcase
    wait_quiet(30000);
  endtask
