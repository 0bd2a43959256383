module rtu_ray_control
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // partition ports
  input  logic [34:0]            root_index,
  input  logic                   ray_valid,
  input  logic [232:0]           ray_data,
  input  logic                   hit_valid,
  input  logic [45:0]            hit_data,
  input  logic                   leaf_credit,
  input  logic                   request_credit,
  input  logic                   node_valid,
  input  logic [4:0]             node_slot,
  input  logic                   node_error,
  input  logic [255:0]           node_word,

  output logic                   ray_slot_free,
  output logic                   hit_credit,
  output logic                   leaf_valid,
  output logic [95:0]            leaf_data,
  output logic                   node_req_valid,
  output logic [4:0]             node_req_slot,
  output logic [34:0]            node_req_index,
  output logic                   node_credit,

  output logic                   advance,

  // ray store
  output logic                   store_read_enable,
  output logic [4:0]             store_read_slot,
  input  logic [31:0]            store_read_t_max,
  input  logic                   store_read_any_hit,
  output logic                   store_write_enable,
  output logic                   store_write_full,
  output logic [4:0]             store_write_slot,
  output logic [95:0]            store_write_origin,
  output logic [95:0]            store_write_inv_dir,
  output logic [31:0]            store_write_t_max,
  output logic                   store_write_any_hit,

  // stack
  output logic                   stack_read_valid,
  output logic [4:0]             stack_read_slot,
  output logic                   stack_select_valid,
  output logic [4:0]             stack_select_slot,
  input  logic [31:0]            stack_pop_enter,
  input  logic [31:0]            stack_pop_exit,
  input  logic [34:0]            stack_pop_index,
  output logic [4:0]             stack_decide_slot,
  input  logic                   stack_empty,
  input  logic                   stack_overflow,
  output logic                   stack_push,
  output logic [255:0]           stack_push_entry,
  output logic [2:0]             stack_push_mask,
  output logic                   stack_pop,
  output logic                   stack_clear,
  output logic [4:0]             stack_clear_slot,

  // node setup
  output logic                   setup_valid,
  output logic [95:0]            setup_base,
  output logic [23:0]            setup_exponent,

  // child lanes
  output logic                   lane_valid,
  output logic                   lane_second_half,
  output logic [LANES*19-1:0]    lane_child,
  output logic [31:0]            lane_parent_enter,
  output logic [31:0]            lane_parent_exit,
  output logic [31:0]            lane_t_max,
  input  logic [LANES-1:0]       lane_hit,
  input  logic [LANES-1:0]       lane_leaf,
  input  logic [LANES*32-1:0]    lane_enter,
  input  logic [LANES*32-1:0]    lane_exit,

  // hit sort
  output logic                   sort_valid,
  output logic [3:0]             sort_hit,
  output logic [3:0]             sort_leaf,
  output logic [127:0]           sort_enter,
  output logic [127:0]           sort_exit,
  input  logic [2:0]             internal_count,
  input  logic [7:0]             internal_child,
  input  logic [127:0]           internal_enter,
  input  logic [127:0]           internal_exit,
  input  logic [2:0]             leaf_count,
  input  logic [7:0]             leaf_child,
  input  logic [127:0]           leaf_enter
);

  // with two lanes a node spends two cycles in the lanes, so the back of the
  // pipeline is one stage longer and a node is taken every other cycle
  localparam int LANE_STAGE = 4;
  localparam int SORT_STAGE = (LANES == 4) ? 8 : 9;
  localparam int DECIDE_STAGE = SORT_STAGE + 1;
  localparam int FRONT_LAST = (LANES == 4) ? LANE_STAGE : LANE_STAGE + 1;
  localparam int RECORD_DEPTH = 4;
  localparam int LOOP_LIMIT = 12;

  function automatic logic [31:0] canonical_t_max(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    if (value[30:23] == 8'hff && value[22:0] != '0) begin
      result = FP32_POS_INF;
    end else if (value[30:23] == 8'h00) begin
      result = '0;
    end
    return result;
  endfunction

  logic stall;
  assign advance = ~stall;

  // per-slot state
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] fresh;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] terminate_seen;
  logic [SLOTS-1:0] update_seen;
  logic [SLOTS-1:0][7:0]  tag;
  logic [SLOTS-1:0][10:0] node_count;
  logic [SLOTS-1:0][34:0] pending_index;
  logic [SLOTS-1:0][31:0] interval_enter;
  logic [SLOTS-1:0][31:0] interval_exit;

  // node input buffer, written straight from the ports
  typedef struct packed {
    logic [4:0]   slot;
    logic         error;
    logic [255:0] word;
  } node_entry_t;

  node_entry_t [NODE_BUFFER_DEPTH-1:0]  buffer_entry;
  logic [$clog2(NODE_BUFFER_DEPTH)-1:0] buffer_write_pointer;
  logic [$clog2(NODE_BUFFER_DEPTH)-1:0] buffer_read_pointer;
  logic [$clog2(NODE_BUFFER_DEPTH):0]   buffer_count;
  node_entry_t                          head;
  logic                                 node_arrived;
  logic                                 issue_hold;
  logic                                 take;

  assign head = buffer_entry[buffer_read_pointer];
  assign take = advance & (buffer_count != '0) & ~issue_hold;

  for (genvar i = 0; i < NODE_BUFFER_DEPTH; i++) begin : g_buffer
    node_entry_t entry;
    logic        entry_load;
    logic        entry_clk;

    assign entry_load = node_valid & (buffer_write_pointer == i);

    rtu_clock_gate u_gate (
      .clk          (clk),
      .enable       (entry_load),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.slot <= node_slot;
      entry.error <= node_error;
      entry.word <= node_word;
    end

    assign buffer_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
      node_arrived <= 1'b0;
      node_credit <= 1'b0;
    end else begin
      if (node_valid) begin
        buffer_write_pointer <= buffer_write_pointer + 1'b1;
      end
      if (take) begin
        buffer_read_pointer <= buffer_read_pointer + 1'b1;
      end
      node_arrived <= node_valid;
      buffer_count <= buffer_count + node_arrived - take;
      node_credit <= take;
    end
  end

  if (LANES == 4) begin : g_issue_every_cycle
    assign issue_hold = 1'b0;
  end else begin : g_issue_every_other_cycle
    logic hold;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= 1'b0;
      end else if (advance) begin
        hold <= take;
      end
    end

    assign issue_hold = hold;
  end

  // cycle 0 ray store read
  assign store_read_enable = take;
  assign store_read_slot = head.slot;

  // pipeline valids
  logic [DECIDE_STAGE:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[DECIDE_STAGE-1:1], take};
    end
  end

  // stage 1
  logic [4:0]   slot_1;
  logic         error_1;
  logic         terminate_1;
  logic         update_1;
  logic [75:0]  children_1;
  logic [34:0]  child_base_1;
  logic         stage_1_clk;

  rtu_clock_gate u_stage_1_gate (
    .clk          (clk),
    .enable       (take),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gated_clk    (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    slot_1 <= head.slot;
    error_1 <= head.error;
    terminate_1 <= terminate_seen[head.slot];
    update_1 <= update_seen[head.slot];
    setup_base <= head.word[NODE_BASE_LSB +: 96];
    setup_exponent <= head.word[NODE_EXPONENT_LSB +: 24];
    children_1 <= head.word[NODE_CHILD_LSB +: 4*NODE_CHILD_BITS];
    child_base_1 <= head.word[NODE_CHILD_BASE_LSB +: INDEX_BITS];
  end

  assign setup_valid = valid[1] & ~error_1;

  // per-node control carried down the pipeline
  typedef struct packed {
    logic [4:0]  slot;
    logic        error;
    logic        terminated;
    logic [34:0] child_base;
  } carry_t;

  carry_t [DECIDE_STAGE:2]               carry;
  carry_t [DECIDE_STAGE:2]               carry_in;
  logic [FRONT_LAST:2][75:0]             children;
  logic [FRONT_LAST:2][31:0]             t_max;
  logic [FRONT_LAST:LANE_STAGE][31:0]    parent_enter;
  logic [FRONT_LAST:LANE_STAGE][31:0]    parent_exit;

  // an any-hit ray ends on any accepted update, and its flag comes from the ray store in cycle 1
  assign carry_in[2].slot = slot_1;
  assign carry_in[2].error = error_1;
  assign carry_in[2].terminated = terminate_1 | (update_1 & store_read_any_hit);
  assign carry_in[2].child_base = child_base_1;

  for (genvar k = 2; k <= DECIDE_STAGE; k++) begin : g_stage
    carry_t stage_carry;
    logic   stage_load;
    logic   stage_clk;

    if (k > 2) begin : g_carry
      assign carry_in[k] = carry[k-1];
    end

    assign stage_load = advance & valid[k-1];

    rtu_clock_gate u_gate (
      .clk          (clk),
      .enable       (stage_load),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gated_clk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_carry <= carry_in[k];
    end

    assign carry[k] = stage_carry;

    if (k == 2) begin : g_front_first
      logic [75:0] stage_children;
      logic [31:0] stage_t_max;

      always_ff @(posedge stage_clk) begin
        stage_children <= children_1;
        stage_t_max <= store_read_t_max;
      end

      assign children[k] = stage_children;
      assign t_max[k] = stage_t_max;
    end else if (k <= FRONT_LAST) begin : g_front
      logic [75:0] stage_children;
      logic [31:0] stage_t_max;

      always_ff @(posedge stage_clk) begin
        stage_children <= children[k-1];
        stage_t_max <= t_max[k-1];
      end

      assign children[k] = stage_children;
      assign t_max[k] = stage_t_max;
    end

    // the interval is read a cycle ahead of the lanes, which is safe because the slot has no other node in flight
    if (k == LANE_STAGE) begin : g_interval
      logic [31:0] stage_enter;
      logic [31:0] stage_exit;

      // a fresh ray starts from [+0, t_max], taken from the t_max read in its cycle 0
      always_ff @(posedge stage_clk) begin
        stage_enter <= fresh[carry[k-1].slot] ? 32'h0 : interval_enter[carry[k-1].slot];
        stage_exit <= fresh[carry[k-1].slot] ? t_max[k-1] : interval_exit[carry[k-1].slot];
      end

      assign parent_enter[k] = stage_enter;
      assign parent_exit[k] = stage_exit;
    end else if (k > LANE_STAGE && k <= FRONT_LAST) begin : g_interval_hold
      logic [31:0] stage_enter;
      logic [31:0] stage_exit;

      always_ff @(posedge stage_clk) begin
        stage_enter <= parent_enter[k-1];
        stage_exit <= parent_exit[k-1];
      end

      assign parent_enter[k] = stage_enter;
      assign parent_exit[k] = stage_exit;
    end
  end

  // lanes and sort
  if (LANES == 4) begin : g_four_lanes
    assign lane_valid = valid[LANE_STAGE] & ~carry[LANE_STAGE].error;
    assign lane_second_half = 1'b0;
    assign lane_child = children[LANE_STAGE];
    assign lane_parent_enter = parent_enter[LANE_STAGE];
    assign lane_parent_exit = parent_exit[LANE_STAGE];
    assign lane_t_max = t_max[LANE_STAGE];

    assign sort_valid = valid[SORT_STAGE] & ~carry[SORT_STAGE].error;
    assign sort_hit = lane_hit;
    assign sort_leaf = lane_leaf;
    assign sort_enter = lane_enter;
    assign sort_exit = lane_exit;
  end else begin : g_two_lanes
    logic           first_valid;
    logic           second_valid;
    logic [1:0]     first_hit;
    logic [1:0]     first_leaf;
    logic [63:0]    first_enter;
    logic [63:0]    first_exit;
    logic           first_clk;

    // children 0-1 in cycle 4, children 2-3 in cycle 5
    assign first_valid = valid[LANE_STAGE] & ~carry[LANE_STAGE].error;
    assign second_valid = valid[LANE_STAGE+1] & ~carry[LANE_STAGE+1].error;
    assign lane_valid = first_valid | second_valid;
    assign lane_second_half = valid[LANE_STAGE+1];
    assign lane_child = lane_second_half ? children[LANE_STAGE+1][75:38] : children[LANE_STAGE][37:0];
    assign lane_parent_enter = lane_second_half ? parent_enter[LANE_STAGE+1] : parent_enter[LANE_STAGE];
    assign lane_parent_exit = lane_second_half ? parent_exit[LANE_STAGE+1] : parent_exit[LANE_STAGE];
    assign lane_t_max = lane_second_half ? t_max[LANE_STAGE+1] : t_max[LANE_STAGE];

    // first half results held one cycle and joined with the second
    rtu_clock_gate u_first_gate (
      .clk          (clk),
      .enable       (advance & valid[SORT_STAGE-1]),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gated_clk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_hit <= lane_hit;
      first_leaf <= lane_leaf;
      first_enter <= lane_enter;
      first_exit <= lane_exit;
    end

    assign sort_valid = valid[SORT_STAGE] & ~carry[SORT_STAGE].error;
    assign sort_hit = {lane_hit, first_hit};
    assign sort_leaf = {lane_leaf, first_leaf};
    assign sort_enter = {lane_enter, first_enter};
    assign sort_exit = {lane_exit, first_exit};
  end

  // stack top read and sibling select ahead of the decision
  assign stack_read_valid = valid[SORT_STAGE-1] & ~carry[SORT_STAGE-1].error;
  assign stack_read_slot = carry[SORT_STAGE-1].slot;
  assign stack_select_valid = valid[SORT_STAGE];
  assign stack_select_slot = carry[SORT_STAGE].slot;

  // decision
  carry_t      decide;
  logic        decide_valid;
  logic        normal;
  logic        go_on;
  logic        go_pop;
  logic        finish;
  logic [1:0]  status;
  logic [34:0] next_index;
  logic [31:0] next_enter;
  logic [31:0] next_exit;

  assign decide = carry[DECIDE_STAGE];
  assign decide_valid = valid[DECIDE_STAGE] & advance;
  assign normal = ~decide.error & ~decide.terminated;
  assign go_on = normal & (internal_count != 3'd0);
  assign go_pop = normal & (internal_count == 3'd0) & ~stack_empty;
  assign finish = ~go_on & ~go_pop;

  always_comb begin
    status = stack_overflow ? STATUS_OVERFLOW : STATUS_COMPLETE;
    if (decide.error) begin
      status = STATUS_MEMORY_ERROR;
    end
  end

  assign next_index = go_on ? decide.child_base + INDEX_BITS'(internal_child[1:0]) : stack_pop_index;
  assign next_enter = go_on ? internal_enter[31:0] : stack_pop_enter;
  assign next_exit = go_on ? internal_exit[31:0] : stack_pop_exit;

  // the other internal hits form one entry, nearest first
  assign stack_decide_slot = decide.slot;
  assign stack_push = decide_valid & normal & (internal_count >= 3'd2);
  assign stack_pop = decide_valid & go_pop;
  assign stack_push_mask = (internal_count == 3'd4) ? 3'b111 : (internal_count == 3'd3) ? 3'b011 : 3'b001;

  always_comb begin
    stack_push_entry = '0;
    stack_push_entry[ENTRY_BASE_LSB +: INDEX_BITS] = decide.child_base;
    for (int k = 0; k < 3; k++) begin
      stack_push_entry[ENTRY_SIBLING_LSB + ENTRY_SIBLING_BITS*k +: ENTRY_SIBLING_BITS] =
        {internal_exit[32*(k+1) +: 32], internal_enter[32*(k+1) +: 32], internal_child[2*(k+1) +: 2]};
    end
  end

  // next request, written to its slot one cycle later
  logic        apply_valid;
  logic [4:0]  apply_slot;
  logic [34:0] apply_index;
  logic [31:0] apply_enter;
  logic [31:0] apply_exit;
  logic        apply_clk;

  rtu_clock_gate u_apply_gate (
    .clk          (clk),
    .enable       (decide_valid),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gated_clk    (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    apply_slot <= decide.slot;
    apply_index <= next_index;
    apply_enter <= next_enter;
    apply_exit <= next_exit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= decide_valid & ~finish;
    end
  end

  // record queue, one entry per node
  typedef struct packed {
    logic [4:0]   slot;
    logic [2:0]   leaf_count;
    logic [7:0]   leaf_child;
    logic [127:0] leaf_enter;
    logic [34:0]  child_base;
    logic         done;
    logic [1:0]   status;
  } record_entry_t;

  record_entry_t [RECORD_DEPTH-1:0] record_entry;
  record_entry_t                   record_new;
  record_entry_t                   record_head;
  logic                            record_push;
  logic                            record_pop;
  logic [$clog2(RECORD_DEPTH)-1:0] record_write_pointer;
  logic [$clog2(RECORD_DEPTH)-1:0] record_read_pointer;
  logic [$clog2(RECORD_DEPTH):0]   record_count;
  logic [2:0]                      record_position;

  assign record_new.slot = decide.slot;
  assign record_new.leaf_count = normal ? leaf_count : 3'd0;
  assign record_new.leaf_child = leaf_child;
  assign record_new.leaf_enter = leaf_enter;
  assign record_new.child_base = decide.child_base;
  assign record_new.done = finish;
  assign record_new.status = status;
  assign record_push = decide_valid & (finish | (normal & leaf_count != 3'd0));

  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    record_entry_t entry;
    logic          entry_load;
    logic          entry_clk;

    assign entry_load = record_push & (record_write_pointer == i);

    rtu_clock_gate u_gate (
      .clk          (clk),
      .enable       (entry_load),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= record_new;
    end

    assign record_entry[i] = entry;
  end

  // stall one entry early, since the register adds a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_pointer <= '0;
      record_read_pointer <= '0;
      record_count <= '0;
      stall <= 1'b0;
    end else begin
      if (record_push) begin
        record_write_pointer <= record_write_pointer + 1'b1;
      end
      if (record_pop) begin
        record_read_pointer <= record_read_pointer + 1'b1;
      end
      record_count <= record_count + record_push - record_pop;
      stall <= (record_count >= 3'(RECORD_DEPTH - 1));
    end
  end

  // record sender
  logic [2:0]  leaf_credits;
  logic        leaf_send;
  logic        record_candidate;
  logic        record_last;
  logic [1:0]   record_child;
  logic [7:0]   head_leaf_child;
  logic [127:0] head_leaf_enter;
  logic [95:0]  record;

  assign record_head = record_entry[record_read_pointer];
  assign leaf_send = (record_count != '0) & (leaf_credits != 3'd0);
  assign record_candidate = (record_position < record_head.leaf_count);
  assign record_last = (record_position + 3'd1 == record_head.leaf_count + 3'(record_head.done));
  assign record_pop = leaf_send & record_last;
  assign head_leaf_child = record_head.leaf_child;
  assign head_leaf_enter = record_head.leaf_enter;
  assign record_child = head_leaf_child[2*record_position[1:0] +: 2];

  always_comb begin
    record = '0;
    record[LEAF_SLOT_LSB +: SLOT_BITS] = record_head.slot;
    record[LEAF_TAG_LSB +: 8] = tag[record_head.slot];
    if (record_candidate) begin
      record[LEAF_INDEX_LSB +: INDEX_BITS] = record_head.child_base + INDEX_BITS'(record_child);
      record[LEAF_T_ENTRY_LSB +: 32] = head_leaf_enter[32*record_position[1:0] +: 32];
    end else begin
      record[LEAF_KIND_BIT] = 1'b1;
      record[LEAF_STATUS_LSB +: 2] = record_head.status;
      record[LEAF_NODES_LSB +: 11] = node_count[record_head.slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_credits <= 3'(LEAF_QUEUE_DEPTH);
      record_position <= '0;
      leaf_valid <= 1'b0;
      leaf_data <= '0;
      ray_slot_free <= 1'b0;
    end else begin
      leaf_credits <= leaf_credits - leaf_send + leaf_credit;
      leaf_valid <= leaf_send;
      ray_slot_free <= leaf_send & ~record_candidate;
      if (leaf_send) begin
        leaf_data <= record;
        record_position <= record_last ? 3'd0 : record_position + 3'd1;
      end
    end
  end

  // hit updates
  typedef struct packed {
    logic        valid;
    logic [4:0]  slot;
    logic [31:0] t_max;
    logic        terminate;
  } update_t;

  update_t [HIT_BUFFER_DEPTH-1:0] update_entry;
  update_t [HIT_BUFFER_DEPTH-1:0] update_next;
  update_t     update_in;
  logic [4:0]  hit_slot;
  logic        hit_accept;
  logic        update_write;
  logic [1:0]  update_kill;
  logic        hit_kill;
  logic        hit_drop;
  logic [1:0]  credit_backlog;
  logic [2:0]  credit_total;

  assign hit_slot = hit_data[HIT_SLOT_LSB +: SLOT_BITS];
  assign update_in.valid = 1'b1;
  assign update_in.slot = hit_slot;
  assign update_in.t_max = canonical_t_max(hit_data[HIT_T_MAX_LSB +: 32]);
  assign update_in.terminate = hit_data[HIT_TERMINATE_BIT];

  // ray dispatch and the ray store write port
  logic         skid_valid;
  logic [232:0] skid_data;
  logic         skid_load;
  logic         skid_clk;
  logic         dispatch_ready;
  logic [232:0] dispatch_data;
  logic         dispatch_write;
  logic [4:0]   dispatch_slot;
  logic         update_blocked;
  logic         update_full;

  assign dispatch_ready = skid_valid | ray_valid;
  assign dispatch_data = skid_valid ? skid_data : ray_data;

  always_comb begin
    dispatch_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        dispatch_slot = 5'(s);
      end
    end
  end

  // A write to the slot read in cycle 0 would leave the whole macro word undefined,
  // so the update waits one cycle and that node uses the t_max it read.
  assign update_blocked = take & (update_entry[0].slot == head.slot);
  assign update_full = update_entry[0].valid & update_entry[1].valid;

  // dispatch first, unless the update buffer is full and the dispatch can wait in the skid register
  assign update_write = update_entry[0].valid & ~update_blocked & (~dispatch_ready | (update_full & ~skid_valid));
  assign dispatch_write = dispatch_ready & ~update_write;
  assign skid_load = ray_valid & (update_write | skid_valid);

  rtu_clock_gate u_skid_gate (
    .clk          (clk),
    .enable       (skid_load),
    .reset_active (~rst_n),
    .test_enable  (scan_en),
    .gated_clk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= ray_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load;
    end
  end

  assign store_write_enable = dispatch_write | update_write;
  assign store_write_full = dispatch_write;
  assign store_write_slot = dispatch_write ? dispatch_slot : update_entry[0].slot;
  assign store_write_origin = dispatch_data[RAY_ORIGIN_LSB +: 96];
  assign store_write_inv_dir = dispatch_data[RAY_INV_DIR_LSB +: 96];
  assign store_write_t_max = dispatch_write ? canonical_t_max(dispatch_data[RAY_T_MAX_LSB +: 32]) : update_entry[0].t_max;
  assign store_write_any_hit = dispatch_data[RAY_ANY_HIT_BIT];

  assign stack_clear = dispatch_write;
  assign stack_clear_slot = dispatch_slot;

  // a dispatch drops every update still buffered for its slot, since they belong to the finished ray
  assign update_kill[0] = dispatch_write & update_entry[0].valid & (update_entry[0].slot == dispatch_slot);
  assign update_kill[1] = dispatch_write & update_entry[1].valid & (update_entry[1].slot == dispatch_slot);
  assign hit_kill = dispatch_write & (hit_slot == dispatch_slot);
  assign hit_accept = hit_valid & (tag[hit_slot] == hit_data[HIT_TAG_LSB +: 8]) & ~hit_kill;
  assign hit_drop = hit_valid & ~hit_accept;

  always_comb begin
    update_t [2:0] kept;
    int            n;
    kept[0] = update_entry[0];
    kept[1] = update_entry[1];
    kept[2] = update_in;
    kept[0].valid = update_entry[0].valid & ~update_write & ~update_kill[0];
    kept[1].valid = update_entry[1].valid & ~update_kill[1];
    kept[2].valid = hit_accept;
    update_next[0] = kept[0];
    update_next[0].valid = 1'b0;
    update_next[1] = kept[1];
    update_next[1].valid = 1'b0;
    n = 0;
    for (int i = 0; i < 3; i++) begin
      if (kept[i].valid && n < HIT_BUFFER_DEPTH) begin
        update_next[n] = kept[i];
        n = n + 1;
      end
    end
  end

  // freed entries go back as credits one a cycle
  assign credit_total = 3'(credit_backlog) + 3'(update_write) + 3'(update_kill[0]) + 3'(update_kill[1])
                      + 3'(hit_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_entry[0].valid <= 1'b0;
      update_entry[1].valid <= 1'b0;
      credit_backlog <= '0;
      hit_credit <= 1'b0;
    end else begin
      update_entry[0] <= update_next[0];
      update_entry[1] <= update_next[1];
      hit_credit <= (credit_total != 3'd0);
      credit_backlog <= 2'((credit_total != 3'd0) ? credit_total - 3'd1 : 3'd0);
    end
  end

  // slot state
  logic [10:0] head_count;
  logic [10:0] head_count_next;

  assign head_count = node_count[head.slot];
  assign head_count_next = (head_count == 11'h7ff) ? head_count : head_count + 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      fresh <= '0;
      terminate_seen <= '0;
      update_seen <= '0;
      tag <= '0;
      node_count <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (dispatch_write && dispatch_slot == 5'(s)) begin
          busy[s] <= 1'b1;
          fresh[s] <= 1'b1;
          tag[s] <= dispatch_data[RAY_TAG_LSB +: 8];
          terminate_seen[s] <= 1'b0;
          update_seen[s] <= 1'b0;
          node_count[s] <= '0;
        end else begin
          if (leaf_send && !record_candidate && record_head.slot == 5'(s)) begin
            busy[s] <= 1'b0;
          end
          if (apply_valid && apply_slot == 5'(s)) begin
            fresh[s] <= 1'b0;
          end
          if (update_write && update_entry[0].slot == 5'(s)) begin
            terminate_seen[s] <= terminate_seen[s] | update_entry[0].terminate;
            update_seen[s] <= 1'b1;
          end
          if (take && head.slot == 5'(s)) begin
            node_count[s] <= head_count_next;
          end
        end
      end
    end
  end

  // next requests and current intervals, written only from the pipeline
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_load;
    logic        slot_clk;
    logic [34:0] slot_index;
    logic [31:0] slot_enter;
    logic [31:0] slot_exit;

    assign slot_load = apply_valid & (apply_slot == 5'(s));

    rtu_clock_gate u_gate (
      .clk          (clk),
      .enable       (slot_load),
      .reset_active (~rst_n),
      .test_enable  (scan_en),
      .gated_clk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_index <= apply_index;
      slot_enter <= apply_enter;
      slot_exit <= apply_exit;
    end

    assign pending_index[s] = slot_index;
    assign interval_enter[s] = slot_enter;
    assign interval_exit[s] = slot_exit;
  end

  // node requests in rotating order
  logic [2:0]       request_credits;
  logic [SLOTS-1:0] request_ahead;
  logic [4:0]       request_pointer;
  logic [4:0]       request_pick;
  logic             request_send;

  always_comb begin
    request_ahead = '0;
    for (int s = 0; s < SLOTS; s++) begin
      request_ahead[s] = pending[s] && (5'(s) >= request_pointer);
    end
  end

  always_comb begin
    request_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (pending[s]) begin
        request_pick = 5'(s);
      end
    end
    if (request_ahead != '0) begin
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (request_ahead[s]) begin
          request_pick = 5'(s);
        end
      end
    end
  end

  assign request_send = (pending != '0) & (request_credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      request_pointer <= '0;
      request_credits <= 3'(REQUEST_QUEUE_DEPTH);
      node_req_valid <= 1'b0;
      node_req_slot <= '0;
      node_req_index <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((dispatch_write && dispatch_slot == 5'(s)) || (apply_valid && apply_slot == 5'(s))) begin
          pending[s] <= 1'b1;
        end else if (request_send && request_pick == 5'(s)) begin
          pending[s] <= 1'b0;
        end
      end
      request_credits <= request_credits - request_send + request_credit;
      node_req_valid <= request_send;
      if (request_send) begin
        node_req_slot <= request_pick;
        node_req_index <= fresh[request_pick] ? root_index : pending_index[request_pick];
        request_pointer <= request_pick + 5'd1;
      end
    end
  end

  // Checks start once a reset has been seen on two edges in a row, because the state before it is random.
  // A single low edge can come from the random start of the reset flops, with the top's logic still
  // unreset, and the top's credit registers then read as credits returned.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checks_on <= 1'b1;
    end
  end

  // credits and buffers stay within their depths
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) leaf_credits <= 3'(LEAF_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) request_credits <= 3'(REQUEST_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(leaf_credit && leaf_credits == 3'(LEAF_QUEUE_DEPTH) && !leaf_send));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(request_credit && request_credits == 3'(REQUEST_QUEUE_DEPTH) && !request_send));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(node_arrived && buffer_count == 4'(NODE_BUFFER_DEPTH) && !take));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(record_push && record_count == 3'(RECORD_DEPTH)));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(hit_accept && update_full && !update_write && update_kill == 2'b00));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) credit_total <= 3'(HIT_BUFFER_DEPTH));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(dispatch_write && busy[dispatch_slot]));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(store_write_enable && take && store_write_slot == head.slot));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(apply_valid && pending[apply_slot]));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(take && pending[head.slot]));

  // loop length in advancing cycles, from cycle 0 to the cycle in which the next request is pending
  logic [3:0]       loop_cycles [SLOTS];
  logic [SLOTS-1:0] loop_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_open <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (take && head.slot == 5'(s)) begin
          loop_open[s] <= 1'b1;
          loop_cycles[s] <= 4'd1;
        end else if ((apply_valid && apply_slot == 5'(s)) || (decide_valid && finish && decide.slot == 5'(s))) begin
          loop_open[s] <= 1'b0;
        end else if (loop_open[s] && advance && loop_cycles[s] != 4'hf) begin
          loop_cycles[s] <= loop_cycles[s] + 4'd1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(apply_valid && loop_cycles[apply_slot] + 4'd1 > 4'(LOOP_LIMIT)));
  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(take && loop_open[head.slot]));

endmodule
