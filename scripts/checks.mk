include tools/xcheck.mk

BUILD ?= build
PYTHON ?= python3
CHECK_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
CHECKS_DIR := $(BUILD)/checks

# the placed databases now, the final ones once the flow reaches them
CHECK_STAGE ?= place
CHECK_DEF_eca_slice ?= $(BUILD)/eca_slice/$(CHECK_STAGE)/eca_slice.def
CHECK_DEF_eca_top ?= $(BUILD)/eca_top/$(CHECK_STAGE)/eca_top.def
CHECK_NETLIST_eca_slice ?= $(BUILD)/eca_slice/$(CHECK_STAGE)/eca_slice.v
CHECK_NETLIST_eca_top ?= $(BUILD)/eca_top/$(CHECK_STAGE)/eca_top.v
CHECK_FLOORPLAN_DEF ?= $(BUILD)/eca_slice/floorplan/eca_slice.def
CHECK_SLICE_LEF ?= $(BUILD)/eca_slice/views/eca_slice.lef
CHECK_REPORT_eca_slice ?= $(BUILD)/signoff/eca_slice/report.json
CHECK_REPORT_eca_top ?= $(BUILD)/signoff/eca_top/report.json

CHECK_LEF_eca_slice =
CHECK_LEF_eca_top = --lef $(CHECK_SLICE_LEF)
SCAN_CHAINS_eca_slice = 0,1,2,3
SCAN_CHAINS_eca_top = 32,33,34
SCAN_BOX_eca_slice =
SCAN_BOX_eca_top = --box $(CHECK_NETLIST_eca_slice)
SCAN_MODELS_eca_slice = sim/fakeregfile_128x64.sv
SCAN_MODELS_eca_top =

# the base revision is delivered with the reset mend, so its copy is simulated
XSTATE_FILES = $(patsubst rtl/%,$(RESET_SRC)/rtl/%,$(filter rtl/%,$(SIM_RTL_FILES))) $(filter-out rtl/%,$(SIM_RTL_FILES)) \
  $(RESET_SRC)/tb/eca_xcheck_tb.sv
BAD_DIR := $(CHECKS_DIR)/bad

.PHONY: checks checks-bad check-flat-timing check-flat-timing-eco report-hold-endpoints check-flat-timing-bad check-slvt check-scan check-utilization check-channels check-ir-sum \
  check-cell-count check-xstate $(foreach level,eca_slice eca_top,check-slvt-$(level) check-scan-$(level)) \
  check-slvt-bad check-utilization-bad check-channels-bad check-ir-sum-bad check-cell-count-bad \
  check-xstate-bad check-scan-bad

define level_checks
check-slvt-$(1):
	@$$(CHECK_PYTHON) scripts/check_slvt_share.py $(1) $$(CHECK_DEF_$(1)) $$(CHECK_LEF_$(1))

check-scan-$(1):
	@$$(call scan_command,$(1),$$(CHECKS_DIR)/scan/$(1),$$(CHECK_NETLIST_$(1)))
endef

$(foreach level,eca_slice eca_top,$(eval $(call level_checks,$(level))))

# a bad input must end in the check's own FAIL line, not in a crash
define expect_fail
	@mkdir -p $(BAD_DIR)
	@if $(1) > $(BAD_DIR)/$(2).log 2>&1; then cat $(BAD_DIR)/$(2).log; echo "$(2) passed a bad input"; exit 1; fi
	@grep -q '^FAIL $(3)' $(BAD_DIR)/$(2).log || { cat $(BAD_DIR)/$(2).log; echo "$(2) stopped without its FAIL line"; exit 1; }
	@grep '^FAIL' $(BAD_DIR)/$(2).log
	@echo "$(2) rejected the bad input"
endef

# slvt share
check-slvt: check-slvt-eca_slice check-slvt-eca_top

check-slvt-bad:
	@mkdir -p $(BAD_DIR)
	@sed -f tests/cases/slvt_share_bad.sed $(CHECK_DEF_eca_slice) > $(BAD_DIR)/slvt_share.def
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_slvt_share.py eca_slice $(BAD_DIR)/slvt_share.def,check-slvt,slvt share)

