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
RTL_FILES := $(RTL_FILES)
RTL_INCLUDE ?= rtl

export BUILD_DIR := $(abspath $(BUILD))
export RTL_FILES RTL_INCLUDE

# Results repeat exactly only at a fixed thread count. Serial runs take 14, and
# an experiment that sets another count keeps a build folder of its own.
THREADS ?= 14
export FLOW_THREADS := $(THREADS)
RUN_OPENROAD := $(OPENROAD) -no_init -exit -threads $(THREADS)

# Project checks change no result, so they may take fewer threads.
CHECK_THREADS ?= $(THREADS)
RUN_CHECK := $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS)

SIGNOFF_OUT ?= $(BUILD)/signoff-early

.PHONY: synth floorplan place picture picture-final ci-flow ci-slvt ci-floorplan ci-sdc ci-sdc-func ci-sdc-shift ci-timing ci-revb ci-scan ci-early early checks check-sdc scan-shift clean-flow adopt-stamps
synth: $(OUT)/synth.v
floorplan: $(OUT)/4_pins.odb
place: $(OUT)/placed.odb

# Content stamps
# A result is rebuilt when the content of its inputs changes, not their dates.
# RESULT.inputs holds the sums of its files, the make variables and tool
# versions it follows and the stamps of the results it reads, and RESULT.done
# the same list from the last run that finished, so a stage that failed or was
# stopped runs again. A changed recipe is not seen: remove the .done to redo it.
#   $(eval $(call stage,RESULT,UPSTREAM RESULTS,FILES,MAKE VARIABLES))
# The recipe of RESULT starts with $(stage_begin) and ends with $(stage_end).
.DELETE_ON_ERROR:
FORCE:
STAMP_MODE ?= update
define stage
$1: $1.inputs | $2
$1.inputs: FORCE | $2
	+$$(shell STAMP_ROOT=$(BUILD) STAMP_MODE=$(STAMP_MODE) scripts/stage_stamp.sh $1 $(addprefix --after ,$2) $$(foreach name,$4,--var '$$(name)=$$($$(name))') -- $3)
endef
stage_begin = @rm -f $@.done
stage_end = @scripts/stage_stamp.sh --done $@

# Tool versions, asked once a run and only by a stage that needs them
OPENROAD_VERSION = $(eval OPENROAD_VERSION := $$(strip $$(shell $(OPENROAD) -version 2>&1 | head -n 1)))$(OPENROAD_VERSION)
YOSYS_VERSION = $(eval YOSYS_VERSION := $$(strip $$(shell $(YOSYS) -V 2>&1 | head -n 1)))$(YOSYS_VERSION)

# Kit views, settings and constraints that OpenROAD stages read
MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
KIT_VIEWS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef) $(MACRO_LIBS) \
  $(addprefix $(PLATFORM)/,liberty_suppressions.tcl setRC.tcl openRoad/make_tracks.tcl)
SETTINGS := flow/settings.tcl
OPENROAD_INPUTS := $(SETTINGS) $(KIT_VIEWS)
OPENROAD_VARIABLES := THREADS OPENROAD_VERSION
SDC_FILES := constraints/$(DESIGN).sdc /opt/signoff/sdc.tcl

# Stamps for a build folder made before the stamps existed. Every result found
# for the goals in STAGE_GOALS is declared made from this checkout's inputs and
# this THREADS. Use it only when that is known to be true.
STAGE_GOALS ?= place
adopt-stamps:
	$(MAKE) --no-print-directory -n STAMP_MODE=adopt $(STAGE_GOALS) > /dev/null
	$(MAKE) --no-print-directory -q $(STAGE_GOALS) || { echo "not every stage of $(STAGE_GOALS) is up to date"; exit 1; }

