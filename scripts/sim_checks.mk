# Simulation checks of the slice: four-state reset and scan shift through every chain of the top

SIM_CHECKS_BUILD ?= $(CHECKS_BUILD)
SIM_CHECKS_TIMEOUT ?= 3600
MACRO_MODELS := $(CURDIR)/rtl/model/fakeram_256x128.sv $(CURDIR)/rtl/model/fakeregfile_128x64.sv

# four-state reset
# rd<i>_data and reg_rdata are left out: they are defined only with rd<i>_valid and reg_ack, and the
# testbench checks them then.
FOUR_STATE_TESTBENCH := $(CURDIR)/tests/four_state/four_state_tb.sv
FOUR_STATE_EXCLUDE := rd0_data rd1_data rd2_data rd3_data reg_rdata
FOUR_STATE_NETLISTS ?= $(NETLIST_slice) $(NETLIST_bank_group)
# $(call four_state,DESIGN_FILES,OUT_DIR,DEFINES)
four_state = $(PYTHON) $(SCRIPTS_DIR)/four_state.py --top pbuf_slice --design $(1) --exclude $(FOUR_STATE_EXCLUDE) \
    --cell-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --testbench $(FOUR_STATE_TESTBENCH) --out $(2) && \
  timeout $(SIM_CHECKS_TIMEOUT) $(call sim_command,$(2)/files.f,four_state_tb,1,$(3)) > $(2)/sim.log 2>&1

.PHONY: four-state four-state-rtl four-state-netlist four-state-case
four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@echo "four-state: RTL with the macro models"
	@mkdir -p $(SIM_CHECKS_BUILD)/four_state_rtl && rm -f $(SIM_CHECKS_BUILD)/four_state_rtl/sim.log
	@status=0; $(call four_state,$(addprefix $(CURDIR)/,$(call sources,slice)),$(SIM_CHECKS_BUILD)/four_state_rtl,\
	  $(call defines,slice)) \
	  || status=$$?; tail -30 $(SIM_CHECKS_BUILD)/four_state_rtl/sim.log 2> /dev/null; test $$status -eq 0
	@grep -q '^four_state: PASS' $(SIM_CHECKS_BUILD)/four_state_rtl/sim.log

four-state-netlist:
	@echo "four-state: $(FOUR_STATE_NETLISTS)"
	@mkdir -p $(SIM_CHECKS_BUILD)/four_state_netlist && rm -f $(SIM_CHECKS_BUILD)/four_state_netlist/sim.log
	@status=0; $(call four_state,$(FOUR_STATE_NETLISTS),$(SIM_CHECKS_BUILD)/four_state_netlist,$(call defines,slice)) \
	  || status=$$?; tail -30 $(SIM_CHECKS_BUILD)/four_state_netlist/sim.log 2> /dev/null; test $$status -eq 0
	@grep -q '^four_state: PASS' $(SIM_CHECKS_BUILD)/four_state_netlist/sim.log

four-state-case:
	@mkdir -p $(SIM_CHECKS_BUILD)/four_state_case && rm -f $(SIM_CHECKS_BUILD)/four_state_case/sim.log
	@status=0; $(call four_state,$(CASES)/four_state_bad/pbuf_slice.sv,$(SIM_CHECKS_BUILD)/four_state_case) \
	  || status=$$?; cat $(SIM_CHECKS_BUILD)/four_state_case/sim.log 2> /dev/null; test $$status -ne 0
	@grep -qE '^four_state: dq2_ready is x in ([0-9]+) of \1 cycles after reset, first in cycle 0$$' \
	  $(SIM_CHECKS_BUILD)/four_state_case/sim.log
	@grep -qE '^four_state: rd3_eop is z in ([0-9]+) of \1 cycles after reset, first in cycle 0$$' \
	  $(SIM_CHECKS_BUILD)/four_state_case/sim.log
	@grep -q 'four_state: FAIL, 2 of 42 control outputs unknown after reset' $(SIM_CHECKS_BUILD)/four_state_case/sim.log

# scan shift through the top's 20 chains, 4k+j passing through chain j of partition k
SLICE_SCAN_NETLIST ?= $(LAYOUT_BUILD)/slice/final.v
SLICE_SCAN_CHAINS ?= $(LAYOUT_BUILD)/slice/scan_stitch.chains.tcl
# $(call scan_shift_slice,TOP_NETLIST,TOP_CHAINS,PARTITION_NETLIST,PARTITION_CHAINS,OUT_DIR,DEFINES)
scan_shift_slice = $(PYTHON) $(SCRIPTS_DIR)/scan_files.py --top pbuf_slice --chains $(2) --partition-chains $(4) \
    --chain-clock 19=reg_clk --netlist $(1) $(3) --cell-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) \
    --testbench $(SCAN_TESTBENCH) --out $(5) && \
  timeout $(SIM_CHECKS_TIMEOUT) $(call sim_command,$(5)/files.f,scan_shift_tb,1,$(6)) > $(5)/sim.log 2>&1

