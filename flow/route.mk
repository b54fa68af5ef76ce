# Detailed routing, fill and GDS

.PHONY: route finish gds
route: $(OUT)/11_droute.odb
finish: $(OUT)/final.odb $(OUT)/final.gds final-timing
gds: $(OUT)/final.gds

$(eval $(call stage,$(OUT)/11_droute.odb,$(OUT)/10_groute.odb,flow/detail_route.tcl $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/11_droute.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/detail_route.tcl -log $(OUT)/logs/11_droute.log
	$(stage_end)

# After detailed routing, two ECOs. The Vt swaps change no wire. The hold ECO
# (flow/eco_route.mk) routes the nets it touches and those of the detailed
# route's markers with the detailed router on the whole design, which may
# route a few neighbouring nets again.
.PHONY: eco-vt
eco-vt: $(OUT)/12_eco_vt.odb
$(eval $(call stage,$(OUT)/11_droute.spef,$(OUT)/11_droute.odb,flow/extract.tcl $(OPENROAD_INPUTS) $(PLATFORM)/rcx_patterns.rules,$(OPENROAD_VARIABLES)))
$(OUT)/11_droute.spef:
	$(stage_begin)
	$(RUN_OPENROAD) flow/extract.tcl -log $(OUT)/logs/11_extract.log
	$(stage_end)
$(eval $(call stage,$(OUT)/12_eco_vt.odb,$(OUT)/11_droute.odb $(OUT)/11_droute.spef $(FF_LIB_STAMP),flow/eco_vt.tcl $(SDC_FILES) $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/12_eco_vt.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/eco_vt.tcl -log $(OUT)/logs/12_eco_vt.log
	$(stage_end)

include flow/eco_route.mk

# The final stage also writes final.def, final.v and final.spef.
$(eval $(call stage,$(OUT)/13_final.odb,$(OUT)/12_eco_hold.odb $(FF_LIB_STAMP),flow/finish.tcl $(SDC_FILES) $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES)))
$(OUT)/13_final.odb:
	$(stage_begin)
	$(RUN_OPENROAD) flow/finish.tcl -log $(OUT)/logs/13_final.log
	$(stage_end)
$(eval $(call stage,$(OUT)/final.odb,$(OUT)/13_final.odb))
$(OUT)/final.odb:
	$(stage_begin)
	cp $(OUT)/13_final.odb $@
	$(stage_end)

# Final timing, one session for each mode and corner
FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(OUT)/reports/final_timing_$(mode)_$(corner).txt))
.PHONY: final-timing
final-timing: $(FINAL_TIMING)
$(foreach report,$(FINAL_TIMING),$(eval $(call stage,$(report),$(OUT)/13_final.odb $(UNGATED_STAMP),flow/final_timing.tcl $(SDC_FILES) $(OPENROAD_INPUTS),$(OPENROAD_VARIABLES))))
$(OUT)/reports/final_timing_%.txt:
	$(stage_begin)
	TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(RUN_OPENROAD) flow/final_timing.tcl -log $(OUT)/logs/13_final_timing_$*.log
	$(stage_end)

# GDS from the final DEF and the cells' layouts. The fakeram macros ship no
# layout, so they stay empty cells, which sign-off takes as black boxes.
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call stage,$(OUT)/final.gds,$(OUT)/13_final.odb,flow/gds.py $(GDS_LEFS) $(CELL_GDS) $(PLATFORM)/KLayout/asap7.lyt,PYTHON_EXE))
$(OUT)/final.gds:
	$(stage_begin)
	$(PYTHON_EXE) flow/gds.py $(OUT)/final.def $@ --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --cell-gds $(CELL_GDS) --black-box 'fakeram*' > $(OUT)/logs/14_gds.log 2>&1; \
	  status=$$?; cat $(OUT)/logs/14_gds.log; exit $$status
	$(stage_end)
