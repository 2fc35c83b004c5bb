RECOVERY_CHECKS_DIR := $(BUILD)/checks-recovery
RECOVERY_SLICE_FINAL := $(BUILD)/eca_slice_recovery/final
RECOVERY_TOP_FINAL := $(BUILD)/eca_top_recovery/final
RECOVERY_SLICE_LEF := $(BUILD)/eca_slice_recovery/views/eca_slice.lef

.PHONY: checks-recovery checks-recovery-bad check-spares-recovery check-spares-recovery-bad check-floor-recovery \
  check-floor-recovery-bad check-hold-repair-recovery check-flat-timing-recovery check-clock-levels-recovery \
  check-clock-levels-bad check-grant-loop-recovery check-grant-loop-bad equiv-recovery

# the own checks on the recovery's final layouts and sign-off reports
RECOVERY_CHECK_VARS = CHECKS_DIR=$(RECOVERY_CHECKS_DIR) CHECK_STAGE=final \
	CHECK_DEF_eca_slice=$(RECOVERY_SLICE_FINAL)/eca_slice.def CHECK_DEF_eca_top=$(RECOVERY_TOP_FINAL)/eca_top.def \
	CHECK_NETLIST_eca_slice=$(RECOVERY_SLICE_FINAL)/eca_slice.v CHECK_NETLIST_eca_top=$(RECOVERY_TOP_FINAL)/eca_top.v \
	CHECK_FLOORPLAN_DEF=$(BUILD)/eca_slice_recovery/floorplan/eca_slice.def CHECK_SLICE_LEF=$(RECOVERY_SLICE_LEF) \
	CHECK_REPORT_eca_slice=$(BUILD)/signoff/eca_slice_recovery/report.json \
	CHECK_REPORT_eca_top=$(BUILD)/signoff/eca_top_recovery/report.json CHECK_REVISION=_recovery \
	XSTATE_FILES="$(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(filter rtl/%,$(SIM_RTL_FILES))) $(filter-out rtl/%,$(SIM_RTL_FILES)) $(METAL_SRC)/tb/eca_xcheck_tb.sv"

checks-recovery: $(METAL_SRC)/applied
	@status=0; $(MAKE) --no-print-directory -k checks $(RECOVERY_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k check-spares-recovery check-hold-repair-recovery check-floor-recovery \
	  check-clock-levels-recovery check-grant-loop-recovery || status=1; exit $$status

# spare groups
check-spares-recovery:
	@status=0; \
	$(CHECK_PYTHON) scripts/check_spares.py eca_slice $(RECOVERY_SLICE_FINAL)/eca_slice.def --groups 12 || status=1; \
	$(CHECK_PYTHON) scripts/check_spares.py eca_top $(RECOVERY_TOP_FINAL)/eca_top.def --lef $(RECOVERY_SLICE_LEF) --groups 18 || status=1; \
	exit $$status

# Group 11's cells take group 10's names, so the slice holds 11 groups.
check-spares-recovery-bad:
	@mkdir -p $(BAD_DIR)
	@sed 's/^\(    - spare_\)11_/\110_/' $(RECOVERY_SLICE_FINAL)/eca_slice.def > $(BAD_DIR)/spare_groups.def
	@! cmp -s $(RECOVERY_SLICE_FINAL)/eca_slice.def $(BAD_DIR)/spare_groups.def || { echo "the edit left the DEF as it was"; exit 1; }
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_spares.py eca_slice $(BAD_DIR)/spare_groups.def --groups 12,check-spares-recovery,spare cells)
	@grep -q '11 groups, not 12' $(BAD_DIR)/check-spares-recovery.log || { echo "check-spares-recovery missed the lost group"; exit 1; }
	@rm $(BAD_DIR)/spare_groups.def

# floor against the released layouts
# The slice is held to the spare slice, whose ECO ports took the two spare
# places after free_inc, so its placement is read with them in the pin table.
RECOVERY_PIN_TABLE := $(RECOVERY_CHECKS_DIR)/floor/pin_order.csv

recovery_floorplan = if $(PYTHON) scripts/check_floorplan.py $(1) --floorplan $(2)/floorplan/$(1).def --placed $(2)/place/$(1).def $(3); \
	then echo "PASS floorplan $(notdir $(2)): floorplan and scan targets met"; \
	else echo "FAIL floorplan $(notdir $(2)): the targets above are missed"; false; fi

