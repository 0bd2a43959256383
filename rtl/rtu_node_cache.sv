module rtu_node_cache
  import rtu_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           fabric_clk,
  input  logic           fabric_rst_n,
  input  logic           scan_en,
  input  logic           scan_mode,

  input  logic [3:0]     req_valid,
  input  logic [19:0]    req_slot,
  input  logic [139:0]   req_index,
  output logic [3:0]     req_credit,

  output logic [3:0]     word_valid,
  output logic [19:0]    word_slot,
  output logic [3:0]     word_error,
  output logic [1023:0]  word_data,
  input  logic [3:0]     word_credit,

  input  logic           invalidate_start,
  output logic           cache_busy,

  output logic [39:0]    axi_araddr,
  output logic [2:0]     axi_arid,
  output logic [7:0]     axi_arlen,
  output logic [2:0]     axi_arsize,
  output logic [1:0]     axi_arburst,
  output logic [3:0]     axi_arcache,
  output logic [2:0]     axi_arprot,
  output logic           axi_arvalid,
  input  logic           axi_arready,
  input  logic [127:0]   axi_rdata,
  input  logic [2:0]     axi_rid,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,
  input  logic           axi_rvalid,
  output logic           axi_rready
);

  localparam int STORE_DEPTH = REQUEST_QUEUE_DEPTH - 1;
  localparam int STORE_BITS = $clog2(STORE_DEPTH + 1);

  logic [SLOT_BITS-1:0]  store_slot [PARTITIONS][STORE_DEPTH];
  logic [INDEX_BITS-1:0] store_index [PARTITIONS][STORE_DEPTH];
  logic [STORE_BITS-1:0] store_write [PARTITIONS];
  logic [STORE_BITS-1:0] store_read [PARTITIONS];
  logic [STORE_BITS-1:0] store_count [PARTITIONS];
  logic [3:0]            head_full;

  logic [3:0]            head_valid;
  logic [19:0]           head_slot;
  logic [139:0]          head_index;
  logic [3:0]            head_grant;
  logic [3:0]            word_credit_seen;

  logic                  sweep_active;
  logic [5:0]            sweep_set;
  logic [3:0]            bank_blocked;
  logic [3:0]            bank_read;
  logic [23:0]           bank_set;
  logic [111:0]          bank_tag;
  logic [1023:0]         bank_data;

  logic [3:0]            miss_valid;
  logic [19:0]           miss_slot;
  logic [139:0]          miss_index;
  logic [3:0]            miss_pending;

  logic                  replay_valid;
  logic                  replay_error;
  logic [34:0]           replay_index;
  logic [3:0]            replay_waiting;
  logic [19:0]           replay_slot;
  logic [3:0]            replay_grant;

  logic                  install_request;
  logic                  install_write;
  logic [3:0]            install_bank;
  logic [34:0]           install_index;
  logic [255:0]          install_word;

  logic [3:0]            switch_load;
  logic [3:0]            switch_valid;
  logic [19:0]           switch_slot;
  logic [3:0]            switch_error;
  logic [1023:0]         switch_data;

  logic                  miss_busy;
  logic [1:0]            core_phase;
  logic [1:0]            fabric_phase;

  logic                  request_push;
  logic [37:0]           request_write_data;
  logic                  request_full;
  logic                  request_write_zero;
  logic                  request_write_clear;
  logic                  request_pop;
  logic [37:0]           request_read_data;
  logic                  request_empty;
  logic                  request_read_zero;
  logic                  request_read_clear;

  logic                  node_push;
  logic [259:0]          node_write_data;
  logic [2:0]            node_free;
  logic                  node_write_zero;
  logic                  node_write_clear;
  logic                  node_pop;
  logic [259:0]          node_read_data;
  logic                  node_empty;
  logic                  node_read_zero;
  logic                  node_read_clear;

  // request queues, head register and five entries
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    logic                  store_empty;
    logic                  head_load;
    logic                  push_store;
    logic                  refill;
    logic                  head_clk;
    logic [SLOT_BITS-1:0]  head_slot_held;
    logic [INDEX_BITS-1:0] head_index_held;

    for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
      logic                  entry_enable;
      logic                  entry_clk;
      logic [SLOT_BITS-1:0]  entry_slot;
      logic [INDEX_BITS-1:0] entry_index;

      assign entry_enable = req_valid[p] & (store_write[p] == e);

      rtu_clock_gate u_entry_gate (
        .clk          (core_clk),
        .enable       (entry_enable),
        .reset_active (~core_rst_n),
        .test_enable  (scan_en),
        .gated_clk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_slot <= req_slot[p*SLOT_BITS +: SLOT_BITS];
        entry_index <= req_index[p*INDEX_BITS +: INDEX_BITS];
      end

      assign store_slot[p][e] = entry_slot;
      assign store_index[p][e] = entry_index;
    end

    assign store_empty = store_count[p] == '0;
    assign head_load = head_grant[p] | ~head_full[p];
    assign refill = head_grant[p] & ~store_empty;
    assign push_store = req_valid[p] & ~(store_empty & head_load);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        head_full[p] <= 1'b0;
        store_write[p] <= '0;
        store_read[p] <= '0;
        store_count[p] <= '0;
      end else begin
        if (head_load) begin
          head_full[p] <= ~store_empty | req_valid[p];
        end
        if (push_store) begin
          store_write[p] <= (store_write[p] == STORE_BITS'(STORE_DEPTH - 1)) ? '0 : store_write[p] + 1'b1;
        end
        if (refill) begin
          store_read[p] <= (store_read[p] == STORE_BITS'(STORE_DEPTH - 1)) ? '0 : store_read[p] + 1'b1;
        end
        store_count[p] <= store_count[p] + push_store - refill;
      end
    end

    rtu_clock_gate u_head_gate (
      .clk          (core_clk),
      .enable       (head_load & (req_valid[p] | ~store_empty)),
      .reset_active (~core_rst_n),
      .test_enable  (scan_en),
      .gated_clk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_slot_held <= store_empty ? req_slot[p*SLOT_BITS +: SLOT_BITS] : store_slot[p][store_read[p]];
      head_index_held <= store_empty ? req_index[p*INDEX_BITS +: INDEX_BITS] : store_index[p][store_read[p]];
    end

    assign head_slot[p*SLOT_BITS +: SLOT_BITS] = head_slot_held;
    assign head_index[p*INDEX_BITS +: INDEX_BITS] = head_index_held;

    // a partition with a miss still waiting for an MSHR sends nothing further
    assign head_valid[p] = head_full[p] & ~miss_pending[p];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_credit <= '0;
      word_credit_seen <= '0;
    end else begin
      req_credit <= head_grant;
      word_credit_seen <= word_credit;
    end
  end

  // invalidation sweep
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == 6'(SETS - 1)) begin
        sweep_active <= 1'b0;
      end
    end else if (invalidate_start) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       install_here;
    logic [5:0] address;

    assign install_here = install_write & install_bank[b];
    assign bank_blocked[b] = sweep_active | invalidate_start | (install_request & install_bank[b]);

    always_comb begin
      if (sweep_active) begin
        address = sweep_set;
      end else if (install_here) begin
        address = install_index[7:2];
      end else begin
        address = bank_set[b*6 +: 6];
      end
    end

    rtu_tag_ram u_tag_ram (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .read_enable  (bank_read[b]),
      .write_enable (sweep_active | install_here),
      .address      (address),
      .write_data   (sweep_active ? 28'b0 : {1'b1, install_index[INDEX_BITS-1:8]}),
      .read_data    (bank_tag[b*28 +: 28])
    );

    rtu_node_ram u_node_ram (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .read_enable  (bank_read[b]),
      .write_enable (install_here & ~sweep_active),
      .address      (address),
      .write_data   (install_word),
      .read_data    (bank_data[b*256 +: 256])
    );
  end

  rtu_crossbar u_crossbar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .word_credit    (word_credit_seen),
    .bank_blocked   (bank_blocked),
    .replay_valid   (replay_valid),
    .replay_error   (replay_error),
    .replay_index   (replay_index),
    .replay_waiting (replay_waiting),
    .replay_slot    (replay_slot),
    .replay_grant   (replay_grant),
    .request_valid  (head_valid),
    .request_slot   (head_slot),
    .request_index  (head_index),
    .request_grant  (head_grant),
    .bank_read      (bank_read),
    .bank_set       (bank_set),
    .bank_tag       (bank_tag),
    .bank_data      (bank_data),
    .miss_valid     (miss_valid),
    .miss_slot      (miss_slot),
    .miss_index     (miss_index),
    .word_load      (switch_load),
    .word_valid     (switch_valid),
    .word_slot      (switch_slot),
    .word_error     (switch_error),
    .word_data      (switch_data)
  );

  // word ports
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_word
    logic         data_clk;
    logic [255:0] data;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        word_valid[p] <= 1'b0;
      end else begin
        word_valid[p] <= switch_valid[p];
      end
    end

    // the word registers load behind every bank access, which keeps the tag compare off their enables
    always_ff @(posedge core_clk) begin
      if (switch_load[p]) begin
        word_slot[p*SLOT_BITS +: SLOT_BITS] <= switch_slot[p*SLOT_BITS +: SLOT_BITS];
        word_error[p] <= switch_error[p];
      end
    end

    rtu_clock_gate u_data_gate (
      .clk          (core_clk),
      .enable       (switch_load[p]),
      .reset_active (~core_rst_n),
      .test_enable  (scan_en),
      .gated_clk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= switch_data[p*256 +: 256];
    end

    assign word_data[p*256 +: 256] = data;
  end

  rtu_miss_unit u_miss_unit (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .miss_valid          (miss_valid),
    .miss_slot           (miss_slot),
    .miss_index          (miss_index),
    .miss_pending        (miss_pending),
    .replay_valid        (replay_valid),
    .replay_error        (replay_error),
    .replay_index        (replay_index),
    .replay_waiting      (replay_waiting),
    .replay_slot         (replay_slot),
    .replay_grant        (replay_grant),
    .install_request     (install_request),
    .install_write       (install_write),
    .install_bank        (install_bank),
    .install_index       (install_index),
    .install_word        (install_word),
    .fabric_phase        (fabric_phase),
    .core_phase          (core_phase),
    .request_full        (request_full),
    .request_remote_zero (request_write_zero),
    .request_push        (request_push),
    .request_data        (request_write_data),
    .request_clear       (request_write_clear),
    .node_empty          (node_empty),
    .node_data           (node_read_data),
    .node_remote_zero    (node_read_zero),
    .node_pop            (node_pop),
    .node_clear          (node_read_clear),
    .busy                (miss_busy)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cache_busy <= 1'b1;
    end else begin
      cache_busy <= sweep_active | miss_busy;
    end
  end

  // crossings
  rtu_async_fifo #(
    .WIDTH (38),
    .DEPTH (4)
  ) u_request_fifo (
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .write_clk         (core_clk),
    .write_clear       (request_write_clear),
    .write_push        (request_push),
    .write_data        (request_write_data),
    .write_full        (request_full),
    .write_free        (),
    .write_remote_zero (request_write_zero),
    .read_clk          (fabric_clk),
    .read_clear        (request_read_clear),
    .read_pop          (request_pop),
    .read_data         (request_read_data),
    .read_empty        (request_empty),
    .read_remote_zero  (request_read_zero)
  );

  rtu_async_fifo #(
    .WIDTH (260),
    .DEPTH (4)
  ) u_node_fifo (
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .write_clk         (fabric_clk),
    .write_clear       (node_write_clear),
    .write_push        (node_push),
    .write_data        (node_write_data),
    .write_full        (),
    .write_free        (node_free),
    .write_remote_zero (node_write_zero),
    .read_clk          (core_clk),
    .read_clear        (node_read_clear),
    .read_pop          (node_pop),
    .read_data         (node_read_data),
    .read_empty        (node_empty),
    .read_remote_zero  (node_read_zero)
  );

  rtu_fill_manager u_fill_manager (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .core_phase          (core_phase),
    .fabric_phase        (fabric_phase),
    .request_empty       (request_empty),
    .request_data        (request_read_data),
    .request_remote_zero (request_read_zero),
    .request_pop         (request_pop),
    .request_clear       (request_read_clear),
    .node_free           (node_free),
    .node_remote_zero    (node_write_zero),
    .node_push           (node_push),
    .node_data           (node_write_data),
    .node_clear          (node_write_clear),
    .axi_araddr          (axi_araddr),
    .axi_arid            (axi_arid),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_arcache         (axi_arcache),
    .axi_arprot          (axi_arprot),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rid             (axi_rid),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready)
  );

endmodule
