`timescale 1ns / 1ps

module jodhpur_rtu_tb;

  import rtu_pkg::*;
  import rtu_ref_model::*;
  import rtu_tb_pkg::*;

  // shortest reset pulse, in periods of the reset's own clock
  localparam int CORE_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 4;

  // A transfer may still complete in the first edges after a reset pin falls, until the
  // synchronised reset reaches the port register (two synchroniser flops and the register).
  localparam int RESET_GRACE_EDGES = 4;

  localparam int UPDATE_BOUND_CYCLES = 300;
  localparam real FABRIC_PERIOD = 1.25;

  // clocks and resets

  real core_period = 1.111;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(core_period / 2.0) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2.0) fabric_clk = !fabric_clk;

  // ports

  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [255:0] ray_data = '0;
  logic         hit_valid = 1'b0;
  logic         hit_ready;
  logic [47:0]  hit_data = '0;
  logic         leaf_valid;
  logic         leaf_ready = 1'b0;
  logic [95:0]  leaf_data;
  logic [39:0]  axi_araddr;
  logic [2:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [127:0] axi_rdata = '0;
  logic [2:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  jodhpur_rtu dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_data     (ray_data),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .hit_data     (hit_data),
    .leaf_valid   (leaf_valid),
    .leaf_ready   (leaf_ready),
    .leaf_data    (leaf_data),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state

  string test_name = "directed";
  bit verbose = 1'b0;
  int seed = 1;
  random_source random;
  scene_builder builder;
  longint core_cycle = 0;
  longint leaf_ready_cycle = 0;
  longint fabric_cycle = 0;
  longint max_cycles = 60000;
  int hang_cycles = 20000;
  realtime last_core_edge = 0.0;
  realtime last_fabric_edge = 0.0;

  // stimulus knobs
  int ray_gap_percent = 0;
  int hit_gap_percent = 0;
  int leaf_ready_percent = 100;
  int leaf_stall_percent = 0;
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int read_latency_min = 4;
  int read_latency_max = 12;
  bit reads_in_order = 1'b1;
  bit beats_interleave = 1'b0;
  bit shader_updates = 1'b0;
  int update_percent = 20;
  int terminate_percent = 10;
  int wrong_tag_percent = 5;
  bit predict_slots = 1'b0;
  bit exact_enabled = 1'b1;
  int stall_left = 0;

  // reset state, seen from the pins
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  longint core_release_cycle = 0;
  longint fabric_release_cycle = 0;
  bit core_first_seen = 1'b0;
  bit fabric_first_seen = 1'b1;
  int first_ray_cycles [$];
  int first_read_cycles [$];

  // rays and records
  ray_tracker rays [int];
  bit tag_busy [256];
  int tag_updates [256];
  int next_tag = 0;
  logic [34:0] root_accepted = '0;
  logic [34:0] scene_root = '0;
  int next_partition = 0;
  int predicted_count = 0;
  longint last_record_cycle = 0;
  longint ray_accept_cycle = 0;
  longint hit_accept_cycle = 0;
  int rays_finished = 0;
  int records_seen = 0;
  int candidates_seen = 0;
  int updates_accepted = 0;
  int status_count [4];
  longint nodes_finished = 0;
  int exact_checked = 0;

  typedef struct {
    logic [255:0] word;
  } ray_item_t;

  typedef struct {
    logic [47:0] word;
    ray_tracker  target;
    int          reserved_tag;
    int          later_tag;
  } hit_item_t;

  ray_item_t ray_queue [$];
  hit_item_t hit_queue [$];

  // read slave state
  typedef struct {
    logic [2:0]  id;
    logic [34:0] index;
    int          beat;
    longint      ready_cycle;
  } read_t;

  read_t reads [$];
  bit read_open [8];
  bit beat_presented = 1'b0;
  int reads_issued = 0;
  int most_reads_open = 0;
  longint last_ar_cycle = 0;
  longint last_rlast_cycle = 0;

  // reporting

  function automatic void fail(string message);
    $display("ERROR core cycle %0d (%0t): %s", core_cycle, $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic string slot_text(int slot);
    return $sformatf("%0d.%0d", slot / 32, slot % 32);
  endfunction

  // outputs change only at their clock edge, so no input reaches an output within a cycle
  always @(ray_ready or hit_ready or leaf_valid or leaf_data) begin
    if ($realtime != last_core_edge && $realtime > 0.0) begin
      fail("a core output changed between core clock edges");
    end
  end

  always @(axi_arvalid or axi_araddr or axi_arid or axi_rready) begin
    if ($realtime != last_fabric_edge && $realtime > 0.0) begin
      fail("an AXI output changed between fabric clock edges");
    end
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  // counters move at the falling edge, so every monitor at a rising edge sees one value
  always @(negedge core_clk) begin
    core_cycle++;
    if (leaf_ready && core_rst_n) begin
      leaf_ready_cycle++;
    end
    if (!core_rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(negedge fabric_clk) begin
    fabric_cycle++;
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
    end else begin
      fabric_reset_edges = 0;
    end
  end

  always @(posedge fabric_clk) begin
    last_fabric_edge = $realtime;
  end

  // tags

  function automatic int take_tag();
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (next_tag + i) % 256;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1'b1;
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void release_tag(int tag);
    if (tag_updates[tag] == 0 && !rays.exists(tag)) begin
      tag_busy[tag] = 1'b0;
    end
  endfunction

  // core ports: ray input

  function automatic void ray_accepted(logic [255:0] word);
    ray_tracker tracker;
    int tag;
    if (word[RAY_KIND_BIT]) begin
      root_accepted = word[CONFIG_ROOT_LSB +: 35];
      return;
    end
    tag = int'(word[RAY_TAG_LSB +: 8]);
    if (rays.exists(tag)) begin
      fail($sformatf("bench reused tag %0d while its ray runs", tag));
    end
    tracker = new(word, root_accepted, core_cycle);
    if (predict_slots && predicted_count < 128) begin
      tracker.predicted_slot = 32 * next_partition + predicted_count / 4;
      next_partition = (next_partition + 1) % 4;
      predicted_count++;
    end
    tracker.exact_check = exact_enabled;
    rays[tag] = tracker;
  endfunction

  bit ray_holding = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (ray_valid && ray_ready) begin
        if (!core_rst_n) begin
          if (core_reset_edges > RESET_GRACE_EDGES) begin
            fail("ray port accepted a word during core reset");
          end
        end else begin
          if (!core_first_seen) begin
            core_first_seen = 1'b1;
            first_ray_cycles.push_back(int'(core_cycle - core_release_cycle));
            if (core_cycle - core_release_cycle < 64) begin
              fail("ray port accepted a word before the 64-cycle tag sweep could finish");
            end
          end
          ray_accepted(ray_data);
          ray_accept_cycle = core_cycle;
          if (verbose) begin
            $display("%0d ray %h", core_cycle, ray_data);
          end
          void'(ray_queue.pop_front());
          ray_holding = 1'b0;
        end
      end
      @(negedge core_clk);
      if (!ray_holding) begin
        if (ray_queue.size() > 0 && !random.chance(ray_gap_percent)) begin
          ray_valid = 1'b1;
          ray_data = ray_queue[0].word;
          ray_holding = 1'b1;
        end else begin
          ray_valid = 1'b0;
          ray_data = {random.next(), random.next(), random.next(), random.next()};
        end
      end
    end
  end

  // core ports: hit updates

  bit hit_holding = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (hit_valid && hit_ready) begin
        if (!core_rst_n) begin
          if (core_reset_edges > RESET_GRACE_EDGES) begin
            fail("hit port accepted an update during core reset");
          end
        end else begin
          update_accepted(hit_queue[0]);
          updates_accepted++;
          if (verbose) begin
            $display("%0d update slot %s tag %0d t_max %h terminate %b", core_cycle,
                     slot_text(int'(hit_data[HIT_SLOT_LSB +: 7])), hit_data[HIT_TAG_LSB +: 8],
                     hit_data[HIT_T_MAX_LSB +: 32], hit_data[HIT_TERMINATE_BIT]);
          end
          hit_accept_cycle = core_cycle;
          void'(hit_queue.pop_front());
          hit_holding = 1'b0;
        end
      end
      @(negedge core_clk);
      if (!hit_holding) begin
        if (hit_queue.size() > 0 && !random.chance(hit_gap_percent)) begin
          hit_valid = 1'b1;
          hit_data = hit_queue[0].word;
          hit_holding = 1'b1;
        end else begin
          hit_valid = 1'b0;
          hit_data = 48'(random.next());
        end
      end
    end
  end

  // An update taken no later than the ray that reuses its tag never changes that ray. Taken
  // after it, the update is the new ray's own.
  function automatic void update_accepted(hit_item_t item);
    if (item.target != null && !item.target.finished) begin
      item.target.add_update(item.word, core_cycle, leaf_ready_cycle);
    end
    if (item.later_tag >= 0 && rays.exists(item.later_tag) && rays[item.later_tag].accept_cycle < core_cycle) begin
      rays[item.later_tag].add_update(item.word, core_cycle, leaf_ready_cycle);
    end
    if (item.reserved_tag >= 0) begin
      tag_updates[item.reserved_tag]--;
      release_tag(item.reserved_tag);
    end
  endfunction

  function automatic void send_update(ray_tracker tracker, logic [31:0] t_max, bit terminate);
    int slot;
    slot = (tracker.slot >= 0) ? tracker.slot : tracker.predicted_slot;
    hit_queue.push_back('{word: hit_word(slot, tracker.tag, t_max, terminate), target: tracker,
                          reserved_tag: int'(tracker.tag), later_tag: -1});
    tag_updates[tracker.tag]++;
  endfunction

  // an update with a tag that belongs to no ray, so it must be dropped
  function automatic void send_stray_update(int slot);
    int tag;
    tag = take_tag();
    if (tag < 0) begin
      return;
    end
    hit_queue.push_back('{word: hit_word(slot, 8'(tag), 32'hbf800000, 1'b1), target: null, reserved_tag: tag,
                          later_tag: -1});
    tag_updates[tag]++;
  endfunction

  // core ports: leaf records

  bit leaf_offered = 1'b0;
  logic [95:0] leaf_offered_data = '0;

  initial begin
    forever begin
      @(posedge core_clk);

      if (core_rst_n && leaf_offered && (!leaf_valid || leaf_data !== leaf_offered_data)) begin
        fail("leaf record withdrawn or changed before it was taken");
      end
      leaf_offered = leaf_valid && !leaf_ready && core_rst_n;
      leaf_offered_data = leaf_data;

      if (!core_rst_n && core_reset_edges > RESET_GRACE_EDGES) begin
        if (ray_ready || hit_ready || leaf_valid) begin
          fail($sformatf("core port active during core reset (ray_ready %b hit_ready %b leaf_valid %b)",
                         ray_ready, hit_ready, leaf_valid));
        end
      end

      if (leaf_valid && leaf_ready && core_rst_n) begin
        record_taken(leaf_data);
      end

      if (core_cycle > max_cycles) begin
        fail($sformatf("watchdog: test %s passed %0d core cycles", test_name, max_cycles));
      end
      if (rays.size() > 0 && core_cycle - last_record_cycle > longint'(hang_cycles)) begin
        fail($sformatf("no leaf record for %0d cycles with %0d rays open", hang_cycles, open_rays()));
      end

      @(negedge core_clk);
      if (stall_left == 0 && random.chance(leaf_stall_percent)) begin
        stall_left = random.range(1, 64);
      end
      if (stall_left > 0) begin
        stall_left--;
        leaf_ready = 1'b0;
      end else begin
        leaf_ready = random.chance(leaf_ready_percent);
      end
    end
  end

  function automatic int open_rays();
    int count;
    count = 0;
    foreach (rays[tag]) begin
      if (!rays[tag].finished) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void record_taken(logic [95:0] record);
    ray_tracker tracker;
    int tag;
    int slot;
    tag = int'(record[LEAF_TAG_LSB +: 8]);
    slot = int'(record[LEAF_SLOT_LSB +: 7]);
    records_seen++;
    last_record_cycle = core_cycle;
    if (verbose) begin
      $display("%0d %s", core_cycle, record_text(record));
    end

    if (!rays.exists(tag) || rays[tag].finished) begin
      fail($sformatf("record for no open ray: %s", record_text(record)));
      return;
    end
    tracker = rays[tag];

    if (tracker.slot < 0) begin
      foreach (rays[other]) begin
        if (other != tag && rays[other].slot == slot && !rays[other].finished) begin
          fail($sformatf("slot %s holds rays %0d and %0d", slot_text(slot), other, tag));
        end
      end
      if (tracker.predicted_slot >= 0 && tracker.predicted_slot != slot) begin
        fail($sformatf("ray tag %0d dispatched to slot %s, expected %s", tag, slot_text(slot),
                       slot_text(tracker.predicted_slot)));
      end
      tracker.slot = slot;
    end else if (tracker.slot != slot) begin
      fail($sformatf("ray tag %0d moved from slot %s to %s", tag, slot_text(tracker.slot), slot_text(slot)));
    end

    if (!tracker.take(record, core_cycle, leaf_ready_cycle, UPDATE_BOUND_CYCLES)) begin
      fail($sformatf("ray tag %0d slot %s: %s", tag, slot_text(slot), tracker.failure));
      return;
    end

    if (!record[LEAF_KIND_BIT]) begin
      candidates_seen++;
      if (shader_updates) begin
        shade(tracker, record);
      end
      return;
    end

    if (!tracker.exact_agrees()) begin
      fail($sformatf("ray tag %0d slot %s: %s", tag, slot_text(slot), tracker.failure));
    end
    if (tracker.exact_check && !tracker.terminated && record[LEAF_STATUS_LSB +: 2] == STATUS_COMPLETE) begin
      exact_checked++;
    end
    rays_finished++;
    status_count[record[LEAF_STATUS_LSB +: 2]]++;
    nodes_finished += longint'(record[LEAF_NODES_LSB +: 11]);
    finished_rays.push_back(tracker);
    rays.delete(tag);
    release_tag(tag);
  endfunction

  ray_tracker finished_rays [$];

  // longest run of cycles with hit_ready low while a case watches the port
  bit watch_hit_ready = 1'b0;
  int hit_low_cycles = 0;
  int hit_low_longest = 0;

  always @(posedge core_clk) begin
    if (watch_hit_ready) begin
      hit_low_cycles = hit_ready ? 0 : hit_low_cycles + 1;
      if (hit_low_cycles > hit_low_longest) begin
        hit_low_longest = hit_low_cycles;
      end
    end
  end

  // the shader core's answer to a candidate: a nearer t_max, sometimes a terminate
  function automatic void shade(ray_tracker tracker, logic [95:0] record);
    real t_entry;
    logic [31:0] t_max;
    logic [31:0] entry_bits;
    if (!random.chance(update_percent)) begin
      return;
    end
    entry_bits = record[LEAF_T_ENTRY_LSB +: 32];
    t_entry = (entry_bits[30:23] == 8'hff) ? 0.0 : rtu_exact_model::fp32_real(entry_bits);
    t_max = fp32_of(t_entry + random.uniform(0.0, 4.0));
    if (fp32_less(tracker.smallest_t_max, t_max)) begin
      t_max = tracker.smallest_t_max;
    end
    send_update(tracker, t_max, random.chance(terminate_percent));
    if (random.chance(wrong_tag_percent)) begin
      send_stray_update(tracker.slot);
    end
  endfunction

  // read slave

  function automatic logic [3:0] read_response(logic [34:0] index);
    if (!scene_nodes.exists(index)) begin
      return 4'b1111;
    end
    return scene_response.exists(index) ? scene_response[index] : 4'b0000;
  endfunction

  bit ar_offered = 1'b0;
  logic [53:0] ar_offered_fields = '0;

  initial begin
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        reads.delete();
        for (int i = 0; i < 8; i++) begin
          read_open[i] = 1'b0;
        end
        beat_presented = 1'b0;
        ar_offered = 1'b0;
        if (fabric_reset_edges > RESET_GRACE_EDGES && (axi_arvalid || axi_rready)) begin
          fail($sformatf("AXI port active during fabric reset (arvalid %b rready %b)", axi_arvalid, axi_rready));
        end
      end else begin
        if (ar_offered && (!axi_arvalid || {axi_araddr, axi_arid, axi_arlen, axi_arsize} !== ar_offered_fields)) begin
          fail($sformatf("read address withdrawn or changed before it was taken: offered addr %h id %0d, now valid %b addr %h id %0d",
                         ar_offered_fields[53:14], ar_offered_fields[13:11], axi_arvalid, axi_araddr, axi_arid));
        end
        ar_offered = axi_arvalid && !axi_arready;
        ar_offered_fields = {axi_araddr, axi_arid, axi_arlen, axi_arsize};

        if (axi_arvalid && axi_arready) begin
          address_taken();
        end
        if (axi_rvalid && axi_rready) begin
          beat_taken();
        end
      end

      @(negedge fabric_clk);
      if (!fabric_rst_n) begin
        axi_arready = 1'b0;
        axi_rvalid = 1'b0;
      end else begin
        axi_arready = random.chance(ar_ready_percent);
        if (!beat_presented) begin
          present_beat();
        end
      end
    end
  end

  function automatic void address_taken();
    read_t read;
    logic [34:0] index;
    index = axi_araddr[39:5];
    if (axi_araddr[4:0] != 0 || axi_arlen != AXI_LEN || axi_arsize != AXI_SIZE || axi_arburst != AXI_BURST_INCR
        || axi_arcache != AXI_CACHE || axi_arprot != AXI_PROT) begin
      fail($sformatf("read address fields: addr %h len %0d size %0d burst %0d cache %b prot %b", axi_araddr,
                     axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot));
    end
    if (read_open[axi_arid]) begin
      fail($sformatf("read ID %0d issued again while its read is open", axi_arid));
    end
    if (!scene_nodes.exists(index)) begin
      fail($sformatf("read of node %h, which is not in the scene", index));
    end
    if (verbose) begin
      $display("%0d read id %0d node %h", core_cycle, axi_arid, index);
    end
    read.id = axi_arid;
    read.index = index;
    read.beat = 0;
    read.ready_cycle = fabric_cycle + longint'(random.range(read_latency_min, read_latency_max));
    reads.push_back(read);
    read_open[axi_arid] = 1'b1;
    reads_issued++;
    if (reads.size() > most_reads_open) begin
      most_reads_open = reads.size();
    end
    last_ar_cycle = core_cycle;
    if (!fabric_first_seen) begin
      fabric_first_seen = 1'b1;
      first_read_cycles.push_back(int'(fabric_cycle - fabric_release_cycle));
    end
  endfunction

  function automatic void beat_taken();
    foreach (reads[i]) begin
      if (reads[i].id == axi_rid) begin
        reads[i].beat++;
        if (reads[i].beat == 2) begin
          read_open[axi_rid] = 1'b0;
          reads.delete(i);
          last_rlast_cycle = core_cycle;
        end
        break;
      end
    end
    beat_presented = 1'b0;
  endfunction

  // AXI forbids a burst from changing once started without interleaving, so a read that has
  // sent its first beat is finished first unless interleaving is on.
  function automatic void present_beat();
    int choice [$];
    int pick;
    logic [3:0] response;
    axi_rvalid = 1'b0;
    axi_rdata = {random.next(), random.next()};
    if (!random.chance(r_valid_percent)) begin
      return;
    end
    foreach (reads[i]) begin
      if (!beats_interleave && reads[i].beat == 1) begin
        choice.delete();
        choice.push_back(i);
        break;
      end
      if (reads[i].ready_cycle <= fabric_cycle && !(reads_in_order && i > 0)) begin
        choice.push_back(i);
      end
    end
    if (choice.size() == 0) begin
      return;
    end
    pick = choice[random.below(choice.size())];
    response = read_response(reads[pick].index);
    axi_rvalid = 1'b1;
    axi_rid = reads[pick].id;
    axi_rlast = reads[pick].beat == 1;
    axi_rresp = (reads[pick].beat == 1) ? response[3:2] : response[1:0];
    axi_rdata = scene_nodes.exists(reads[pick].index)
                ? scene_nodes[reads[pick].index][128 * reads[pick].beat +: 128] : {random.next(), random.next()};
    beat_presented = 1'b1;
  endfunction

  // resets

  // The configuration packet and a stray update are offered from inside the reset, so the
  // first transfer after it is taken in the first cycle the unit allows.
  function automatic void offer_during_reset(logic [34:0] root);
    forget_rays();
    send_config(root, 1'b0);
    send_stray_update(random.below(128));
  endfunction

  // A pulse at the minimum length spans that many rising edges, and the chip's synchroniser can miss
  // the first, which a simulator never does. Every second minimum pulse is one cycle shorter to give
  // that case.
  int core_minimum_pulses = 0;
  int fabric_minimum_pulses = 0;

  function automatic int minimum_pulse(int cycles, ref int count);
    count++;
    return (count % 2 == 0) ? cycles - 1 : cycles;
  endfunction

  // length 0 is the minimum
  task automatic core_reset(logic [34:0] root, real phase, int length = 0);
    if (length == 0) begin
      length = minimum_pulse(CORE_RESET_CYCLES, core_minimum_pulses);
    end
    #(phase);
    core_rst_n = 1'b0;
    core_first_seen = 1'b0;
    offer_during_reset(root);
    #(core_period * real'(length));
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  task automatic fabric_reset(real phase, int length = 0);
    if (length == 0) begin
      length = minimum_pulse(FABRIC_RESET_CYCLES, fabric_minimum_pulses);
    end
    #(phase);
    fabric_rst_n = 1'b0;
    fabric_first_seen = 1'b0;
    #(FABRIC_PERIOD * real'(length));
    fabric_rst_n = 1'b1;
    fabric_release_cycle = fabric_cycle;
  endtask

  // both pins low for the longer of the two minimum lengths
  task automatic reset_both(logic [34:0] root, real phase);
    real length;
    real fabric_length;
    length = core_period * real'(minimum_pulse(CORE_RESET_CYCLES, core_minimum_pulses));
    fabric_length = FABRIC_PERIOD * real'(minimum_pulse(FABRIC_RESET_CYCLES, fabric_minimum_pulses));
    if (fabric_length > length) begin
      length = fabric_length;
    end
    #(phase);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_first_seen = 1'b0;
    offer_during_reset(root);
    #(length);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    fabric_release_cycle = fabric_cycle;
  endtask

  // Every ray, update and record in the core domain is lost with a core reset.
  function automatic void forget_rays();
    ray_queue.delete();
    hit_queue.delete();
    rays.delete();
    for (int i = 0; i < 256; i++) begin
      tag_updates[i] = 0;
      tag_busy[i] = 1'b0;
    end
    root_accepted = '0;
    predicted_count = 0;
    next_partition = 0;
    leaf_offered = 1'b0;
    ray_holding = 1'b0;
    hit_holding = 1'b0;
  endfunction

  // stimulus helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void send_config(logic [34:0] root, bit invalidate);
    ray_queue.push_back('{word: config_word(root, invalidate, {random.next(), random.next(), random.next(), random.next()})});
  endfunction

  function automatic int send_ray(logic [255:0] word);
    ray_queue.push_back('{word: word});
    return int'(word[RAY_TAG_LSB +: 8]);
  endfunction

  // Waits until every ray sent has finished and the hit queue is empty.
  task automatic drain(int limit);
    longint start;
    start = core_cycle;
    while (ray_queue.size() > 0 || rays.size() > 0 || hit_queue.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("drain: %0d rays open, %0d queued after %0d cycles", open_rays(), ray_queue.size(), limit));
      end
    end
  endtask

  task automatic wait_reads_idle();
    while (reads.size() > 0) begin
      @(posedge core_clk);
    end
  endtask

  function automatic logic [255:0] random_ray(int any_hit_percent, int odd_percent);
    int tag;
    tag = take_tag();
    if (random.chance(30)) begin
      return builder.grid_ray(8'(tag));
    end
    return builder.random_ray(8'(tag), any_hit_percent, odd_percent);
  endfunction

  // keeps up to `open_limit` rays in flight until `count` have been sent
  task automatic stream_rays(int count, int open_limit, int any_hit_percent, int odd_percent);
    for (int i = 0; i < count; i++) begin
      while (rays.size() + ray_queue.size() >= open_limit || free_tags() < 2) begin
        @(posedge core_clk);
      end
      void'(send_ray(random_ray(any_hit_percent, odd_percent)));
    end
  endtask

  function automatic int free_tags();
    int free;
    free = 0;
    for (int i = 0; i < 256; i++) begin
      if (!tag_busy[i]) begin
        free++;
      end
    end
    return free;
  endfunction

  function automatic scene_shape_t random_shape();
    scene_shape_t shape;
    shape.node_limit = random.range(20, 120);
    shape.depth_limit = random.range(3, 8);
    shape.leaf_percent = random.range(10, 40);
    shape.empty_percent = random.range(0, 15);
    shape.odd_percent = random.chance(30) ? 8 : 0;
    shape.error_percent = 0;
    shape.index_spread = random.chance(50) ? 512 : (1 << 16);
    shape.grid = random.chance(40);
    shape.wide_percent = random.chance(50) ? 10 : 0;
    return shape;
  endfunction

  // a new scene replaces the old one only with no ray or read in flight
  task automatic new_scene(scene_shape_t shape, bit invalidate);
    logic [34:0] root;
    drain(hang_cycles);
    wait_reads_idle();
    scene_nodes.delete();
    scene_response.delete();
    root = builder.random_tree(shape);
    scene_root = root;
    send_config(root, invalidate);
  endtask

  // tests

  function automatic ray_tracker finished_ray(int tag);
    for (int i = finished_rays.size() - 1; i >= 0; i--) begin
      if (int'(finished_rays[i].tag) == tag) begin
        return finished_rays[i];
      end
    end
    return null;
  endfunction

  function automatic void expect_ray(string name, int tag, int candidates, int nodes, int status);
    ray_tracker tracker;
    tracker = finished_ray(tag);
    if (tracker == null) begin
      fail($sformatf("%s: ray tag %0d never finished", name, tag));
      return;
    end
    if (tracker.candidates.size() != candidates || int'(tracker.done[LEAF_NODES_LSB +: 11]) != nodes
        || int'(tracker.done[LEAF_STATUS_LSB +: 2]) != status) begin
      fail($sformatf("%s: %0d candidates, %0d nodes, status %0d; the case is built for %0d, %0d, %0d", name,
                     tracker.candidates.size(), tracker.done[LEAF_NODES_LSB +: 11], tracker.done[LEAF_STATUS_LSB +: 2],
                     candidates, nodes, status));
    end
  endfunction

  function automatic logic [3:0][18:0] children(logic [18:0] child0, logic [18:0] child1, logic [18:0] child2,
                                                logic [18:0] child3);
    return {child3, child2, child1, child0};
  endfunction

  // one ray on a hand-built scene, checked against the records the case is built for
  task automatic line_case(string name, logic [34:0] root, int candidates, int nodes, int status);
    int tag;
    send_config(root, 1'b0);
    tag = send_ray(builder.line_ray(8'(take_tag()), 100.0));
    drain(hang_cycles);
    expect_ray(name, tag, candidates, nodes, status);
  endtask

  // The same ray once in each partition. With every slot free, dispatch rotates, so four rays
  // sent one at a time land in four partitions.
  task automatic partition_cases(string name, logic [34:0] root, logic [255:0] ray, int candidates, int nodes,
                                 int status);
    int tag;
    logic [3:0] reached;
    send_config(root, 1'b0);
    reached = '0;
    for (int copy = 0; copy < 4; copy++) begin
      ray[RAY_TAG_LSB +: 8] = 8'(take_tag());
      tag = send_ray(ray);
      drain(hang_cycles);
      expect_ray(name, tag, candidates, nodes, status);
      reached[finished_ray(tag).slot / 32] = 1'b1;
    end
    if (reached != 4'hf) begin
      fail($sformatf("%s: the rays reached partitions %b only", name, reached));
    end
  endtask

  // Rays at x = 0.5 heading -x take a leaf and then circle one node until terminated. Rays at
  // x = 2.5 heading +x push one sibling, then two above it, and visit all seven nodes.
  function automatic logic [34:0] stack_scene(logic [34:0] region);
    builder.line_node(region, children(builder.line_child(0.0, 1.0, 1'b0), builder.line_child(2.0, 15.0, 1'b0),
                      builder.line_child(0.0, 1.0, 1'b1), EMPTY_CHILD), region + 35'd16);
    builder.line_node(region + 35'd16, children(builder.line_child(0.0, 15.0, 1'b0), EMPTY_CHILD, EMPTY_CHILD,
                      EMPTY_CHILD), region + 35'd16);
    builder.line_node(region + 35'd17, children(builder.line_child(3.0, 4.0, 1'b0), builder.line_child(5.0, 6.0, 1'b0),
                      EMPTY_CHILD, EMPTY_CHILD), region + 35'd32);
    builder.line_node(region + 35'd32, children(builder.line_child(3.125, 3.25, 1'b0),
                      builder.line_child(3.375, 3.5, 1'b0), builder.line_child(3.625, 3.75, 1'b0), EMPTY_CHILD),
                      region + 35'd48);
    builder.line_node(region + 35'd33, children(builder.line_child(5.0, 6.0, 1'b1), EMPTY_CHILD, EMPTY_CHILD,
                      EMPTY_CHILD), region + 35'd64);
    for (int i = 0; i < 3; i++) begin
      builder.line_node(region + 35'(48 + i), children(builder.line_child(3.125 + 0.25 * real'(i),
                        3.25 + 0.25 * real'(i), 1'b1), EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD), region + 35'd64);
    end
    return region;
  endfunction

  // Circling rays hold the slots below `slot` in every partition, so the four stack rays take
  // that slot, one in each partition.
  task automatic stack_in_slot(logic [34:0] region, int slot);
    string name;
    ray_tracker group [$];
    int circling [$];
    int stacked [$];
    ray_tracker stack_group [$];

    name = $sformatf("stack in slot %0d", slot);
    send_config(stack_scene(region), 1'b0);
    for (int n = 0; n < 4 * slot; n++) begin
      circling.push_back(send_ray(ray_word(fp32_triple(0.5, 0.5, 0.5), fp32_triple(-1.0, 1048576.0, 1048576.0),
                                           fp32_of(100.0), 8'(take_tag()), 1'b0, '0)));
    end
    for (int n = 0; n < 4; n++) begin
      stacked.push_back(send_ray(ray_word(fp32_triple(2.5, 0.5, 0.5), fp32_triple(1.0, 1048576.0, 1048576.0),
                                          fp32_of(100.0), 8'(take_tag()), 1'b0, '0)));
    end
    while (ray_queue.size() > 0) begin
      @(posedge core_clk);
    end

    foreach (circling[n]) begin
      group.push_back(rays[circling[n]]);
    end
    foreach (stacked[n]) begin
      stack_group.push_back(rays[stacked[n]]);
    end
    foreach (stack_group[n]) begin
      wait_finished(stack_group[n]);
      expect_ray(name, stacked[n], 4, 7, STATUS_COMPLETE);
      if (stack_group[n].slot % 32 != slot) begin
        fail($sformatf("%s: ray tag %0d ran in slot %s", name, stacked[n],
                       slot_text(stack_group[n].slot)));
      end
    end
    foreach (group[n]) begin
      wait_records(group[n], 1);
    end
    terminate_all(group);
    drain(hang_cycles);
  endtask

  // A push onto a full stack drops the oldest entry. Each chain node pushes one sibling.
  function automatic logic [34:0] push_chain(logic [34:0] region, int pushes);
    logic [34:0] group;
    for (int k = 0; k < pushes; k++) begin
      group = region + 35'(16 * (k + 1));
      builder.line_node(region + 35'(16 * k), children(builder.line_child(0.0, 15.0, 1'b0),
                        builder.line_child(0.0, 15.0, 1'b0), EMPTY_CHILD, EMPTY_CHILD), group);
      builder.line_node(group + 35'd1, children(EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD), region);
    end
    builder.line_node(region + 35'(16 * pushes), children(EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD), region);
    return region;
  endfunction

  // four line nodes in a ring, each with a leaf at distance 1 to 2
  function automatic logic [34:0] line_loop(logic [34:0] region);
    for (int j = 0; j < 4; j++) begin
      builder.line_node(region + 35'(8 * j), children(builder.line_child(0.0, 15.0, 1'b0),
                        builder.line_child(1.0, 2.0, 1'b1), EMPTY_CHILD, EMPTY_CHILD), region + 35'(8 * ((j + 1) % 4)));
    end
    return region;
  endfunction

  task automatic wait_records(ray_tracker tracker, int count);
    while (tracker.record_cycles.size() < count && !tracker.finished) begin
      @(posedge core_clk);
    end
  endtask

  task automatic test_directed();
    logic [34:0] region;
    ray_tracker tracker;
    int tag;
    longint longest;

    region = 35'h2_0000_0000;

    // a farther leaf is sent at once, never pushed
    builder.line_node(region, children(builder.line_child(1.0, 15.0, 1'b0), EMPTY_CHILD,
                      builder.line_child(4.0, 6.0, 1'b1), EMPTY_CHILD), region + 35'd16);
    builder.line_node(region + 35'd16, children(EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD), region);
    line_case("internal nearest, leaf farther", region, 1, 2, STATUS_COMPLETE);

    // leaf nearest with a farther internal hit, empty stack
    region = region + 35'h100;
    builder.line_node(region, children(EMPTY_CHILD, builder.line_child(2.0, 3.0, 1'b1), EMPTY_CHILD,
                      builder.line_child(5.0, 8.0, 1'b0)), region + 35'd16);
    builder.line_node(region + 35'd19, children(EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD), region);
    line_case("leaf nearest, empty stack", region, 1, 2, STATUS_COMPLETE);

    // the same below a pushed entry
    region = region + 35'h100;
    builder.line_node(region, children(builder.line_child(1.0, 10.0, 1'b0), builder.line_child(9.0, 12.0, 1'b0),
                      EMPTY_CHILD, EMPTY_CHILD), region + 35'd16);
    builder.line_node(region + 35'd16, children(EMPTY_CHILD, EMPTY_CHILD, builder.line_child(2.0, 3.0, 1'b1),
                      builder.line_child(5.0, 8.0, 1'b0)), region + 35'd32);
    builder.line_node(region + 35'd35, children(EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD), region);
    builder.line_node(region + 35'd17, children(builder.line_child(9.5, 11.0, 1'b1), EMPTY_CHILD, EMPTY_CHILD,
                      EMPTY_CHILD), region + 35'd48);
    line_case("leaf nearest, stack in use", region, 2, 4, STATUS_COMPLETE);

    // a leaf as the only hit: candidate, then done
    region = region + 35'h100;
    builder.line_node(region, children(EMPTY_CHILD, EMPTY_CHILD, builder.line_child(3.0, 4.0, 1'b1), EMPTY_CHILD),
                      region + 35'd16);
    line_case("leaf only", region, 1, 1, STATUS_COMPLETE);

    // equal entries go in child order
    region = region + 35'h100;
    builder.line_node(region, children(builder.line_child(0.0, 10.0, 1'b1), builder.line_child(0.0, 10.0, 1'b1),
                      builder.line_child(0.0, 10.0, 1'b1), builder.line_child(0.0, 10.0, 1'b1)), region + 35'd16);
    line_case("four equal leaves", region, 4, 1, STATUS_COMPLETE);

    // empty children never hit, whatever their leaf bit
    region = region + 35'h100;
    builder.line_node(region, children(child_field(2'd3, 0, 255, 1'b1), child_field(2'd3, 0, 255, 1'b0),
                      child_field(2'd3, 0, 0, 1'b1), EMPTY_CHILD), region + 35'd16);
    line_case("empty children", region, 0, 1, STATUS_COMPLETE);

    // child base wraps at 2^35
    region = region + 35'h100;
    builder.line_node(region, children(EMPTY_CHILD, EMPTY_CHILD, builder.line_child(1.0, 10.0, 1'b1),
                      builder.line_child(1.0, 10.0, 1'b0)), 35'h7_ffff_fffe);
    builder.line_node(35'd1, children(builder.line_child(2.0, 3.0, 1'b1), EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD),
                      region + 35'd16);
    line_case("child base wrap", region, 2, 2, STATUS_COMPLETE);

    // four pushes fit, the fifth drops the oldest entry
    region = region + 35'h1000;
    line_case("four pushes", push_chain(region, 4), 0, 9, STATUS_COMPLETE);
    region = region + 35'h1000;
    line_case("five pushes", push_chain(region, 5), 0, 10, STATUS_OVERFLOW);

    // one offset rounded away from zero would lose this leaf
    region = region + 35'h1000;
    scene_nodes[region] = node_word({fp32_of(0.0), fp32_of(0.00390625 - 0.00000762939453125), fp32_of(0.0)},
                                    {8'd127, 8'd127, 8'd127}, children(child_field(2'd1, 0, 255, 1'b0), EMPTY_CHILD,
                                    EMPTY_CHILD, EMPTY_CHILD), region + 35'd16, '0);
    scene_nodes[region + 35'd16] = node_word(fp32_triple(0.0, 0.0, 0.0), {8'd127, 8'd127, 8'd119},
                                             children(child_field(2'd0, 128, 129, 1'b1), EMPTY_CHILD, EMPTY_CHILD,
                                             EMPTY_CHILD), region + 35'd32, '0);
    send_config(region, 1'b0);
    tag = send_ray(ray_word({fp32_of(0.5), fp32_of(0.0), fp32_of(0.5 + 0.00000095367431640625)},
                            fp32_triple(1.0, 1.0, 1048576.0), fp32_of(100.0), 8'(take_tag()), 1'b0, '0));
    drain(hang_cycles);
    expect_ray("rounded offsets", tag, 1, 2, STATUS_COMPLETE);

    // origin on one base and 2^-12 short of the next: a zero offset, then eleven bits cancelled
    region = region + 35'h1000;
    scene_nodes[region] = node_word(fp32_triple(0.0, 1.0, 0.0), {8'd127, 8'd123, 8'd123},
                                    children(child_field(2'd1, 0, 16, 1'b1), child_field(2'd0, 0, 160, 1'b0),
                                    EMPTY_CHILD, EMPTY_CHILD), region + 35'd16, '0);
    scene_nodes[region + 35'd17] = node_word(fp32_triple(0.0, 1.000244140625, 0.0), {8'd127, 8'd123, 8'd123},
                                             children(child_field(2'd1, 0, 16, 1'b1), EMPTY_CHILD, EMPTY_CHILD,
                                             EMPTY_CHILD), region + 35'd32, '0);
    partition_cases("offsets near zero", region, ray_word(fp32_triple(0.0, 1.0, 0.5),
                    fp32_triple(1.0, 1.0, 1048576.0), fp32_of(100.0), 8'd0, 1'b0, '0), 2, 2, STATUS_COMPLETE);

    // an exit of 1.0 rounded up would let in the leaf one ulp past it
    region = region + 35'h1000;
    scene_nodes[region] = node_word(fp32_triple(0.0, 0.0, 0.0), {8'd127, 8'd127, 8'd123},
                                    children(EMPTY_CHILD, EMPTY_CHILD, child_field(2'd0, 0, 16, 1'b0), EMPTY_CHILD),
                                    region + 35'd16, '0);
    scene_nodes[region + 35'd18] = node_word(fp32_triple(0.000030517578125, 0.0, 0.0), {8'd127, 8'd127, 8'd123},
                                             children(child_field(2'd0, 16, 32, 1'b1), child_field(2'd0, 0, 16, 1'b1),
                                             EMPTY_CHILD, EMPTY_CHILD), region + 35'd32, '0);
    partition_cases("exact exit", region, builder.line_ray(8'd0, 100.0), 1, 2, STATUS_COMPLETE);

    // an exit of 2^120 read as infinite would let in the leaf at 255 * 2^113
    region = region + 35'h1000;
    scene_nodes[region] = node_word(fp32_triple(0.0, 0.0, 0.0), {8'd127, 8'd127, 8'd240},
                                    children(child_field(2'd0, 0, 128, 1'b0), EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD),
                                    region + 35'd16, '0);
    scene_nodes[region + 35'd16] = node_word(fp32_triple(0.0, 0.0, 0.0), {8'd127, 8'd127, 8'd240},
                                             children(EMPTY_CHILD, child_field(2'd0, 255, 255, 1'b1),
                                             child_field(2'd0, 64, 100, 1'b1), EMPTY_CHILD), region + 35'd32, '0);
    partition_cases("large exit", region, ray_word(fp32_triple(0.0, 0.5, 0.5), fp32_triple(1.0, 1048576.0, 1048576.0),
                    32'h7f800000, 8'd0, 1'b0, '0), 1, 2, STATUS_COMPLETE);

    // 2^20 times 2^123 lies past the largest FP24 value, so one bound of the scale is infinite
    region = region + 35'h1000;
    scene_nodes[region] = node_word(fp32_triple(0.0, 0.0, 0.0), {8'd127, 8'd127, 8'd250},
                                    children(child_field(2'd0, 0, 1, 1'b1), EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD),
                                    region + 35'd16, '0);
    send_config(region, 1'b0);
    for (int sign = 0; sign < 2; sign++) begin
      tag = send_ray(ray_word(fp32_triple(0.0, 0.5, 0.5), fp32_triple((sign == 0) ? 1048576.0 : -1048576.0, 1048576.0,
                              1048576.0), fp32_of(100.0), 8'(take_tag()), 1'b0, '0));
      drain(hang_cycles);
      expect_ray("infinite scale", tag, 1, 1, STATUS_COMPLETE);
    end

    region = region + 35'h1000;
    tied_rounding(region);

    // a two-sibling entry above a one-sibling entry, in a late slot
    region = region + 35'h1000;
    stack_in_slot(region, 27);

    // a lone ray on a warm ring gets one node per loop
    region = region + 35'h1000;
    exact_enabled = 1'b0;
    send_config(line_loop(region), 1'b0);
    tag = send_ray(builder.line_ray(8'(take_tag()), 100.0));
    wait_open(tag);
    tracker = rays[tag];
    wait_records(tracker, 24);
    longest = 0;
    for (int i = 12; i < 24; i++) begin
      if (tracker.record_cycles[i] - tracker.record_cycles[i - 1] > longest) begin
        longest = tracker.record_cycles[i] - tracker.record_cycles[i - 1];
      end
    end
    // the loop's 12 cycles, one to send the pending request, four from the top's request
    // queue to the partition input and one to leave the input buffer
    $display("FIGURE loop_cycles_per_node %0d", longest);
    if (longest > 18) begin
      fail($sformatf("a lone ray on a warm ring takes %0d cycles a node, more than 18", longest));
    end

    // the same ray past 2047 nodes: the count in its done record saturates
    wait_records(tracker, 2060);
    send_update(tracker, tracker.smallest_t_max, 1'b1);
    drain(hang_cycles);
    if (tracker.done[LEAF_NODES_LSB +: 11] != 11'd2047) begin
      fail($sformatf("a ray of %0d candidates ends with a node count of %0d, not 2047", tracker.candidates.size(),
                     tracker.done[LEAF_NODES_LSB +: 11]));
    end
    exact_enabled = 1'b1;

    // random scenes with odd inputs and near-touching intervals
    for (int scene = 0; scene < 3; scene++) begin
      scene_shape_t shape;
      shape = random_shape();
      shape.odd_percent = 8;
      shape.grid = scene == 1;
      new_scene(shape, 1'b1);
      stream_rays(60, 64, 5, 10);
    end
  endtask

  // Both children of the root enter at 1 + 2^-15, and each child node holds a leaf whose exit
  // lies within one ulp of that enter. In the first the exit 1 + 2^-20 is inexact and must be
  // rounded up to the enter, so the leaf hits. In the second the far plane has code 0 on an
  // offset of exactly 1.0, so its product must add nothing and the leaf misses.
  task automatic tied_rounding(logic [34:0] region);
    scene_nodes[region] = node_word(fp32_triple(0.000030517578125, 0.0, 0.0), {8'd127, 8'd127, 8'd123},
                                    children(child_field(2'd0, 16, 255, 1'b0), child_field(2'd0, 16, 255, 1'b0),
                                    EMPTY_CHILD, EMPTY_CHILD), region + 35'd16, '0);
    scene_nodes[region + 35'd16] = node_word(fp32_triple(0.00000095367431640625, 0.0, 0.0), {8'd127, 8'd127, 8'd123},
                                             children(EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD,
                                             child_field(2'd0, 0, 16, 1'b1)), region + 35'd32, '0);
    scene_nodes[region + 35'd17] = node_word(fp32_triple(1.0, 0.0, 0.0), {8'd127, 8'd127, 8'd123},
                                             children(EMPTY_CHILD, EMPTY_CHILD, child_field(2'd0, 0, 0, 1'b1),
                                             EMPTY_CHILD), region + 35'd48, '0);
    partition_cases("tied rounding", region, builder.line_ray(8'd0, 100.0), 1, 3, STATUS_COMPLETE);
  endtask

  task automatic test_tied_rounding();
    tied_rounding(35'h2_8000_0000);
  endtask

  task automatic test_random();
    shader_updates = 1'b1;
    reads_in_order = 1'b0;
    beats_interleave = seed % 2 == 0;
    ar_ready_percent = 70;
    r_valid_percent = 80;
    read_latency_max = 40;
    ray_gap_percent = 20;
    hit_gap_percent = 20;
    if (seed % 2 == 0) begin
      leaf_ready_percent = 85;
      leaf_stall_percent = 1;
    end
    for (int scene = 0; scene < 4; scene++) begin
      new_scene(random_shape(), 1'b1);
      stream_rays(150, 100, 10, 5);
    end
  endtask

  // a 4 x 4 x 4 grid of boxes, one subtree each: coherent rays miss on distinct nodes
  function automatic logic [34:0] box_tree(logic [34:0] region);
    logic [3:0][18:0] slabs;
    logic [34:0] level [4];
    level[0] = region;
    level[1] = region + 35'h100;
    level[2] = region + 35'h1000;
    level[3] = region + 35'h10000;
    for (int depth = 0; depth < 3; depth++) begin
      for (int node = 0; node < (1 << (2 * depth)); node++) begin
        for (int i = 0; i < 4; i++) begin
          slabs[i] = child_field(2'(depth), 64 * i, 64 * i + 63, 1'b0);
        end
        scene_nodes[level[depth] + 35'(node)] = node_word(fp32_triple(0.0, 0.0, 0.0), {8'd123, 8'd123, 8'd123},
                                                         slabs, level[depth + 1] + 35'(4 * node), 25'(random.next()));
      end
    end
    for (int box = 0; box < 64; box++) begin
      for (int i = 0; i < 4; i++) begin
        slabs[i] = child_field(2'(random.below(3)), random.range(0, 100), random.range(150, 255), random.chance(70));
      end
      scene_nodes[level[3] + 35'(box)] = node_word(fp32_triple(0.0, 0.0, 0.0), {8'd123, 8'd123, 8'd123}, slabs,
                                                    region + 35'h100000 + 35'(4 * box), 25'(random.next()));
      for (int i = 0; i < 4; i++) begin
        scene_nodes[region + 35'h100000 + 35'(4 * box + i)] =
          node_word(fp32_triple(0.0, 0.0, 0.0), {8'd123, 8'd123, 8'd123},
                    children(child_field(2'd0, 0, 255, 1'b1), EMPTY_CHILD, EMPTY_CHILD, EMPTY_CHILD),
                    region + 35'h200000 + 35'(4 * box), 25'(random.next()));
      end
    end
    return region;
  endfunction

  // a ray that stays inside one box of the grid
  function automatic logic [255:0] box_ray(int box);
    real center [3];
    for (int a = 0; a < 3; a++) begin
      center[a] = 4.0 * real'((box >> (2 * a)) % 4) + random.uniform(0.5, 3.5);
    end
    return ray_word(fp32_triple(center[0], center[1], center[2]),
                    fp32_triple(1048576.0, -1048576.0, 1048576.0), fp32_of(100.0), 8'(take_tag()), 1'b0,
                    22'(random.next()));
  endfunction

  task automatic test_memory();
    scene_shape_t shape;

    // every partition misses on more distinct nodes than there are MSHRs
    read_latency_min = 40;
    read_latency_max = 120;
    ar_ready_percent = 50;
    send_config(box_tree(35'h3_0000_0000), 1'b1);
    for (int n = 0; n < 128; n++) begin
      void'(send_ray(box_ray((n * 37) % 64)));
    end
    drain(hang_cycles);
    if (most_reads_open < 8) begin
      fail($sformatf("at most %0d reads were open, so the MSHRs never all filled", most_reads_open));
    end

    // out-of-order, interleaved and failed reads
    reads_in_order = 1'b0;
    beats_interleave = 1'b1;
    read_latency_min = 2;
    read_latency_max = 60;
    ar_ready_percent = 60;
    r_valid_percent = 60;
    for (int scene = 0; scene < 3; scene++) begin
      shape = random_shape();
      shape.error_percent = 8;
      new_scene(shape, 1'b1);
      stream_rays(120, 128, 0, 0);
    end

    // in order, without interleaving, slow address channel
    reads_in_order = 1'b1;
    beats_interleave = 1'b0;
    ar_ready_percent = 20;
    r_valid_percent = 90;
    shape = random_shape();
    shape.error_percent = 5;
    new_scene(shape, 1'b1);
    stream_rays(120, 128, 0, 0);
  endtask

  task automatic test_reset();
    scene_shape_t shape;
    logic [34:0] root;
    longint mark;

    reads_in_order = 1'b0;
    beats_interleave = 1'b1;
    read_latency_min = 10;
    read_latency_max = 60;
    shape = random_shape();
    shape.node_limit = 200;
    shape.index_spread = 1 << 16;
    new_scene(shape, 1'b1);
    root = scene_root;

    // fabric reset alone in mid-traffic: no ray is lost
    for (int round = 0; round < 3; round++) begin
      send_config(root, 1'b1);
      stream_rays(40, 100, 0, 0);
      cycles(random.range(5, 60));
      fabric_reset(random.uniform(0.0, FABRIC_PERIOD), (round == 0) ? 24 : 0);
      stream_rays(40, 100, 0, 0);
      drain(hang_cycles);
    end

    // fabric reset while a filled MSHR replays to many waiting slots
    for (int offset = 0; offset < 16; offset++) begin
      send_config(small_tree(100 + offset), 1'b0);
      drain(hang_cycles);
      mark = last_rlast_cycle;
      for (int n = 0; n < 32; n++) begin
        void'(send_ray(builder.line_ray(8'(take_tag()), 100.0)));
      end
      while (last_rlast_cycle == mark) begin
        @(posedge core_clk);
      end
      cycles(offset);
      fabric_reset(random.uniform(0.0, FABRIC_PERIOD));
      drain(hang_cycles);
    end

    // core reset alone in mid-traffic, the packet offered from inside the reset
    for (int round = 0; round < 3; round++) begin
      send_config(root, 1'b1);
      stream_rays(60, 100, 0, 0);
      cycles(random.range(5, 80));
      core_reset(root, random.uniform(0.0, core_period), (round == 0) ? 24 : 0);
      stream_rays(40, 100, 0, 0);
      drain(hang_cycles);
    end

    // both together, from wherever the traffic left the unit
    for (int round = 0; round < 2; round++) begin
      stream_rays(60, 100, 0, 0);
      cycles(random.range(5, 80));
      reset_both(root, random.uniform(0.0, core_period));
      stream_rays(40, 100, 0, 0);
      drain(hang_cycles);
    end

    reset_with_slots_full(35'h7_1000_0000);
  endtask

  // Every slot of the unit holds a ray with a node in flight and an overflowed stack when the
  // core reset comes, since every child of the loop nodes is internal and hit. Slot 24 of each
  // partition is then taken again by a ray that pushes and pops, which must start from an empty
  // stack, a clear overflow flag and a node count of 0.
  task automatic reset_with_slots_full(logic [34:0] region);
    logic [34:0] loop_root;
    int reads_before;

    loop_root = builder.loop_scene(27'h3c3c3c3, 8, 1'b1);
    send_config(loop_root, 1'b0);
    reads_before = reads_issued;
    for (int n = 0; n < 128; n++) begin
      void'(send_ray(builder.loop_ray(8'(take_tag()), n % 4)));
    end

    // the root and 64 loop nodes filled, then about nine nodes a ray
    while (ray_queue.size() > 0 || reads_issued - reads_before < 65 || reads.size() > 0) begin
      @(posedge core_clk);
    end
    cycles(300);

    core_reset(loop_root, random.uniform(0.0, core_period));
    stack_in_slot(region, 24);
  endtask

  task automatic test_slot_reset();
    reset_with_slots_full(35'h7_1000_0000);
  endtask

  // a root and one child, each node fetched once; copy k sits at its own indices
  function automatic logic [34:0] small_tree(int copy);
    logic [34:0] root;
    root = 35'h4_0000_0000 + 35'(64 * copy);
    builder.line_node(root, children(builder.line_child(1.0, 10.0, 1'b0), builder.line_child(2.0, 3.0, 1'b1),
                      EMPTY_CHILD, EMPTY_CHILD), root + 35'd16);
    builder.line_node(root + 35'd16, children(builder.line_child(4.0, 5.0, 1'b1), EMPTY_CHILD, EMPTY_CHILD,
                      EMPTY_CHILD), root + 35'd32);
    return root;
  endfunction

  // Resets in each cycle of a crossing: a lone miss, reset k cycles after the ray is taken
  // (the read request crossing) or after the last beat (the node crossing back).
  task automatic test_reset_sweep();
    logic [34:0] root;
    int span;
    int copy;
    longint mark;

    read_latency_min = 3;
    read_latency_max = 3;

    // reference crossing times
    root = small_tree(0);
    send_config(root, 1'b0);
    drain(hang_cycles);
    mark = last_ar_cycle;
    void'(send_ray(builder.line_ray(8'(take_tag()), 100.0)));
    while (last_ar_cycle == mark) begin
      @(posedge core_clk);
    end
    span = int'(last_ar_cycle - ray_accept_cycle);
    mark = last_rlast_cycle;
    while (last_rlast_cycle == mark) begin
      @(posedge core_clk);
    end
    mark = last_record_cycle;
    while (last_record_cycle == mark) begin
      @(posedge core_clk);
    end
    if (last_record_cycle - last_rlast_cycle > span) begin
      span = int'(last_record_cycle - last_rlast_cycle);
    end
    drain(hang_cycles);
    $display("crossing sweep over %0d core cycles", span + 2);

    copy = 1;
    for (int domain = 0; domain < 2; domain++) begin
      for (int direction = 0; direction < 2; direction++) begin
        for (int offset = 0; offset <= span + 2; offset++) begin
          root = small_tree(copy);
          copy++;
          send_config(root, 1'b0);
          drain(hang_cycles);
          mark = (direction == 0) ? ray_accept_cycle : last_rlast_cycle;
          void'(send_ray(builder.line_ray(8'(take_tag()), 100.0)));
          if (direction == 0) begin
            while (ray_accept_cycle == mark) begin
              @(posedge core_clk);
            end
          end else begin
            while (last_rlast_cycle == mark) begin
              @(posedge core_clk);
            end
          end
          cycles(offset);
          if (domain == 0) begin
            core_reset(root, random.uniform(0.0, core_period));
            void'(send_ray(builder.line_ray(8'(take_tag()), 100.0)));
          end else begin
            fabric_reset(random.uniform(0.0, FABRIC_PERIOD));
          end
          drain(hang_cycles);
        end
      end
    end

    // both together at a random point of the same traffic
    for (int round = 0; round < 4; round++) begin
      root = small_tree(copy);
      copy++;
      send_config(root, 1'b0);
      for (int n = 0; n < 8; n++) begin
        void'(send_ray(builder.line_ray(8'(take_tag()), 100.0)));
      end
      cycles(random.range(1, 40));
      reset_both(root, random.uniform(0.0, core_period));
      void'(send_ray(builder.line_ray(8'(take_tag()), 100.0)));
      drain(hang_cycles);
    end

    // the other domain's reset in each cycle of the handshake that the first reset opened
    for (int first = 0; first < 2; first++) begin
      for (int offset = 0; offset < 32; offset++) begin
        root = small_tree(copy);
        copy++;
        send_config(root, 1'b0);
        for (int n = 0; n < 4; n++) begin
          void'(send_ray(builder.line_ray(8'(take_tag()), 100.0)));
        end
        cycles(random.range(2, 20));
        if (first == 0) begin
          core_reset(root, random.uniform(0.0, core_period));
          cycles(offset);
          fabric_reset(random.uniform(0.0, FABRIC_PERIOD));
        end else begin
          fabric_reset(random.uniform(0.0, FABRIC_PERIOD));
          cycles(offset);
          core_reset(root, random.uniform(0.0, core_period));
        end
        void'(send_ray(builder.line_ray(8'(take_tag()), 100.0)));
        drain(hang_cycles);
      end
    end
  endtask

  task automatic test_config();
    scene_shape_t shape;
    logic [34:0] first_root;
    logic [34:0] second_root;

    shader_updates = 1'b1;
    shape = random_shape();
    new_scene(shape, 1'b1);
    first_root = scene_root;
    second_root = builder.random_tree(random_shape());

    // barrier in mid-traffic: rays before it use the old root, rays after it the new one
    for (int round = 0; round < 6; round++) begin
      stream_rays(random.range(10, 60), 128, 5, 0);
      send_config((round % 2 == 0) ? second_root : first_root, round % 3 == 0);
      stream_rays(random.range(10, 60), 128, 5, 0);
    end
    drain(hang_cycles);

    // back-to-back packets
    send_config(first_root, 1'b0);
    send_config(second_root, 1'b1);
    send_config(first_root, 1'b0);
    stream_rays(40, 128, 0, 0);
    drain(hang_cycles);

    // new geometry at the same indices: only the invalidation hides the cached nodes
    for (int round = 0; round < 3; round++) begin
      stream_rays(80, 128, 0, 0);
      drain(hang_cycles);
      wait_reads_idle();
      builder.mutate_scene();
      send_config(first_root, 1'b1);
      stream_rays(80, 128, 0, 0);
      drain(hang_cycles);
    end
  endtask

  task automatic test_overflow();
    scene_shape_t shape;
    for (int scene = 0; scene < 4; scene++) begin
      shape = random_shape();
      shape.node_limit = 100;
      shape.depth_limit = 9;
      shape.leaf_percent = 0;
      shape.empty_percent = 0;
      shape.grid = 1'b0;
      shape.wide_percent = 70;
      new_scene(shape, 1'b1);
      stream_rays(40, 128, 0, 0);
    end
    drain(hang_cycles);
    $display("overflowed rays %0d", status_count[STATUS_OVERFLOW]);
    if (status_count[STATUS_OVERFLOW] == 0) begin
      fail("no ray overflowed its stack");
    end
  endtask

  task automatic test_backpressure();
    scene_shape_t shape;
    hang_cycles = 40000;
    leaf_ready_percent = 30;
    leaf_stall_percent = 3;
    for (int scene = 0; scene < 3; scene++) begin
      shape = random_shape();
      shape.leaf_percent = 70;
      shape.empty_percent = 0;
      new_scene(shape, 1'b1);
      stream_rays(100, 128, 0, 0);
    end
    drain(hang_cycles);
  endtask

  // Terminates a set of rays through the hit port, in the order given.
  task automatic terminate_all(ray_tracker group [$]);
    foreach (group[i]) begin
      if (!group[i].finished) begin
        send_update(group[i], group[i].smallest_t_max, 1'b1);
      end
    end
  endtask

  task automatic wait_open(int tag);
    while (!rays.exists(tag)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_finished(ray_tracker tracker);
    while (!tracker.finished) begin
      @(posedge core_clk);
    end
  endtask

  task automatic test_hit_race();
    logic [34:0] loop_root;
    logic [34:0] ring_root;
    ray_tracker group [$];
    ray_tracker first;
    ray_tracker tracker;
    logic [7:0] tag;
    logic [47:0] late;
    int partition;
    int same_slot;
    int offsets [$];
    int earliest;
    int latest;

    exact_enabled = 1'b0;
    loop_root = builder.loop_scene(27'h5a5a5a5, 8, 1'b0);
    ring_root = line_loop(35'h6_0000_0000);

    // a late update for a finished ray against the reuse of its slot and tag
    send_config(loop_root, 1'b1);
    drain(hang_cycles);
    same_slot = 0;
    partition = 0;
    earliest = 1000;
    latest = -1000;
    for (int offset = 0; offset <= 10; offset++) begin
      for (int flood = 0; flood < 2; flood++) begin
        group.delete();
        for (int i = 0; i < 4; i++) begin
          tag = 8'(take_tag());
          void'(send_ray(builder.loop_ray(tag, (partition + i) % 4)));
          wait_open(tag);
          group.push_back(rays[tag]);
        end
        first = group[0];
        wait_records(first, 1);
        send_update(first, first.smallest_t_max, 1'b1);
        wait_finished(first);

        // stray updates fill the update buffers of the slot's partition first
        if (flood == 1) begin
          for (int i = 1; i < 5; i++) begin
            send_stray_update(32 * (first.slot / 32) + (first.slot + i) % 32);
          end
          while (hit_queue.size() > 0) begin
            @(posedge core_clk);
          end
        end
        late = hit_word(first.slot, first.tag, 32'hbf800000, 1'b1);
        hit_queue.push_back('{word: late, target: null, reserved_tag: -1, later_tag: int'(first.tag)});
        repeat (offset) @(posedge core_clk);
        void'(send_ray(builder.loop_ray(first.tag, partition)));
        wait_open(int'(first.tag));
        tracker = rays[first.tag];
        while (hit_queue.size() > 0) begin
          @(posedge core_clk);
        end
        offsets.push_back(int'(tracker.accept_cycle - hit_accept_cycle));
        earliest = (offsets[$] < earliest) ? offsets[$] : earliest;
        latest = (offsets[$] > latest) ? offsets[$] : latest;
        wait_records(tracker, 1);
        if (tracker.slot == first.slot) begin
          same_slot++;
        end
        group[0] = tracker;
        cycles(100);
        terminate_all(group);
        drain(hang_cycles);
        partition = (partition + 1) % 4;
      end
    end
    $display("late update against slot reuse: %0d of %0d rays reused the slot, ray taken %0d to %0d cycles after the update",
             same_slot, offsets.size(), earliest, latest);
    if (same_slot < offsets.size() / 2) begin
      fail("too few reused rays landed in the finished ray's slot to test the race");
    end

    // an update in each cycle of the node loop, against the t_max read of that node
    send_config(ring_root, 1'b1);
    for (int offset = 0; offset < 17; offset++) begin
      tag = 8'(take_tag());
      void'(send_ray(builder.line_ray(tag, 100.0)));
      wait_open(tag);
      tracker = rays[tag];
      wait_records(tracker, 4);
      cycles(offset);
      send_update(tracker, 32'hbf800000, 1'b0);
      drain(hang_cycles);
    end

    // two updates applied in the order taken
    tag = 8'(take_tag());
    void'(send_ray(builder.line_ray(tag, 100.0)));
    wait_open(tag);
    tracker = rays[tag];
    wait_records(tracker, 4);
    send_update(tracker, fp32_of(50.0), 1'b0);
    send_update(tracker, fp32_of(0.5), 1'b0);
    cycles(400);
    send_update(tracker, 32'h7fc00000, 1'b1);
    drain(hang_cycles);

    // any_hit: a dropped update leaves the ray running, a taken one ends it
    tag = 8'(take_tag());
    void'(send_ray(ray_word(fp32_triple(0.0, 0.5, 0.5), fp32_triple(1.0, 1048576.0, 1048576.0), fp32_of(100.0), tag,
                            1'b1, '0)));
    wait_open(tag);
    tracker = rays[tag];
    wait_records(tracker, 2);
    send_stray_update(tracker.slot);
    cycles(300);
    if (tracker.finished) begin
      fail("an any_hit ray ended on an update with another tag");
    end
    send_update(tracker, fp32_of(100.0), 1'b0);
    drain(hang_cycles);
    if (tracker.candidates.size() == 0 || !tracker.terminated) begin
      fail("the any_hit ray did not end on its update");
    end

    // any_hit rays in all 128 slots circle the ring with no update, so none may end before its own
    group.delete();
    for (int n = 0; n < 128; n++) begin
      tag = 8'(take_tag());
      void'(send_ray(ray_word(fp32_triple(0.0, 0.5, 0.5), fp32_triple(1.0, 1048576.0, 1048576.0), fp32_of(100.0), tag,
                              1'b1, '0)));
      wait_open(tag);
      group.push_back(rays[tag]);
    end
    foreach (group[i]) begin
      wait_records(group[i], 8);
    end
    foreach (group[i]) begin
      if (group[i].finished) begin
        fail($sformatf("an any_hit ray in slot %s ended with no update", slot_text(group[i].slot)));
      end
    end
    foreach (group[i]) begin
      if (!group[i].finished) begin
        send_update(group[i], fp32_of(100.0), 1'b0);
      end
    end
    drain(hang_cycles);
    foreach (group[i]) begin
      if (!group[i].terminated) begin
        fail($sformatf("the any_hit ray in slot %s did not end on its update", slot_text(group[i].slot)));
      end
    end

    t_max_limits();
    write_port_race(loop_root);

    // updates and terminations in random traffic
    shader_updates = 1'b1;
    update_percent = 60;
    terminate_percent = 30;
    wrong_tag_percent = 20;
    exact_enabled = 1'b1;
    new_scene(random_shape(), 1'b1);
    stream_rays(150, 128, 20, 0);
  endtask

  // Updates at the ends of the FP32 range, once in each partition. A NaN with the sign set reads
  // as +inf and leaves the ray running, then -inf ends it at its next node. Both differ from an
  // infinity in one low fraction bit.
  task automatic t_max_limits();
    ray_tracker tracker;
    logic [7:0] tag;
    logic [3:0] reached;
    int records;

    send_config(line_loop(35'h6_8000_0000), 1'b0);
    reached = '0;
    for (int copy = 0; copy < 4; copy++) begin
      tag = 8'(take_tag());
      void'(send_ray(ray_word(fp32_triple(0.0, 0.5, 0.5), fp32_triple(1.0, 1048576.0, 1048576.0), FP32_POS_INF, tag,
                              1'b0, '0)));
      wait_open(tag);
      tracker = rays[tag];
      wait_records(tracker, 4);
      send_update(tracker, 32'hff800002, 1'b0);
      cycles(UPDATE_BOUND_CYCLES + 50);
      records = tracker.record_cycles.size();
      wait_records(tracker, records + 4);
      if (tracker.finished) begin
        fail($sformatf("t_max limits: ray tag %0d ended on a NaN update", tag));
      end
      send_update(tracker, 32'hff800000, 1'b0);
      wait_finished(tracker);
      if (tracker.done[LEAF_STATUS_LSB +: 2] != STATUS_COMPLETE) begin
        fail($sformatf("t_max limits: ray tag %0d ended with status %0d", tag, tracker.done[LEAF_STATUS_LSB +: 2]));
      end
      reached[tracker.slot / 32] = 1'b1;
    end
    if (reached != 4'hf) begin
      fail($sformatf("t_max limits: the rays reached partitions %b only", reached));
    end
    drain(hang_cycles);
  endtask

  // Rays back to back into one partition against updates that keep its update buffer full. The
  // other three partitions are full, so the whole stream lands beside the updated ray. An update
  // waits only while rays keep arriving, which the partition's free slots bound, and the update
  // buffer's credit loop adds four cycles before hit_ready can rise.
  task automatic write_port_race(logic [34:0] loop_root);
    localparam int FREE_SLOTS = 31;
    ray_tracker group [$];
    ray_tracker target;
    int tags [$];

    send_config(loop_root, 1'b0);
    for (int n = 0; n < 128; n++) begin
      tags.push_back(send_ray(builder.loop_ray(8'(take_tag()), n % 4)));
    end
    while (ray_queue.size() > 0) begin
      @(posedge core_clk);
    end
    foreach (tags[n]) begin
      group.push_back(rays[tags[n]]);
    end
    foreach (group[n]) begin
      wait_records(group[n], 1);
    end

    // one ray stays in partition 0
    target = null;
    foreach (group[n]) begin
      if (group[n].slot / 32 == 0) begin
        if (target == null) begin
          target = group[n];
        end else begin
          send_update(group[n], group[n].smallest_t_max, 1'b1);
        end
      end
    end
    foreach (group[n]) begin
      if (group[n].slot / 32 == 0 && group[n] != target) begin
        wait_finished(group[n]);
      end
    end

    // rays that miss the root, and updates that leave the target's interval as it is
    hit_low_cycles = 0;
    hit_low_longest = 0;
    watch_hit_ready = 1'b1;
    for (int n = 0; n < FREE_SLOTS; n++) begin
      void'(send_ray(ray_word(fp32_triple(6.0, 0.5, 0.5), fp32_triple(1048576.0, 1.0, 1.0), fp32_of(100.0),
                              8'(take_tag()), 1'b0, '0)));
    end
    for (int k = 0; k < 12; k++) begin
      send_update(target, target.smallest_t_max, 1'b0);
    end
    while (ray_queue.size() > 0 || hit_queue.size() > 0) begin
      @(posedge core_clk);
    end
    watch_hit_ready = 1'b0;

    $display("write port race: %0d rays and 12 updates into partition 0, hit_ready low for at most %0d cycles",
             FREE_SLOTS, hit_low_longest);
    if (hit_low_longest > FREE_SLOTS + 4) begin
      fail($sformatf("write port race: hit_ready stayed low for %0d cycles, more than %0d", hit_low_longest,
                     FREE_SLOTS + 4));
    end

    terminate_all(group);
    drain(hang_cycles);
  endtask

  task automatic test_t_max_limits();
    exact_enabled = 1'b0;
    t_max_limits();
  endtask

  // Runs 128 rays that never finish on their own for `length` cycles from the first ray
  // taken, then ends them through the hit port. Returns the sum of their node counts.
  task automatic loop_batch(int length, bit all_hit, output longint nodes, output longint start,
                            output realtime window_mark);
    ray_tracker group [$];
    logic [7:0] tag;
    predicted_count = 0;
    next_partition = 0;
    for (int n = 0; n < 128; n++) begin
      void'(send_ray(builder.loop_ray(8'(take_tag()), n % 4)));
    end
    while (ray_queue.size() == 128) begin
      @(posedge core_clk);
    end
    start = ray_accept_cycle;
    while (ray_queue.size() > 0) begin
      @(posedge core_clk);
    end
    foreach (rays[t]) begin
      group.push_back(rays[t]);
    end
    group.sort(item) with (item.accept_cycle);
    while (core_cycle < start + longint'(length)) begin
      @(posedge core_clk);
    end
    window_mark = $realtime;
    terminate_all(group);
    drain(hang_cycles);
    nodes = 0;
    foreach (group[i]) begin
      nodes += longint'(group[i].done[LEAF_NODES_LSB +: 11]);
    end
  endtask

  // The unit's rate in steady state, from two batches that differ only in length: the
  // ramps at both ends are the same and cancel.
  task automatic steady_rate(bit all_hit, string figure);
    logic [34:0] root;
    longint nodes [3];
    longint start [3];
    realtime mark [3];
    int length [3];
    int reads_before;
    real rate;

    exact_enabled = 1'b0;
    predict_slots = 1'b1;
    hang_cycles = 100000;
    length = '{1000, 400, 1900};
    root = builder.loop_scene(27'(random.next()) | 27'd1, 8, all_hit);
    send_config(root, 1'b1);
    drain(hang_cycles);

    for (int batch = 0; batch < 3; batch++) begin
      if (batch == 1) begin
        reads_before = reads_issued;
      end
      loop_batch(length[batch], all_hit, nodes[batch], start[batch], mark[batch]);
      cycles(32);
    end
    rate = real'(nodes[2] - nodes[1]) / real'(length[2] - length[1]);
    $display("batches of %0d and %0d cycles: %0d and %0d nodes, %0d reads after warm-up", length[1], length[2],
             nodes[1], nodes[2], reads_issued - reads_before);
    $display("FIGURE %s %0.3f", figure, rate);
    if (all_hit) begin
      $display("FIGURE virus_window_start_ns %0.1f", real'(mark[2]) - real'(length[2] - length[1]) * core_period);
      $display("FIGURE virus_window_end_ns %0.1f", real'(mark[2]));
    end
    if (rate < 3.96) begin
      fail($sformatf("%s is %0.3f, below 3.96", figure, rate));
    end
  endtask

  task automatic run_test();
    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "memory": test_memory();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "slot_reset": test_slot_reset();
      "config": test_config();
      "overflow": test_overflow();
      "backpressure": test_backpressure();
      "hit_race": test_hit_race();
      "t_max_limits": test_t_max_limits();
      "tied_rounding": test_tied_rounding();
      "workload": steady_rate(1'b0, "nodes_per_cycle");
      "virus": steady_rate(1'b1, "virus_nodes_per_cycle");
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    verbose = $test$plusargs("verbose");
    random = new(longint'(seed) * 1000 + longint'(test_name.len()));
    builder = new(random);
    for (int i = 0; i < 256; i++) begin
      tag_busy[i] = 1'b0;
      tag_updates[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      status_count[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      read_open[i] = 1'b0;
    end
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    reset_both('0, random.uniform(0.0, core_period));
    run_test();

    drain(hang_cycles);
    cycles(20);
    if (leaf_valid) begin
      fail("a leaf record is offered with no ray open");
    end
    $display("rays %0d records %0d candidates %0d updates %0d nodes %0d exact checks %0d reads %0d",
             rays_finished, records_seen, candidates_seen, updates_accepted, nodes_finished, exact_checked,
             reads_issued);
    $display("status complete %0d overflow %0d memory error %0d", status_count[0], status_count[1], status_count[2]);
    $display("reads %0d, at most %0d open at once", reads_issued, most_reads_open);
    if (first_ray_cycles.size() > 0) begin
      first_ray_cycles.sort();
      $display("first ray taken %0d to %0d core cycles after a core reset ends", first_ray_cycles[0],
               first_ray_cycles[$]);
    end
    if (first_read_cycles.size() > 0) begin
      first_read_cycles.sort();
      $display("first read issued %0d to %0d fabric cycles after a fabric reset ends", first_read_cycles[0],
               first_read_cycles[$]);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
