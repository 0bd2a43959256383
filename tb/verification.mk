FLOW_HOME ?= /opt/orfs/flow

VERIFICATION := $(CURDIR)/build/verification
TOP_DESIGN := designs/jodhpur_rtu.json
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['files']))")
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['bench']['files']))")
CELL_MODELS := tb/macros/*.sv tb/cells/asap7_clock_gates.v

.PHONY: xcheck xcheck-fault scan-shift scan-shift-fault equivalence equivalence-fault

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
SCAN := $(VERIFICATION)/scan
SCAN_TOP ?= rtu_partition
SCAN_DATABASE ?= $(CURDIR)/build/flow/results/asap7/rtu_partition/base/3_place.odb
SCAN_BLOCK_DATABASE ?=
SCAN_FAULT_CHAIN ?= 2
SCAN_NETLISTS := $(SCAN)/$(SCAN_TOP).v $(if $(SCAN_BLOCK_DATABASE),$(SCAN)/block.v)
ASAP7_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIBERTY)/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib))
SCAN_CELLS := $(SCAN)/asap7_cells.v $(CELL_MODELS)
SCAN_TRACE = python3 tb/scan/scan_chains.py --top $(SCAN_TOP) --cells $(SCAN_CELLS) --report $(1)/chains.md \
  --include $(1)/scan_chains.vh --instance $(1)/scan_instance.vh
SCAN_SIMULATE = iverilog -g2012 -o $(1)/shift.vvp -s scan_shift_tb -I $(2) $(SCAN_CELLS) $(3) tb/scan/scan_shift_tb.sv \
  > $(1)/build.log 2>&1 && timeout 1800 vvp -n $(1)/shift.vvp > $(1)/shift.log 2>&1; grep "^SCAN" $(1)/shift.log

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

# one scan input tied low in a copy of the netlist: the trace must stop there, and the shift
# against the intact chain table must fail on that chain alone
SCAN_FAULT := $(SCAN)/fault
scan-shift-fault: scan-shift
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)/trace
	$(call SCAN_TRACE,$(SCAN_FAULT)) --fault-chain $(SCAN_FAULT_CHAIN) --fault-netlist $(SCAN_FAULT)/$(SCAN_TOP).v \
	  $(SCAN_NETLISTS)
	! $(call SCAN_TRACE,$(SCAN_FAULT)/trace) $(SCAN_FAULT)/$(SCAN_TOP).v $(filter-out $(SCAN)/$(SCAN_TOP).v,$(SCAN_NETLISTS)) \
	  > $(SCAN_FAULT)/trace.log
	grep -q "scan chains: FAIL .*chain from scan_in\[$(SCAN_FAULT_CHAIN)\] ends after" $(SCAN_FAULT)/trace.log
	-$(call SCAN_SIMULATE,$(SCAN_FAULT),$(SCAN),$(SCAN_FAULT)/$(SCAN_TOP).v $(filter-out $(SCAN)/$(SCAN_TOP).v,$(SCAN_NETLISTS)))
	grep -qx "SCAN SHIFT FAIL: 1 of [0-9]* chains" $(SCAN_FAULT)/shift.log
	grep -q "^SCAN chain $(SCAN_FAULT_CHAIN): length [0-9]*, [1-9]" $(SCAN_FAULT)/shift.log
	@echo "scan shift fails on a tied scan input, as it must"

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
