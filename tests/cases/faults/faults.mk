# Planted faults

# Damage a built database in place with one of the scripts here
.PHONY: plant
plant:
	@test -f tests/cases/faults/$(FAULT).tcl && test -f "$(DB)" \
	    || { echo "plant: FAULT must name a script in tests/cases/faults and DB a built database"; exit 1; }
	@echo "== plant $(FAULT) in $(DB)"
	@$(FLOW_ENV) DB_FILE=$(DB) timeout $(CHECK_TIMEOUT) $(LAYOUT) tests/cases/faults/$(FAULT).tcl
