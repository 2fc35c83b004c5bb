# hold-repair classes, clock latency and power of a slice layout
-include tools/diagnosis.mk

BUILD ?= build
SLICE_DIR ?= $(BUILD)/eca_slice_spare/final
# eca_slice_spare/final gives spare, eca_slice/final gives eca_slice
SLICE_DIAG_NAME ?= $(patsubst eca_slice_%,%,$(notdir $(patsubst %/final,%,$(patsubst %/,%,$(SLICE_DIR)))))
SLICE_DIAG_DIR = $(BUILD)/checks/slice-diagnosis/$(SLICE_DIAG_NAME)
SLICE_DIAG_SCOPE := eca_tb/dut/g_slice[0]/u_slice
SLICE_DIAG_PERIOD_NS := 1.25

# $(call slice_hold_run,SLICE_DIR,REPORT,MORE ENV)
slice_hold_run = REPORT=$(2) HOLD_CELLS='hold*' HOLD_NAMES='^(hold[0-9]+|hold_stitch_.*|hold_input_.*)$$' \
	NETLIST=$(1)/eca_slice.v SPEF=$(1)/eca_slice_fast.spef SDC=constraints/eco/eca_slice_func.sdc \
	SHIFT_SDC=constraints/eco/eca_slice_shift.sdc $(3) $(PNR_RUN) scripts/slice_hold_repair.tcl

# the bench's RTL (top, common blocks, models) with the slices replaced by the final netlist
slice_diag_files = $(sort $(wildcard $(BUILD)/eco/src/rtl/pkg/*.sv)) $(sort $(wildcard $(BUILD)/eco/src/rtl/common/*.sv)) \
	$(sort $(wildcard $(BUILD)/eco/src/rtl/top/*.sv)) $(BUILD)/eco/src/sim/fakeregfile_128x64.sv \
	$(sort $(wildcard $(BUILD)/eco/src/sim/cells/*.sv))
slice_diag_bench = $(BUILD)/eco/src/model/eca_model.sv $(BUILD)/eco/src/tb/eca_tb_pkg.sv $(BUILD)/eco/src/tb/eca_tb.sv

report-slice-diagnosis: eco-src
	@test -f $(SLICE_DIR)/eca_slice.v || { echo "FAIL slice diagnosis: no $(SLICE_DIR)/eca_slice.v"; exit 1; }
	@rm -rf $(SLICE_DIAG_DIR) && mkdir -p $(SLICE_DIAG_DIR)/gatesim
	@echo "== hold-repair classes and clock latency at FF"
	@$(call slice_hold_run,$(SLICE_DIR),$(SLICE_DIAG_DIR)/hold_classes.txt,LATENCY_REPORT=$(SLICE_DIAG_DIR)/clock_latency_ff.txt) \
	  > $(SLICE_DIAG_DIR)/hold.log 2>&1 || { tail -5 $(SLICE_DIAG_DIR)/hold.log; exit 1; }
	@cat $(SLICE_DIAG_DIR)/hold_classes.txt $(SLICE_DIAG_DIR)/clock_latency_ff.txt
	@echo "== clock latency at SS"
	@LATENCY_CORNER=slow LATENCY_REPORT=$(SLICE_DIAG_DIR)/clock_latency_ss.txt NETLIST=$(SLICE_DIR)/eca_slice.v \
	  SPEF=$(SLICE_DIR)/eca_slice_slow.spef SDC=constraints/eco/eca_slice_func.sdc $(PNR_RUN) scripts/slice_clock_latency.tcl \
	  > $(SLICE_DIAG_DIR)/latency_ss.log 2>&1 || { tail -5 $(SLICE_DIAG_DIR)/latency_ss.log; exit 1; }
	@cat $(SLICE_DIAG_DIR)/clock_latency_ss.txt
	@echo "== workload on the final netlist (all eight slices), slice 0 dumped"
	@$(CHECK_PYTHON) scripts/cell_models.py $(SLICE_DIR)/eca_slice.v --defined eca_slice --defined fakeregfile_128x64 \
	  $(foreach cell,$(notdir $(basename $(wildcard $(BUILD)/eco/src/sim/cells/*.sv))),--defined $(cell)) \
	  --out $(SLICE_DIAG_DIR)/gatesim/cells.v
	@printf '%s\n' $(abspath $(slice_diag_files) $(SLICE_DIAG_DIR)/gatesim/cells.v $(SLICE_DIR)/eca_slice.v \
	  $(slice_diag_bench) scripts/slice_dump.sv) > $(SLICE_DIAG_DIR)/gatesim/files.f
	@$(call diag_bench_sim,$(SLICE_DIAG_DIR)/gatesim,+test=workload +seed=1 +period_ns=$(SLICE_DIAG_PERIOD_NS)) \
	  || { tail -20 $(SLICE_DIAG_DIR)/gatesim/sim.log; echo "FAIL slice diagnosis: the simulation stopped"; exit 1; }
	@( $(call bench_verdict,$(SLICE_DIAG_DIR)/gatesim/sim.log,workload on the $(SLICE_DIAG_NAME) slice's netlist) )
	@grep '^FIGURE\|^DUMP' $(SLICE_DIAG_DIR)/gatesim/sim.log | sed 's/^/    /'
	@echo "== power at TT"
	@REPORT=$(SLICE_DIAG_DIR)/power.txt ACTIVITY=$(SLICE_DIAG_DIR)/gatesim/slice.vcd SCOPE='$(SLICE_DIAG_SCOPE)' \
	  NETLIST=$(SLICE_DIR)/eca_slice.v SPEF=$(SLICE_DIR)/eca_slice_typical.spef SDC=constraints/eco/eca_slice_func.sdc \
	  $(PNR_RUN) scripts/slice_power.tcl > $(SLICE_DIAG_DIR)/power.log 2>&1 || { tail -5 $(SLICE_DIAG_DIR)/power.log; exit 1; }
	@sed '/^the router.s own report_power/,$$d' $(SLICE_DIAG_DIR)/power.txt
	@echo "slice diagnosis in $(SLICE_DIAG_DIR)"

# the spare slice holds 2,615 repair cells and must fail a bound of 600
check-slice-hold-repair-bad:
	@mkdir -p $(BAD_DIR)
	$(call expect_fail,$(call slice_hold_run,$(BUILD)/eca_slice_spare/final,$(BAD_DIR)/slice-hold-repair.txt,MAX_CELLS=600),check-slice-hold-repair,slice hold repair)

.PHONY: report-slice-diagnosis check-slice-hold-repair-bad