# starting utilization of the slice
check-utilization:
	@$(CHECK_PYTHON) scripts/check_start_utilization.py $(CHECK_FLOORPLAN_DEF)

check-utilization-bad:
	@mkdir -p $(BAD_DIR)
	@sed -f tests/cases/start_utilization_bad.sed $(CHECK_FLOORPLAN_DEF) > $(BAD_DIR)/start_utilization.def
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_start_utilization.py $(BAD_DIR)/start_utilization.def,check-utilization,starting utilization)

# channels between the slices
check-channels:
	@$(CHECK_PYTHON) scripts/check_channels.py $(CHECK_DEF_eca_top) --slice-lef $(CHECK_SLICE_LEF)

check-channels-bad:
	@mkdir -p $(BAD_DIR)
	@sed -f tests/cases/channels_bad.sed $(CHECK_DEF_eca_top) > $(BAD_DIR)/channels.def
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_channels.py $(BAD_DIR)/channels.def --slice-lef $(CHECK_SLICE_LEF),check-channels,channel width)

# static ir drop of both levels added up
check-ir-sum:
	@$(CHECK_PYTHON) scripts/check_ir_sum.py --slice-report $(CHECK_REPORT_eca_slice) --top-report $(CHECK_REPORT_eca_top) \
	  $(if $(CHECK_REVISION),--revision $(CHECK_REVISION)) $(if $(CHECK_SLICE_REVISION),--slice-revision $(CHECK_SLICE_REVISION))

check-ir-sum-bad:
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_ir_sum.py --slice-report tests/cases/ir_sum_over/eca_slice.json \
	  --top-report tests/cases/ir_sum_over/eca_top.json,check-ir-sum,ir drop sum)

# placed cells of the whole design
check-cell-count:
	@$(CHECK_PYTHON) scripts/check_cell_count.py --slice-def $(CHECK_DEF_eca_slice) --top-def $(CHECK_DEF_eca_top) \
	  --slice-lef $(CHECK_SLICE_LEF)

check-cell-count-bad:
	@mkdir -p $(BAD_DIR)
	@sed -f tests/cases/cell_count_bad.sed $(CHECK_DEF_eca_slice) > $(BAD_DIR)/cell_count.def
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_cell_count.py --slice-def $(BAD_DIR)/cell_count.def \
	  --top-def $(CHECK_DEF_eca_top) --slice-lef $(CHECK_SLICE_LEF),check-cell-count,placed cell count)

# no unknown control output after reset, four-state on the RTL
xstate_command = test -n "$(SIM_RTL_FILES)" || { echo "FAIL x after reset eca_top: no RTL file list"; exit 1; }; \
	rm -rf $(1) && mkdir -p $(1) && printf '%s\n' $(abspath $(2)) > $(1)/files.f && \
	status=0 && { $(call xcheck_sim,$(1),eca_xcheck_tb) || status=$$?; } && \
	{ grep '^XCHECK unknown' $(1)/sim.log | sed 's/^/  /'; true; } && \
	figures=$$(sed -n 's/^XCHECK \([0-9]* samples.*\)/\1/p' $(1)/sim.log) && \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(1)/sim.log && ! grep -q 'XCHECK FAIL' $(1)/sim.log; then \
	  echo "PASS x after reset eca_top: $$figures"; \
	else \
	  grep -v '^XCHECK' $(1)/sim.log | tail -5; echo "FAIL x after reset eca_top: $${figures:-no summary}, exit $$status"; exit 1; \
	fi

check-xstate: $(RESET_SRC)/applied
	@$(call xstate_command,$(CHECKS_DIR)/xstate,$(XSTATE_FILES))

