# Unit testbenches in Verilator, each with only the RTL it instantiates
BUILD ?= build
VERILATOR ?= verilator
UNIT_RTL ?= rtl
UNIT_TIMEOUT ?= 300
UNIT_DIR := $(BUILD)/unit

UNIT_BENCHES := logadd_table score_table lane_array beam_merge state_gather state_return state_gather_return traceback transcript_fifo

# Sources and pass line of each bench
logadd_table_SOURCES := $(UNIT_RTL)/logadd_table.v
logadd_table_PASS := UNIT PASS logadd_table

score_table_SOURCES := $(addprefix $(UNIT_RTL)/,score_table.v clock_gate.v)
score_table_PASS := TABLE PASS

lane_array_SOURCES := $(addprefix $(UNIT_RTL)/,lane_array.v score_lane.v logadd_table.v clock_gate.v)
lane_array_PASS := LANE PASS

beam_merge_SOURCES := $(addprefix $(UNIT_RTL)/,beam_merge.v sram_128x64.v) models/fakeram7_128x64.v
beam_merge_PASS := MERGE PASS

state_gather_SOURCES := $(addprefix $(UNIT_RTL)/,state_gather.v sram_64x256.v) models/fakeram7_64x256.v
state_gather_PASS := UNIT PASS state_gather

state_return_SOURCES := $(UNIT_RTL)/state_return.v
state_return_PASS := UNIT PASS state_return

state_gather_return_SOURCES := $(addprefix $(UNIT_RTL)/,state_gather.v state_return.v sram_64x256.v) models/fakeram7_64x256.v
state_gather_return_PASS := UNIT PASS state_gather_return

traceback_SOURCES := $(addprefix $(UNIT_RTL)/,traceback.v sram_256x128.v) tb/unit/traceback_ram.v
traceback_PASS := UNIT PASS traceback

transcript_fifo_SOURCES := $(addprefix $(UNIT_RTL)/,transcript_fifo.v reset_sync.v sync_cell.v)
transcript_fifo_PASS := UNIT PASS transcript_fifo

# Every bench runs even after a failure, and the target fails if any did.
.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit:
	$(MAKE) -k $(addprefix unit-,$(UNIT_BENCHES))

# A bench passes only when both build and run exit 0 within the time limit,
# the log holds its pass line and no line of the log contains FAIL. Only the
# result line is printed, so that benches run side by side stay readable.
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@rm -rf $(UNIT_DIR)/$* $(UNIT_DIR)/$*.log
	@mkdir -p $(UNIT_DIR)
	@start=$$(date +%s); \
	{ timeout $(UNIT_TIMEOUT) $(VERILATOR) --binary --timing -j 2 -I$(UNIT_RTL) --top-module $*_tb \
	    -Mdir $(UNIT_DIR)/$* -o $*_tb tb/unit/lint.vlt tb/unit/$*_tb.sv $($*_SOURCES) && \
	  timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/$*/$*_tb; } > $(UNIT_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then result="FAIL time-out after $(UNIT_TIMEOUT) s"; \
	elif [ $$status -ne 0 ]; then result="FAIL exit status $$status"; \
	elif grep -q FAIL $(UNIT_DIR)/$*.log; then result="FAIL $$(grep -m 1 FAIL $(UNIT_DIR)/$*.log)"; \
	elif ! grep -qxF '$($*_PASS)' $(UNIT_DIR)/$*.log; then result="FAIL no line '$($*_PASS)'"; \
	else result=PASS; fi; \
	echo "unit $*: $$result ($$seconds s, log $(UNIT_DIR)/$*.log)"; \
	[ "$$result" = PASS ]

# The bench's reset crossing probe reads nets inside the design, which
# sign-off's bench does not allow, so it is built here on the RTL alone. The
# reset tests then must pass with it, and each must print that it ran.
PROBE_DIR := $(BUILD)/reset_probe
PROBE_TESTS := reset_core reset_audio
.PHONY: reset-probe
reset-probe:
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	@ln -sfn $(CURDIR)/tests $(PROBE_DIR)/tests
	timeout $(UNIT_TIMEOUT) $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+BSD_TB_PROBES \
	  -I$(UNIT_RTL) $(addprefix $(UNIT_RTL)/,$(notdir $(RTL_FILES))) tb/bsd_tb.sv models/*.v tb/unit/traceback_ram.v \
	  --top-module bsd_tb -Mdir $(PROBE_DIR)/obj -o probe_sim > $(PROBE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(PROBE_DIR)/build.log; echo "reset-probe: FAIL build"; exit 1; }
	@status=0; for test in $(PROBE_TESTS); do \
	  (cd $(PROBE_DIR) && timeout $(UNIT_TIMEOUT) obj/probe_sim +test=$$test +verilator+quiet > $$test.log 2>&1); \
	  if grep -q "FAIL\|not built" $(PROBE_DIR)/$$test.log || ! grep -qx "BENCH PASS" $(PROBE_DIR)/$$test.log \
	      || ! grep -q "reset crossing probe" $(PROBE_DIR)/$$test.log; then \
	    echo "reset-probe $$test: FAIL"; grep -m 3 "FAIL\|probe" $(PROBE_DIR)/$$test.log; status=1; \
	  else echo "reset-probe $$test: PASS ($$(grep -m 1 'reset crossing probe' $(PROBE_DIR)/$$test.log))"; fi; \
	done; exit $$status