check-floor-recovery:
	@mkdir -p $(dir $(RECOVERY_PIN_TABLE))
	@sed 's/free_inc (spare) (spare)/free_inc credit_error credit_error_clear/' flow/pin_order.csv > $(RECOVERY_PIN_TABLE)
	@! cmp -s flow/pin_order.csv $(RECOVERY_PIN_TABLE) || { echo "FAIL floorplan eca_slice_recovery: no spare places after free_inc"; exit 1; }
	@status=0; \
	$(CHECK_PYTHON) scripts/check_same_floor.py $(BUILD)/eca_top_respin/final/eca_top.def $(RECOVERY_TOP_FINAL)/eca_top.def --floor || status=1; \
	$(CHECK_PYTHON) scripts/check_same_floor.py $(BUILD)/eca_slice_spare/final/eca_slice.def $(RECOVERY_SLICE_FINAL)/eca_slice.def \
	  --master fakeregfile_128x64 --floor || status=1; \
	$(call recovery_floorplan,eca_slice,$(BUILD)/eca_slice_recovery,--pin-table $(RECOVERY_PIN_TABLE)) || status=1; \
	$(call recovery_floorplan,eca_top,$(BUILD)/eca_top_recovery,--lef $(RECOVERY_SLICE_LEF)) || status=1; \
	exit $$status

# an SRAM moved by one row and a clock pin by one track
check-floor-recovery-bad: tests/cases/same_floor_slice_bad.sed
	@mkdir -p $(BAD_DIR)
	@sed -f $< $(RECOVERY_SLICE_FINAL)/eca_slice.def > $(BAD_DIR)/same_floor_slice.def
	@! cmp -s $(RECOVERY_SLICE_FINAL)/eca_slice.def $(BAD_DIR)/same_floor_slice.def || { echo "the edit left the DEF as it was"; exit 1; }
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_same_floor.py $(BUILD)/eca_slice_spare/final/eca_slice.def $(BAD_DIR)/same_floor_slice.def \
	  --master fakeregfile_128x64 --floor,check-floor-recovery,same floor)
	@grep -q 'u_macro at (' $(BAD_DIR)/check-floor-recovery.log && grep -q 'pin core_clk differs' $(BAD_DIR)/check-floor-recovery.log \
	  || { echo "check-floor-recovery missed the SRAM or the pin"; exit 1; }
	@rm $(BAD_DIR)/same_floor_slice.def

# hold-repair cells of both levels
RECOVERY_HOLD_DIR := $(RECOVERY_CHECKS_DIR)/hold-repair

recovery_top_hold_run = REPORT=$(RECOVERY_HOLD_DIR)/top.txt HOLD_CELLS='hold*' MAX_CELLS=200 \
	SLICE_LIB=$(BUILD)/eca_slice_recovery/views/eca_slice_fast.lib TOP_NETLIST=$(RECOVERY_TOP_FINAL)/eca_top.v \
	TOP_SPEF=$(RECOVERY_TOP_FINAL)/eca_top_fast.spef SDC=constraints/eca_top_func.sdc SHIFT_SDC=constraints/eca_top_shift.sdc \
	$(PNR_RUN) scripts/hold_repair_classes.tcl

# the top's pattern hold* must reach the three families of repair cells and nothing else
hold_families = awk -F, 'NR > 1 { \
	  if ($$1 ~ /^hold[0-9]+$$/) family = "hold<n>"; else if ($$1 ~ /^hold_stitch_/) family = "hold_stitch_*"; \
	  else if ($$1 ~ /^hold_input_/) family = "hold_input_*"; else family = "other"; count[family]++ } \
	END { for (family in count) printf "%s %d\n", family, count[family] }' $(1) | sort

check-hold-repair-recovery:
	@rm -rf $(RECOVERY_HOLD_DIR) && mkdir -p $(RECOVERY_HOLD_DIR)
	@status=0; \
	$(call slice_hold_run,$(RECOVERY_SLICE_FINAL),$(RECOVERY_HOLD_DIR)/slice.txt,MAX_CELLS=600) > $(RECOVERY_HOLD_DIR)/slice.log 2>&1 || status=1; \
	sed -n '/^slice hold-repair cells/,$$p' $(RECOVERY_HOLD_DIR)/slice.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(RECOVERY_HOLD_DIR)/slice.log; then \
	  tail -5 $(RECOVERY_HOLD_DIR)/slice.log; echo "FAIL slice hold repair: the router session stopped"; fi; \
	top=0; $(recovery_top_hold_run) > $(RECOVERY_HOLD_DIR)/top.log 2>&1 || top=1; \
	families=; \
	if [ -s $(RECOVERY_HOLD_DIR)/top.txt.cells.csv ]; then \
	  cat $(RECOVERY_HOLD_DIR)/top.txt; \
	  families=$$($(call hold_families,$(RECOVERY_HOLD_DIR)/top.txt.cells.csv) | paste -sd, - | sed 's/,/, /g'); \
	  echo "cells matching hold*: $$families"; \
	fi; \
	if [ $$top -ne 0 ]; then \
	  grep '^FAIL' $(RECOVERY_HOLD_DIR)/top.log || { tail -5 $(RECOVERY_HOLD_DIR)/top.log; echo "FAIL hold repair: the router session stopped"; }; \
	  status=1; \
	else case "$$families" in \
	  *other*|"") echo "FAIL hold repair: hold* reaches cells of no repair family (other) or none"; status=1;; \
	  *) echo "PASS hold repair: the recovery top has at most 200 hold-repair cells";; \
	esac; fi; \
	exit $$status

