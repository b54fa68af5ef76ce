# Detailed routing, fill and GDS

.PHONY: route finish gds
route: $(OUT)/11_droute.odb
finish: $(OUT)/final.odb $(OUT)/final.gds $(FINAL_TIMING)
gds: $(OUT)/final.gds

$(OUT)/11_droute.odb: $(OUT)/10_groute.odb flow/detail_route.tcl $(SETTINGS)
	$(RUN_OPENROAD) flow/detail_route.tcl -log $(OUT)/logs/11_droute.log

# Timing ECO on the routed database
.PHONY: eco
eco: $(OUT)/12_eco.odb
$(OUT)/12_eco_groute.odb: $(OUT)/11_droute.odb flow/eco.tcl flow/spread.tcl constraints/$(DESIGN).sdc $(SETTINGS) $(FF_LIB_STAMP)
	$(RUN_OPENROAD) flow/eco.tcl -log $(OUT)/logs/12_eco.log
$(OUT)/12_eco.odb: $(OUT)/12_eco_groute.odb flow/detail_route.tcl $(SETTINGS)
	ROUTE_STAGE=eco $(RUN_OPENROAD) flow/detail_route.tcl -log $(OUT)/logs/12_eco_route.log

# Threshold-voltage swaps for the hold and slew misses left after the ECO's
# route. They keep every cell's size and pins, so no wire changes.
.PHONY: eco-vt
eco-vt: $(OUT)/12_eco_vt.odb
$(OUT)/12_eco_vt.odb: $(OUT)/12_eco.odb flow/eco_vt.tcl constraints/$(DESIGN).sdc $(SETTINGS) $(FF_LIB_STAMP)
	$(RUN_OPENROAD) flow/eco_vt.tcl -log $(OUT)/logs/12_eco_vt.log

# The final stage also writes final.def, final.v and final.spef.
$(OUT)/13_final.odb: $(OUT)/12_eco_vt.odb flow/finish.tcl constraints/$(DESIGN).sdc $(SETTINGS) $(FF_LIB_STAMP)
	$(RUN_OPENROAD) flow/finish.tcl -log $(OUT)/logs/13_final.log
$(OUT)/final.odb: $(OUT)/13_final.odb
	cp $< $@

# Final timing, one session for each mode and corner
FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(OUT)/reports/final_timing_$(mode)_$(corner).txt))
.PHONY: final-timing
final-timing: $(FINAL_TIMING)
$(OUT)/reports/final_timing_%.txt: $(OUT)/13_final.odb flow/final_timing.tcl constraints/$(DESIGN).sdc $(SETTINGS) $(UNGATED_STAMP)
	TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(RUN_OPENROAD) flow/final_timing.tcl -log $(OUT)/logs/13_final_timing_$*.log

# GDS from the final DEF and the cells' layouts. The fakeram macros ship no
# layout, so they stay empty cells, which sign-off takes as black boxes.
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(OUT)/final.gds: $(OUT)/13_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(OUT)/final.def $@ --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --cell-gds $(CELL_GDS) --black-box 'fakeram*' > $(OUT)/logs/14_gds.log 2>&1; \
	  status=$$?; cat $(OUT)/logs/14_gds.log; exit $$status
