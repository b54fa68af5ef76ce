# Hand-off views for the chip, one folder a revision

.PHONY: handoff handoff-check handoff-check-bad
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_TOP := tests/cases/handoff_top

# Revision A is the frozen RTL's database. Revision B's database is that of
# its ECO, and its RTL the patched copy that make revb-src writes.
HANDOFF_SOURCE_A := $(OUT)
HANDOFF_SOURCE_B := $(BUILD)/$(DESIGN)_revb
HANDOFF_RTL_A := rtl
HANDOFF_RTL_B := $(BUILD)/revb/src/rtl

# Revision B joins once its final database exists. Naming it in
# HANDOFF_REVISIONS makes a missing database an error.
HANDOFF_REVISIONS ?= A $(if $(wildcard $(HANDOFF_SOURCE_B)/final.odb),B)

# The tolerance is the 10 ps hold margin of the block's own repair
HANDOFF_TOLERANCE_PS ?= 10

HANDOFF_LIB_DEPS := $(LIB_STAMP) $(FF_LIB_STAMP) $(UNGATED_STAMP)

# $(1) views folder, $(2) revision: every view with its sha256
define handoff_manifest
( echo "# hand-off views of $(DESIGN), revision $(2)"; \
  echo "# database $(abspath $(HANDOFF_SOURCE_$(2)))/final.odb sha256 $$(sha256sum $(HANDOFF_SOURCE_$(2))/final.odb | cut -d' ' -f1)"; \
  echo "# repository $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- flow constraints rtl design.json || echo ', with local changes')"; \
  echo "# sha256 bytes file"; \
  cd $(1) && find . \( -type f -o -type l \) ! -name 'manifest.txt*' | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
    echo "$$(sha256sum "$$file" | cut -d' ' -f1) $$(stat -L -c %s "$$file") $$file"; done ) > $(1)/manifest.txt.tmp && \
  mv $(1)/manifest.txt.tmp $(1)/manifest.txt
endef

# $(1) views, $(2) block figures, $(3) work folder, $(4) revision: the top in
# a fresh session a corner, then the comparison
define handoff_compare
mkdir -p $(3); \
for corner in $(HANDOFF_CORNERS); do \
  rm -f $(3)/top_$$corner.txt; \
  CHECK_SIDE=top CHECK_CORNER=$$corner CHECK_TOP=$(HANDOFF_TOP) CHECK_LEF=$(1)/$(DESIGN).lef \
    CHECK_LIB=$(1)/$(DESIGN)_$$corner.lib CHECK_LIB_EARLY=$(1)/$(DESIGN)_$${corner}_early.lib \
    CHECK_OUT=$(3)/top_$$corner.txt BUILD_DIR=$(BUILD_DIR) \
    $(RUN_OPENROAD) scripts/check_handoff.tcl -log $(3)/top_$$corner.log > /dev/null \
    || echo "the top's session at $$corner stopped, see $(3)/top_$$corner.log"; \
done; \
$(PYTHON) scripts/check_handoff.py --revision $(4) --views $(1) --block $(2) --top $(3) \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --rtl-list $(HANDOFF_DIR)/work/$(4)/rtl_files.txt \
  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --report $(3)/report.txt
endef

define handoff_revision
HANDOFF_ENV_$(1) := BUILD_DIR=$(BUILD_DIR) HANDOFF_VIEWS=$(abspath $(HANDOFF_DIR)/$(1)) \
  HANDOFF_WORK=$(abspath $(HANDOFF_DIR)/work/$(1)) HANDOFF_DB=$(abspath $(HANDOFF_SOURCE_$(1)))/final.odb \
  HANDOFF_SPEF=$(abspath $(HANDOFF_SOURCE_$(1)))/final.spef

# Reference RTL: the design description's files and the headers beside them
HANDOFF_RTL_FILES_$(1) := $$(addprefix $(HANDOFF_RTL_$(1))/,$$(notdir $$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'))) \
  $$(sort $$(wildcard $(HANDOFF_RTL_$(1))/*.vh))
HANDOFF_VIEW_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_early.lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) $(HANDOFF_DIR)/$(1)/rtl/files.txt

.PHONY: handoff-$(1) handoff-check-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt

$(HANDOFF_DIR)/work/$(1)/.folders:
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1) $(HANDOFF_DIR)/work/$(1) $(HANDOFF_DIR)/check/$(1)
	touch $$@

# Layout and netlist as the flow wrote them
$(HANDOFF_DIR)/$(1)/$(DESIGN).gds: $(HANDOFF_SOURCE_$(1))/final.gds | $(HANDOFF_DIR)/work/$(1)/.folders
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(DESIGN).v: $(HANDOFF_SOURCE_$(1))/final.v | $(HANDOFF_DIR)/work/$(1)/.folders
	cp $$< $$@

