# Equivalence of the grade's configuration and writeback with eco2's

# The proof of record for these units is by the open tools, because the equivalence checker gave no answer on them
# (INCONCLUSIVE after about 870 s, rule equiv-vsu1g-pair). pair_free compares the two pairs, ages shows that
# the grade ignores the age registers of a slot that is not open, and lines that it ignores alloc_line while
# alloc_valid is low.
EQUIV_WB_DIR := build/equiv_wb
EQUIV_WB_UNITS := vsu_clock_gate vsu_descriptor_bank vsu_config vsu_writeback
EQUIV_WB_PROOFS := pair_free ages lines
EQUIV_WB_TIMEOUT := 1800
equiv_wb_units = $(filter $(addprefix %/,$(addsuffix .sv,$(EQUIV_WB_UNITS))),$(call revision_files,$(1)))

.PHONY: equiv-vsu1g-writeback
equiv-vsu1g-writeback: build/eco2/sources.sha256 build/vsu1g/sources.sha256
	@echo "== equivalence of the grade's configuration and writeback with eco2's"
	@test -n "$(strip $(call equiv_wb_units,eco2))" || { echo "equiv-wb: build/eco2/design.json lists no pair files"; exit 1; }
	@rm -rf $(EQUIV_WB_DIR) && mkdir -p $(EQUIV_WB_DIR)
	@timeout $(EQUIV_WB_TIMEOUT) bash tests/equiv/run.sh $(EQUIV_WB_DIR) "$(call equiv_wb_units,eco2)" \
	    "$(call equiv_wb_units,vsu1g)" $(EQUIV_WB_PROOFS)
