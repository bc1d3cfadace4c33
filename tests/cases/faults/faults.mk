# Planted faults

# Damage a built database with one of the scripts here, in place, or in a copy at COPY to try a fault by hand without
# touching the build
.PHONY: plant
plant:
	@test -f tests/cases/faults/$(FAULT).tcl && test -f "$(DB)" \
	    || { echo "plant: FAULT must name a script in tests/cases/faults and DB a built database"; exit 1; }
	@$(if $(COPY),mkdir -p $(dir $(COPY)) && cp $(DB) $(COPY),true)
	@echo "== plant $(FAULT) in $(or $(COPY),$(DB))"
	@$(FLOW_ENV) DB_FILE=$(or $(COPY),$(DB)) timeout $(CHECK_TIMEOUT) $(LAYOUT) tests/cases/faults/$(FAULT).tcl
