# Routed ECOs: eco_route routes only the nets it touches in scratch windows
# and keeps every other wire; eco_route_full routes them with the detailed
# router on the whole design.
#
# Interface of eco_route. No stage of the build calls it now: it routed the
# hold ECO up to commit deb22c0, where it runs.
#
#   $(eval $(call eco_route,STAGE,INPUT,EDIT_SCRIPT,SPEF[,MARKERS]))
#
#   STAGE        output stage: $(OUT)/STAGE.odb, and the target STAGE-check
#   INPUT        input stage, read from $(OUT)/INPUT.odb
#   EDIT_SCRIPT  Tcl sourced by flow/eco_route.tcl once the input is timed
#   SPEF         parasitics of the input's wires, or empty to extract them
#   MARKERS      optional: a router's marker report on the input, whose
#                signal nets are routed again as well
#
# The edit script finds block and dbu set, the SS and FF corners loaded with
# the SPEF, and the func mode's SDC. It may add, remove, resize, move or
# reconnect cells by any command. The session compares the netlist and the
# placement before and after, legalizes only new and resized cells, and takes
# filler cells out before the edits and puts them back after.
#
# Files in $(OUT), one name a line and sorted where they are lists:
#   STAGE.touched    nets whose wires the edits destroyed (new nets, nets
#                    whose pins changed, every net of a changed cell, and the
#                    nets of ECO_FREE_NETS)
#   STAGE.cells      cells added, resized, moved or removed (not fillers)
#   STAGE.rerouted   every net that was routed again: STAGE.touched and the
#                    nets that a later pass freed around markers
#   STAGE_timing.txt, STAGE_electrical.txt   timing after the edits (estimates
#                    on the touched nets)
#   STAGE_passN.odb, .routes, _drc.rpt   routing pass N: its output, the nets
#                    it routed and its markers
#   STAGE_passN_cK.def, .routes, _drc.rpt, _routed.odb   its scratch designs
#   STAGE_drc.rpt    new markers of the last pass's check
#
# Environment: ECO_FREE_NETS names a file of nets to route again as well.
# ECO_KEEP_CLOCK = 1 stops the edit session if a clock net would be touched.
# ECO_WINDOW_MARGIN (um, default 10), ECO_PASSES (default 6) and
# ECO_ROUTE_ITERATIONS (the router's last pass, default 20) tune routing.
#
# Routing runs in passes. Each pass writes scratch DEFs of its windows with
# every kept wire as a special wire, routes the pass's nets there and splices
# their wires into the pass's input. The first pass routes the touched nets.
# The spliced database is then checked as one design (flow/eco_route_check.tcl),
# and the markers that the input did not have are the pass's markers. The
# router's own markers in the scratch designs are not counted, since the check
# sees every real one and the rest lie against the scratch designs' blockages.
# A later pass starts from the one before and routes again the nets within
# 0.05 um of each marker: those that the ECO routed, or where it routed none of
# them or the marker was already there a pass before, every signal net and
# clock leaf net there, but no upper net of the clock tree. The spots of every
# earlier marker are blocked in its windows, so that the nets keep clear of
# kept wires where the router misjudged them. The stage fails if the last pass
# leaves markers.
#
# Files of the check: STAGE_base_check.rpt holds the input's markers,
# STAGE_passN_check.rpt the new markers of pass N (its .all file every marker),
# and STAGE_passN_markers.rpt the copy that later passes read.
ECO_WINDOW_MARGIN ?= 10
ECO_PASSES ?= 6
ECO_ROUTE_ITERATIONS ?= 20

define eco_route
$$(eval $$(call stage,$(OUT)/$(1)_edited.odb,$(OUT)/$(2).odb $(FF_LIB_STAMP),$(3) $(4) $(5) flow/eco_route.tcl $$(SDC_FILES) $$(OPENROAD_INPUTS),ECO_FREE_NETS ECO_KEEP_CLOCK $$(OPENROAD_VARIABLES)))
$(OUT)/$(1)_edited.odb:
	$$(stage_begin)
	ECO_INPUT=$(OUT)/$(2).odb ECO_EDITS=$(3) ECO_SPEF=$(4) ECO_MARKERS=$(5) ECO_OUTPUT=$(OUT)/$(1).odb ECO_FREE_NETS=$(ECO_FREE_NETS) \
	  ECO_KEEP_CLOCK=$(ECO_KEEP_CLOCK) $$(RUN_OPENROAD) flow/eco_route.tcl -log $(OUT)/logs/$(1).log
	$$(stage_end)

