module scc_fence #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       core_drain,
  input  logic       clearing,

  input  logic       fence_req_valid,
  output logic       fence_req_ready,
  input  logic       fence_req_release,
  input  logic [1:0] fence_req_scope,

  output logic       fence_done_valid,
  input  logic       fence_done_ready,
  output logic       fence_done_release,
  output logic [1:0] fence_done_scope,
  output logic       fence_done_error,

  input  logic       alloc_valid,
  input  logic [1:0] alloc_scope,
  input  logic       alloc_epoch,

  input  logic       b_valid,
  input  logic [1:0] b_scope,
  input  logic       b_epoch,
  input  logic       b_error,

  input  logic       ecc_error_valid,
  input  logic [1:0] ecc_error_scope,
  input  logic       ecc_error_epoch,

  output logic [3:0] scope_epoch,

  output logic       walk_start,
  output logic       walk_release,
  output logic [1:0] walk_scope,
  input  logic       walk_done,

  output logic       ev_fence_done,
  output logic       fence_busy
);

  localparam int COUNT_WIDTH = $clog2(TRACKER_ENTRIES + 1);

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    FLIP,
    COUNT,
    DONE
  } phase_t;

  phase_t                 phase;
  logic                   request_valid;
  logic                   request_release;
  logic [1:0]             request_scope;
  logic                   ready_seen;
  logic                   accepted;
  logic                   old_epoch;
  logic [COUNT_WIDTH-1:0] pending [8];
  logic [7:0]             failed;
  logic                   old_empty;
  logic                   done_handshake;

  // request port
  // the request is registered at the pins, and the ready output also drops in the cycle
  // after an acceptance, before the phase register has moved
  always_ff @(posedge clk) begin
    request_valid <= fence_req_valid;
    request_release <= fence_req_release;
    request_scope <= fence_req_scope;
    ready_seen <= fence_req_ready;
  end

  assign accepted = request_valid && ready_seen;
  assign fence_req_ready = !(fence_busy || core_drain || clearing || accepted);

  // fence sequence
  // the count is tested one cycle after the flip, because an op in U in the cycle of
  // walk_done still takes the old epoch and registers its allocation at the flip
  assign done_handshake = fence_done_valid && fence_done_ready;
  assign old_empty = pending[{fence_done_scope, old_epoch}] == '0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase <= IDLE;
      fence_busy <= 1'b0;
      walk_start <= 1'b0;
      fence_done_valid <= 1'b0;
      ev_fence_done <= 1'b0;
      scope_epoch <= 4'b0;
    end
    else begin
      walk_start <= 1'b0;
      ev_fence_done <= done_handshake;
      case (phase)
        IDLE: begin
          if (accepted) begin
            phase <= WALK;
            fence_busy <= 1'b1;
            walk_start <= 1'b1;
          end
        end
        WALK: begin
          if (walk_done) begin
            phase <= FLIP;
            scope_epoch[fence_done_scope] <= !old_epoch;
          end
        end
        FLIP: begin
          phase <= COUNT;
        end
        COUNT: begin
          if (old_empty) begin
            phase <= DONE;
            fence_done_valid <= 1'b1;
          end
        end
        default: begin
          if (fence_done_ready) begin
            phase <= IDLE;
            fence_busy <= 1'b0;
            fence_done_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // the fence fields are reset because STATUS shows them before the first fence
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fence_done_release <= 1'b0;
      fence_done_scope <= 2'd0;
      fence_done_error <= 1'b0;
    end
    else begin
      if (phase == IDLE && accepted) begin
        fence_done_release <= request_release;
        fence_done_scope <= request_scope;
      end
      if (phase == COUNT && old_empty)
        fence_done_error <= failed[{fence_done_scope, old_epoch}];
    end
    if (phase == IDLE && accepted)
      old_epoch <= scope_epoch[request_scope];
  end

  assign walk_release = fence_done_release;
  assign walk_scope = fence_done_scope;

  // writebacks per scope and epoch
  // counter s*2+e holds the writebacks of scope s and epoch e that have no response yet.
  // the error flag of the epoch that becomes current is cleared at the flip, when its
  // counter is already zero.
  always_ff @(posedge clk) begin
    for (int counter = 0; counter < 8; counter++) begin
      logic increment;
      logic decrement;
      logic error;
      logic flip;
      increment = alloc_valid && {alloc_scope, alloc_epoch} == 3'(counter);
      decrement = b_valid && {b_scope, b_epoch} == 3'(counter);
      error = (b_valid && b_error && {b_scope, b_epoch} == 3'(counter))
        || (ecc_error_valid && {ecc_error_scope, ecc_error_epoch} == 3'(counter));
      flip = phase == WALK && walk_done && {fence_done_scope, !old_epoch} == 3'(counter);
      if (core_rst) begin
        pending[counter] <= '0;
        failed[counter] <= 1'b0;
      end
      else begin
        pending[counter] <= pending[counter] + COUNT_WIDTH'(increment) - COUNT_WIDTH'(decrement);
        if (error)
          failed[counter] <= 1'b1;
        else if (flip)
          failed[counter] <= 1'b0;
      end
    end
  end

  // checks, left out of synthesis, since they read the tracker's, which synthesis does not see
  // core_rst is random until the first clock edge, so the checks also wait for the power-on
  // reset, read by name from scc because a port would change the synthesized netlist
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      for (int counter = 0; counter < 8; counter++) begin
        assert (scc.power_on_reset || scc.tracker.late_taken
          || !(b_valid && {b_scope, b_epoch} == 3'(counter) && pending[counter] == '0));
        assert (scc.power_on_reset || scc.tracker.late_taken
          || !(alloc_valid && {alloc_scope, alloc_epoch} == 3'(counter) && pending[counter] == COUNT_WIDTH'(TRACKER_ENTRIES)));
      end
      assert (scc.power_on_reset || scc.tracker.late_taken
        || !(phase == WALK && walk_done && pending[{fence_done_scope, !old_epoch}] != '0));
      assert (scc.power_on_reset || !(fence_done_valid && phase != DONE));
    end
  end
`endif

endmodule