check-xstate-bad: tests/cases/xstate_undriven.sed $(RESET_SRC)/applied
	@mkdir -p $(BAD_DIR)/xstate-rtl
	@sed -f $< $(RESET_SRC)/rtl/top/eca_top.sv > $(BAD_DIR)/xstate-rtl/eca_top.sv
	@! cmp -s $(RESET_SRC)/rtl/top/eca_top.sv $(BAD_DIR)/xstate-rtl/eca_top.sv || { echo "the edit left eca_top.sv as it was"; exit 1; }
	$(call expect_fail,( $(call xstate_command,$(BAD_DIR)/xstate,$(patsubst $(RESET_SRC)/rtl/top/eca_top.sv,$(BAD_DIR)/xstate-rtl/eca_top.sv,$(XSTATE_FILES))) ),check-xstate,x after reset)
	@grep -q 'XCHECK unknown res_grant_err' $(BAD_DIR)/check-xstate.log || { echo "check-xstate missed the undriven res_grant_err"; exit 1; }

# scan shift through every chain of a level
scan_command = rm -rf $(2) && \
	$(CHECK_PYTHON) scripts/check_scan_shift.py prepare $(1) --out $(2) --netlist $(3) --chains $(SCAN_CHAINS_$(1)) $(SCAN_BOX_$(1)) $(4) && \
	$(CHECK_PYTHON) scripts/cell_models.py $(3) --defined eca_slice --defined fakeregfile_128x64 --out $(2)/cells.v && \
	printf '%s\n' $(abspath $(2)/cells.v $(2)/box.v $(SCAN_MODELS_$(1)) $(3) $(2)/bench.sv) > $(2)/files.f && \
	{ $(call xcheck_sim,$(2),scan_shift_tb) || { tail -20 $(2)/sim.log; echo "FAIL scan shift $(1): the simulation stopped"; exit 1; }; } && \
	$(CHECK_PYTHON) scripts/check_scan_shift.py judge $(1) --out $(2)

check-scan: check-scan-eca_slice check-scan-eca_top

# the chains expected are the intact netlist's, so the cut shows in simulation
check-scan-bad: tests/cases/scan_cut.sed
	@mkdir -p $(BAD_DIR)
	@sed -f $< $(CHECK_NETLIST_eca_slice) > $(BAD_DIR)/scan_cut.v
	@! cmp -s $(CHECK_NETLIST_eca_slice) $(BAD_DIR)/scan_cut.v || { echo "the edit left the netlist as it was"; exit 1; }
	$(call expect_fail,( $(call scan_command,eca_slice,$(BAD_DIR)/scan,$(BAD_DIR)/scan_cut.v,--reference $(CHECK_NETLIST_eca_slice)) ),check-scan,scan shift)

# flat timing over both levels' final netlists and SPEF, one mode and corner a session;
# the fifth and sixth arguments name the final folders of the top and the slice
flat_run = MODE=$(1) CORNER=$(2) REPORT_DIR=$(3) SDC=$(4) TOP_NETLIST=$(or $(5),$(BUILD)/eca_top/final)/eca_top.v \
	TOP_SPEF=$(or $(5),$(BUILD)/eca_top/final)/eca_top_$(2).spef \
	SLICE_NETLIST=$(or $(6),$(BUILD)/eca_slice/final)/eca_slice.v \
	SLICE_SPEF=$(or $(6),$(BUILD)/eca_slice/final)/eca_slice_$(2).spef $(PNR_RUN) scripts/flat_timing.tcl > $(3)/flat_$(1)_$(2).log 2>&1

define flat_timing_rule
$(1):
	@rm -rf $(CHECKS_DIR)/$(2) && mkdir -p $(CHECKS_DIR)/$(2)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  $$(call flat_run,$$$${mode},$$$${corner},$(CHECKS_DIR)/$(2),constraints/eca_top_$$$${mode}.sdc,$(3),$(4)) || status=1; \
	  cat $(CHECKS_DIR)/$(2)/flat_$$$${mode}_$$$${corner}.txt 2>/dev/null || tail -3 $(CHECKS_DIR)/$(2)/flat_$$$${mode}_$$$${corner}.log; \
	done; done; \
	if [ $$$$status -eq 0 ]; then echo "PASS flat timing$(5): setup and hold met in func and shift at slow and fast"; \
	else echo "FAIL flat timing$(5): a miss or a failed session, reports in $(CHECKS_DIR)/$(2)"; exit 1; fi
