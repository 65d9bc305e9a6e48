// The lookup port's closure bound at the arbiter, for every sequence of its
// inputs: whatever the read-modify-write clients, probes, retries, init sweep
// and BIST do, the admission flop that drives dma_req_ready is never low for
// three cycles in a row while the answer room (head_room) was there for the
// third. The interface specification's bound (DMA lookup channel) follows,
// since dma_req_ready is the admission flop gated by the reset, init and
// BIST flops alone.
module ready_gap_check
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

  atc_arbiter u_arbiter (.*);

  logic       started = 1'b0;
  logic [2:0] reset_seen = 3'b111;
  logic       admit_1 = 1'b1;
  logic       admit_2 = 1'b1;
  logic       room_1 = 1'b0;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    reset_seen <= {reset_seen[1:0], rst};
    admit_1    <= head_admit;
    admit_2    <= admit_1;
    room_1     <= head_room;
  end

  always_comb
    if (started && reset_seen == 3'b000 && !rst && room_1 && !admit_1 && !admit_2)
      assert (head_admit);

endmodule