# Liberty unpacked once for every corner
LIB_STAMP := $(BUILD)/lib/.unpacked
$(eval $(call stage,$(LIB_STAMP),,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][ST]_nldm_*.lib*)))
$(LIB_STAMP):
	$(stage_begin)
	mkdir -p $(BUILD)/lib
	for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][ST]_nldm_*.lib*; do \
	  case $$lib in *SRAM*|*FAKE*|*250407*) continue;; esac; \
	  base=$$(basename $$lib .gz); \
	  if [ "$${lib%.gz}" != "$$lib" ]; then gunzip -c $$lib > $(BUILD)/lib/$$base; else cp $$lib $(BUILD)/lib/$$base; fi; \
	done
	touch $@
	$(stage_end)

$(eval $(call stage,$(OUT)/synth.v,$(LIB_STAMP),$(RTL_FILES) $(wildcard $(addsuffix /*.vh,$(RTL_INCLUDE))) \
  flow/synth.tcl $(SETTINGS) flow/clock_gate_map.v $(MACRO_LIBS) $(FLOW_HOME)/scripts/abc_speed.script,RTL_INCLUDE SLANG_EXTRA YOSYS_VERSION))
$(OUT)/synth.v:
	$(stage_begin)
	mkdir -p $(OUT)/reports $(OUT)/logs
	$(YOSYS) -c flow/synth.tcl -l $(OUT)/logs/1_synth.log > /dev/null
	$(PYTHON) scripts/check_slvt.py $@ | tee $(OUT)/reports/synth_slvt.txt
	$(stage_end)

# Floorplan: outline, macros, pins
$(eval $(call stage,$(OUT)/2_floorplan.odb,$(OUT)/synth.v,flow/floorplan.tcl $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/2_floorplan.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/floorplan.tcl -log $(OUT)/logs/2_floorplan.log
	$(stage_end)

$(eval $(call stage,$(OUT)/3_macros.odb,$(OUT)/2_floorplan.odb,flow/macros.tcl $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/3_macros.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/macros.tcl -log $(OUT)/logs/3_macros.log
	$(stage_end)

$(eval $(call stage,$(OUT)/4_pins.odb,$(OUT)/3_macros.odb,flow/pins.tcl $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/4_pins.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/pins.tcl -log $(OUT)/logs/4_pins.log
	$(stage_end)

# Scan flops, taps and power grid
$(eval $(call stage,$(OUT)/5_scan.odb,$(OUT)/4_pins.odb,flow/scan.tcl $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/5_scan.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/scan.tcl -log $(OUT)/logs/5_scan.log
	$(stage_end)

$(eval $(call stage,$(OUT)/6_grid.odb,$(OUT)/5_scan.odb,flow/grid.tcl $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/6_grid.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/grid.tcl -log $(OUT)/logs/6_grid.log
	$(stage_end)

# Placement
$(eval $(call stage,$(OUT)/7_global.odb,$(OUT)/6_grid.odb,flow/global_place.tcl $(SDC_FILES) $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/7_global.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/global_place.tcl -log $(OUT)/logs/7_global.log
	$(stage_end)

$(eval $(call stage,$(OUT)/placed.odb,$(OUT)/7_global.odb,flow/detail_place.tcl $(SDC_FILES) $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/placed.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/detail_place.tcl -log $(OUT)/logs/8_detail.log
	$(stage_end)

picture: $(OUT)/placed.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl
picture-final: $(OUT)/final.odb
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl

# Project checks: SLVT share, starting utilization, floorplan, constraints
CHECK_ENV := BUILD_DIR=$(BUILD_DIR) FLOW_THREADS=$(CHECK_THREADS)
checks: $(OUT)/placed.odb
	$(PYTHON) scripts/check_slvt.py $(OUT)/placed.v
	$(CHECK_ENV) START_DB=$(OUT)/6_grid.odb CHECK_DB=$(OUT)/placed.odb $(RUN_CHECK) scripts/check_floorplan.tcl
	$(MAKE) check-sdc CHECK_DB=$(OUT)/placed.odb

CHECK_DB ?= $(OUT)/7_global.odb
.PHONY: check-sdc-func check-sdc-shift
check-sdc: check-sdc-func check-sdc-shift
check-sdc-func check-sdc-shift: check-sdc-%:
	$(CHECK_ENV) CHECK_DB=$(CHECK_DB) CHECK_MODE=$* $(RUN_CHECK) scripts/check_sdc.tcl

# Continuous integration: through detailed placement, then the project's
# checks and the early sign-off on the placed database. Each check is a target
# of its own, so make -k reports them all and make -j runs them side by side.
EARLY_ARGS ?= -j $(CHECK_THREADS)
ci-flow: ci-scan ci-early ci-slvt ci-floorplan ci-sdc ci-timing ci-revb
ci-slvt: $(OUT)/placed.odb
	$(PYTHON) scripts/check_slvt.py $(OUT)/synth.v
	$(PYTHON) scripts/check_slvt.py $(OUT)/placed.v
ci-floorplan: $(OUT)/placed.odb
	$(CHECK_ENV) START_DB=$(OUT)/6_grid.odb CHECK_DB=$(OUT)/placed.odb $(RUN_CHECK) scripts/check_floorplan.tcl
ci-sdc: ci-sdc-func ci-sdc-shift
ci-sdc-func ci-sdc-shift: ci-sdc-%: $(OUT)/placed.odb
	$(CHECK_ENV) CHECK_DB=$(OUT)/placed.odb CHECK_MODE=$* $(RUN_CHECK) scripts/check_sdc.tcl
ci-timing: $(OUT)/placed.odb
	$(PYTHON) scripts/check_placed_slack.py $(OUT)/reports/placed_slack.txt
ci-revb: $(OUT)/placed.odb
	$(CHECK_ENV) CHECK_DB=$(OUT)/placed.odb $(RUN_CHECK) scripts/check_revb.tcl
ci-scan: scan-shift
ci-early: early

# Shift through every scan chain of the placed netlist
scan-shift: $(OUT)/placed.odb
	$(PYTHON) scripts/scan_shift.py $(OUT)/placed.v --work $(BUILD)/scan_shift

early: $(OUT)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/placed.odb $(EARLY_ARGS) --out $(SIGNOFF_OUT)

clean-flow:
	rm -rf $(OUT)

# Clock trees and global routing. The FF Liberty is unpacked by a rule of its
# own, since the rule above takes no FF files.
.PHONY: cts groute check-clock
FF_LIB_STAMP := $(BUILD)/lib/.unpacked_ff
$(eval $(call stage,$(FF_LIB_STAMP),$(LIB_STAMP),$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_*.lib*)))
$(FF_LIB_STAMP):
	$(stage_begin)
	for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_*.lib*; do \
	  case $$lib in *SRAM*|*FAKE*|*250407*) continue;; esac; \
	  base=$$(basename $$lib .gz); \
	  if [ "$${lib%.gz}" != "$$lib" ]; then gunzip -c $$lib > $(BUILD)/lib/$$base; else cp $$lib $(BUILD)/lib/$$base; fi; \
	done
	touch $@
	$(stage_end)

# SEQ Liberty for the final timing, without the condition on the ICG cells'
# falling clock arc, which leaves the gated registers untimed in shift mode.
# A file that sed leaves unchanged stops the rule.
UNGATED_STAMP := $(BUILD)/lib/ungated/.done
$(eval $(call stage,$(UNGATED_STAMP),$(LIB_STAMP) $(FF_LIB_STAMP)))
$(UNGATED_STAMP):
	$(stage_begin)
	mkdir -p $(BUILD)/lib/ungated
	for lib in $(BUILD)/lib/asap7sc7p5t_SEQ_*.lib; do \
	  ungated=$(BUILD)/lib/ungated/$$(basename $$lib); \
	  sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/;}' $$lib > $$ungated; \
	  if cmp -s $$lib $$ungated; then echo "$$lib: no ICG arc condition found"; exit 1; fi; \
	done
	touch $@
	$(stage_end)

cts: $(OUT)/9_cts.odb check-clock
groute: $(OUT)/10_groute.odb

$(eval $(call stage,$(OUT)/9_cts.odb,$(OUT)/placed.odb $(FF_LIB_STAMP),flow/cts.tcl $(SDC_FILES) $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/9_cts.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/cts.tcl -log $(OUT)/logs/9_cts.log
	$(stage_end)

$(eval $(call stage,$(OUT)/10_groute.odb,$(OUT)/9_cts.odb,flow/global_route.tcl $(SDC_FILES) $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/10_groute.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/global_route.tcl -log $(OUT)/logs/10_groute.log
	$(stage_end)

check-clock: $(OUT)/9_cts.odb
	$(CHECK_ENV) CHECK_DB=$(OUT)/9_cts.odb CHECK_CORNER=SS $(RUN_CHECK) scripts/check_clock.tcl > $(OUT)/reports/clock_SS.txt; \
	  status=$$?; cat $(OUT)/reports/clock_SS.txt; exit $$status
	$(CHECK_ENV) CHECK_DB=$(OUT)/9_cts.odb CHECK_CORNER=FF $(RUN_CHECK) scripts/check_clock.tcl > $(OUT)/reports/clock_FF.txt; \
	  status=$$?; cat $(OUT)/reports/clock_FF.txt; exit $$status

# Detailed routing, fill and GDS
include flow/route.mk

# Revision B: patched sources, bench, cross checks and the routed ECO
include flow/revb.mk

# Hand-off views of each revision and their check in a small top
include flow/handoff.mk

# Four-state check of the control outputs after reset
include flow/xcheck.mk

# Unit testbenches
include flow/unit.mk

# Supply feed points and the static drop at placement
include flow/power.mk

# Sign-off: each revision rebuilt to GDS, the sign-off command in both modes,
# then the project's own checks on its final netlist and layout. Revision B is
# the routed ECO on revision A's final database (flow/revb.mk). make -k runs
# them all.
.PHONY: signoff signoff-run final-checks final-slvt final-floorplan final-clock final-revb final-scan compare-reference
SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_ARGS ?= -j $(THREADS)
signoff: signoff-run final-checks signoff-revb final-checks-revb
signoff-run: $(OUT)/final.odb $(OUT)/final.gds
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) | tee $(OUT)/reports/signoff.txt; exit $${PIPESTATUS[0]}
final-checks: final-slvt final-floorplan final-clock final-revb final-scan eco-hold-check xcheck reset-probe compare-reference
final-slvt: $(OUT)/final.odb
	$(PYTHON) scripts/check_slvt.py $(OUT)/final.v
final-floorplan: $(OUT)/final.odb
	$(CHECK_ENV) START_DB=$(OUT)/6_grid.odb CHECK_DB=$(OUT)/final.odb $(RUN_CHECK) scripts/check_floorplan.tcl
final-clock: $(OUT)/final.odb
	for corner in SS FF; do \
	  $(CHECK_ENV) CHECK_DB=$(OUT)/final.odb CHECK_SPEF=$(OUT)/final.spef CHECK_CORNER=$$corner \
	    $(RUN_CHECK) scripts/check_clock.tcl > $(OUT)/reports/final_clock_$$corner.txt || status=1; \
	  cat $(OUT)/reports/final_clock_$$corner.txt; \
	done; exit $${status:-0}
final-revb: $(OUT)/final.odb
	$(CHECK_ENV) CHECK_DB=$(OUT)/final.odb CHECK_SPEF=$(OUT)/final.spef $(RUN_CHECK) scripts/check_revb.tcl
final-scan: $(OUT)/final.odb
	$(PYTHON) scripts/scan_shift.py $(OUT)/final.v --work $(BUILD)/scan_shift_final
compare-reference:
	bash reference/compare.sh
