// S1: picks one operation a cycle for the array pipeline and forms its
// bucket. A DMA lookup always gets the cycle after its transfer, which keeps
// the six-cycle latency, and the port's ready flop closes a cycle ahead when
// the waiting operations need more S1 slots than this cycle and the next
// leave free; it is never closed on that account for more than two cycles in
// a row. The others go in the order write and read
// of the read-modify-write slot, init sweep, probe on its reserved slot,
// retry of an entryless miss, and probe in an idle slot. Only one
// read-modify-write is in flight, so the way slices need one hold register.
module atc_arbiter
  import atc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           bist_active,

  input  logic                           head_valid,
  input  logic [51:0]                    head_page,
  input  logic [5:0]                     head_func,
  input  logic [9:0]                     head_tag,
  input  logic                           head_room,
  input  logic                           head_taken,
  output logic                           head_pop,
  output logic                           head_admit,

  input  logic                           retry_valid,
  input  logic [PENDING_INDEX_WIDTH-1:0] retry_slot,
  input  logic [5:0]                     retry_func,
  input  logic [51:0]                    retry_page,
  input  logic [7:0]                     retry_bucket,
  output logic                           retry_taken,

  input  logic                           probe_valid,
  input  logic [5:0]                     probe_func,
  input  logic [51:0]                    probe_page,
  output logic                           probe_taken,

  // range of the lookup or probe, read from the function table
  output logic [5:0]                     query_func,
  input  logic [7:0]                     query_base,
  input  logic [3:0]                     query_size,

  input  logic                           init_busy,
  input  logic [7:0]                     init_bucket,
  output logic                           init_grant,

  // read-modify-write clients
  input  logic                           install_request,
  input  logic [1:0]                     install_index,
  input  logic [5:0]                     install_func,
  input  logic [51:0]                    install_page,
  input  logic [7:0]                     install_bucket,
  input  logic                           install_cancelled,
  output logic                           install_grant,
  input  logic                           inv_request,
  input  logic [7:0]                     inv_bucket,
  input  logic [5:0]                     inv_func,
  input  logic [51:0]                    inv_page,
  input  logic [51:0]                    inv_mask,
  output logic                           inv_grant,
  input  logic                           sweep_request,
  input  logic [7:0]                     sweep_bucket,
  input  logic [5:0]                     sweep_func,
  output logic                           sweep_grant,

  // decision of the read pass at S5
  input  logic                           rmw_result_valid,
  input  logic                           rmw_write,
  input  logic                           rmw_upper,
  input  logic [3:0]                     rmw_slices,
  output logic                           rmw_done,
  output logic [1:0]                     context_owner,
  output logic [1:0]                     context_index,
  output logic [51:0]                    context_mask,
  output logic                           context_upper,
  output logic [3:0]                     context_slices,

  // lookups that overlap the invalidation in process
  input  logic                           flag_active,
  input  logic [5:0]                     flag_func,
  input  logic [51:0]                    flag_page,
  input  logic [51:0]                    flag_mask,

  output op_t                            s2_op,
  output logic [7:0]                     s2_bucket,
  output logic [5:0]                     s2_func,
  output logic [51:0]                    s2_page,
  output logic [9:0]                     s2_tag,
  output logic [PENDING_INDEX_WIDTH-1:0] s2_slot,
  output logic                           s2_forced_miss
);

  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_WRITE_READY,
    RMW_WRITE
  } rmw_phase_t;

  rmw_phase_t phase;
  logic [7:0] context_bucket;
  logic [3:0] probe_slot;
  logic       probe_due;
  logic       write_ready;
  logic       write_skip;
  logic       read_want;
  logic       rmw_want;
  logic       probe_want;
  logic       write_go;
  logic       read_go;
  logic       init_go;
  logic       other_slot;
  logic       open_slot;
  logic       probe_go;
  logic       retry_go;
  logic       dma_go;
  logic [1:0] wait_count;
  logic [1:0] free_now;
  logic       admit_last;
  logic       admit_forced;
  logic       admit_if_idle;
  logic       admit_if_taken;
  logic [1:0] read_owner;
  logic [51:0] query_page;
  logic [7:0]  query_bucket;
  logic        query_flag;
  logic        retry_flag;

  function automatic logic overlaps(input logic [5:0] func, input logic [51:0] page, input logic active, input logic [5:0] range_func, input logic [51:0] range_page, input logic [51:0] range_mask);
    return active && (func == range_func) && (((page ^ range_page) & ~range_mask) == 52'd0);
  endfunction

  // requests besides the DMA head
  assign write_ready = phase == RMW_WRITE_READY;
  assign rmw_want    = write_ready | read_want;
  assign probe_want  = probe_valid & probe_due;

  // The next read may follow a write at once, because the write reaches the
  // macros a cycle ahead of it and the hold registers load three cycles later.
  assign read_want = ((phase == RMW_IDLE) | (phase == RMW_WRITE)) & (install_request | inv_request | sweep_request);

  // A cancelled install keeps its write slot but writes nothing, so the
  // cancel bit stays off the grant logic.
  assign write_skip = (context_owner == OWNER_INSTALL) & install_cancelled;

  // grants
  assign dma_go     = head_valid & ~bist_active & ~init_busy;
  assign other_slot = ~bist_active & ~dma_go;
  assign write_go   = other_slot & write_ready;
  assign init_go    = other_slot & init_busy & ~write_ready;
  assign open_slot  = other_slot & ~init_busy & ~write_ready;
  assign read_go    = open_slot & read_want;
  assign probe_go   = open_slot & ~read_want & probe_valid & (probe_due | ~retry_valid);
  assign retry_go   = open_slot & ~read_want & ~probe_want & retry_valid;

  assign head_pop    = dma_go;
  assign probe_taken = probe_go;
  assign retry_taken = retry_go;
  assign init_grant  = init_go;

  // Ready of the next cycle. A lookup owns the S1 slot of the cycle after
  // its transfer. Each waiting request besides the DMA head needs one slot:
  // the wants stay high in the cycle of their grant, so the request granted
  // now is among them. This cycle's slot is free without a lookup at S1, and
  // the next cycle's is free unless a lookup transfers at this edge, so the
  // port stays open while the waiting requests fit in those two slots, and
  // closes for the next cycle otherwise. After two cycles closed it opens
  // whatever waits, and the requests still waiting take the slots of later
  // closings. Both outcomes of the transfer are formed first, so that
  // head_taken, which carries dma_req_valid, is at the end of the path.
  assign wait_count     = 2'(rmw_want) + 2'(probe_want) + 2'(retry_valid);
  assign free_now       = {1'b0, ~head_valid};
  assign admit_forced   = ~head_admit & ~admit_last;
  assign admit_if_idle  = admit_forced | (wait_count <= free_now + 2'd1);
  assign admit_if_taken = admit_forced | (wait_count <= free_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_admit <= 1'b0;
      admit_last <= 1'b0;
    end else begin
      head_admit <= head_room & (head_taken ? admit_if_taken : admit_if_idle);
      admit_last <= head_admit;
    end
  end

  always_comb begin
    if (install_request)
      read_owner = OWNER_INSTALL;
    else if (inv_request)
      read_owner = OWNER_INVALIDATE;
    else
      read_owner = OWNER_SWEEP;
  end

  assign install_grant = read_go & (read_owner == OWNER_INSTALL);
  assign inv_grant     = read_go & (read_owner == OWNER_INVALIDATE);
  assign sweep_grant   = read_go & (read_owner == OWNER_SWEEP);

  // one slot in 16 is kept for a waiting probe
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_slot <= 4'd0;
      probe_due  <= 1'b0;
    end else begin
      probe_slot <= probe_slot + 4'd1;
      if (probe_go)
        probe_due <= 1'b0;
      else if (probe_slot == 4'd15)
        probe_due <= 1'b1;
    end
  end

  // A probe is granted only while no DMA lookup is at S1, so the two share
  // one table read, one hash and one range compare.
  assign query_func   = head_valid ? head_func : probe_func;
  assign query_page   = head_valid ? head_page : probe_page;
  assign query_bucket = query_base | (page_hash(query_page) & size_mask(query_size));
  assign query_flag   = overlaps(query_func, query_page, flag_active, flag_func, flag_page, flag_mask);
  assign retry_flag   = overlaps(retry_func, retry_page, flag_active, flag_func, flag_page, flag_mask);

  // S2 register
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_op <= OP_NONE;
    end else if (write_go) begin
      if (write_skip)
        s2_op <= OP_NONE;
      else
        s2_op <= (context_owner == OWNER_INSTALL) ? OP_INSTALL_WRITE : OP_SCAN_WRITE;
    end else if (read_go) begin
      s2_op <= (read_owner == OWNER_INSTALL) ? OP_INSTALL_READ : OP_SCAN_READ;
    end else if (init_go) begin
      s2_op <= OP_INIT_WRITE;
    end else if (probe_go) begin
      s2_op <= OP_PROBE;
    end else if (retry_go) begin
      s2_op <= OP_RETRY;
    end else if (dma_go) begin
      s2_op <= OP_LOOKUP;
    end else begin
      s2_op <= OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      s2_bucket <= context_bucket;
    end else if (read_go) begin
      case (read_owner)
        OWNER_INSTALL: begin
          s2_bucket <= install_bucket;
          s2_func   <= install_func;
          s2_page   <= install_page;
        end
        OWNER_INVALIDATE: begin
          s2_bucket <= inv_bucket;
          s2_func   <= inv_func;
          s2_page   <= inv_page;
        end
        default: begin
          s2_bucket <= sweep_bucket;
          s2_func   <= sweep_func;
          s2_page   <= '0;
        end
      endcase
    end else if (init_go) begin
      s2_bucket <= init_bucket;
    end else if (probe_go) begin
      s2_bucket      <= query_bucket;
      s2_func        <= query_func;
      s2_page        <= query_page;
      s2_forced_miss <= query_flag;
    end else if (retry_go) begin
      s2_bucket      <= retry_bucket;
      s2_func        <= retry_func;
      s2_page        <= retry_page;
      s2_slot        <= retry_slot;
      s2_forced_miss <= retry_flag;
    end else if (dma_go) begin
      s2_bucket      <= query_bucket;
      s2_func        <= query_func;
      s2_page        <= query_page;
      s2_tag         <= head_tag;
      s2_forced_miss <= query_flag;
    end
  end

  // read-modify-write slot
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= RMW_IDLE;
    end else begin
      case (phase)
        RMW_IDLE:
          if (read_go)
            phase <= RMW_READ;
        RMW_READ:
          if (rmw_result_valid)
            phase <= rmw_write ? RMW_WRITE_READY : RMW_IDLE;
        RMW_WRITE_READY:
          if (write_go)
            phase <= RMW_WRITE;
        default:
          phase <= read_go ? RMW_READ : RMW_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      context_owner <= read_owner;
      context_index <= install_index;
      case (read_owner)
        OWNER_INSTALL: begin
          context_bucket <= install_bucket;
          context_mask   <= '0;
        end
        OWNER_INVALIDATE: begin
          context_bucket <= inv_bucket;
          context_mask   <= inv_mask;
        end
        default: begin
          context_bucket <= sweep_bucket;
          context_mask   <= '1;
        end
      endcase
    end
    if ((phase == RMW_READ) && rmw_result_valid) begin
      context_upper  <= rmw_upper;
      context_slices <= rmw_slices;
    end
  end

  assign rmw_done = ((phase == RMW_READ) & rmw_result_valid & ~rmw_write) | (phase == RMW_WRITE);

endmodule
