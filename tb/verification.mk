FLOW_HOME ?= /opt/orfs/flow

VERIFICATION := $(CURDIR)/build/verification
TOP_DESIGN := designs/jodhpur_rtu.json
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['files']))")
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['bench']['files']))")
CELL_MODELS := tb/macros/*.sv tb/cells/asap7_clock_gates.v

.PHONY: xcheck xcheck-fault scan-shift scan-shift-fault scan-shift-top equivalence equivalence-fault mutant-proofs mutant-proofs-fault

# four-state run
XCHECK := $(VERIFICATION)/xcheck

xcheck:
	tb/xcheck/run_xcheck.sh $(XCHECK)/design $(DESIGN_FILES)

# the leaf valid register without its reset, in a copy of the RTL
XCHECK_FAULT := $(XCHECK)/fault
xcheck-fault:
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)/rtl
	cp $(DESIGN_FILES) $(XCHECK_FAULT)/rtl/
	perl -0pi -e "s/if \(!port_rst_n\) begin\s*leaf_valid_q <= 1'b0;\s*end else if \(west_load\)/if (west_load)/" \
	  $(XCHECK_FAULT)/rtl/rtu_result_return.sv
	! grep -q "leaf_valid_q <= 1'b0" $(XCHECK_FAULT)/rtl/rtu_result_return.sv
	! tb/xcheck/run_xcheck.sh $(XCHECK_FAULT)/run $(addprefix $(XCHECK_FAULT)/rtl/,$(notdir $(DESIGN_FILES)))
	grep -q "^XCHECK unknown leaf_valid " $(XCHECK_FAULT)/run/source/run.log
	grep -q "^XCHECK unknown leaf_valid " $(XCHECK_FAULT)/run/converted/run.log
	@echo "four-state run fails on a leaf valid register without reset, as it must"

# scan shift at netlist level: SCAN_DATABASE is the level's database, SCAN_BLOCK_DATABASE the hardened block's
SCAN ?= $(VERIFICATION)/scan
SCAN_TOP ?= rtu_partition
SCAN_DATABASE ?= $(CURDIR)/build/flow/results/asap7/rtu_partition/base/3_place.odb
SCAN_BLOCK_DATABASE ?=
SCAN_FAULT_CHAINS ?= 2
SCAN_TIMEOUT ?= 1800
SCAN_NETLISTS := $(SCAN)/$(SCAN_TOP).v $(if $(SCAN_BLOCK_DATABASE),$(SCAN)/block.v)
ASAP7_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIBERTY)/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib))
SCAN_CELLS := $(SCAN)/asap7_cells.v $(CELL_MODELS)
SCAN_TRACE = python3 tb/scan/scan_chains.py --top $(SCAN_TOP) --cells $(SCAN_CELLS) --report $(1)/chains.md \
  --include $(1)/scan_chains.vh --instance $(1)/scan_instance.vh
# a time-out leaves the log without its verdict line, so it fails as any other cut-short run
SCAN_SIMULATE = iverilog -g2012 -o $(1)/shift.vvp -s scan_shift_tb -I $(2) $(SCAN_CELLS) $(3) tb/scan/scan_shift_tb.sv \
  > $(1)/build.log 2>&1 && { start=$$(date +%s); timeout $(SCAN_TIMEOUT) vvp -n $(1)/shift.vvp > $(1)/shift.log 2>&1 || \
  echo "SCAN SHIFT ERROR: vvp exit status $$? (time-out $(SCAN_TIMEOUT) s)" >> $(1)/shift.log; \
  echo "$$(($$(date +%s) - start)) s" > $(1)/seconds; }; grep "^SCAN" $(1)/shift.log; echo "simulation: $$(cat $(1)/seconds)"

scan-shift:
	rm -rf $(SCAN)
	mkdir -p $(SCAN)
	test -f $(SCAN_DATABASE)
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_NETLIST=$(SCAN)/$(SCAN_TOP).v \
	  openroad -exit -no_init -no_splash -threads 1 tb/scan/write_netlist.tcl > $(SCAN)/netlist.log 2>&1
	$(if $(SCAN_BLOCK_DATABASE),test -f $(SCAN_BLOCK_DATABASE))
	$(if $(SCAN_BLOCK_DATABASE),SCAN_DATABASE=$(SCAN_BLOCK_DATABASE) SCAN_NETLIST=$(SCAN)/block.v \
	  openroad -exit -no_init -no_splash -threads 1 tb/scan/write_netlist.tcl >> $(SCAN)/netlist.log 2>&1)
	yosys -q -l $(SCAN)/cells.log -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $(SCAN)/asap7_cells.v"
	$(call SCAN_TRACE,$(SCAN)) $(SCAN_NETLISTS)
	$(call SCAN_SIMULATE,$(SCAN),$(SCAN),$(SCAN_NETLISTS))
	grep -qx "SCAN SHIFT PASS" $(SCAN)/shift.log

# a scan input tied low on each chain named, in a copy of the netlist: the trace must stop on those chains
# alone, and the shift against the intact chain table must fail on them alone
SCAN_FAULT := $(SCAN)/fault
scan-shift-fault: scan-shift
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)/trace
	$(call SCAN_TRACE,$(SCAN_FAULT)) --fault-chain $(SCAN_FAULT_CHAINS) --fault-netlist $(SCAN_FAULT)/$(SCAN_TOP).v \
	  $(SCAN_NETLISTS)
	! $(call SCAN_TRACE,$(SCAN_FAULT)/trace) $(SCAN_FAULT)/$(SCAN_TOP).v $(filter-out $(SCAN)/$(SCAN_TOP).v,$(SCAN_NETLISTS)) \
	  > $(SCAN_FAULT)/trace.log
	test "$$(grep -c "^scan chains: FAIL" $(SCAN_FAULT)/trace.log)" = $(words $(SCAN_FAULT_CHAINS))
	$(foreach chain,$(SCAN_FAULT_CHAINS),grep -q "scan chains: FAIL .*chain from scan_in\[$(chain)\] ends after" \
	  $(SCAN_FAULT)/trace.log &&) true
	-$(call SCAN_SIMULATE,$(SCAN_FAULT),$(SCAN),$(SCAN_FAULT)/$(SCAN_TOP).v $(filter-out $(SCAN)/$(SCAN_TOP).v,$(SCAN_NETLISTS)))
	grep -qx "SCAN SHIFT FAIL: $(words $(SCAN_FAULT_CHAINS)) of [0-9]* chains" $(SCAN_FAULT)/shift.log
	$(foreach chain,$(SCAN_FAULT_CHAINS),grep -q "^SCAN chain $(chain): length [0-9]*, [1-9]" $(SCAN_FAULT)/shift.log &&) true
	@echo "scan shift fails on each tied scan input, as it must"

# The top's hand-off netlist with the partition's inside it, in a folder of its own. Chains 0 to 15 run
# through the partitions' pins and 16 to 19 are the top's own; the fault case ties the pin of chain 6 at
# partition 1 and a flop of chain 17.
TOP_SCAN_DATABASE ?= $(TOP_ECO_RESULTS)/6_final.odb
TOP_SCAN_BLOCK_DATABASE ?= $(PARTITION_FINAL)/6_final.odb

scan-shift-top:
	$(MAKE) scan-shift-fault SCAN=$(VERIFICATION)/scan_top SCAN_TOP=jodhpur_rtu SCAN_DATABASE=$(TOP_SCAN_DATABASE) \
	  SCAN_BLOCK_DATABASE=$(TOP_SCAN_BLOCK_DATABASE) SCAN_FAULT_CHAINS="6 17"

# The stack's top pointer reset to 2'b10 in slot 29 only turns that slot's ring, so the copy
# must prove equivalent to the design. The solver answers the base and the step, both unsat.
EQUIVALENCE := $(VERIFICATION)/equivalence
STACK_FILES := rtl/rtu_pkg.sv rtl/rtu_stack.sv rtl/rtu_stack_ram.sv rtl/rtu_clock_gate.sv tb/macros/fakeregfile_128x64.sv
STACK_MUTANT = sed -e 's/^module rtu_stack$$/module rtu_stack_mutant/' -e "s/^\( *\)$(1)\[s\] <= $(2);/\1$(1)[s] <= (s == 29) ? $(3) : $(2);/" \
  rtl/rtu_stack.sv > $(4)/rtu_stack_mutant.sv && test $$(grep -c "(s == 29) ? $(3) : $(2);" $(4)/rtu_stack_mutant.sv) -eq 1
STACK_PROOF = yosys -q -l $(1)/model.log -p "read_verilog tb/cells/asap7_clock_gates.v; \
  read_slang $(STACK_FILES) $(1)/rtu_stack_mutant.sv tests/equivalence/rtu_stack_top_miter.sv --top rtu_stack_top_miter; \
  script tests/equivalence/rtu_stack_top.ys; write_smt2 -wires $(1)/model.smt2" && \
  { echo "(set-logic QF_AUFBV)"; cat $(1)/model.smt2 tests/equivalence/rtu_stack_top_query.smt2; } > $(1)/proof.smt2 && \
  timeout 3600 z3 $(1)/proof.smt2 > $(1)/proof.out 2>&1; cat $(1)/proof.out

equivalence:
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)
	grep -v "^ *assert property" rtl/rtu_ray_control.sv > $(EQUIVALENCE)/rtu_ray_control.sv
	yosys -q -l $(EQUIVALENCE)/control.log -p "read_verilog tb/cells/asap7_clock_gates.v; \
	  read_slang rtl/rtu_pkg.sv rtl/rtu_fp_pkg.sv rtl/rtu_clock_gate.sv $(EQUIVALENCE)/rtu_ray_control.sv --top rtu_ray_control; \
	  proc; flatten; opt_clean; formalff -declockgate; opt_clean; select -assert-none t:\$$dlatch; \
	  sat -seq 1 -set stack_empty 1 -prove stack_pop 0 -verify"
	grep -q "SUCCESS!" $(EQUIVALENCE)/control.log
	@echo "ray control never pops an empty stack"
	$(call STACK_MUTANT,top,2'd0,2'd2,$(EQUIVALENCE))
	$(call STACK_PROOF,$(EQUIVALENCE))
	test "$$(cat $(EQUIVALENCE)/proof.out)" = "$$(printf 'unsat\nunsat')"
	@echo "stack top pointer reset to 2'b10 in slot 29: equivalent"

# the count of slot 29 reset to 1 instead: the proof must fail
EQUIVALENCE_FAULT := $(EQUIVALENCE)/fault
equivalence-fault:
	rm -rf $(EQUIVALENCE_FAULT)
	mkdir -p $(EQUIVALENCE_FAULT)
	$(call STACK_MUTANT,count,3'd0,3'd1,$(EQUIVALENCE_FAULT))
	-$(call STACK_PROOF,$(EQUIVALENCE_FAULT))
	test "$$(cat $(EQUIVALENCE_FAULT)/proof.out)" != "$$(printf 'unsat\nunsat')"
	grep -qx "sat" $(EQUIVALENCE_FAULT)/proof.out
	@echo "stack count reset to 1 in slot 29: the proof fails, as it must"

# Survivors of the partition's mutant draw, each a sed-made copy that differs from the design in its
# module name and one line. A proof holds only when z3 answers unsat to every query it asks.
MUTANT_PROOFS := $(VERIFICATION)/mutant_proofs
PROOF_TIMEOUT ?= 3600
STORE_FILES := rtl/rtu_ray_ram.sv rtl/rtu_ray_store.sv tb/macros/fakeregfile_32x46.sv
LANE_FILES := rtl/rtu_pkg.sv rtl/rtu_fp_pkg.sv rtl/rtu_clock_gate.sv rtl/rtu_fp24_add_align.sv rtl/rtu_fp24_add_round.sv \
  rtl/rtu_fp24_carry_save_multiply.sv rtl/rtu_fp24_code_multiply.sv
CONTROL_FILES := rtl/rtu_pkg.sv rtl/rtu_fp_pkg.sv rtl/rtu_clock_gate.sv rtl/rtu_ray_control.sv rtl/rtu_stack.sv \
  rtl/rtu_stack_ram.sv tb/macros/fakeregfile_128x64.sv rtl/rtu_hit_sort.sv tests/equivalence/rtu_control_block.sv
LANE_CASES := valid_in original.valid_5 original.valid_6 original.valid_7 valid_8

# registers that the control miter compares only while they hold a live node, slot or record
CONTROL_EXEMPT := 'u_control\.g_stage\[' 'u_control\.g_slot\[' 'u_control\.apply_(slot|index|enter|exit)$$' \
  'u_control\.g_record\[' 'u_sort\.(internal|leaf)_(child|enter|exit)$$' 'u_stack\.pop_'

# the mutants
STORE_WRITE_FULL := s/^\( *assign ram_write_enable = write_enable & \)write_full;/\1((i == 2) ? 1'b1 : write_full);/
SLOT_GATE_RESET = /^  for (genvar s = 0; s < SLOTS; s++) begin : g_slot$$/,/^  end$$/s/^\( *\.reset_active *\)(~rst_n),$$/\1((s == $(1)) ? 1'b0 : ~rst_n),/
STAGE_2_LOAD := s/^\( *assign stage_load = advance & \)valid\[k-1\];/\1((k == 2) ? 1'b1 : valid[k-1]);/
LANE_VALID_6 := /^      valid_7 <= valid_6;$$/{n;s/^    end$$/&\n    if (rst_n) valid_6 <= 1'b1;/}
CONTROL_BLOCK_MUTANT := s/^  rtu_ray_control u_control (/  rtu_ray_control_mutant u_control (/

# $(1) design file, $(2) module, $(3) copy, $(4) sed expression, $(5) lines new in the copy
RTL_COPY = sed -e 's/^module $(2)\b/module $(2)_mutant/' -e "$(4)" $(1) > $(3) && \
  test "$$(diff $(1) $(3) | grep -c '^>')" = $(5) && test "$$(diff $(1) $(3) | grep -c '^<')" -le $(5)

# $(1) folder, $(2) sources, $(3) miter, $(4) registers the miter compares itself
MITER_MODEL = yosys -q -l $(1)/model.log -p "read_verilog tb/cells/asap7_clock_gates.v; \
  read_slang --ignore-assertions $(2) --top $(3); hierarchy -top $(3); script tests/equivalence/rtu_miter.ys; \
  write_smt2 -wires $(1)/model.smt2" && \
  python3 tests/equivalence/register_relation.py $(1)/model.smt2 $(3) $(addprefix --exempt ,$(4)) > $(1)/relation.smt2

SOLVE = { start=$$(date +%s); timeout $(PROOF_TIMEOUT) z3 $(1)/proof.smt2 > $(1)/proof.out 2>&1; \
  echo $$(($$(date +%s) - start)) > $(1)/seconds; }

# memories as arrays of an uninterpreted state, with the base and the step as two queries
ARRAY_PROOF = $(call MITER_MODEL,$(1),$(2),$(3),$(4)) && python3 tests/equivalence/induction_query.py $(3) > $(1)/query.smt2 && \
  { echo "(set-logic QF_AUFBV)"; cat $(1)/model.smt2 $(1)/relation.smt2 $(1)/query.smt2; } > $(1)/proof.smt2 && \
  $(call SOLVE,$(1))

# the two states as constants, and the base and the step split on the one-bit wires $(5)
GROUNDED_PROOF = $(call MITER_MODEL,$(1),$(2),$(3),$(4)) && cat $(1)/model.smt2 $(1)/relation.smt2 > $(1)/related.smt2 && \
  python3 tests/equivalence/ground_states.py $(1)/related.smt2 $(3) start next > $(1)/grounded.smt2 && \
  python3 tests/equivalence/induction_query.py $(3) --grounded $(addprefix --case ,$(5)) > $(1)/query.smt2 && \
  { echo "(set-logic QF_AUFBV)"; cat $(1)/grounded.smt2 $(1)/query.smt2; } > $(1)/proof.smt2 && \
  $(call SOLVE,$(1))

# $(1) folder, $(2) queries; a time-out, an error or 'unknown' leaves the answers short of this
PROOF_HELD = test "$$(grep -c '^(check-sat' $(1)/query.smt2)" = $(2) && \
  test "$$(cat $(1)/proof.out)" = "$$(yes unsat | head -n $(2))"
PROOF_FAILED = grep -qx sat $(1)/proof.out && ! grep -qvx -e sat -e unsat $(1)/proof.out
PROOF_TIME = $$(cat $(1)/seconds) s

STORE_PROOF = $(call RTL_COPY,rtl/rtu_ray_store.sv,rtu_ray_store,$(1)/rtu_ray_store_mutant.sv,$(2),2) && \
  $(call ARRAY_PROOF,$(1),$(STORE_FILES) $(1)/rtu_ray_store_mutant.sv tests/equivalence/rtu_ray_store_miter.sv,rtu_ray_store_miter,)

# one cycle from any state
STORE_PORT = timeout $(PROOF_TIMEOUT) yosys -q -l $(1)/port.log -p "read_verilog tb/cells/asap7_clock_gates.v; \
  read_slang --ignore-assertions rtl/rtu_pkg.sv rtl/rtu_fp_pkg.sv rtl/rtu_clock_gate.sv $(2) --top rtu_ray_control; \
  hierarchy -top rtu_ray_control; proc; flatten; opt_clean; formalff -declockgate; opt_clean; select -assert-none t:\$$dlatch; \
  sat -seq 1 -set store_read_enable 1 -set store_write_full 0 -set store_write_slot store_read_slot -prove store_write_enable 0 -verify"

LANE_PROOF = $(call RTL_COPY,rtl/rtu_child_lane.sv,rtu_child_lane,$(1)/rtu_child_lane_mutant.sv,$(2),$(3)) && \
  $(call GROUNDED_PROOF,$(1),$(LANE_FILES) rtl/rtu_child_lane.sv $(1)/rtu_child_lane_mutant.sv tests/equivalence/rtu_lane_miter.sv,rtu_lane_miter,.,$(LANE_CASES))

# $(2) the lane's source
VALID_CHECK = $(call ARRAY_PROOF,$(1),$(CONTROL_FILES) $(filter-out $(CONTROL_FILES),$(LANE_FILES)) $(2) \
  tests/equivalence/rtu_lane_valid_check.sv,rtu_lane_valid_check,)

CONTROL_PROOF = $(call RTL_COPY,rtl/rtu_ray_control.sv,rtu_ray_control,$(1)/rtu_ray_control_mutant.sv,$(2),$(3)) && \
  $(call RTL_COPY,tests/equivalence/rtu_control_block.sv,rtu_control_block,$(1)/rtu_control_block_mutant.sv,$(CONTROL_BLOCK_MUTANT),2) && \
  $(call GROUNDED_PROOF,$(1),$(CONTROL_FILES) $(1)/rtu_ray_control_mutant.sv $(1)/rtu_control_block_mutant.sv \
  tests/equivalence/rtu_control_miter.sv,rtu_control_miter,$(CONTROL_EXEMPT))

# control proofs first, since they take minutes and the others seconds
MUTANT_PROOF_PARTS := mutant-proof-slot-24 mutant-proof-slot-29 mutant-proof-stage-2 mutant-proof-control-same \
  mutant-proof-lane mutant-proof-lane-same mutant-proof-lane-valid mutant-proof-store mutant-proof-store-port
.PHONY: $(MUTANT_PROOF_PARTS)

mutant-proof-store-port:
	rm -rf $(MUTANT_PROOFS)/store_port
	mkdir -p $(MUTANT_PROOFS)/store_port
	$(call STORE_PORT,$(MUTANT_PROOFS)/store_port,rtl/rtu_ray_control.sv)
	grep -q "SUCCESS!" $(MUTANT_PROOFS)/store_port/port.log
	@echo "ray control, from any state and for any input: no update is written to the slot that the ray store reads"

mutant-proof-store:
	rm -rf $(MUTANT_PROOFS)/store
	mkdir -p $(MUTANT_PROOFS)/store
	$(call STORE_PROOF,$(MUTANT_PROOFS)/store,$(STORE_WRITE_FULL))
	$(call PROOF_HELD,$(MUTANT_PROOFS)/store,2)
	@echo "g_ram[2] write enable without write_full: ray store outputs equal for any input without an update to the slot read in the same cycle, from zero registers and any equal RAM contents, unsat unsat in $(call PROOF_TIME,$(MUTANT_PROOFS)/store)"

mutant-proof-lane-valid:
	rm -rf $(MUTANT_PROOFS)/lane_valid
	mkdir -p $(MUTANT_PROOFS)/lane_valid
	$(call VALID_CHECK,$(MUTANT_PROOFS)/lane_valid,rtl/rtu_child_lane.sv)
	$(call PROOF_HELD,$(MUTANT_PROOFS)/lane_valid,2)
	@echo "lane valids follow ray control's stages 5 to 8 in functional mode from the all-zero start, unsat unsat in $(call PROOF_TIME,$(MUTANT_PROOFS)/lane_valid)"

mutant-proof-lane-same:
	rm -rf $(MUTANT_PROOFS)/lane_same
	mkdir -p $(MUTANT_PROOFS)/lane_same
	$(call LANE_PROOF,$(MUTANT_PROOFS)/lane_same,,1)
	$(call PROOF_HELD,$(MUTANT_PROOFS)/lane_same,64)
	@echo "unchanged lane: outputs equal on every valid node for inputs equal on every valid node, 64 unsat in $(call PROOF_TIME,$(MUTANT_PROOFS)/lane_same)"

mutant-proof-lane:
	rm -rf $(MUTANT_PROOFS)/lane
	mkdir -p $(MUTANT_PROOFS)/lane
	$(call LANE_PROOF,$(MUTANT_PROOFS)/lane,$(LANE_VALID_6),2)
	$(call PROOF_HELD,$(MUTANT_PROOFS)/lane,64)
	@echo "lane valid_6 held at 1 out of reset: outputs equal on every valid node for inputs equal on every valid node, 64 unsat in $(call PROOF_TIME,$(MUTANT_PROOFS)/lane)"

mutant-proof-control-same:
	rm -rf $(MUTANT_PROOFS)/control_same
	mkdir -p $(MUTANT_PROOFS)/control_same
	$(call CONTROL_PROOF,$(MUTANT_PROOFS)/control_same,,1)
	$(call PROOF_HELD,$(MUTANT_PROOFS)/control_same,2)
	@echo "unchanged control block: outputs equal for lanes equal on every valid node, unsat unsat in $(call PROOF_TIME,$(MUTANT_PROOFS)/control_same)"

mutant-proof-slot-24 mutant-proof-slot-29: mutant-proof-slot-%:
	rm -rf $(MUTANT_PROOFS)/slot_$*
	mkdir -p $(MUTANT_PROOFS)/slot_$*
	$(call CONTROL_PROOF,$(MUTANT_PROOFS)/slot_$*,$(call SLOT_GATE_RESET,$*),2)
	$(call PROOF_HELD,$(MUTANT_PROOFS)/slot_$*,2)
	@echo "slot $* interval gate without reset_active: control block outputs equal for lanes equal on every valid node, unsat unsat in $(call PROOF_TIME,$(MUTANT_PROOFS)/slot_$*)"

mutant-proof-stage-2:
	rm -rf $(MUTANT_PROOFS)/stage_2
	mkdir -p $(MUTANT_PROOFS)/stage_2
	$(call CONTROL_PROOF,$(MUTANT_PROOFS)/stage_2,$(STAGE_2_LOAD),2)
	$(call PROOF_HELD,$(MUTANT_PROOFS)/stage_2,2)
	@echo "stage 2 loaded without valid[1]: control block outputs equal for lanes equal on every valid node, unsat unsat in $(call PROOF_TIME,$(MUTANT_PROOFS)/stage_2)"

# The control proofs take the lanes' outputs as inputs, and the lane proofs and the valid check cover them.
# Node setup, the ray store and the port registers are alike in both copies and see equal inputs.
mutant-proofs: $(MUTANT_PROOF_PARTS)
	@echo "proved: g_ram[2] write enable without write_full changes no output, for every input in both modes," \
	  "from the all-zero start and any equal RAM contents"
	@echo "partial: slot 24 and slot 29 interval gates without reset_active, stage 2 loaded without valid[1] and" \
	  "lane valid_6 held at 1 change no output only in functional mode, from the all-zero start, and for node words" \
	  "that answer an open request within the node credits"

# wrong mutants of the same kinds, each of which changes an output: every proof must fail with sat
MUTANT_FAULTS := $(MUTANT_PROOFS)/fault
STORE_MASK_FAULT := s/^    if (write_full) begin/    if (write_enable) begin/
STORE_PORT_FAULT := s/^\(  assign update_blocked =\) take & (update_entry\[0\].slot == head.slot);/\1 1'b0;/
LANE_FAULT := s/^      valid_6 <= valid_5;/      valid_6 <= 1'b0;/
SLOT_GATE_FAULT := /^  for (genvar s = 0; s < SLOTS; s++) begin : g_slot$$/,/^  end$$/s/^\( *\.reset_active *\)(~rst_n),$$/\1((s == 24) ? 1'b1 : ~rst_n),/

mutant-proofs-fault:
	rm -rf $(MUTANT_FAULTS)
	mkdir -p $(MUTANT_FAULTS)/store $(MUTANT_FAULTS)/store_port $(MUTANT_FAULTS)/lane $(MUTANT_FAULTS)/lane_valid \
	  $(MUTANT_FAULTS)/slot_24
	$(call STORE_PROOF,$(MUTANT_FAULTS)/store,$(STORE_MASK_FAULT))
	$(call PROOF_FAILED,$(MUTANT_FAULTS)/store)
	@echo "ray store written whole on every update: $$(echo $$(cat $(MUTANT_FAULTS)/store/proof.out)) in $(call PROOF_TIME,$(MUTANT_FAULTS)/store), so the proof fails, as it must"
	sed -e "$(STORE_PORT_FAULT)" rtl/rtu_ray_control.sv > $(MUTANT_FAULTS)/store_port/rtu_ray_control.sv
	test "$$(diff rtl/rtu_ray_control.sv $(MUTANT_FAULTS)/store_port/rtu_ray_control.sv | grep -c '^>')" = 1
	! $(call STORE_PORT,$(MUTANT_FAULTS)/store_port,$(MUTANT_FAULTS)/store_port/rtu_ray_control.sv)
	grep -q "model found: FAIL!" $(MUTANT_FAULTS)/store_port/port.log
	@echo "updates never held back from the slot read: the store port check fails, as it must"
	$(call LANE_PROOF,$(MUTANT_FAULTS)/lane,$(LANE_FAULT),2)
	$(call PROOF_FAILED,$(MUTANT_FAULTS)/lane)
	@echo "lane valid_6 never set: $$(grep -cx sat $(MUTANT_FAULTS)/lane/proof.out) of 64 queries sat in $(call PROOF_TIME,$(MUTANT_FAULTS)/lane), so the proof fails, as it must"
	sed -e "$(LANE_FAULT)" rtl/rtu_child_lane.sv > $(MUTANT_FAULTS)/lane_valid/rtu_child_lane.sv
	test "$$(diff rtl/rtu_child_lane.sv $(MUTANT_FAULTS)/lane_valid/rtu_child_lane.sv | grep -c '^>')" = 1
	$(call VALID_CHECK,$(MUTANT_FAULTS)/lane_valid,$(MUTANT_FAULTS)/lane_valid/rtu_child_lane.sv)
	$(call PROOF_FAILED,$(MUTANT_FAULTS)/lane_valid)
	@echo "lane valid_6 never set: the lane valid check gives $$(echo $$(cat $(MUTANT_FAULTS)/lane_valid/proof.out)) in $(call PROOF_TIME,$(MUTANT_FAULTS)/lane_valid), so it fails, as it must"
	$(call CONTROL_PROOF,$(MUTANT_FAULTS)/slot_24,$(SLOT_GATE_FAULT),2)
	$(call PROOF_FAILED,$(MUTANT_FAULTS)/slot_24)
	@echo "slot 24 interval gate always open: $$(echo $$(cat $(MUTANT_FAULTS)/slot_24/proof.out)) in $(call PROOF_TIME,$(MUTANT_FAULTS)/slot_24), so the proof fails, as it must"