$$(eval $$(call stage,$(OUT)/$(1).odb,$(OUT)/$(1)_edited.odb,flow/eco_route_hold.py flow/eco_route_detail.tcl flow/eco_route_splice.py flow/eco_route_check.tcl $$(OPENROAD_INPUTS),ECO_PASSES ECO_WINDOW_MARGIN ECO_ROUTE_ITERATIONS $$(OPENROAD_VARIABLES)))
$(OUT)/$(1).odb:
	$$(stage_begin)
	rm -f $(OUT)/$(1)_pass* $(OUT)/$(1).rerouted $(OUT)/$(1)_base_check.rpt*
	ECO_CHECK_DB=$(OUT)/$(2).odb ECO_CHECK_OUT=$(OUT)/$(1)_base_check.rpt \
	  $$(RUN_OPENROAD) flow/eco_route_check.tcl -log $(OUT)/logs/$(1)_base_check.log > /dev/null
	grep '^eco_route_check' $(OUT)/logs/$(1)_base_check.log
	input=$(OUT)/$(1)_edited.odb; markers=; touch $(OUT)/$(1).rerouted; \
	for pass in $$$$(seq 1 $$(ECO_PASSES)); do \
	  root=$(OUT)/$(1)_pass$$$$pass; \
	  $$(OPENROAD) -python -exit flow/eco_route_hold.py $$$$input $(OUT)/$(1).touched $$$$root \
	    --margin $(ECO_WINDOW_MARGIN) $$$$markers > $(OUT)/logs/$(1)_pass$$$${pass}_held.log 2>&1 \
	    || { tail -3 $(OUT)/logs/$(1)_pass$$$${pass}_held.log; exit 1; }; \
	  grep '^eco_route_hold' $(OUT)/logs/$(1)_pass$$$${pass}_held.log; \
	  cat $$$$root.routes >> $(OUT)/$(1).rerouted; \
	  for cluster in $$$$(cat $$$$root.clusters); do \
	    ECO_PASS=$$$$cluster ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) $$(RUN_OPENROAD) flow/eco_route_detail.tcl \
	      -log $(OUT)/logs/$$$$(basename $$$$cluster).log || exit 1; \
	  done; \
	  $$(OPENROAD) -python -exit flow/eco_route_splice.py $$$$input $$$$root.odb $$$$root \
	    > $(OUT)/logs/$(1)_pass$$$${pass}_splice.log 2>&1 || { tail -3 $(OUT)/logs/$(1)_pass$$$${pass}_splice.log; exit 1; }; \
	  tail -1 $(OUT)/logs/$(1)_pass$$$${pass}_splice.log; \
	  ECO_CHECK_DB=$$$$root.odb ECO_CHECK_BASE=$(OUT)/$(1)_base_check.rpt ECO_CHECK_OUT=$$$${root}_check.rpt \
	    $$(RUN_OPENROAD) flow/eco_route_check.tcl -log $(OUT)/logs/$(1)_pass$$$${pass}_check.log > /dev/null || exit 1; \
	  grep '^eco_route_check' $(OUT)/logs/$(1)_pass$$$${pass}_check.log; \
	  cp $$$${root}_check.rpt $$$${root}_markers.rpt; \
	  count=$$$$(grep -c '^violation type' $$$${root}_markers.rpt); \
	  input=$$$$root.odb; blocked="$$$$blocked $$$${root}_markers.rpt"; \
	  markers="--markers $$$${root}_markers.rpt --rerouted $(OUT)/$(1).rerouted --blockages $$$$blocked"; \
	  if [ $$$$count -eq 0 ]; then break; fi; \
	done; \
	sort -u -o $(OUT)/$(1).rerouted $(OUT)/$(1).rerouted; \
	cp $$$${root}_markers.rpt $(OUT)/$(1)_drc.rpt; \
	if [ $$$$count -gt 0 ]; then echo "$(1): $$$$count markers left after $$(ECO_PASSES) passes, see $(OUT)/$(1)_drc.rpt"; exit 1; fi; \
	cp $$$$input $$@
	$$(stage_end)