# The kit's extraction rules hold one process corner, so every corner's
# parasitics are the one extraction of the final database.
$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.spef: $(HANDOFF_SOURCE_$(1))/final.spef | $(HANDOFF_DIR)/work/$(1)/.folders
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(DESIGN).lef: $(HANDOFF_SOURCE_$(1))/final.odb flow/handoff_lef.tcl $(SETTINGS) | $(HANDOFF_DIR)/work/$(1)/.folders
	$$(HANDOFF_ENV_$(1)) $(RUN_OPENROAD) flow/handoff_lef.tcl -log $(HANDOFF_DIR)/logs/$(1)/lef.log > /dev/null

# Derates once, then one session a corner
$(HANDOFF_DIR)/work/$(1)/derates.txt: $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF_SOURCE_$(1))/final.spef \
    flow/handoff_liberty.tcl constraints/$(DESIGN).sdc $(SETTINGS) $(HANDOFF_LIB_DEPS) | $(HANDOFF_DIR)/work/$(1)/.folders
	$$(HANDOFF_ENV_$(1)) HANDOFF_PASS=derates $(RUN_OPENROAD) flow/handoff_liberty.tcl \
	  -log $(HANDOFF_DIR)/logs/$(1)/derates.log > /dev/null
$(HANDOFF_DIR)/$(1)/$(DESIGN)_%_early.lib: $(HANDOFF_DIR)/$(1)/$(DESIGN)_%.lib
	test -s $$@
$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/work/$(1)/derates.txt flow/handoff_liberty.tcl
	$$(HANDOFF_ENV_$(1)) HANDOFF_PASS=model HANDOFF_CORNER=$$* $(RUN_OPENROAD) flow/handoff_liberty.tcl \
	  -log $(HANDOFF_DIR)/logs/$(1)/liberty_$$*.log > /dev/null

$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.sdc: $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF_SOURCE_$(1))/final.spef \
    flow/handoff_sdc.tcl constraints/$(DESIGN).sdc $(SETTINGS) $(HANDOFF_LIB_DEPS) | $(HANDOFF_DIR)/work/$(1)/.folders
	$$(HANDOFF_ENV_$(1)) HANDOFF_MODE=$$* $(RUN_OPENROAD) flow/handoff_sdc.tcl -log $(HANDOFF_DIR)/logs/$(1)/sdc_$$*.log > /dev/null

$(HANDOFF_DIR)/$(1)/rtl/files.txt: design.json $$(HANDOFF_RTL_FILES_$(1)) | $(HANDOFF_DIR)/work/$(1)/.folders
	rm -rf $(HANDOFF_DIR)/$(1)/rtl
	mkdir -p $(HANDOFF_DIR)/$(1)/rtl
	cp -p $$(HANDOFF_RTL_FILES_$(1)) $(HANDOFF_DIR)/$(1)/rtl/
	$(PYTHON) -c 'import json, os; print("\n".join(os.path.basename(name) for name in json.load(open("design.json"))["files"]))' \
	  > $$@
	cd $(HANDOFF_DIR)/$(1)/rtl && ls > $(abspath $(HANDOFF_DIR))/work/$(1)/rtl_files.txt

$(HANDOFF_DIR)/$(1)/manifest.txt: $$(HANDOFF_VIEW_FILES_$(1))
	$$(call handoff_manifest,$(HANDOFF_DIR)/$(1),$(1))
	cat $$@

# The block's port figures, from its final database, a session a corner
$(HANDOFF_DIR)/check/$(1)/block_%.txt: $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF_SOURCE_$(1))/final.spef \
    scripts/check_handoff.tcl constraints/$(DESIGN).sdc $(HANDOFF_TOP)/ports.sdc $(SETTINGS) $(HANDOFF_LIB_DEPS) \
    | $(HANDOFF_DIR)/work/$(1)/.folders
	CHECK_SIDE=block CHECK_CORNER=$$* CHECK_TOP=$(HANDOFF_TOP) CHECK_DB=$(HANDOFF_SOURCE_$(1))/final.odb \
	  CHECK_SPEF=$(HANDOFF_SOURCE_$(1))/final.spef CHECK_OUT=$$@.tmp BUILD_DIR=$(BUILD_DIR) \
	  $(RUN_OPENROAD) scripts/check_handoff.tcl -log $(HANDOFF_DIR)/check/$(1)/block_$$*.log > /dev/null
	mv $$@.tmp $$@

