# Physical flow of the beam search decoder: Yosys and OpenROAD, one script a stage

SHELL := /bin/bash
BUILD ?= build
DESIGN := beam_search_decoder
OUT := $(BUILD)/$(DESIGN)
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE ?= rtl

export BUILD_DIR := $(abspath $(BUILD))
export RTL_FILES RTL_INCLUDE

THREADS ?= 8
export FLOW_THREADS := $(THREADS)
RUN_OPENROAD := $(OPENROAD) -no_init -exit -threads $(THREADS)

SIGNOFF_OUT ?= $(BUILD)/signoff-early

.PHONY: synth floorplan place picture picture-final ci-flow ci-slvt ci-floorplan ci-sdc ci-timing ci-revb ci-scan ci-early early checks check-sdc scan-shift clean-flow
synth: $(OUT)/synth.v
floorplan: $(OUT)/4_pins.odb
place: $(OUT)/placed.odb

# Liberty unpacked once for every corner
LIB_STAMP := $(BUILD)/lib/.unpacked
$(LIB_STAMP):
	mkdir -p $(BUILD)/lib
	for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][ST]_nldm_*.lib*; do \
	  case $$lib in *SRAM*|*FAKE*|*250407*) continue;; esac; \
	  base=$$(basename $$lib .gz); \
	  if [ "$${lib%.gz}" != "$$lib" ]; then gunzip -c $$lib > $(BUILD)/lib/$$base; else cp $$lib $(BUILD)/lib/$$base; fi; \
	done
	touch $@

$(OUT)/synth.v: $(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/clock_gate_map.v $(LIB_STAMP)
	mkdir -p $(OUT)/reports $(OUT)/logs
	$(YOSYS) -c flow/synth.tcl -l $(OUT)/logs/1_synth.log > /dev/null
	$(PYTHON) scripts/check_slvt.py $@ | tee $(OUT)/reports/synth_slvt.txt

# Every OpenROAD stage also follows the flow settings
SETTINGS := flow/settings.tcl

# Floorplan: outline, macros, pins
$(OUT)/2_floorplan.odb: $(OUT)/synth.v flow/floorplan.tcl $(SETTINGS)
	$(RUN_OPENROAD) flow/floorplan.tcl -log $(OUT)/logs/2_floorplan.log
$(OUT)/3_macros.odb: $(OUT)/2_floorplan.odb flow/macros.tcl $(SETTINGS)
	$(RUN_OPENROAD) flow/macros.tcl -log $(OUT)/logs/3_macros.log
$(OUT)/4_pins.odb: $(OUT)/3_macros.odb flow/pins.tcl $(SETTINGS)
	$(RUN_OPENROAD) flow/pins.tcl -log $(OUT)/logs/4_pins.log

# Scan flops, taps and power grid
$(OUT)/5_scan.odb: $(OUT)/4_pins.odb flow/scan.tcl $(SETTINGS)
	$(RUN_OPENROAD) flow/scan.tcl -log $(OUT)/logs/5_scan.log
$(OUT)/6_grid.odb: $(OUT)/5_scan.odb flow/grid.tcl $(SETTINGS)
	$(RUN_OPENROAD) flow/grid.tcl -log $(OUT)/logs/6_grid.log

# Placement
$(OUT)/7_global.odb: $(OUT)/6_grid.odb flow/global_place.tcl constraints/$(DESIGN).sdc $(SETTINGS)
	$(RUN_OPENROAD) flow/global_place.tcl -log $(OUT)/logs/7_global.log
$(OUT)/placed.odb: $(OUT)/7_global.odb flow/detail_place.tcl $(SETTINGS)
	$(RUN_OPENROAD) flow/detail_place.tcl -log $(OUT)/logs/8_detail.log

picture: $(OUT)/placed.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl
picture-final: $(OUT)/final.odb
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl

# Project checks: SLVT share, starting utilization, floorplan, constraints
CHECK_ENV := BUILD_DIR=$(BUILD_DIR)
checks: $(OUT)/placed.odb
	$(PYTHON) scripts/check_slvt.py $(OUT)/placed.v
	$(CHECK_ENV) START_DB=$(OUT)/6_grid.odb CHECK_DB=$(OUT)/placed.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) check-sdc CHECK_DB=$(OUT)/placed.odb

CHECK_DB ?= $(OUT)/7_global.odb
check-sdc:
	$(CHECK_ENV) CHECK_DB=$(CHECK_DB) CHECK_MODE=func $(RUN_OPENROAD) scripts/check_sdc.tcl
	$(CHECK_ENV) CHECK_DB=$(CHECK_DB) CHECK_MODE=shift $(RUN_OPENROAD) scripts/check_sdc.tcl

# Continuous integration: through detailed placement, then the project's
# checks and the early sign-off on the placed database. Each check is a target
# of its own, so make -k reports them all.
ci-flow: ci-slvt ci-floorplan ci-sdc ci-timing ci-revb ci-scan ci-early
ci-slvt: $(OUT)/placed.odb
	$(PYTHON) scripts/check_slvt.py $(OUT)/synth.v
	$(PYTHON) scripts/check_slvt.py $(OUT)/placed.v
ci-floorplan: $(OUT)/placed.odb
	$(CHECK_ENV) START_DB=$(OUT)/6_grid.odb CHECK_DB=$(OUT)/placed.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl
ci-sdc: $(OUT)/placed.odb
	$(MAKE) check-sdc CHECK_DB=$(OUT)/placed.odb
ci-timing: $(OUT)/placed.odb
	$(PYTHON) scripts/check_placed_slack.py $(OUT)/reports/placed_slack.txt
