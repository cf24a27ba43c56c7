module scc_walker (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        walk_start,
  input  logic        walk_release,
  input  logic [1:0]  walk_scope,
  output logic        walk_done,
  output logic        walk_active,
  output logic        clearing,
  output logic [6:0]  clear_index,

  output logic        walk_op_valid,
  output logic [7:0]  walk_op_set,
  output logic [7:0]  walk_op_ways,
  output logic        walk_op_release,
  output logic [1:0]  walk_op_scope,
  input  logic        walk_op_taken,
  input  logic        walk_result_valid,
  input  logic [7:0]  walk_result_set,
  input  logic [7:0]  walk_result_ways,

  input  logic        state_write_valid,
  input  logic [7:0]  state_write_set,
  input  logic [63:0] state_write_data
);

  localparam int QUEUE_DEPTH = 8;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    WALK
  } phase_t;

  function automatic logic [15:0] lowest_bit(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] bit_number(input logic [15:0] bits);
    logic [3:0] number;
    number = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (bits[i]) begin
        number = number | 4'(i);
      end
    end
    return number;
  endfunction

  // state macro clear after reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      clearing <= 1'b1;
      clear_index <= 7'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 7'd1;
      clearing <= clear_index != 7'd127;
    end
  end

  // summary flops, rewritten from every state write one cycle after U
  logic [255:0][3:0] summary;
  logic [3:0]        summary_bits;
  logic [3:0]        summary_data;

  always_comb begin
    summary_bits = 4'd0;
    for (int w = 0; w < 8; w++) begin
      if (state_write_data[8*w] & (|state_write_data[8*w+2 +: 4])) begin
        summary_bits[state_write_data[8*w+6 +: 2]] = 1'b1;
      end
    end
  end

  // the state clear zeroes two sets a cycle in place of a reset, which saves a gate per flop
  assign summary_data = clearing ? 4'd0 : summary_bits;

  // group and member selects, shared by the 64 groups
  logic [5:0] write_group;
  logic       write_enable;
  logic [3:0] write_member;

  always_comb begin
    if (clearing) begin
      write_enable = 1'b1;
      write_group = clear_index[6:1];
      write_member = clear_index[0] ? 4'b1100 : 4'b0011;
    end else begin
      write_enable = state_write_valid;
      write_group = state_write_set[7:2];
      write_member = 4'b0001 << state_write_set[1:0];
    end
  end

  for (genvar g = 0; g < 64; g++) begin : summary_group
    logic            group_clk;
    logic            group_write;
    logic [3:0][3:0] group_bits;

    assign group_write = write_enable & (write_group == 6'(g));

    for (genvar i = 0; i < 4; i++) begin : member
      always_ff @(posedge group_clk) begin
        if (write_member[i]) begin
          group_bits[i] <= summary_data;
        end
      end
    end

    scc_clock_gate gate (
      .clk(clk),
      .enable(group_write),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    assign summary[4*g +: 4] = group_bits;
  end

  // walk control
  phase_t     phase;
  logic [2:0] settle_count;
  logic       release_q;
  logic [1:0] scope_q;
  logic       finished;
  logic       load_acquire;
  logic       load_release;
  logic       visit_load;

  assign load_acquire = (phase == IDLE) & walk_start & ~walk_release;
  assign load_release = (phase == SETTLE) & (settle_count == 3'd0);
  assign visit_load = load_acquire | load_release;
  assign walk_active = phase != IDLE;

  // a release waits until every op accepted up to walk_start has rewritten its summary bits
  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase <= IDLE;
      settle_count <= 3'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (walk_start & walk_release) begin
            phase <= SETTLE;
            settle_count <= 3'd4;
          end else if (walk_start) begin
            phase <= WALK;
          end
        end
        SETTLE: begin
          if (settle_count == 3'd0) begin
            phase <= WALK;
          end else begin
            settle_count <= settle_count - 3'd1;
          end
        end
        WALK: begin
          if (finished) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == IDLE) & walk_start) begin
      release_q <= walk_release;
      scope_q <= walk_scope;
    end
  end

  // sets still to visit: the summary column for a release, every set for an acquire
  logic [15:0][15:0] visit;
  logic [15:0]       group_any;
  logic [15:0]       group_first;
  logic [15:0]       group_bits;
  logic [15:0]       bit_first;
  logic              found;
  logic [7:0]        found_set;
  logic              candidate_valid;
  logic [7:0]        candidate_set;
  logic              candidate_load;
  logic              visit_taken;

  always_comb begin
    group_bits = 16'd0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |visit[g];
      if (group_first[g]) begin
        group_bits = group_bits | visit[g];
      end
    end
  end

  assign group_first = lowest_bit(group_any);
  assign bit_first = lowest_bit(group_bits);
  assign found = |group_any;
  assign found_set = {bit_number(group_first), bit_number(bit_first)};
  assign candidate_load = (phase == WALK) & (~candidate_valid | visit_taken);

  for (genvar g = 0; g < 16; g++) begin : visit_group
    logic        group_clk;
    logic [15:0] column;
    logic [15:0] sets;

    for (genvar i = 0; i < 16; i++) begin : member
      assign column[i] = summary[16*g+i][scope_q];
    end

    scc_clock_gate gate (
      .clk(clk),
      .enable(visit_load | (candidate_load & group_first[g])),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (load_acquire) begin
        sets <= (g == 0) ? 16'hfffe : 16'hffff;
      end else if (load_release) begin
        sets <= column;
      end else begin
        sets <= sets & ~bit_first;
      end
    end

    assign visit[g] = sets;
  end

  // an acquire takes set 0 as its first candidate at the start
  always_ff @(posedge clk) begin
    if (core_rst) begin
      candidate_valid <= 1'b0;
    end else if (load_acquire) begin
      candidate_valid <= 1'b1;
    end else if (candidate_load) begin
      candidate_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (load_acquire) begin
      candidate_set <= 8'd0;
    end else if (candidate_load) begin
      candidate_set <= found_set;
    end
  end

  // sets whose recorded ways still need a writeback, served before new visits
  logic [QUEUE_DEPTH-1:0][7:0] queue_set;
  logic [QUEUE_DEPTH-1:0][7:0] queue_ways;
  logic [2:0]                  queue_head;
  logic [2:0]                  queue_tail;
  logic [3:0]                  queue_count;
  logic [2:0]                  in_flight;
  logic                        from_queue;
  logic                        room;
  logic                        queue_push;
  logic                        queue_pop;

  assign from_queue = queue_count != 4'd0;
  assign queue_push = walk_result_valid & (walk_result_ways != 8'd0);
  assign queue_pop = walk_op_taken & from_queue;
  assign visit_taken = walk_op_taken & ~from_queue;

  // each op in flight may return one entry, so a visit starts only while the queue has room for all
  assign room = ({1'b0, queue_count} + {2'b00, in_flight}) < 5'(QUEUE_DEPTH);

  assign walk_op_valid = (phase == WALK) & (from_queue | (candidate_valid & room));
  assign walk_op_set = from_queue ? queue_set[queue_head] : candidate_set;
  assign walk_op_ways = from_queue ? queue_ways[queue_head] : 8'hff;
  assign walk_op_release = release_q;
  assign walk_op_scope = scope_q;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue_entry
    logic       entry_clk;
    logic [7:0] entry_set;
    logic [7:0] entry_ways;

    scc_clock_gate gate (
      .clk(clk),
      .enable(queue_push & (queue_tail == 3'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_set <= walk_result_set;
      entry_ways <= walk_result_ways;
    end

    assign queue_set[i] = entry_set;
    assign queue_ways[i] = entry_ways;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      in_flight <= 3'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
      in_flight <= in_flight + {2'd0, walk_op_taken} - {2'd0, walk_result_valid};
    end
  end

  assign finished = ~candidate_valid & ~found & ~from_queue & (in_flight == 3'd0);
  assign walk_done = (phase == WALK) & finished;

  // bookkeeping
  // core_rst is random until the first clock edge, so the checks also wait for the power-on
  // reset, read by name from scc because a port would change the synthesized netlist
  queue_bound: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    ({1'b0, queue_count} + {2'b00, in_flight}) <= 5'(QUEUE_DEPTH));
  result_expected: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !walk_result_valid || (in_flight != 3'd0));

endmodule