# The views are read as they lie in the folder, with no rule to remake them,
# so that a missing or altered view fails the check.
handoff-check-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/$(1)/block_$(corner).txt)
	$$(call handoff_compare,$(HANDOFF_DIR)/$(1),$(HANDOFF_DIR)/check/$(1),$(HANDOFF_DIR)/check/$(1),$(1))
endef
$(foreach revision,A B,$(eval $(call handoff_revision,$(revision))))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
	@$(if $(filter B,$(HANDOFF_REVISIONS)),,echo "NOTE: revision B has no database at $(HANDOFF_SOURCE_B)/final.odb, so only revision A was handed off")

handoff-check: $(foreach revision,$(HANDOFF_REVISIONS),handoff-check-$(revision))
	@$(if $(filter B,$(HANDOFF_REVISIONS)),,echo "NOTE: revision B has no database at $(HANDOFF_SOURCE_B)/final.odb, so only revision A was checked")

# The check on bad views of revision A, each of which it must fail for its own
# reason. Each case links the good views, replaces one and writes the
# manifest again, as a faulty writer would.
HANDOFF_BAD := $(HANDOFF_DIR)/check-bad
HANDOFF_BAD_CASES := wrong_arc dropped_arc swapped_corner notch_obstructed missing_view
handoff-check-bad: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/A/block_$(corner).txt)
	test -s $(HANDOFF_DIR)/A/manifest.txt
	rm -rf $(HANDOFF_BAD)
	for case in $(HANDOFF_BAD_CASES); do \
	  mkdir -p $(HANDOFF_BAD)/$$case/views; \
	  cp -as $(abspath $(HANDOFF_DIR)/A)/. $(HANDOFF_BAD)/$$case/views/; \
	done
	set -e; views=$(HANDOFF_BAD)/wrong_arc/views; for corner in SS; do \
	  for lib in $(DESIGN)_$${corner}.lib $(DESIGN)_$${corner}_early.lib; do \
	    rm $$views/$$lib; \
	    $(PYTHON) $(HANDOFF_TOP)/bad_arc.py --shift-ps 30 $(HANDOFF_DIR)/A/$$lib 'score_tdata[17]' setup_rising $$views/$$lib; \
	  done; done
	set -e; views=$(HANDOFF_BAD)/dropped_arc/views; for lib in $(DESIGN)_SS.lib $(DESIGN)_SS_early.lib; do \
	  rm $$views/$$lib; \
	  $(PYTHON) $(HANDOFF_TOP)/bad_arc.py --drop $(HANDOFF_DIR)/A/$$lib 'score_tdata[17]' hold_rising $$views/$$lib; \
	done
	set -e; views=$(HANDOFF_BAD)/swapped_corner/views; for suffix in .lib _early.lib; do \
	  rm $$views/$(DESIGN)_FF$$suffix; cp $(HANDOFF_DIR)/A/$(DESIGN)_SS$$suffix $$views/$(DESIGN)_FF$$suffix; \
	done
	rm $(HANDOFF_BAD)/notch_obstructed/views/$(DESIGN).lef
	$(PYTHON) $(HANDOFF_TOP)/fill_notch.py $(HANDOFF_DIR)/A/$(DESIGN).lef $(HANDOFF_BAD)/notch_obstructed/views/$(DESIGN).lef
	rm $(HANDOFF_BAD)/missing_view/views/$(DESIGN)_TT_early.lib
	for case in $(HANDOFF_BAD_CASES); do \
	  $(call handoff_manifest,$(HANDOFF_BAD)/$$case/views,A); \
	done
	for case in 'wrong_arc:SS: latest input arrival (setup) of score_tdata\[17\] differs by' \
	            'dropped_arc:SS: missing figure: earliest input arrival (hold) of score_tdata\[17\] at the top' \
	            'swapped_corner:FF: .* differs by' \
	            'notch_obstructed:SS: obstruction on M1 .* lies in the notch' \
	            'missing_view:missing view: $(DESIGN)_TT_early.lib'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if ( $(call handoff_compare,$(HANDOFF_BAD)/$$name/views,$(HANDOFF_DIR)/check/A,$(HANDOFF_BAD)/$$name,A) ) \
	       > $(HANDOFF_BAD)/$$name.txt 2>&1; then \
	    echo "FAIL: the check passed the bad views of $$name"; status=1; \
	  elif ! grep -q -e "^FAIL: $$expected" $(HANDOFF_BAD)/$$name/report.txt; then \
	    echo "FAIL: the bad views of $$name failed the check for another reason"; status=1; \
	  else \
	    echo "bad views of $$name failed the check, as they must:"; \
	    grep -e '^FAIL' $(HANDOFF_BAD)/$$name/report.txt | head -3; \
	  fi; \
	done; exit $${status:-0}
