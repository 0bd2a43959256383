module rtu_stack_top_miter
  import rtu_pkg::*;
#(
  parameter int SLOT = 29
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         read_valid,
  input  logic [4:0]   read_slot,
  input  logic         select_valid,
  input  logic [4:0]   select_slot,
  input  logic [4:0]   decide_slot,
  input  logic         push,
  input  logic [255:0] push_entry,
  input  logic [2:0]   push_mask,
  input  logic         pop,
  input  logic         clear,
  input  logic [4:0]   clear_slot,
  output logic         related
);

  localparam int RAMS = 4;

  // both copies on the same inputs
  logic [31:0] original_pop_enter;
  logic [31:0] original_pop_exit;
  logic [34:0] original_pop_index;
  logic        original_decide_empty;
  logic        original_decide_overflow;
  logic [31:0] mutant_pop_enter;
  logic [31:0] mutant_pop_exit;
  logic [34:0] mutant_pop_index;
  logic        mutant_decide_empty;
  logic        mutant_decide_overflow;

  rtu_stack original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .select_valid    (select_valid),
    .select_slot     (select_slot),
    .pop_enter       (original_pop_enter),
    .pop_exit        (original_pop_exit),
    .pop_index       (original_pop_index),
    .decide_slot     (decide_slot),
    .decide_empty    (original_decide_empty),
    .decide_overflow (original_decide_overflow),
    .push            (push),
    .push_entry      (push_entry),
    .push_mask       (push_mask),
    .pop             (pop),
    .clear           (clear),
    .clear_slot      (clear_slot)
  );

  rtu_stack_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .select_valid    (select_valid),
    .select_slot     (select_slot),
    .pop_enter       (mutant_pop_enter),
    .pop_exit        (mutant_pop_exit),
    .pop_index       (mutant_pop_index),
    .decide_slot     (decide_slot),
    .decide_empty    (mutant_decide_empty),
    .decide_overflow (mutant_decide_overflow),
    .push            (push),
    .push_entry      (push_entry),
    .push_mask       (push_mask),
    .pop             (pop),
    .clear           (clear),
    .clear_slot      (clear_slot)
  );

  logic outputs_equal;

  assign outputs_equal = (mutant_pop_enter == original_pop_enter) && (mutant_pop_exit == original_pop_exit)
                         && (mutant_pop_index == original_pop_index)
                         && (mutant_decide_empty == original_decide_empty)
                         && (mutant_decide_overflow == original_decide_overflow);

  // The mutant's ring of SLOT is the original's turned by the difference of the two top
  // pointers. Only the entries below the top that the count holds are compared in the RAMs,
  // because the others are written before they are read again. Rows of the other slots are
  // compared as whole arrays in the solver query.
  logic [1:0] turn;

  assign turn = mutant.top[SLOT] - original.top[SLOT];

  // pointers, counts, flags and masks
  logic pointers_equal;

  always_comb begin
    pointers_equal = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (mutant.count[s] != original.count[s] || mutant.overflow[s] != original.overflow[s]) begin
        pointers_equal = 1'b0;
      end
      if (s != SLOT && mutant.top[s] != original.top[s]) begin
        pointers_equal = 1'b0;
      end
      for (int e = 0; e < STACK_DEPTH; e++) begin
        if (s == SLOT) begin
          if (mutant.mask[s][2'(e) + turn] != original.mask[s][e]) begin
            pointers_equal = 1'b0;
          end
        end else if (mutant.mask[s][e] != original.mask[s][e]) begin
          pointers_equal = 1'b0;
        end
      end
    end
  end

  // read registers and the entries held for SLOT
  logic [RAMS-1:0] rams_equal;

  for (genvar i = 0; i < RAMS; i++) begin : g_ram
    always_comb begin
      logic [1:0] depth;
      rams_equal[i] = (mutant.g_ram[i].u_ram.u_macro.rdata_out == original.g_ram[i].u_ram.u_macro.rdata_out);
      for (int e = 0; e < STACK_DEPTH; e++) begin
        depth = original.top[SLOT] - 2'(e);
        for (int t = 0; t < STACK_DEPTH; t++) begin
          if (turn == 2'(t) && 3'(depth) < original.count[SLOT]
              && mutant.g_ram[i].u_ram.u_macro.mem[SLOT * STACK_DEPTH + (e + t) % STACK_DEPTH]
                 != original.g_ram[i].u_ram.u_macro.mem[SLOT * STACK_DEPTH + e]) begin
            rams_equal[i] = 1'b0;
          end
        end
      end
    end
  end

  assign related = outputs_equal & pointers_equal & (&rams_equal);

endmodule
