`timescale 1ns/1ps

// Harness for the netlist simulations of atc (scan shift, reset X check, BIST)
module netsim_tb;

  localparam int CHAINS = 8;
  localparam bit [31:0] IDCODE_VALUE = 32'h10A7_C0F3;

  localparam bit [3:0] IR_IDCODE      = 4'b0001;
  localparam bit [3:0] IR_SCAN_CONFIG = 4'b0010;
  localparam bit [3:0] IR_BIST_RUN    = 4'b0011;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0100;

  // Resets are held for 120 ns, six TCK edges and more, so every domain has
  // passed the two edges it needs to enter reset with room to spare.
  localparam real RESET_NS = 120.3;
  localparam real RESET_ACTED_NS = 100.0;

  localparam real CORE_HALF_NS = 0.444;
  localparam real SHIFT_PERIOD_NS = 5.0;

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
  logic        dma_rsp_ready = 1;
  logic [9:0]  dma_rsp_tag;
  logic [1:0]  dma_rsp_status;
  logic [51:0] dma_rsp_page;
  logic [7:0]  dma_rsp_perm;

  logic        db_valid = 0;
  logic        db_ready;
  logic [7:0]  db_ring = '0;
  logic [15:0] db_head = '0;

  logic        ats_req_valid;
  logic        ats_req_ready = 1;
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
  logic        inv_cpl_ready = 1;
  logic [5:0]  inv_cpl_func;
  logic [4:0]  inv_cpl_itag;

  logic        ahb_hsel = 0;
  logic [13:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        tms = 1;
  logic        tdi = 0;
  logic        tdo;

  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  atc dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .tck            (tck),
    .por_n          (por_n),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .trst_n         (trst_n),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req_iova   (dma_req_iova),
    .dma_req_func   (dma_req_func),
    .dma_req_tag    (dma_req_tag),
    .dma_rsp_valid  (dma_rsp_valid),
    .dma_rsp_ready  (dma_rsp_ready),
    .dma_rsp_tag    (dma_rsp_tag),
    .dma_rsp_status (dma_rsp_status),
    .dma_rsp_page   (dma_rsp_page),
    .dma_rsp_perm   (dma_rsp_perm),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_ring        (db_ring),
    .db_head        (db_head),
    .ats_req_valid  (ats_req_valid),
    .ats_req_ready  (ats_req_ready),
    .ats_req_tag    (ats_req_tag),
    .ats_req_func   (ats_req_func),
    .ats_req_page   (ats_req_page),
    .ats_cpl_valid  (ats_cpl_valid),
    .ats_cpl_ready  (ats_cpl_ready),
    .ats_cpl_tag    (ats_cpl_tag),
    .ats_cpl_status (ats_cpl_status),
    .ats_cpl_page   (ats_cpl_page),
    .ats_cpl_size   (ats_cpl_size),
    .ats_cpl_perm   (ats_cpl_perm),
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
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  // A stopped clock stays low, because each one is stopped only after a
  // falling edge.
  bit core_running = 1;
  bit fab_running = 1;

  always #(CORE_HALF_NS) if (core_running) core_clk = !core_clk;
  always #1.25 if (fab_running) fab_clk = !fab_clk;
  always #10 tck = !tck;

  task automatic stop_core_clock();
    @(negedge core_clk);
    core_running = 0;
  endtask

  task automatic stop_fab_clock();
    @(negedge fab_clk);
    fab_running = 0;
  endtask

  // results
  int failures = 0;

  task automatic fail(input string text);
    $display("NETSIM FAIL: %s (at %0t)", text, $time);
    failures++;
  endtask

  // resets
  task automatic power_on_reset();
    por_n = 0;
    core_rst_n = 0;
    fab_rst_n = 0;
    trst_n = 0;
    #(RESET_NS);
    por_n = 1;
    core_rst_n = 1;
    fab_rst_n = 1;
    trst_n = 1;
  endtask

  task automatic wait_core_ready(input int cycles);
    int count;
    count = 0;
    while (dma_req_ready !== 1'b1 && count < cycles) begin
      @(posedge core_clk);
      count++;
    end
    if (dma_req_ready !== 1'b1)
      fail($sformatf("dma_req_ready still low %0d cycles after reset", cycles));
  endtask

  // TAP master
  // TMS and TDI change on the falling edge of TCK, and TDO, which the block
  // changes on the falling edge, is read at the rising edge.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle
  task automatic tap_ir(input bit [3:0] code);
    bit unused;
    bit out_bit;
    bit [3:0] captured;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out_bit);
      captured[i] = out_bit;
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  // From Run-Test/Idle through Shift-DR and back, low bit first
  task automatic tap_dr(input bit [31:0] data_in, input int length, output bit [31:0] data_out);
    bit unused;
    bit out_bit;
    data_out = '0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic check_idcode();
    bit [31:0] value;
    tap_ir(IR_IDCODE);
    tap_dr(32'd0, 32, value);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE read 0x%08x, expected 0x%08x", value, IDCODE_VALUE));
  endtask

  // scan shift

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int fill_cycles;

  // Each chain takes 0011 repeated, shifted by one bit per chain, until every
  // flop has held it, and then a single one at a cycle of its own. A chain
  // that is too long or short, or two chains crossed, then read back wrong.
  function automatic bit stream_bit(input int chain, input int cycle);
    bit [3:0] pattern;
    pattern = 4'b1100;
    if (cycle < fill_cycles)
      return pattern[(cycle + chain) % 4];
    return cycle == fill_cycles + 1 + chain;
  endfunction

  task automatic run_shift();
    string text;
    bit [31:0] value;
    int longest;
    int cycles;
    int mismatches [CHAINS];
    bit expected;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%s", i), text)) begin
        fail($sformatf("no +chain%0d=LENGTH,INVERT given", i));
        return;
      end
      if ($sscanf(text, "%d,%d", chain_length[i], chain_invert[i]) != 2 || chain_length[i] < 1) begin
        fail($sformatf("+chain%0d=%s is not LENGTH,INVERT", i, text));
        return;
      end
      if (chain_length[i] > longest)
        longest = chain_length[i];
      mismatches[i] = 0;
    end
    fill_cycles = longest + 4;
    cycles = fill_cycles + CHAINS + longest + 4;

    power_on_reset();
    tap_reset();
    check_idcode();

    // test_mode on through SCAN_CONFIG, read back once
    tap_ir(IR_SCAN_CONFIG);
    tap_dr(32'b01, 2, value);
    tap_dr(32'b01, 2, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("SCAN_CONFIG read %b after writing 01", value[1:0]));

    // The tester stops the clocks while scan_en changes.
    stop_core_clock();
    stop_fab_clock();
    #(SHIFT_PERIOD_NS);
    scan_en = 1;
    #(SHIFT_PERIOD_NS);

    // Shift on the core_clk pin alone. scan_in changes after the falling
    // edge and scan_out is strobed just ahead of the next rising edge, where
    // it holds the bit that entered LENGTH edges before.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = stream_bit(i, cycle);
      #(SHIFT_PERIOD_NS / 2.0 - 0.1);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= chain_length[i]) begin
          expected = stream_bit(i, cycle - chain_length[i]) ^ chain_invert[i];
          if (scan_out[i] !== expected) begin
            if (mismatches[i] < 4)
              fail($sformatf("chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected));
            mismatches[i]++;
          end
        end
      end
      #0.1;
      core_clk = 1;
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 0;
    end

    for (int i = 0; i < CHAINS; i++)
      $display("chain %0d: %0d flops, %0d shift cycles compared, %0d mismatches",
               i, chain_length[i], cycles - chain_length[i], mismatches[i]);
  endtask

  // four-state check of the control outputs after reset

  int xcheck_cycles = 1000;

  function automatic logic [9:0] control_outputs();
    return {dma_req_ready, dma_rsp_valid, db_ready, ats_req_valid, ats_cpl_ready,
            inv_req_ready, inv_cpl_valid, ahb_hreadyout, ahb_hresp, tdo};
  endfunction

  function automatic string control_names(input bit [9:0] mask);
    string names [10];
    string text;
    names = '{"dma_req_ready", "dma_rsp_valid", "db_ready", "ats_req_valid", "ats_cpl_ready",
              "inv_req_ready", "inv_cpl_valid", "ahb_hreadyout", "ahb_hresp", "tdo"};
    text = "";
    for (int i = 0; i < 10; i++)
      if (mask[9 - i])
        text = {text, " ", names[i]};
    return text;
  endfunction

  // bits of a vector that are X or Z
  function automatic bit [9:0] unknown_bits(input logic [9:0] value);
    bit [9:0] mask;
    for (int i = 0; i < 10; i++)
      mask[i] = (value[i] !== 1'b0) && (value[i] !== 1'b1);
    return mask;
  endfunction

  function automatic int unknown_count(input logic [51:0] value, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++)
      if ((value[i] !== 1'b0) && (value[i] !== 1'b1))
        count++;
    return count;
  endfunction

  task automatic run_xcheck();
    bit [9:0] seen;
    bit [9:0] unknown;
    logic [9:0] final_value;
    int samples;
    int payload_unknown;

    void'($value$plusargs("xcheck_cycles=%d", xcheck_cycles));
    seen = '0;
    samples = 0;

    // The clocks run from time zero with every reset low.
    fork
      power_on_reset();
      begin
        #(RESET_ACTED_NS);
        repeat (xcheck_cycles + 150) begin
          @(negedge core_clk);
          unknown = unknown_bits(control_outputs());
          if (unknown != 0 && (seen & unknown) != unknown)
            fail($sformatf("unknown after reset:%s", control_names(unknown & ~seen)));
          seen = seen | unknown;
          samples++;
        end
      end
    join

    final_value = control_outputs();
    $display("%0d samples of %0d control outputs", samples, 10);
    $display("final values: dma_req_ready %b dma_rsp_valid %b db_ready %b ats_req_valid %b ats_cpl_ready %b",
             dma_req_ready, dma_rsp_valid, db_ready, ats_req_valid, ats_cpl_ready);
    $display("              inv_req_ready %b inv_cpl_valid %b ahb_hreadyout %b ahb_hresp %b tdo %b",
             inv_req_ready, inv_cpl_valid, ahb_hreadyout, ahb_hresp, tdo);

    // idle state after the init sweep
    if (final_value !== 10'b1010110100)
      fail($sformatf("idle outputs %b, expected 1010110100", final_value));

    // Payloads may be unknown while their valid is low. Count them only.
    payload_unknown = unknown_count(52'(dma_rsp_tag), 10) + unknown_count(52'(dma_rsp_status), 2)
                    + unknown_count(dma_rsp_page, 52) + unknown_count(52'(dma_rsp_perm), 8)
                    + unknown_count(52'(ats_req_tag), 8) + unknown_count(52'(ats_req_func), 6)
                    + unknown_count(ats_req_page, 52) + unknown_count(52'(inv_cpl_func), 6)
                    + unknown_count(52'(inv_cpl_itag), 5) + unknown_count(52'(ahb_hrdata), 32)
                    + unknown_count(52'(scan_out), 8);
    $display("note: %0d payload and scan output bits unknown at the end (not judged)", payload_unknown);
  endtask

  // BIST through the TAP

  task automatic run_bist();
    bit [31:0] value;
    int expect_flag;
    bit [8:0] expect_fails;
    realtime started;
    int polls;

    expect_flag = -1;
    void'($value$plusargs("expect_fail=%d", expect_flag));
    expect_fails = (expect_flag >= 0) ? 9'(1 << expect_flag) : 9'd0;

    power_on_reset();
    wait_core_ready(2000);
    tap_reset();
    check_idcode();

    tap_ir(IR_BIST_STATUS);
    tap_dr(32'd0, 11, value);
    if (value[10:0] !== 11'd0)
      fail($sformatf("BIST_STATUS read 0x%03x before any run, expected 0", value[10:0]));

    tap_ir(IR_BIST_RUN);
    tap_dr(32'd1, 1, value);
    started = $realtime;

    // The run takes about 18 us. Poll every microsecond for up to 60 us.
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      #1000;
      tap_dr(32'd0, 11, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 60);

    $display("BIST_STATUS 0x%03x after %0.1f us: done %b pass %b fail flags %b",
             value[10:0], ($realtime - started) / 1000.0, value[0], value[1], value[10:2]);
    if (value[0] !== 1'b1)
      fail("BIST not done within 60 us");
    else if (value[1] !== (expect_flag < 0))
      fail($sformatf("BIST pass %b, expected %b", value[1], expect_flag < 0));
    if (value[10:2] !== expect_fails)
      fail($sformatf("BIST fail flags %b, expected %b", value[10:2], expect_fails));
  endtask

  // test selection and watchdog
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "";
    $display("netsim test %s", test);
    if (test == "shift")
      run_shift();
    else if (test == "xcheck")
      run_xcheck();
    else if (test == "bist")
      run_bist();
    else
      fail($sformatf("unknown test '%s' (shift, xcheck or bist)", test));
    if (failures == 0)
      $display("NETSIM PASS");
    else
      $display("NETSIM FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog expired at 200 us");
    $display("NETSIM FAIL: %0d failures", failures);
    $finish;
  end

endmodule