# Every net outside the rerouted list keeps its wire exactly, every rerouted
# net carries the wire of the last pass that routed it, and only the ECO's
# cells changed
.PHONY: $(1)-check
$(1)-check: $(OUT)/$(1).odb
	$$(OPENROAD) -python -exit scripts/compare_wires.py $(OUT)/$(2).odb $(OUT)/$(1).odb \
	  --touched $(OUT)/$(1).touched $(OUT)/$(1).rerouted --cells $(OUT)/$(1).cells \
	  --routed $$$$(ls $(OUT)/$(1)_pass*_c*_routed.odb | sort -V) --report $(OUT)/reports/$(1)_wires.txt
endef

# The same edit session, routed on the whole database by the global router
# (the touched nets only) and the detailed router, in flow/eco_route_full.tcl.
#
#   $(eval $(call eco_route_full,STAGE,INPUT,EDIT_SCRIPT,SPEF[,MARKERS]))
#
# Its output is $(OUT)/STAGE.odb, with STAGE.touched,
# STAGE.cells and the router's markers in STAGE_drc.rpt. The detailed router
# may route nets near the touched ones again, so STAGE-check lists every net
# whose wire changed and fails only on lost nets and wires, unrouted touched
# nets and cells outside the ECO. If the router leaves violations, the
# output keeps them and sign-off's routing check judges them, so that a
# database with its misses listed reaches sign-off; with ECO_KEEP_MARKERS = 0
# the stage fails instead.
ECO_KEEP_MARKERS ?= 1
# $(6), optional: a file of nets to route again as well (ECO_FREE_NETS; lines
# that start with # are comments)
define eco_route_full
$$(eval $$(call stage,$(OUT)/$(1).odb,$(OUT)/$(2).odb $(FF_LIB_STAMP),$(3) $(4) $(5) $(6) flow/eco_route.tcl flow/eco_route_full.tcl $$(SDC_FILES) $$(OPENROAD_INPUTS),ECO_KEEP_CLOCK ECO_KEEP_MARKERS ECO_ROUTE_ITERATIONS $$(OPENROAD_VARIABLES)))
$(OUT)/$(1).odb:
	$$(stage_begin)
	ECO_INPUT=$(OUT)/$(2).odb ECO_EDITS=$(3) ECO_SPEF=$(4) ECO_MARKERS=$(5) ECO_FREE_NETS=$(6) ECO_OUTPUT=$(OUT)/$(1).odb \
	  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_KEEP_CLOCK=$(ECO_KEEP_CLOCK) ECO_KEEP_MARKERS=$(ECO_KEEP_MARKERS) \
	  $$(RUN_OPENROAD) flow/eco_route_full.tcl -log $(OUT)/logs/$(1).log
	$$(stage_end)

.PHONY: $(1)-check
$(1)-check: $(OUT)/$(1).odb
	$$(OPENROAD) -python -exit scripts/compare_wires.py $(OUT)/$(2).odb $(OUT)/$(1).odb \
	  --touched $(OUT)/$(1).touched --cells $(OUT)/$(1).cells --neighbours --report $(OUT)/reports/$(1)_wires.txt
endef

# Hold and slew repair on the swapped database, timed on the routed wires'
# SPEF, which the swaps left as it was. The nets of the detailed route's last
# markers lose their wires and are routed again with the ECO's nets, by the
# detailed router on the whole design. In the seventh full run the windowed
# passes above left 22, 27 and 16 new markers in their first three passes,
# at the banks' pin edges.
.PHONY: eco-hold eco-hold-check
eco-hold: $(OUT)/12_eco_hold.odb
eco-hold-check: 12_eco_hold-check
$(eval $(call eco_route_full,12_eco_hold,12_eco_vt,flow/eco_hold.tcl,$(OUT)/11_droute.spef,$(OUT)/reports/droute_drc.rpt,flow/eco_hold_free_nets.txt))