endef

$(eval $(call flat_timing_rule,check-flat-timing,flat,,,))
$(eval $(call flat_timing_rule,check-flat-timing-eco,flat-eco,$(BUILD)/eca_top_eco/final,$(BUILD)/eca_slice_eco/final, of the ECO revision))
$(eval $(call flat_timing_rule,check-flat-timing-spare,flat-spare,$(BUILD)/eca_top_spare/final,$(BUILD)/eca_slice_spare/final, of the spare revision))
$(eval $(call flat_timing_rule,check-flat-timing-metal,flat-metal,$(BUILD)/eca_top_metal/final,$(BUILD)/eca_slice_spare/final, of the metal revision))
$(eval $(call flat_timing_rule,check-flat-timing-respin,flat-respin,$(BUILD)/eca_top_respin/final,$(BUILD)/eca_slice_spare/final, of the respin revision))

# the twenty worst hold ends at the fast corner, of the top alone (with the
# slice's timing view) and flat, each with its class
hold_run = SCOPE=$(1) MODE=$(2) CORNER=fast COUNT=20 SDC=constraints/eca_top_$(2).sdc \
	TOP_NETLIST=$(BUILD)/eca_top/final/eca_top.v TOP_SPEF=$(BUILD)/eca_top/final/eca_top_fast.spef \
	SLICE_LIB=$(BUILD)/eca_slice/views/eca_slice_fast.lib SLICE_NETLIST=$(BUILD)/eca_slice/final/eca_slice.v \
	SLICE_SPEF=$(BUILD)/eca_slice/final/eca_slice_fast.spef $(PNR_RUN) scripts/hold_endpoints.tcl > $(3) 2>&1

report-hold-endpoints:
	@rm -rf $(CHECKS_DIR)/hold && mkdir -p $(CHECKS_DIR)/hold
	@for scope in top flat; do for mode in func shift; do \
	  $(call hold_run,$$scope,$$mode,$(CHECKS_DIR)/hold/$${scope}_$$mode.log) || { tail -5 $(CHECKS_DIR)/hold/$${scope}_$$mode.log; exit 1; }; \
	  echo "== $$scope, $$mode"; sed -n '/^rank/,$$p' $(CHECKS_DIR)/hold/$${scope}_$$mode.log; \
	done; done

# the same constraints at a 900 ps period
check-flat-timing-bad:
	@rm -rf $(BAD_DIR)/flat && mkdir -p $(BAD_DIR)/flat
	@cp constraints/eca_top_common.sdc $(BAD_DIR)/flat/
	@sed 's/-period 1250 /-period 900 /' constraints/eca_top_func.sdc > $(BAD_DIR)/flat/eca_top_func.sdc
	@! cmp -s constraints/eca_top_func.sdc $(BAD_DIR)/flat/eca_top_func.sdc || { echo "the edit left the SDC as it was"; exit 1; }
	$(call expect_fail,( $(call flat_run,func,slow,$(BAD_DIR)/flat,$(BAD_DIR)/flat/eca_top_func.sdc) \
	  || { cat $(BAD_DIR)/flat/flat_func_slow.txt; echo "FAIL flat timing: miss at 900 ps"; exit 1; } ),check-flat-timing,flat timing)

checks: check-slvt check-utilization check-channels check-ir-sum check-cell-count check-xstate check-scan

checks-bad: check-slvt-bad check-utilization-bad check-channels-bad check-ir-sum-bad check-cell-count-bad \
  check-xstate-bad check-scan-bad