ci-revb: $(OUT)/placed.odb
	$(CHECK_ENV) CHECK_DB=$(OUT)/placed.odb $(RUN_OPENROAD) scripts/check_revb.tcl
ci-scan: scan-shift
ci-early: $(OUT)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/placed.odb --out $(SIGNOFF_OUT)

# Shift through every scan chain of the placed netlist
scan-shift: $(OUT)/placed.odb
	$(PYTHON) scripts/scan_shift.py $(OUT)/placed.v --work $(BUILD)/scan_shift

early: $(OUT)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/placed.odb --out $(SIGNOFF_OUT)

clean-flow:
	rm -rf $(OUT)

# Clock trees and global routing. The FF Liberty is unpacked by a rule of its
# own, since the rule above takes no FF files.
.PHONY: cts groute check-clock
FF_LIB_STAMP := $(BUILD)/lib/.unpacked_ff
$(FF_LIB_STAMP): $(LIB_STAMP)
	for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_*.lib*; do \
	  case $$lib in *SRAM*|*FAKE*|*250407*) continue;; esac; \
	  base=$$(basename $$lib .gz); \
	  if [ "$${lib%.gz}" != "$$lib" ]; then gunzip -c $$lib > $(BUILD)/lib/$$base; else cp $$lib $(BUILD)/lib/$$base; fi; \
	done
	touch $@

# SEQ Liberty for the final timing, without the condition on the ICG cells'
# falling clock arc, which leaves the gated registers untimed in shift mode.
# A file that sed leaves unchanged stops the rule.
UNGATED_STAMP := $(BUILD)/lib/ungated/.done
$(UNGATED_STAMP): $(LIB_STAMP) $(FF_LIB_STAMP)
	mkdir -p $(BUILD)/lib/ungated
	for lib in $(BUILD)/lib/asap7sc7p5t_SEQ_*.lib; do \
	  ungated=$(BUILD)/lib/ungated/$$(basename $$lib); \
	  sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/;}' $$lib > $$ungated; \
	  if cmp -s $$lib $$ungated; then echo "$$lib: no ICG arc condition found"; exit 1; fi; \
	done
	touch $@

cts: $(OUT)/9_cts.odb check-clock
groute: $(OUT)/10_groute.odb

$(OUT)/9_cts.odb: $(OUT)/placed.odb flow/cts.tcl $(SETTINGS) $(FF_LIB_STAMP)
	$(RUN_OPENROAD) flow/cts.tcl -log $(OUT)/logs/9_cts.log
$(OUT)/10_groute.odb: $(OUT)/9_cts.odb flow/global_route.tcl $(SETTINGS)
	$(RUN_OPENROAD) flow/global_route.tcl -log $(OUT)/logs/10_groute.log

check-clock: $(OUT)/9_cts.odb
	$(CHECK_ENV) CHECK_DB=$(OUT)/9_cts.odb CHECK_CORNER=SS $(RUN_OPENROAD) scripts/check_clock.tcl > $(OUT)/reports/clock_SS.txt; \
	  status=$$?; cat $(OUT)/reports/clock_SS.txt; exit $$status
	$(CHECK_ENV) CHECK_DB=$(OUT)/9_cts.odb CHECK_CORNER=FF $(RUN_OPENROAD) scripts/check_clock.tcl > $(OUT)/reports/clock_FF.txt; \
	  status=$$?; cat $(OUT)/reports/clock_FF.txt; exit $$status

# Detailed routing, fill, GDS and the hand-off views
include flow/route.mk

# Four-state check of the control outputs after reset
include flow/xcheck.mk

# Unit testbenches
include flow/unit.mk

# Supply feed points and the static drop at placement
include flow/power.mk

# Sign-off: the design rebuilt to GDS, the sign-off command in both modes, then
# the project's own checks on the final netlist and layout. make -k runs them all.
.PHONY: signoff signoff-run final-checks final-slvt final-floorplan final-clock final-revb final-scan compare-reference
SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_ARGS ?= -j $(THREADS)
signoff: signoff-run final-checks
signoff-run: $(OUT)/final.odb $(OUT)/final.gds
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) | tee $(OUT)/reports/signoff.txt; exit $${PIPESTATUS[0]}
final-checks: final-slvt final-floorplan final-clock final-revb final-scan xcheck compare-reference
final-slvt: $(OUT)/final.odb
	$(PYTHON) scripts/check_slvt.py $(OUT)/final.v
final-floorplan: $(OUT)/final.odb
	$(CHECK_ENV) START_DB=$(OUT)/6_grid.odb CHECK_DB=$(OUT)/final.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl
final-clock: $(OUT)/final.odb
	for corner in SS FF; do \
	  $(CHECK_ENV) CHECK_DB=$(OUT)/final.odb CHECK_SPEF=$(OUT)/final.spef CHECK_CORNER=$$corner \
	    $(RUN_OPENROAD) scripts/check_clock.tcl > $(OUT)/reports/final_clock_$$corner.txt || status=1; \
	  cat $(OUT)/reports/final_clock_$$corner.txt; \
	done; exit $${status:-0}
final-revb: $(OUT)/final.odb
	$(CHECK_ENV) CHECK_DB=$(OUT)/final.odb CHECK_SPEF=$(OUT)/final.spef $(RUN_OPENROAD) scripts/check_revb.tcl
final-scan: $(OUT)/final.odb
	$(PYTHON) scripts/scan_shift.py $(OUT)/final.v --work $(BUILD)/scan_shift_final
compare-reference:
	bash reference/compare.sh