.PHONY: scan-shift-slice scan-shift-slice-case
scan-shift-slice:
	@mkdir -p $(SIM_CHECKS_BUILD)/scan_slice && rm -f $(SIM_CHECKS_BUILD)/scan_slice/sim.log
	@status=0; $(call scan_shift_slice,$(SLICE_SCAN_NETLIST),$(SLICE_SCAN_CHAINS),$(SCAN_NETLIST),$(SCAN_CHAINS),\
	  $(SIM_CHECKS_BUILD)/scan_slice,$(call defines,slice)) || status=$$?; \
	  tail -30 $(SIM_CHECKS_BUILD)/scan_slice/sim.log 2> /dev/null; \
	  test $$status -eq 0
	@grep -q '^scan_shift: PASS' $(SIM_CHECKS_BUILD)/scan_slice/sim.log

scan-shift-slice-case:
	@mkdir -p $(SIM_CHECKS_BUILD)/scan_slice_case && rm -f $(SIM_CHECKS_BUILD)/scan_slice_case/sim.log
	@status=0; $(call scan_shift_slice,$(CASES)/scan_shift_slice_bad/top.v,$(CASES)/scan_shift_slice_bad/top_chains.tcl,\
	  $(CASES)/scan_shift_slice_bad/partition.v,$(CASES)/scan_shift_slice_bad/partition_chains.tcl,\
	  $(SIM_CHECKS_BUILD)/scan_slice_case) || status=$$?; cat $(SIM_CHECKS_BUILD)/scan_slice_case/sim.log 2> /dev/null; \
	  test $$status -ne 0
	@grep -q 'scan_shift: chain 6, 2 flops, 14 bits checked, 14 mismatches$$' $(SIM_CHECKS_BUILD)/scan_slice_case/sim.log
	@grep -q 'scan_shift: chain 19, 2 flops, 14 bits checked, [1-9][0-9]* mismatches$$' \
	  $(SIM_CHECKS_BUILD)/scan_slice_case/sim.log
	@test $$(grep -c 'bits checked, [1-9][0-9]* mismatches$$' $(SIM_CHECKS_BUILD)/scan_slice_case/sim.log) -eq 2
	@grep -q 'scan_shift: FAIL, ' $(SIM_CHECKS_BUILD)/scan_slice_case/sim.log

# steady-state throughput of the testbench against three traffic managers, outside CI
# Every workload meets every traffic manager under each seed, one run after another, and the table is
# printed from the logs. A run that fails stays in the table, and the target then fails. Each run counts
# beats over THROUGHPUT_WINDOW cycles from cycle THROUGHPUT_WARMUP, and the table also gives the lowest
# and highest figure of any stretch of THROUGHPUT_SPAN cycles inside that window, from the occupancy
# samples that the run prints every 2,000 cycles. The testbench's store of 131,072 packets ends a run of
# five-beat packets after about 205,000 cycles, so the window closes at cycle 192,000.
THROUGHPUT_BUILD ?= $(REV_BUILD)/throughput
THROUGHPUT_WORKLOADS ?= 1 2 3 4
THROUGHPUT_MANAGERS ?= most round same
THROUGHPUT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
THROUGHPUT_WARMUP ?= 112000
THROUGHPUT_WINDOW ?= 80000
THROUGHPUT_SPAN ?= 16000
THROUGHPUT_TIMEOUT ?= 900
THROUGHPUT_LOGS = $(foreach workload,$(THROUGHPUT_WORKLOADS),$(foreach manager,$(THROUGHPUT_MANAGERS),\
  $(foreach seed,$(THROUGHPUT_SEEDS),$(THROUGHPUT_BUILD)/w$(workload)_$(manager)_s$(seed).log)))

.PHONY: throughput
throughput:
	@mkdir -p $(THROUGHPUT_BUILD) && rm -f $(THROUGHPUT_BUILD)/w*_s*.log
	@printf '%s\n' $(addprefix $(CURDIR)/,$(call sources,slice)) $(MACRO_MODELS) $(KIT_MODELS) $(CURDIR)/tb/pbuf_tb.sv \
	  > $(THROUGHPUT_BUILD)/files.f
	@for workload in $(THROUGHPUT_WORKLOADS); do \
	  for manager in $(THROUGHPUT_MANAGERS); do \
	    for seed in $(THROUGHPUT_SEEDS); do \
	      log=$(THROUGHPUT_BUILD)/w$${workload}_$${manager}_s$${seed}.log; \
	      echo "throughput $(REV): workload $$workload, $$manager, seed $$seed"; \
	      timeout $(THROUGHPUT_TIMEOUT) $(call sim_command,$(THROUGHPUT_BUILD)/files.f,pbuf_tb,$$seed,$(call defines,slice)) \
	        +test=throughput +workload=$$workload +tm=$$manager +warmup=$(THROUGHPUT_WARMUP) \
	        +window=$(THROUGHPUT_WINDOW) > $$log 2>&1 || echo "throughput $(REV): $$log failed"; \
	    done; \
	  done; \
	done
	$(PYTHON) $(SCRIPTS_DIR)/throughput_table.py --span $(THROUGHPUT_SPAN) $(THROUGHPUT_LOGS) \
	  | tee $(THROUGHPUT_BUILD)/table.txt