# the same checks on the ECO revision's final layouts and sign-off reports
ECO_CHECK_VARS = CHECKS_DIR=$(BUILD)/checks-eco CHECK_STAGE=final \
	CHECK_DEF_eca_slice=$(BUILD)/eca_slice_eco/final/eca_slice.def CHECK_DEF_eca_top=$(BUILD)/eca_top_eco/final/eca_top.def \
	CHECK_NETLIST_eca_slice=$(BUILD)/eca_slice_eco/final/eca_slice.v \
	CHECK_NETLIST_eca_top=$(BUILD)/eca_top_eco/final/eca_top.v \
	CHECK_SLICE_LEF=$(BUILD)/eca_slice_eco/views/eca_slice.lef \
	CHECK_REPORT_eca_slice=$(BUILD)/signoff/eca_slice_eco/report.json \
	CHECK_REPORT_eca_top=$(BUILD)/signoff/eca_top_eco/report.json CHECK_REVISION=_eco \
	XSTATE_FILES="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter rtl/%,$(SIM_RTL_FILES))) $(filter-out rtl/%,$(SIM_RTL_FILES)) $(ECO_SRC)/tb/eca_xcheck_tb.sv"

checks-eco: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory -k checks $(ECO_CHECK_VARS)

# the spare and metal revisions; the metal top holds the spare slice
SPARE_CHECK_VARS = CHECKS_DIR=$(BUILD)/checks-spare CHECK_STAGE=final \
	CHECK_DEF_eca_slice=$(BUILD)/eca_slice_spare/final/eca_slice.def CHECK_DEF_eca_top=$(BUILD)/eca_top_spare/final/eca_top.def \
	CHECK_NETLIST_eca_slice=$(BUILD)/eca_slice_spare/final/eca_slice.v \
	CHECK_NETLIST_eca_top=$(BUILD)/eca_top_spare/final/eca_top.v \
	CHECK_SLICE_LEF=$(BUILD)/eca_slice_spare/views/eca_slice.lef \
	CHECK_REPORT_eca_slice=$(BUILD)/signoff/eca_slice_spare/report.json \
	CHECK_REPORT_eca_top=$(BUILD)/signoff/eca_top_spare/report.json CHECK_REVISION=_spare \
	XSTATE_FILES="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter rtl/%,$(SIM_RTL_FILES))) $(filter-out rtl/%,$(SIM_RTL_FILES)) $(ECO_SRC)/tb/eca_xcheck_tb.sv"

METAL_CHECK_VARS = CHECKS_DIR=$(BUILD)/checks-metal CHECK_STAGE=final \
	CHECK_DEF_eca_slice=$(BUILD)/eca_slice_spare/final/eca_slice.def CHECK_DEF_eca_top=$(BUILD)/eca_top_metal/final/eca_top.def \
	CHECK_NETLIST_eca_slice=$(BUILD)/eca_slice_spare/final/eca_slice.v \
	CHECK_NETLIST_eca_top=$(BUILD)/eca_top_metal/final/eca_top.v \
	CHECK_SLICE_LEF=$(BUILD)/eca_slice_spare/views/eca_slice.lef \
	CHECK_REPORT_eca_slice=$(BUILD)/signoff/eca_slice_spare/report.json \
	CHECK_REPORT_eca_top=$(BUILD)/signoff/eca_top_metal/report.json CHECK_REVISION=_metal CHECK_SLICE_REVISION=_spare \
	XSTATE_FILES="$(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(filter rtl/%,$(SIM_RTL_FILES))) $(filter-out rtl/%,$(SIM_RTL_FILES)) $(METAL_SRC)/tb/eca_xcheck_tb.sv"

RESPIN_CHECK_VARS = CHECKS_DIR=$(BUILD)/checks-respin CHECK_STAGE=final \
	CHECK_DEF_eca_slice=$(BUILD)/eca_slice_spare/final/eca_slice.def CHECK_DEF_eca_top=$(BUILD)/eca_top_respin/final/eca_top.def \
	CHECK_NETLIST_eca_slice=$(BUILD)/eca_slice_spare/final/eca_slice.v \
	CHECK_NETLIST_eca_top=$(BUILD)/eca_top_respin/final/eca_top.v \
	CHECK_SLICE_LEF=$(BUILD)/eca_slice_spare/views/eca_slice.lef \
	CHECK_REPORT_eca_slice=$(BUILD)/signoff/eca_slice_spare/report.json \
	CHECK_REPORT_eca_top=$(BUILD)/signoff/eca_top_respin/report.json CHECK_REVISION=_respin CHECK_SLICE_REVISION=_spare \
	XSTATE_FILES="$(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(filter rtl/%,$(SIM_RTL_FILES))) $(filter-out rtl/%,$(SIM_RTL_FILES)) $(METAL_SRC)/tb/eca_xcheck_tb.sv"

