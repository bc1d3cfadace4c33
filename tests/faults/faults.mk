# Planted faults

# Damage a built database in place with one of the scripts here
.PHONY: plant
plant:
	@test -f tests/faults/$(FAULT).tcl && test -f "$(DB)" \
	    || { echo "plant: FAULT must name a script in tests/faults and DB a built database"; exit 1; }
	@echo "== plant $(FAULT) in $(DB)"
	@$(FLOW_ENV) DB_FILE=$(DB) timeout $(CHECK_TIMEOUT) $(LAYOUT) tests/faults/$(FAULT).tcl
