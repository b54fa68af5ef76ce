# Revision B: the patched copy of the sources, its synthesis and its cross check
REVB := $(BUILD)/revb
REVB_SRC := $(REVB)/src
REVB_CROSS := $(REVB)/cross

# Patches in a fixed order, any others after them by name
REVB_ORDER := $(wildcard $(addprefix eco/revb/,rtl.patch model.patch tb.patch))
REVB_PATCHES := $(REVB_ORDER) $(filter-out $(REVB_ORDER),$(sort $(wildcard eco/revb/*.patch)))
REVB_RTL_FILES = $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(RTL_FILES))

.PHONY: revb-src revb-synth revb-cases revb-verify revb-cross revb-cross-back
revb-src: $(REVB_SRC)/.patched
revb-synth: $(REVB)/synth.v

# The copy is patched in a folder of its own and moved in place only when
# every patch applied, so a failed patch never leaves a half-patched copy.
$(REVB_SRC)/.patched: $(wildcard rtl/* model/*.py tb/*.sv tb/*.v tb/unit/*) $(REVB_PATCHES) flow/revb.mk
	rm -rf $(REVB_SRC) $(REVB_SRC).new
	mkdir -p $(REVB_SRC).new
	cp -r rtl model tb $(REVB_SRC).new/
	rm -rf $(REVB_SRC).new/model/__pycache__
	for patch in $(REVB_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(REVB_SRC).new -i $(CURDIR)/$$patch \
	    || { echo "FAIL: $$patch does not apply cleanly"; exit 1; }; \
	done
	mv $(REVB_SRC).new $(REVB_SRC)
	touch $@

# Synthesis with the flow's script and settings. BUILD_DIR is the revision's
# own folder, so revision A's netlist is left alone, and the Liberty is the
# one that make unpacked for revision A.
$(REVB)/synth.v: $(REVB_SRC)/.patched flow/synth.tcl flow/settings.tcl flow/clock_gate_map.v $(LIB_STAMP)
	mkdir -p $(REVB)/$(DESIGN)/reports $(REVB)/logs
	ln -sfn $(abspath $(BUILD))/lib $(REVB)/lib
	BUILD_DIR=$(abspath $(REVB)) RTL_FILES="$(REVB_RTL_FILES)" RTL_INCLUDE=$(REVB_SRC)/rtl TMPDIR=/tmp \
	  $(YOSYS) -c flow/synth.tcl -l $(REVB)/logs/1_synth.log > /dev/null
	mv $(REVB)/$(DESIGN)/synth.v $@
	$(PYTHON) scripts/check_slvt.py $@ | tee $(REVB)/$(DESIGN)/reports/synth_slvt.txt

# The committed vectors must equal what their generator writes now
revb-cases:
	rm -rf $(REVB)/cases
	$(PYTHON) eco/revb/gen_cases_revb.py --out $(REVB)/cases
	diff -r eco/revb/cases $(REVB)/cases

# Bench, coverage and mutants of the revision B sources
REVB_SIGNOFF_ARGS ?= -j 4
revb-verify: $(REVB_SRC)/.patched
	signoff run signoff/$(DESIGN)_revb.toml --only lock,design,bench,coverage,mutants $(REVB_SIGNOFF_ARGS) \
	  --out $(REVB)/verify | tee $(REVB)/verify.txt; exit $${PIPESTATUS[0]}

# Each revision's bench on the other revision's RTL. Sign-off must fail it,
# and only in the runs whose vectors differ between the revisions: duplicates
# for revision A's bench, duplicates_revb and logadd_rounding for revision B's.
define revb_cross
	rm -rf $(1)
	mkdir -p $(1)
	$(PYTHON) eco/revb/cross.py design $(2) $(3) $(4) > $(1)/design.json
	sed 's|^design = .*|design = "$(1)/design.json"|' $(5) > $(1)/$(notdir $(5))
	grep -q '^design = "$(1)/design.json"$$' $(1)/$(notdir $(5))
	signoff run $(1)/$(notdir $(5)) --only design,bench $(REVB_SIGNOFF_ARGS) --out $(1)/signoff \
	  | tee $(1)/signoff.txt; echo $${PIPESTATUS[0]} > $(1)/signoff.status
	$(PYTHON) eco/revb/cross.py check $(1)/signoff/report.json $$(cat $(1)/signoff.status) $(6)
endef

revb-cross: $(REVB_SRC)/.patched
	$(call revb_cross,$(REVB_CROSS),design.json,rtl,$(REVB_SRC)/rtl,signoff/$(DESIGN).toml,duplicates)

revb-cross-back: $(REVB_SRC)/.patched
	$(call revb_cross,$(REVB)/cross_back,eco/revb/design.json,$(REVB_SRC)/rtl,rtl,signoff/$(DESIGN)_revb.toml,duplicates_revb logadd_rounding)

# Routed ECO on revision A's final database.
# The ECO's rules come from the eco_route macro, so without flow/eco_route.mk
# included ahead of this file its targets only fail.
REVB_LAYOUT := $(BUILD)/$(DESIGN)_revb
.PHONY: eco-revb eco-revb-signoff
ifndef eco_route
eco-revb eco-revb-signoff:
	@echo "FAIL: $@ needs flow/eco_route.mk included ahead of flow/revb.mk"; exit 1
else
eco-revb: $(REVB_LAYOUT)/final.odb $(REVB_LAYOUT)/final.gds
# The edits are routed by the detailed router on the whole database, which
# judges the new wires against every kept one as the design's own. In
# windows of their own, with the kept wires as special wires, the router
# misjudged corner spacing and shorts against them, and passes over the
# markers converged slowly (run record "Routed ECO: markers against kept
# wires").
$(eval $(call eco_route_full,14_revb,final,eco/revb/eco.tcl,$(OUT)/final.spef))
$(OUT)/14_revb.odb: eco/revb/lane_map.py

$(REVB_LAYOUT)/final.odb: $(OUT)/14_revb.odb eco/revb/views.tcl
	mkdir -p $(REVB_LAYOUT)
	REVB_INPUT=$< REVB_LAYOUT=$(REVB_LAYOUT) $(RUN_OPENROAD) eco/revb/views.tcl -log $(REVB_LAYOUT)/views.log
$(REVB_LAYOUT)/final.v $(REVB_LAYOUT)/final.spef $(REVB_LAYOUT)/final.def: $(REVB_LAYOUT)/final.odb
	test -s $@
$(REVB_LAYOUT)/final.gds: $(REVB_LAYOUT)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(REVB_LAYOUT)/final.def $@ --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --cell-gds $(CELL_GDS) --black-box 'fakeram*' > $(REVB_LAYOUT)/gds.log 2>&1; \
	  status=$$?; cat $(REVB_LAYOUT)/gds.log; exit $$status

# The ECO's frozen figures and its equivalence with the patched RTL's netlist,
# then its size from those figures
eco-revb-signoff: $(REVB_LAYOUT)/final.odb $(REVB_LAYOUT)/final.gds $(REVB)/synth.v
	signoff run signoff/$(DESIGN)_revb.toml --only frozen,equiv $(REVB_SIGNOFF_ARGS) --out $(REVB)/eco_signoff \
	  | tee $(REVB)/eco_signoff.txt; echo $${PIPESTATUS[0]} > $(REVB)/eco_signoff.status
	$(PYTHON) scripts/check_eco_size.py $(REVB)/eco_signoff/report.json
	exit $$(cat $(REVB)/eco_signoff.status)

# The whole sign-off of revision B, the ECO's size from its frozen figures,
# and the project's checks on its final netlist and layout. The cycle-reference
# comparison and the headroom check are revision A's alone.
.PHONY: signoff-revb final-checks-revb final-slvt-revb final-floorplan-revb final-clock-revb final-scan-revb
SIGNOFF_DIR_REVB ?= $(BUILD)/signoff-revb
signoff-revb: $(REVB_LAYOUT)/final.odb $(REVB_LAYOUT)/final.gds $(REVB)/synth.v
	signoff run signoff/$(DESIGN)_revb.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR_REVB) | tee $(REVB)/signoff.txt; \
	  status=$${PIPESTATUS[0]}; $(PYTHON) scripts/check_eco_size.py $(SIGNOFF_DIR_REVB)/report.json || status=1; exit $$status
final-checks-revb: final-slvt-revb final-floorplan-revb final-clock-revb final-scan-revb 14_revb-check
final-slvt-revb: $(REVB_LAYOUT)/final.v
	$(PYTHON) scripts/check_slvt.py $<
final-floorplan-revb: $(REVB_LAYOUT)/final.odb
	$(CHECK_ENV) START_DB=$(OUT)/6_grid.odb CHECK_DB=$< $(RUN_CHECK) scripts/check_floorplan.tcl
final-clock-revb: $(REVB_LAYOUT)/final.odb $(REVB_LAYOUT)/final.spef
	for corner in SS FF; do \
	  $(CHECK_ENV) CHECK_DB=$(REVB_LAYOUT)/final.odb CHECK_SPEF=$(REVB_LAYOUT)/final.spef CHECK_CORNER=$$corner \
	    $(RUN_CHECK) scripts/check_clock.tcl > $(REVB)/final_clock_$$corner.txt || status=1; \
	  cat $(REVB)/final_clock_$$corner.txt; \
	done; exit $${status:-0}
final-scan-revb: $(REVB_LAYOUT)/final.v
	$(PYTHON) scripts/scan_shift.py $< --work $(BUILD)/scan_shift_revb
endif
