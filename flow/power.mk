# Supply feed points for sign-off, and the static drop at placement

.PHONY: power-sources drop
POWER_SOURCES := signoff/power_sources.toml
DROP_CONFIG ?= signoff/$(DESIGN).toml

# Points on the M9 straps under each bump pad, written into the repository
power-sources: $(OUT)/placed.odb
	$(OPENROAD) -python -exit scripts/power_sources.py $(OUT)/placed.odb $(POWER_SOURCES)

# Fails above sign-off's ir_drop_pct, or DROP_LIMIT_PCT when given
drop: $(OUT)/placed.odb
	$(CHECK_ENV) CHECK_DB=$(OUT)/placed.odb DROP_CONFIG=$(DROP_CONFIG) DROP_WORK=$(OUT)/drop \
	  $(if $(DROP_LIMIT_PCT),DROP_LIMIT_PCT=$(DROP_LIMIT_PCT)) \
	  $(RUN_CHECK) scripts/ir_placed.tcl > $(OUT)/reports/drop.txt; \
	  status=$$?; grep -v -e '^\[INFO ODB' $(OUT)/reports/drop.txt; exit $$status
