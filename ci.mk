SIGNOFF_RUNS := $(CURDIR)/build/signoff

.PHONY: ci ci-function ci-layout ci-placed ci-placed-scan ci-placed-checks ci-bench ci-mutants ci-partition-placed \
  ci-partition-abstract ci-top-synth ci-early ci-early-partition ci-early-top check-flow-logs-fault

# function and layout run side by side; each keeps its own order
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: ci-mutants model xcheck xcheck-fault

# -j1 keeps the flow's own make out of the job server
ci-layout:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 check-floorplan-fault
	$(MAKE) -j1 check-flow-logs-fault
	$(MAKE) -j1 ci-partition-placed
	$(MAKE) -j4 ci-placed

# what reads the placed partition runs side by side, each stream in a make of its own
ci-placed: ci-placed-scan ci-placed-checks ci-early-partition ci-early-top

ci-placed-scan:
	$(MAKE) -j1 scan-shift-fault

ci-placed-checks:
	$(MAKE) -j1 check-vt-share-partition VT_PARTITION_ODB=$(PARTITION_RESULTS)/3_place.odb
	$(MAKE) -j1 clock-report-fault
	$(MAKE) -j1 ir-sum-cases ir-sum-fault
	$(MAKE) -j1 check-pin-markers-cases check-pin-markers-fault

# function
ci-bench:
	signoff run signoff/jodhpur_rtu.toml --only lock,design,bench,coverage --out $(SIGNOFF_RUNS)/ci_top_bench
	signoff run signoff/rtu_partition.toml --only lock,design,bench,coverage --out $(SIGNOFF_RUNS)/ci_partition_bench

ci-mutants: ci-bench
	signoff run signoff/jodhpur_rtu.toml --only mutants -j 6 --out $(SIGNOFF_RUNS)/ci_mutants

# the top is synthesised against the placed partition's abstract, one corner a session, in place of the
# routed partition's hand-off views
CI_PARTITION_VIEWS = PARTITION_LEF=$(PARTITION_RESULTS)/rtu_partition.lef \
  PARTITION_SLOW_LIB=$(PARTITION_RESULTS)/rtu_partition_slow.lib PARTITION_FAST_LIB=$(PARTITION_RESULTS)/rtu_partition_fast.lib \
  PARTITION_TYPICAL_LIB=$(PARTITION_RESULTS)/rtu_partition_typical.lib

ci-partition-placed: partition-place
	$(PARTITION_FLOW) place

ci-partition-abstract: ci-partition-placed
	$(call PARTITION_VIEWS,3_place,,$(PARTITION_RESULTS))

ci-top-synth: ci-partition-abstract
	$(MAKE) top-synth $(CI_PARTITION_VIEWS)

ci-early: ci-flow ci-partition-placed
	$(MAKE) -j2 ci-early-partition ci-early-top

ci-early-partition:
	signoff run signoff/rtu_partition.toml --early $(PARTITION_RESULTS)/3_place.odb --out $(SIGNOFF_RUNS)/ci_partition_early

ci-early-top:
	$(MAKE) -j1 ci-top-synth
	signoff run signoff/jodhpur_rtu.toml -D partition_views=build/flow/results/asap7/rtu_partition/base \
	  --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_RUNS)/ci_top_early

# the log check must fail on a folder without the flow's logs and reports
check-flow-logs-fault:
	mkdir -p $(BUILD)/fault/empty
	! scripts/check_flow_logs.sh $(BUILD)/fault/empty $(BUILD)/fault/empty 9
	@echo "flow log check fails on an empty folder, as it must"