# the spares of a level: tied, open, in the logic area and within reach of every logic cell
METAL_SPARES_USED = $(BUILD)/eca_top_metal/metal/spares_used.txt

check-spares:
	@$(CHECK_PYTHON) scripts/check_spares.py eca_slice $(BUILD)/eca_slice_spare/final/eca_slice.def
	@$(CHECK_PYTHON) scripts/check_spares.py eca_top $(BUILD)/eca_top_spare/final/eca_top.def \
	  --lef $(BUILD)/eca_slice_spare/views/eca_slice.lef
	@test -s $(METAL_SPARES_USED) || { echo "FAIL spare cells eca_top: no list of the metal change's spares"; exit 1; }
	@$(CHECK_PYTHON) scripts/check_spares.py eca_top $(BUILD)/eca_top_metal/final/eca_top.def \
	  --lef $(BUILD)/eca_slice_spare/views/eca_slice.lef $$(awk '{print "--used", $$1}' $(METAL_SPARES_USED))

check-spares-bad: tests/cases/spares_bad.sed
	@mkdir -p $(BAD_DIR)
	@sed -f $< $(BUILD)/eca_slice_spare/final/eca_slice.def > $(BAD_DIR)/spares.def
	@! cmp -s $(BUILD)/eca_slice_spare/final/eca_slice.def $(BAD_DIR)/spares.def || { echo "the edit left the DEF as it was"; exit 1; }
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_spares.py eca_slice $(BAD_DIR)/spares.def,check-spares,spare cells)

checks-spare: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory -k checks check-spares $(SPARE_CHECK_VARS)

checks-metal: $(METAL_SRC)/applied
	@$(MAKE) --no-print-directory -k checks $(METAL_CHECK_VARS)

# the respin: the own checks, its spare groups and its count of hold-repair cells
check-spares-respin:
	@$(CHECK_PYTHON) scripts/check_spares.py eca_top $(BUILD)/eca_top_respin/final/eca_top.def \
	  --lef $(BUILD)/eca_slice_spare/views/eca_slice.lef

# the respin's slices and supply grid stand as in the released layouts, and
# its placement keeps the floorplan and scan targets
check-floor-respin:
	@$(CHECK_PYTHON) scripts/check_same_floor.py $(BUILD)/eca_top_metal/final/eca_top.def $(BUILD)/eca_top_respin/final/eca_top.def
	@$(PYTHON) scripts/check_floorplan.py eca_top --lef $(BUILD)/eca_slice_spare/views/eca_slice.lef \
	  --floorplan $(BUILD)/eca_top_respin/floorplan/eca_top.def --placed $(BUILD)/eca_top_respin/place/eca_top.def

check-floor-respin-bad: tests/cases/same_floor_bad.sed
	@mkdir -p $(BAD_DIR)
	@sed -f $< $(BUILD)/eca_top_respin/final/eca_top.def > $(BAD_DIR)/same_floor.def
	@! cmp -s $(BUILD)/eca_top_respin/final/eca_top.def $(BAD_DIR)/same_floor.def || { echo "the edit left the DEF as it was"; exit 1; }
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_same_floor.py $(BUILD)/eca_top_metal/final/eca_top.def $(BAD_DIR)/same_floor.def,check-floor-respin,same floor)
	@rm $(BAD_DIR)/same_floor.def

