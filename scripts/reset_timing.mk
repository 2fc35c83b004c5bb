# reset assertion in a timed netlist simulation of the routed top with its eight
# routed slices, at the slow corner

RESET_TIMING_DIR := $(BUILD)/reset_timing
RESET_TIMING_PHASES ?= 50
RESET_TIMING_BENCH := tests/reset_timing/reset_timing_tb.sv
RESET_TIMING_SLICE_LIB := $(SLICE_VIEWS)/eca_slice_slow.lib
RESET_TIMING_UNMENDED := $(BUILD)/eca_top/route/eca_top.odb

-include tools/reset_timing.mk

RESET_TIMING_REVISIONS := eco spare metal respin recovery

.PHONY: check-reset-timing check-reset-timing-bad check-reset-timing-all $(RESET_TIMING_REVISIONS:%=check-reset-timing-%)

check-reset-timing check-reset-timing-bad $(RESET_TIMING_REVISIONS:%=check-reset-timing-%): THREADS := 4

# every revision of the hand-off, one after the other
check-reset-timing-all:
	@status=0; for target in check-reset-timing $(RESET_TIMING_REVISIONS:%=check-reset-timing-%); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# $(call reset_timing_case,NAME,TOP_DIR,SLICE_DIR) runs one layout in $(RESET_TIMING_DIR)/NAME; its
# exit status is the checker's, 0 for a pass, 1 for reset-timing misses, 2 when the test did not run through
define reset_timing_case
( dir=$(RESET_TIMING_DIR)/$(1); start=$$(date +%s); \
  mkdir -p $$dir && rm -rf $$dir/cells $$dir/files.f $$dir/sim.log $$dir/events.txt $$dir/annotate.log $$dir/verdict.txt; \
  for file in $(2)/eca_top.v $(2)/eca_top_slow.spef $(3)/eca_slice.v $(3)/eca_slice_slow.spef; do \
    [ -f $$file ] || { echo "FAIL reset timing $(1): $$file is missing"; exit 2; }; \
  done; \
  $(CHECK_PYTHON) scripts/reset_timing_cells.py $(2)/eca_top.v $(3)/eca_slice.v --out $$dir/cells > $$dir/cells.log 2>&1 \
    || { cat $$dir/cells.log; echo "FAIL reset timing $(1): cell models"; exit 2; }; \
  $(call reset_timing_sdf,$(2),$(3),$$dir) || { tail -20 $$dir/write_sdf.log; echo "FAIL reset timing $(1): SDF"; exit 2; }; \
  { cat $$dir/cells/cells.f; realpath sim/fakeregfile_128x64.sv $(3)/eca_slice.v $(2)/eca_top.v $(RESET_TIMING_BENCH); } > $$dir/files.f; \
  offsets=$$($(CHECK_PYTHON) scripts/check_reset_timing.py --windows $$dir/windows.txt --plusargs) || exit 2; \
  $(call reset_timing_sim,$$dir,+phases=$(RESET_TIMING_PHASES) $$offsets); \
  $(CHECK_PYTHON) scripts/check_reset_timing.py --windows $$dir/windows.txt --log $$dir/sim.log --events $$dir/events.txt \
    --sdf $$dir/eca_top_slow.sdf --top-netlist $(2)/eca_top.v --slice-netlist $(3)/eca_slice.v \
    --phases $(RESET_TIMING_PHASES) > $$dir/verdict.txt 2>&1; \
  status=$$?; cat $$dir/verdict.txt; \
  echo "runtime $(1): $$(( $$(date +%s) - start )) s"; exit $$status )
endef

# $(call reset_timing_rule,TARGET,NAME,TOP_DIR,SLICE_DIR)
define reset_timing_rule
$(1):
	@$$(call reset_timing_case,$(2),$(3),$(4))
endef

$(eval $(call reset_timing_rule,check-reset-timing,final,$(BUILD)/eca_top/final,$(BUILD)/eca_slice/final))
$(eval $(call reset_timing_rule,check-reset-timing-eco,eco,$(BUILD)/eca_top_eco/final,$(BUILD)/eca_slice_eco/final))
$(eval $(call reset_timing_rule,check-reset-timing-spare,spare,$(BUILD)/eca_top_spare/final,$(BUILD)/eca_slice_spare/final))
$(eval $(call reset_timing_rule,check-reset-timing-metal,metal,$(BUILD)/eca_top_metal/final,$(BUILD)/eca_slice_spare/final))
$(eval $(call reset_timing_rule,check-reset-timing-respin,respin,$(BUILD)/eca_top_respin/final,$(BUILD)/eca_slice_spare/final))
$(eval $(call reset_timing_rule,check-reset-timing-recovery,recovery,$(BUILD)/eca_top_recovery/final,$(BUILD)/eca_slice_recovery/final))

# The unmended base top is its routed database, before the reset stage; it has
# no SPEF, so it is extracted here as the final stage does. The database is
# read as it is and never rebuilt from here.
check-reset-timing-bad:
	@[ -f $(RESET_TIMING_UNMENDED) ] || { echo "FAIL check-reset-timing-bad: $(RESET_TIMING_UNMENDED) is missing"; exit 1; }
	@mkdir -p $(RESET_TIMING_DIR)/bad/route
	@$(call reset_timing_extract,$(RESET_TIMING_UNMENDED),$(RESET_TIMING_SLICE_LIB),$(RESET_TIMING_DIR)/bad/route) \
	  || { tail -20 $(RESET_TIMING_DIR)/bad/route/extract.log; echo "FAIL check-reset-timing-bad: extraction"; exit 1; }
	@$(call reset_timing_case,bad,$(RESET_TIMING_DIR)/bad/route,$(BUILD)/eca_slice/final); status=$$?; \
	if [ $$status -eq 1 ]; then echo "PASS check-reset-timing-bad: the unmended top fails with reset-timing misses"; \
	else echo "FAIL check-reset-timing-bad: the test gave status $$status on the unmended top, not reset-timing misses"; exit 1; fi
