THREADS := 8
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD ?= build
PYTHON ?= python3

# the last netlist of the flow goes to equivalence checking; taps carry no logic
EQ_NETLIST_eca_slice = $(BUILD)/eca_slice/place/eca_slice.v
EQ_NETLIST_eca_top = $(BUILD)/eca_top/place/eca_top.v
EQ_IGNORED_CELLS_eca_slice = TAPCELL_ASAP7_75t_R
EQ_IGNORED_CELLS_eca_top = TAPCELL_ASAP7_75t_R

include flow/eco.mk
-include tools/synth.mk tools/sim.mk tools/equivalence.mk tools/tools.mk
include scripts/checks.mk
include model/model.mk
include tools/pnr.mk

PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

NETLIST_eca_slice ?= build/eca_slice/synth/eca_slice.v
NETLIST_eca_top ?= build/eca_top/synth/eca_top.v
SDC_eca_slice ?= constraints/eca_slice_func.sdc
SDC_eca_top ?= constraints/eca_top_func.sdc

FLOW_LIB := $(filter-out flow/lib/picture.tcl,$(wildcard flow/lib/*.tcl)) tools/pnr.mk $(PNR_OPTIONS)
SLICE := $(BUILD)/eca_slice
PLACED_VIEWS := $(SLICE)/views-placed
ROUTED_VIEWS := $(SLICE)/views
# the top takes the routed slice's views; SLICE_VIEWS=$(PLACED_VIEWS) lets it start from the placed slice
SLICE_VIEWS ?= $(ROUTED_VIEWS)
VIEW_CORNERS := slow typical fast
PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: FORCE views-eca_slice placed-views-eca_slice check-floorplan check-floorplan-bad \
  $(foreach level,eca_slice eca_top,$(addsuffix -$(level),floorplan pdn place picture final-picture check-floorplan)) \
  $(addsuffix -eca_slice,cts route final gds)

FORCE:

# a stage's key changes only with the content of its inputs, so dates alone redo nothing
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo "threads $(THREADS) $(PNR_VERSION)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/$(2)
	@rm -f $(BUILD)/$(1)/$(2)/$(1).odb
	@LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/$(2) $(3) $(PNR_RUN) flow/$(1)/$(4).tcl \
	  > $(BUILD)/$(1)/$(2)/$(4)$(5).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/$(4)$(5).log; exit 1; }
endef

# stages of one level
define level_rules
$(BUILD)/$(1)/floorplan/key: $$(NETLIST_$(1)) $$(SDC_$(1)) $(2) FORCE
	$$(call write_key,$$(NETLIST_$(1)) $$(SDC_$(1)) $$(wildcard constraints/$(1)_*.sdc) $(2) $(FLOW_LIB) flow/pin_order.csv flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl)

$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/floorplan/key
	$$(call run_stage,$(1),floorplan,NETLIST=$$(NETLIST_$(1)) SDC=$$(SDC_$(1)) $(3),floorplan)

$(BUILD)/$(1)/pdn/key: $(BUILD)/$(1)/floorplan/$(1).odb FORCE
	$$(call write_key,$(BUILD)/$(1)/floorplan/key $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl)

$(BUILD)/$(1)/pdn/$(1).odb: $(BUILD)/$(1)/pdn/key
	$$(call run_stage,$(1),pdn,PREVIOUS_DB=$(BUILD)/$(1)/floorplan/$(1).odb SDC=$$(SDC_$(1)) $(3),pdn)

$(BUILD)/$(1)/place/key: $(BUILD)/$(1)/pdn/$(1).odb FORCE
	$$(call write_key,$(BUILD)/$(1)/pdn/key $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/scan.tcl flow/$(1)/place.tcl)

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/place/key
	$$(call run_stage,$(1),place,PREVIOUS_DB=$(BUILD)/$(1)/pdn/$(1).odb SDC=$$(SDC_$(1)) $(3),place)

$(BUILD)/$(1)/place/$(1).v $(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/place/$(1).odb ;

$(BUILD)/$(1)/place/$(1).png: $(BUILD)/$(1)/place/$(1).odb flow/lib/picture.tcl
	@DEF=$(BUILD)/$(1)/place/$(1).def PICTURE=$$@ EXTRA_LEFS="$(4)" $(PICTURE_RUN) flow/lib/picture.tcl \
	  > $(BUILD)/$(1)/place/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/place/picture.log; exit 1; }

$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/$(1).odb flow/lib/picture.tcl
	@DEF=$(BUILD)/$(1)/final/$(1).def PICTURE=$$@ EXTRA_LEFS="$(4)" $(PICTURE_RUN) flow/lib/picture.tcl \
	  > $(BUILD)/$(1)/final/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/final/picture.log; exit 1; }

floorplan-$(1): $(BUILD)/$(1)/floorplan/$(1).odb
pdn-$(1): $(BUILD)/$(1)/pdn/$(1).odb
place-$(1): $(BUILD)/$(1)/place/$(1).odb
picture-$(1): $(BUILD)/$(1)/place/$(1).png
final-picture-$(1): $(BUILD)/$(1)/final/$(1).png
endef

$(eval $(call level_rules,eca_slice,,,))
$(eval $(call level_rules,eca_top,$(SLICE_VIEWS)/key $(SLICE_VIEWS)/eca_slice.lef $(SLICE_VIEWS)/eca_slice_slow.lib,\
  SLICE_LEF=$(SLICE_VIEWS)/eca_slice.lef SLICE_LIB=$(SLICE_VIEWS)/eca_slice_slow.lib,$(SLICE_VIEWS)/eca_slice.lef))

# slice back end: each stage starts from the last one's database
$(SLICE)/cts/key: $(SLICE)/place/eca_slice.odb FORCE
	$(call write_key,$(SLICE)/place/key $(FLOW_LIB) flow/eca_slice/setup.tcl flow/eca_slice/cts.tcl)

$(SLICE)/cts/eca_slice.odb: $(SLICE)/cts/key
	$(call run_stage,eca_slice,cts,PREVIOUS_DB=$(SLICE)/place/eca_slice.odb SDC=$(SDC_eca_slice),cts)

$(SLICE)/route/key: $(SLICE)/cts/eca_slice.odb FORCE
	$(call write_key,$(SLICE)/cts/key $(FLOW_LIB) flow/eca_slice/setup.tcl flow/eca_slice/route.tcl)

$(SLICE)/route/eca_slice.odb: $(SLICE)/route/key
	$(call run_stage,eca_slice,route,PREVIOUS_DB=$(SLICE)/cts/eca_slice.odb SDC=$(SDC_eca_slice),route)

$(SLICE)/final/key: $(SLICE)/route/eca_slice.odb FORCE
	$(call write_key,$(SLICE)/route/key $(FLOW_LIB) flow/eca_slice/setup.tcl flow/eca_slice/final.tcl)

$(SLICE)/final/eca_slice.odb: $(SLICE)/final/key
	$(call run_stage,eca_slice,final,PREVIOUS_DB=$(SLICE)/route/eca_slice.odb SDC=$(SDC_eca_slice),final)

$(SLICE)/final/eca_slice.def $(SLICE)/final/eca_slice.v $(foreach corner,$(VIEW_CORNERS),$(SLICE)/final/eca_slice_$(corner).spef): $(SLICE)/final/eca_slice.odb ;

# the SRAM has no layout of its own and stays an empty cell
$(SLICE)/final/eca_slice.gds: $(SLICE)/final/eca_slice.def flow/lib/stream_gds.py
	@echo "eca_slice gds"
	@$(PYTHON) flow/lib/stream_gds.py --def $< --top eca_slice --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(PLATFORM)/lef/fakeregfile_128x64.lef --allow-empty 'fakeregfile_128x64' --out $(SLICE)/final/partial.gds \
	  > $(SLICE)/final/stream.log 2>&1 || { tail -20 $(SLICE)/final/stream.log; exit 1; }
	@mv $(SLICE)/final/partial.gds $@

cts-eca_slice: $(SLICE)/cts/eca_slice.odb
route-eca_slice: $(SLICE)/route/eca_slice.odb
final-eca_slice: $(SLICE)/final/eca_slice.odb $(SLICE)/final/eca_slice.gds
gds-eca_slice: $(SLICE)/final/eca_slice.gds

# slice views for the top, one corner a session, from the routed or the placed slice
routed_view = $(call run_stage,eca_slice,views,CORNER=$(1) PREVIOUS_DB=$(SLICE)/final/eca_slice.odb \
  SPEF=$(SLICE)/final/eca_slice_$(1).spef SDC=$(SDC_eca_slice),abstract,-$(1))
placed_view = $(call run_stage,eca_slice,views-placed,CORNER=$(1) PREVIOUS_DB=$(SLICE)/place/eca_slice.odb \
  SDC=$(SDC_eca_slice),abstract,-$(1))

$(ROUTED_VIEWS)/key: $(SLICE)/final/eca_slice.odb FORCE
	$(call write_key,$(SLICE)/final/key $(FLOW_LIB) flow/eca_slice/abstract.tcl)

$(ROUTED_VIEWS)/eca_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ROUTED_VIEWS)/eca_slice_$(corner).lib) &: $(ROUTED_VIEWS)/key
	$(call routed_view,slow)
	$(call routed_view,typical)
	$(call routed_view,fast)

$(PLACED_VIEWS)/key: $(SLICE)/place/eca_slice.odb FORCE
	$(call write_key,$(SLICE)/place/key $(FLOW_LIB) flow/eca_slice/abstract.tcl)

$(PLACED_VIEWS)/eca_slice.lef $(foreach corner,$(VIEW_CORNERS),$(PLACED_VIEWS)/eca_slice_$(corner).lib) &: $(PLACED_VIEWS)/key
	$(call placed_view,slow)
	$(call placed_view,typical)
	$(call placed_view,fast)

views-eca_slice: $(ROUTED_VIEWS)/eca_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ROUTED_VIEWS)/eca_slice_$(corner).lib)
placed-views-eca_slice: $(PLACED_VIEWS)/eca_slice.lef $(foreach corner,$(VIEW_CORNERS),$(PLACED_VIEWS)/eca_slice_$(corner).lib)

check-floorplan-eca_slice: $(BUILD)/eca_slice/place/eca_slice.odb
	$(PYTHON) scripts/check_floorplan.py eca_slice \
	  --floorplan $(BUILD)/eca_slice/floorplan/eca_slice.def --placed $(BUILD)/eca_slice/place/eca_slice.def

check-floorplan-eca_top: $(BUILD)/eca_top/place/eca_top.odb
	$(PYTHON) scripts/check_floorplan.py eca_top --lef $(SLICE_VIEWS)/eca_slice.lef \
	  --floorplan $(BUILD)/eca_top/floorplan/eca_top.def --placed $(BUILD)/eca_top/place/eca_top.def

check-floorplan: check-floorplan-eca_slice check-floorplan-eca_top

# the check must reject a placement spoiled by the case's edits
check-floorplan-bad: $(BUILD)/eca_slice/place/eca_slice.odb
	@sed -f tests/cases/check_floorplan_bad.sed $(BUILD)/eca_slice/place/eca_slice.def > $(BUILD)/eca_slice/place/spoiled.def
	@if $(PYTHON) scripts/check_floorplan.py eca_slice \
	  --floorplan $(BUILD)/eca_slice/floorplan/eca_slice.def --placed $(BUILD)/eca_slice/place/spoiled.def; then \
	  echo "check_floorplan passed a spoiled placement"; exit 1; \
	fi; echo "check_floorplan rejected the spoiled placement"

# the landing checks
ci:
	scripts/ci.sh

.PHONY: ci
-include flow/eca_top/stages.mk
include flow/eco_layout.mk
include flow/spare_layout.mk
include flow/respin_layout.mk
include flow/recovery_layout.mk
include scripts/diagnosis.mk
include scripts/recovery_checks.mk

# every level of all six revisions from its sources to GDS, the sign-off
# command on each of the ten configurations, then the project's own checks
# on the final layouts, flat timing and the timed reset simulation of every
# revision; every part runs, and any failure fails the target
# SIGNOFF_FLAGS=--release judges the release bars as well; each level's run still
# lands in its default folder, which the level above it reads
SIGNOFF_FLAGS ?=
signoff: final-eca_slice views-eca_slice final-eca_top eco-src eco-layout synth-eca_slice_eco synth-eca_top_eco \
  metal-src spare-layout metal-layout synth-eca_top_metal respin-layout recovery-slice recovery-layout \
  reset-src synth-eca_top_reset synth-eca_top_metal_reset
	@status=0; \
	signoff run signoff/eca_slice.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/eca_top.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/eca_slice_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/eca_top_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/eca_slice_spare.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/eca_top_spare.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/eca_top_metal.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/eca_top_respin.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/eca_slice_recovery.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/eca_top_recovery.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory -k checks-eco || status=1; \
	$(MAKE) --no-print-directory -k checks-spare || status=1; \
	$(MAKE) --no-print-directory -k checks-metal || status=1; \
	$(MAKE) --no-print-directory -k checks-respin || status=1; \
	$(MAKE) --no-print-directory -k checks-recovery || status=1; \
	$(MAKE) --no-print-directory -k equiv-recovery || status=1; \
	$(MAKE) --no-print-directory check-spares-bad check-hold-repair-bad check-floor-respin-bad checks-recovery-bad || status=1; \
	$(MAKE) --no-print-directory check-flat-timing check-flat-timing-eco check-flat-timing-spare check-flat-timing-metal \
	  check-flat-timing-respin check-flat-timing-recovery check-flat-timing-bad clock-levels-eca_top || status=1; \
	$(MAKE) --no-print-directory -k check-reset-timing-all check-reset-timing-bad || status=1; \
	exit $$status

.PHONY: signoff
include scripts/handoff.mk
include scripts/reset_timing.mk