checks-respin: $(METAL_SRC)/applied
	@status=0; $(MAKE) --no-print-directory -k checks $(RESPIN_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k check-spares-respin check-hold-repair-respin check-floor-respin || status=1; exit $$status

.PHONY: checks-eco checks-spare checks-metal checks-respin check-spares-respin check-floor-respin check-floor-respin-bad check-spares check-spares-bad check-flat-timing-spare check-flat-timing-metal

# worst setup and hold of the paths that the ECOs change, in every revision
eco_paths_run = CORNER=$(2) SDC=constraints/eca_top_func.sdc TOP_NETLIST=$(3)/eca_top.v TOP_SPEF=$(3)/eca_top_$(2).spef \
	SLICE_NETLIST=$(4)/eca_slice.v SLICE_SPEF=$(4)/eca_slice_$(2).spef $(PNR_RUN) scripts/eco_paths.tcl \
	> $(CHECKS_DIR)/eco-paths/$(1)_$(2).log 2>&1 || { tail -5 $(CHECKS_DIR)/eco-paths/$(1)_$(2).log; exit 1; }

report-eco-paths:
	@rm -rf $(CHECKS_DIR)/eco-paths && mkdir -p $(CHECKS_DIR)/eco-paths
	@for corner in slow fast; do \
	  $(call eco_paths_run,base,$$corner,$(BUILD)/eca_top/final,$(BUILD)/eca_slice/final); \
	  $(call eco_paths_run,eco,$$corner,$(BUILD)/eca_top_eco/final,$(BUILD)/eca_slice_eco/final); \
	  $(call eco_paths_run,spare,$$corner,$(BUILD)/eca_top_spare/final,$(BUILD)/eca_slice_spare/final); \
	  $(call eco_paths_run,metal,$$corner,$(BUILD)/eca_top_metal/final,$(BUILD)/eca_slice_spare/final); \
	  $(call eco_paths_run,respin,$$corner,$(BUILD)/eca_top_respin/final,$(BUILD)/eca_slice_spare/final); \
	done
	@for revision in base eco spare metal respin; do echo "== $$revision"; \
	  cat $(CHECKS_DIR)/eco-paths/$${revision}_slow.log $(CHECKS_DIR)/eco-paths/$${revision}_fast.log | grep -E '^(slow|fast) '; done

.PHONY: report-eco-paths

# the top's hold-repair cells by class, at FF with the spare slice's view
HOLD_REPAIR_DIR := $(CHECKS_DIR)/hold-repair
hold_repair_run = REPORT=$(HOLD_REPAIR_DIR)/$(2).txt HOLD_CELLS='hold*' SLICE_LIB=$(BUILD)/eca_slice_spare/views/eca_slice_fast.lib \
	TOP_NETLIST=$(BUILD)/$(1)/final/eca_top.v TOP_SPEF=$(BUILD)/$(1)/final/eca_top_fast.spef SDC=constraints/eca_top_func.sdc \
	SHIFT_SDC=constraints/eca_top_shift.sdc $(3) $(PNR_RUN) scripts/hold_repair_classes.tcl

report-hold-repair:
	@mkdir -p $(HOLD_REPAIR_DIR)
	@for revision in metal respin; do \
	  $(call hold_repair_run,eca_top_$$revision,$$revision) > $(HOLD_REPAIR_DIR)/$$revision.log 2>&1 || { tail -5 $(HOLD_REPAIR_DIR)/$$revision.log; exit 1; }; \
	  echo "== $$revision"; cat $(HOLD_REPAIR_DIR)/$$revision.txt; \
	done

# the respin's target of 2,000 cells at most
check-hold-repair-respin:
	@mkdir -p $(HOLD_REPAIR_DIR)
	@$(call hold_repair_run,eca_top_respin,respin-check,MAX_CELLS=2000) > $(HOLD_REPAIR_DIR)/respin-check.log 2>&1 || { tail -5 $(HOLD_REPAIR_DIR)/respin-check.log; \
	  echo "FAIL hold repair of the respin"; exit 1; }
	@cat $(HOLD_REPAIR_DIR)/respin-check.txt
	@echo "PASS hold repair: the respin's top has at most 2,000 hold-repair cells"

# the metal revision's layout holds 4,613 and must fail the same check
check-hold-repair-bad:
	@mkdir -p $(HOLD_REPAIR_DIR)
	$(call expect_fail,$(call hold_repair_run,eca_top_metal,metal-check,MAX_CELLS=2000),check-hold-repair,hold repair)

.PHONY: report-hold-repair check-hold-repair-respin check-hold-repair-bad