# flat timing over both levels
$(eval $(call flat_timing_rule,check-flat-timing-recovery,flat-recovery,$(RECOVERY_TOP_FINAL),$(RECOVERY_SLICE_FINAL), of the recovery revision))

# clock of the slices' registers against the top's
clock_levels_run = rm -rf $(1) && mkdir -p $(1) && \
	{ REPORT_DIR=$(1) SDC=constraints/eca_top_func.sdc TOP_NETLIST=$(2)/eca_top.v \
	  TOP_SPEF_SLOW=$(2)/eca_top_slow.spef TOP_SPEF_FAST=$(2)/eca_top_fast.spef SLICE_NETLIST=$(3)/eca_slice.v \
	  SLICE_SPEF_SLOW=$(3)/eca_slice_slow.spef SLICE_SPEF_FAST=$(3)/eca_slice_fast.spef $(PNR_RUN) scripts/clock_levels.tcl \
	  > $(1)/clock_levels.log 2>&1 || { tail -5 $(1)/clock_levels.log; echo "FAIL clock levels: the flat clock report stopped"; exit 1; }; } && \
	$(CHECK_PYTHON) scripts/check_clock_levels.py $(1)/clock_levels.rpt

check-clock-levels-recovery:
	@$(call clock_levels_run,$(RECOVERY_CHECKS_DIR)/clock-levels,$(RECOVERY_TOP_FINAL),$(RECOVERY_SLICE_FINAL))

# the respin balances at FF alone, so its slices' registers come early at SS
check-clock-levels-bad:
	$(call expect_fail,( $(call clock_levels_run,$(BAD_DIR)/clock-levels,$(BUILD)/eca_top_respin/final,$(BUILD)/eca_slice_spare/final) ),check-clock-levels,clock levels)

# setup of the grant loop, flat at SS in the functional mode
GRANT_LOOP_MIN_SLACK_PS := 200

grant_loop_run = rm -rf $(1); mkdir -p $(1); status=0; \
	MIN_SLACK_PS=$(GRANT_LOOP_MIN_SLACK_PS) REPORT_DIR=$(1) SDC=constraints/eca_top_func.sdc \
	  TOP_NETLIST=$(2)/eca_top.v TOP_SPEF=$(2)/eca_top_slow.spef SLICE_NETLIST=$(3)/eca_slice.v SLICE_SPEF=$(3)/eca_slice_slow.spef \
	  $(PNR_RUN) scripts/grant_loop_timing.tcl > $(1)/grant_loop.log 2>&1 || status=$$?; \
	grep -E '^(grant loop|PASS|FAIL)' $(1)/grant_loop.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1)/grant_loop.log; then \
	  tail -5 $(1)/grant_loop.log; echo "FAIL grant loop: the router session stopped (exit $$status)"; fi; \
	exit $$status

check-grant-loop-recovery:
	@$(call grant_loop_run,$(RECOVERY_CHECKS_DIR)/grant-loop,$(RECOVERY_TOP_FINAL),$(RECOVERY_SLICE_FINAL))

# the respin's head register is clocked late through its gate
check-grant-loop-bad:
	$(call expect_fail,( $(call grant_loop_run,$(BAD_DIR)/grant-loop,$(BUILD)/eca_top_respin/final,$(BUILD)/eca_slice_spare/final) ),check-grant-loop,grant loop)

# equivalence of both final netlists
equiv-recovery:
	@status=0; for level in eca_slice_recovery eca_top_recovery; do \
	  if $(MAKE) --no-print-directory equiv-$$level; then echo "PASS equivalence $$level: the final netlist equals its RTL"; \
	  else echo "FAIL equivalence $$level: not proved"; status=1; fi; \
	done; exit $$status

checks-recovery-bad: check-clock-levels-bad check-grant-loop-bad check-slice-hold-repair-bad check-floor-recovery-bad \
  check-spares-recovery-bad
