# recovery revision of the slice: the ECO slice's netlist placed, clocked and
# routed afresh in the released floorplan, with spare groups by the spare rule
RECOVERY_SLICE := $(BUILD)/eca_slice_recovery
RECOVERY_SLICE_VIEWS := $(RECOVERY_SLICE)/views
RECOVERY_SLICE_NETLIST := $(BUILD)/eca_slice_eco/synth/eca_slice.v
RECOVERY_SLICE_FLOW := $(FLOW_LIB) flow/eca_slice/setup.tcl flow/eca_slice/recovery.tcl flow/recovery/clock_points.tcl flow/recovery/hold_cells.tcl flow/eca_slice/recovery_extract.tcl \
  flow/eca_top/trunk.tcl flow/eca_top/eco.tcl flow/eca_top/respin.tcl
RECOVERY_SLICE_ENV = SDC=$(SDC_eca_slice_eco)

.PHONY: recovery-slice floorplan-eca_slice_recovery place-eca_slice_recovery cts-eca_slice_recovery \
  route-eca_slice_recovery hold-eca_slice_recovery final-eca_slice_recovery views-eca_slice_recovery

# one stage of the recovery slice: its name, the script, the stage it starts from and its environment
define recovery_slice_stage
	@echo "eca_slice recovery $(1)"
	@mkdir -p $(RECOVERY_SLICE)/$(1)
	@rm -f $(RECOVERY_SLICE)/$(1)/eca_slice.odb
	@LEVEL=eca_slice STAGE_DIR=$(RECOVERY_SLICE)/$(1) $(if $(3),PREVIOUS_DB=$(RECOVERY_SLICE)/$(3)/eca_slice.odb) $(4) \
	  $(PNR_RUN) flow/eca_slice/$(2).tcl > $(RECOVERY_SLICE)/$(1)/$(2).log 2>&1 || { tail -20 $(RECOVERY_SLICE)/$(1)/$(2).log; exit 1; }
endef

$(RECOVERY_SLICE)/floorplan/key: $(RECOVERY_SLICE_NETLIST) FORCE
	$(call write_key,$(RECOVERY_SLICE_NETLIST) $(ECO_SLICE_SDC) $(wildcard constraints/eca_slice_*.sdc) $(FLOW_LIB) \
	  flow/pin_order.csv flow/eca_slice/setup.tcl flow/eca_slice/recovery_floorplan.tcl)

$(RECOVERY_SLICE)/floorplan/eca_slice.odb: $(RECOVERY_SLICE)/floorplan/key
	$(call recovery_slice_stage,floorplan,recovery_floorplan,,NETLIST=$(RECOVERY_SLICE_NETLIST) $(RECOVERY_SLICE_ENV))

$(RECOVERY_SLICE)/floorplan/eca_slice.def: $(RECOVERY_SLICE)/floorplan/eca_slice.odb ;

$(RECOVERY_SLICE)/pdn/key: $(RECOVERY_SLICE)/floorplan/eca_slice.odb FORCE
	$(call write_key,$(RECOVERY_SLICE)/floorplan/key $(FLOW_LIB) flow/eca_slice/setup.tcl flow/eca_slice/pdn.tcl)

$(RECOVERY_SLICE)/pdn/eca_slice.odb: $(RECOVERY_SLICE)/pdn/key
	$(call recovery_slice_stage,pdn,pdn,floorplan,$(RECOVERY_SLICE_ENV))

$(RECOVERY_SLICE)/place/key: $(RECOVERY_SLICE)/pdn/eca_slice.odb FORCE
	$(call write_key,$(RECOVERY_SLICE)/pdn/key $(FLOW_LIB) flow/eca_slice/setup.tcl flow/eca_slice/scan.tcl flow/eca_slice/place.tcl)

$(RECOVERY_SLICE)/place/eca_slice.odb: $(RECOVERY_SLICE)/place/key
	$(call recovery_slice_stage,place,place,pdn,$(RECOVERY_SLICE_ENV))

$(RECOVERY_SLICE)/place/eca_slice.def: $(RECOVERY_SLICE)/place/eca_slice.odb ;

$(RECOVERY_SLICE)/cts/key: $(RECOVERY_SLICE)/place/eca_slice.odb FORCE
	$(call write_key,$(RECOVERY_SLICE)/place/key $(RECOVERY_SLICE_FLOW) flow/eca_slice/recovery_cts.tcl)

$(RECOVERY_SLICE)/cts/eca_slice.odb: $(RECOVERY_SLICE)/cts/key
	$(call recovery_slice_stage,cts,recovery_cts,place,$(RECOVERY_SLICE_ENV))

$(RECOVERY_SLICE)/route/key: $(RECOVERY_SLICE)/cts/eca_slice.odb FORCE
	$(call write_key,$(RECOVERY_SLICE)/cts/key $(RECOVERY_SLICE_FLOW) flow/eca_slice/recovery_route.tcl)

$(RECOVERY_SLICE)/route/eca_slice.odb: $(RECOVERY_SLICE)/route/key
	$(call recovery_slice_stage,route,recovery_route,cts,$(RECOVERY_SLICE_ENV))

# hold at FF once more in each mode, with that corner alone loaded
$(RECOVERY_SLICE)/hold/key: $(RECOVERY_SLICE)/route/eca_slice.odb FORCE
	$(call write_key,$(RECOVERY_SLICE)/route/key $(RECOVERY_SLICE_FLOW) flow/eca_slice/recovery_hold.tcl)

$(RECOVERY_SLICE)/hold/eca_slice.odb: $(RECOVERY_SLICE)/hold/key
	$(call recovery_slice_stage,hold,recovery_hold,route,$(RECOVERY_SLICE_ENV))

$(RECOVERY_SLICE)/shift_hold/key: $(RECOVERY_SLICE)/hold/eca_slice.odb FORCE
	$(call write_key,$(RECOVERY_SLICE)/hold/key constraints/eco/eca_slice_shift.sdc)

$(RECOVERY_SLICE)/shift_hold/eca_slice.odb: $(RECOVERY_SLICE)/shift_hold/key
	$(call recovery_slice_stage,shift_hold,recovery_hold,hold,SDC=constraints/eco/eca_slice_shift.sdc)

# spare groups by the spare revision's rule, on the routed and filled slice
$(RECOVERY_SLICE)/spare/key: $(RECOVERY_SLICE)/shift_hold/eca_slice.odb FORCE
	$(call write_key,$(RECOVERY_SLICE)/shift_hold/key $(FLOW_LIB) $(SPARE_LIB) flow/eca_slice/setup.tcl flow/eca_slice/spare.tcl)

$(RECOVERY_SLICE)/spare/eca_slice.odb: $(RECOVERY_SLICE)/spare/key
	$(call recovery_slice_stage,spare,spare,shift_hold,$(RECOVERY_SLICE_ENV))

$(RECOVERY_SLICE)/final/key: $(RECOVERY_SLICE)/spare/eca_slice.odb FORCE
	$(call write_key,$(RECOVERY_SLICE)/spare/key $(RECOVERY_SLICE_FLOW) flow/eca_slice/recovery_final.tcl)

$(RECOVERY_SLICE)/final/eca_slice.odb: $(RECOVERY_SLICE)/final/key
	$(call recovery_slice_stage,final,recovery_final,spare,$(RECOVERY_SLICE_ENV))

$(RECOVERY_SLICE)/final/eca_slice.def $(RECOVERY_SLICE)/final/eca_slice.v $(foreach corner,$(VIEW_CORNERS),$(RECOVERY_SLICE)/final/eca_slice_$(corner).spef): $(RECOVERY_SLICE)/final/eca_slice.odb ;

$(RECOVERY_SLICE)/final/eca_slice.gds: $(RECOVERY_SLICE)/final/eca_slice.def flow/lib/stream_gds.py
	@echo "eca_slice recovery gds"
	@$(PYTHON) flow/lib/stream_gds.py --def $< --top eca_slice --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(PLATFORM)/lef/fakeregfile_128x64.lef --allow-empty 'fakeregfile_128x64' --out $(RECOVERY_SLICE)/final/partial.gds \
	  > $(RECOVERY_SLICE)/final/stream.log 2>&1 || { tail -20 $(RECOVERY_SLICE)/final/stream.log; exit 1; }
	@mv $(RECOVERY_SLICE)/final/partial.gds $@

# views for the top, one corner a session
$(RECOVERY_SLICE_VIEWS)/key: $(RECOVERY_SLICE)/final/eca_slice.odb FORCE
	$(call write_key,$(RECOVERY_SLICE)/final/key $(FLOW_LIB) flow/eca_slice/abstract.tcl)

$(RECOVERY_SLICE_VIEWS)/eca_slice.lef $(foreach corner,$(VIEW_CORNERS),$(RECOVERY_SLICE_VIEWS)/eca_slice_$(corner).lib) &: $(RECOVERY_SLICE_VIEWS)/key
	@echo "eca_slice recovery views"
	@mkdir -p $(RECOVERY_SLICE_VIEWS)
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=eca_slice STAGE_DIR=$(RECOVERY_SLICE_VIEWS) CORNER=$$corner PREVIOUS_DB=$(RECOVERY_SLICE)/final/eca_slice.odb \
	    SPEF=$(RECOVERY_SLICE)/final/eca_slice_$$corner.spef $(RECOVERY_SLICE_ENV) $(PNR_RUN) flow/eca_slice/abstract.tcl \
	    > $(RECOVERY_SLICE_VIEWS)/abstract-$$corner.log 2>&1 || { tail -20 $(RECOVERY_SLICE_VIEWS)/abstract-$$corner.log; exit 1; }; \
	done

# mean late clock arrival at the slice's registers at each corner, which the top balances its trunk to
$(RECOVERY_SLICE_VIEWS)/register_latency.txt: $(RECOVERY_SLICE_VIEWS)/key flow/eca_slice/recovery_latency.tcl
	@mkdir -p $(RECOVERY_SLICE_VIEWS)
	@for corner in slow fast; do \
	  LEVEL=eca_slice STAGE_DIR=$(RECOVERY_SLICE_VIEWS) CORNER=$$corner PREVIOUS_DB=$(RECOVERY_SLICE)/final/eca_slice.odb \
	    SPEF=$(RECOVERY_SLICE)/final/eca_slice_$$corner.spef $(RECOVERY_SLICE_ENV) $(PNR_RUN) flow/eca_slice/recovery_latency.tcl \
	    > $(RECOVERY_SLICE_VIEWS)/latency-$$corner.log 2>&1 || { tail -20 $(RECOVERY_SLICE_VIEWS)/latency-$$corner.log; exit 1; }; \
	done
	@cat $(RECOVERY_SLICE_VIEWS)/register_latency_slow.txt $(RECOVERY_SLICE_VIEWS)/register_latency_fast.txt > $@

floorplan-eca_slice_recovery: $(RECOVERY_SLICE)/floorplan/eca_slice.odb
place-eca_slice_recovery: $(RECOVERY_SLICE)/place/eca_slice.odb
cts-eca_slice_recovery: $(RECOVERY_SLICE)/cts/eca_slice.odb
route-eca_slice_recovery: $(RECOVERY_SLICE)/route/eca_slice.odb
hold-eca_slice_recovery: $(RECOVERY_SLICE)/shift_hold/eca_slice.odb
final-eca_slice_recovery: $(RECOVERY_SLICE)/final/eca_slice.odb $(RECOVERY_SLICE)/final/eca_slice.gds
views-eca_slice_recovery: $(RECOVERY_SLICE_VIEWS)/eca_slice.lef $(foreach corner,$(VIEW_CORNERS),$(RECOVERY_SLICE_VIEWS)/eca_slice_$(corner).lib) \
  $(RECOVERY_SLICE_VIEWS)/register_latency.txt

recovery-slice: final-eca_slice_recovery views-eca_slice_recovery

# recovery revision of the top: the metal revision's netlist placed and routed
# afresh in the base floorplan, with the recovery slice's views
RECOVERY_TOP := $(BUILD)/eca_top_recovery
RECOVERY_TOP_NETLIST := $(BUILD)/eca_top_metal/synth/eca_top.v
RECOVERY_TOP_VIEWS := $(RECOVERY_SLICE_VIEWS)/eca_slice.lef $(RECOVERY_SLICE_VIEWS)/eca_slice_slow.lib $(RECOVERY_SLICE_VIEWS)/eca_slice_fast.lib \
  $(RECOVERY_SLICE_VIEWS)/register_latency.txt
RECOVERY_TOP_FLOW := $(TOP_FLOW) flow/eca_top/respin.tcl flow/eca_top/recovery.tcl flow/recovery/clock_points.tcl \
  flow/recovery/hold_cells.tcl flow/eca_top/extract.tcl
RECOVERY_TOP_ENV = SDC=$(SDC_eca_top) SLICE_LEF=$(RECOVERY_SLICE_VIEWS)/eca_slice.lef SLICE_LIB=$(RECOVERY_SLICE_VIEWS)/eca_slice_slow.lib
RECOVERY_TOP_TREE_ENV = SDC=$(SDC_eca_top) SLICE_LATENCY=$(RECOVERY_SLICE_VIEWS)/register_latency.txt \
  SLICE_LEF=$(RECOVERY_SLICE_VIEWS)/eca_slice.lef SLICE_LIB_SLOW=$(RECOVERY_SLICE_VIEWS)/eca_slice_slow.lib \
  SLICE_LIB_FAST=$(RECOVERY_SLICE_VIEWS)/eca_slice_fast.lib

.PHONY: recovery-layout floorplan-eca_top_recovery place-eca_top_recovery cts-eca_top_recovery route-eca_top_recovery loop-eca_top_recovery hold-eca_top_recovery \
  final-eca_top_recovery

# one stage of the recovery top: its name, the script, the stage it starts from and its environment
define recovery_top_stage
	@echo "eca_top recovery $(1)"
	@mkdir -p $(RECOVERY_TOP)/$(1)
	@rm -f $(RECOVERY_TOP)/$(1)/eca_top.odb
	@LEVEL=eca_top STAGE_DIR=$(RECOVERY_TOP)/$(1) $(if $(3),PREVIOUS_DB=$(RECOVERY_TOP)/$(3)/eca_top.odb) $(4) \
	  $(PNR_RUN) flow/eca_top/$(2).tcl > $(RECOVERY_TOP)/$(1)/$(2).log 2>&1 || { tail -20 $(RECOVERY_TOP)/$(1)/$(2).log; exit 1; }
endef

$(RECOVERY_TOP)/floorplan/key: $(RECOVERY_TOP_NETLIST) $(RECOVERY_TOP_VIEWS) FORCE
	$(call write_key,$(RECOVERY_TOP_NETLIST) $(RECOVERY_TOP_VIEWS) $(SDC_eca_top) $(wildcard constraints/eca_top_*.sdc) $(FLOW_LIB) \
	  flow/pin_order.csv flow/eca_top/setup.tcl flow/eca_top/floorplan.tcl)

$(RECOVERY_TOP)/floorplan/eca_top.odb: $(RECOVERY_TOP)/floorplan/key
	$(call recovery_top_stage,floorplan,floorplan,,NETLIST=$(RECOVERY_TOP_NETLIST) $(RECOVERY_TOP_ENV))

$(RECOVERY_TOP)/pdn/key: $(RECOVERY_TOP)/floorplan/eca_top.odb FORCE
	$(call write_key,$(RECOVERY_TOP)/floorplan/key $(FLOW_LIB) flow/eca_top/setup.tcl flow/eca_top/pdn.tcl)

$(RECOVERY_TOP)/pdn/eca_top.odb: $(RECOVERY_TOP)/pdn/key
	$(call recovery_top_stage,pdn,pdn,floorplan,$(RECOVERY_TOP_ENV))

$(RECOVERY_TOP)/place/key: $(RECOVERY_TOP)/pdn/eca_top.odb FORCE
	$(call write_key,$(RECOVERY_TOP)/pdn/key $(FLOW_LIB) flow/eca_top/setup.tcl flow/eca_top/scan.tcl flow/eca_top/respin_place.tcl)

$(RECOVERY_TOP)/place/eca_top.odb: $(RECOVERY_TOP)/place/key
	$(call recovery_top_stage,place,respin_place,pdn,$(RECOVERY_TOP_ENV))

$(RECOVERY_TOP)/place/eca_top.def: $(RECOVERY_TOP)/place/eca_top.odb ;

$(RECOVERY_TOP)/cts/key: $(RECOVERY_TOP)/place/eca_top.odb FORCE
	$(call write_key,$(RECOVERY_TOP)/place/key $(RECOVERY_TOP_VIEWS) $(RECOVERY_TOP_FLOW) flow/eca_top/recovery_cts.tcl)

$(RECOVERY_TOP)/cts/eca_top.odb: $(RECOVERY_TOP)/cts/key
	$(call recovery_top_stage,cts,recovery_cts,place,$(RECOVERY_TOP_TREE_ENV))

$(RECOVERY_TOP)/route/key: $(RECOVERY_TOP)/cts/eca_top.odb FORCE
	$(call write_key,$(RECOVERY_TOP)/cts/key $(RECOVERY_TOP_FLOW) flow/eca_top/congestion.tcl flow/eca_top/eco.tcl \
	  flow/eca_top/recovery_route.tcl)

$(RECOVERY_TOP)/route/eca_top.odb: $(RECOVERY_TOP)/route/key
	$(call recovery_top_stage,route,recovery_route,cts,$(RECOVERY_TOP_TREE_ENV))

$(RECOVERY_TOP)/route/eca_top.def: $(RECOVERY_TOP)/route/eca_top.odb ;

# the grant loop's cells in their fast flavour, at SS with that corner alone loaded
$(RECOVERY_TOP)/loop/key: $(RECOVERY_TOP)/route/eca_top.odb FORCE
	$(call write_key,$(RECOVERY_TOP)/route/key $(RECOVERY_TOP_FLOW) flow/eca_top/eco.tcl flow/eca_top/recovery_loop.tcl)

$(RECOVERY_TOP)/loop/eca_top.odb: $(RECOVERY_TOP)/loop/key
	$(call recovery_top_stage,loop,recovery_loop,route,SDC=$(SDC_eca_top) SLICE_LEF=$(RECOVERY_SLICE_VIEWS)/eca_slice.lef \
	  SLICE_LIB=$(RECOVERY_SLICE_VIEWS)/eca_slice_slow.lib)

# hold at FF once more, with that corner alone loaded; the functional mode's
# session first takes out the repair buffers that the routed layout does not need
$(RECOVERY_TOP)/hold/key: $(RECOVERY_TOP)/loop/eca_top.odb FORCE
	$(call write_key,$(RECOVERY_TOP)/loop/key $(RECOVERY_TOP_FLOW) flow/eca_top/eco.tcl flow/eca_top/recovery_hold.tcl)

$(RECOVERY_TOP)/hold/eca_top.odb: $(RECOVERY_TOP)/hold/key
	$(call recovery_top_stage,hold,recovery_hold,loop,TRIM_REPAIR=1 SDC=$(SDC_eca_top) SLICE_LEF=$(RECOVERY_SLICE_VIEWS)/eca_slice.lef \
	  SLICE_LIB=$(RECOVERY_SLICE_VIEWS)/eca_slice_fast.lib)

# and in the shift mode, whose scan inputs reach the scan muxes of the
# asynchronous flops only with the scan enable high
$(RECOVERY_TOP)/shift_hold/key: $(RECOVERY_TOP)/hold/eca_top.odb FORCE
	$(call write_key,$(RECOVERY_TOP)/hold/key constraints/eca_top_shift.sdc)

$(RECOVERY_TOP)/shift_hold/eca_top.odb: $(RECOVERY_TOP)/shift_hold/key
	$(call recovery_top_stage,shift_hold,recovery_hold,hold,SDC=constraints/eca_top_shift.sdc SLICE_LEF=$(RECOVERY_SLICE_VIEWS)/eca_slice.lef \
	  SLICE_LIB=$(RECOVERY_SLICE_VIEWS)/eca_slice_fast.lib)

$(RECOVERY_TOP)/shift_hold/eca_top.def: $(RECOVERY_TOP)/shift_hold/eca_top.odb ;

# spare groups by the spare revision's rule, on the routed and filled top
$(RECOVERY_TOP)/spare/key: $(RECOVERY_TOP)/shift_hold/eca_top.odb FORCE
	$(call write_key,$(RECOVERY_TOP)/shift_hold/key $(TOP_FLOW) $(SPARE_LIB) flow/eca_top/spare.tcl)

$(RECOVERY_TOP)/spare/eca_top.odb: $(RECOVERY_TOP)/spare/key
	$(call recovery_top_stage,spare,spare,,START_DEF=$(RECOVERY_TOP)/shift_hold/eca_top.def $(RECOVERY_TOP_ENV) $(RECOVERY_TOP_TREE_ENV))

# the reset mend, rewired in metal on the routed top
$(RECOVERY_TOP)/reset/key: $(RECOVERY_TOP)/spare/eca_top.odb FORCE
	$(call write_key,$(RECOVERY_TOP)/spare/key $(TOP_FLOW) flow/eco/eco.tcl flow/eca_top/reset_sync.tcl)

$(RECOVERY_TOP)/reset/eca_top.odb: $(RECOVERY_TOP)/reset/key
	$(call recovery_top_stage,reset,reset_sync,spare,$(RECOVERY_TOP_TREE_ENV))

$(RECOVERY_TOP)/final/key: $(RECOVERY_TOP)/reset/eca_top.odb FORCE
	$(call write_key,$(RECOVERY_TOP)/reset/key $(RECOVERY_TOP_FLOW) flow/eca_top/recovery_final.tcl)

$(RECOVERY_TOP)/final/eca_top.odb: $(RECOVERY_TOP)/final/key
	$(call recovery_top_stage,final,recovery_final,reset,$(RECOVERY_TOP_TREE_ENV))

$(RECOVERY_TOP)/final/eca_top.def $(RECOVERY_TOP)/final/eca_top.v: $(RECOVERY_TOP)/final/eca_top.odb ;

$(RECOVERY_TOP)/final/eca_top.gds: $(RECOVERY_TOP)/final/eca_top.def $(RECOVERY_SLICE)/final/eca_slice.gds $(RECOVERY_SLICE_VIEWS)/eca_slice.lef scripts/stream_gds.py
	@echo "eca_top recovery gds"
	@$(PYTHON) scripts/stream_gds.py --def $(RECOVERY_TOP)/final/eca_top.def --top eca_top \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --platform $(PLATFORM) \
	  --lef $(RECOVERY_SLICE_VIEWS)/eca_slice.lef --gds $(RECOVERY_SLICE)/final/eca_slice.gds --allow-empty fakeregfile_128x64 --out $@ \
	  > $(RECOVERY_TOP)/final/stream.log 2>&1 || { tail -20 $(RECOVERY_TOP)/final/stream.log; exit 1; }

floorplan-eca_top_recovery: $(RECOVERY_TOP)/floorplan/eca_top.odb
place-eca_top_recovery: $(RECOVERY_TOP)/place/eca_top.odb
cts-eca_top_recovery: $(RECOVERY_TOP)/cts/eca_top.odb
route-eca_top_recovery: $(RECOVERY_TOP)/route/eca_top.odb
loop-eca_top_recovery: $(RECOVERY_TOP)/loop/eca_top.odb
hold-eca_top_recovery: $(RECOVERY_TOP)/shift_hold/eca_top.odb
final-eca_top_recovery: $(RECOVERY_TOP)/final/eca_top.odb $(RECOVERY_TOP)/final/eca_top.gds

recovery-layout: final-eca_top_recovery

$(RECOVERY_TOP)/final/eca_top.png: $(RECOVERY_TOP)/final/eca_top.odb flow/lib/picture.tcl
	@DEF=$(abspath $(RECOVERY_TOP)/final/eca_top.def) PICTURE=$(abspath $@) EXTRA_LEFS=$(abspath $(RECOVERY_SLICE_VIEWS)/eca_slice.lef) HIGHLIGHT='spare_*' \
	  $(SPARE_PICTURE_RUN) flow/lib/picture.tcl > $(RECOVERY_TOP)/final/picture.log 2>&1 || { tail -20 $(RECOVERY_TOP)/final/picture.log; exit 1; }

recovery-picture: $(RECOVERY_TOP)/final/eca_top.png

.PHONY: recovery-picture

$(RECOVERY_SLICE)/final/eca_slice.png: $(RECOVERY_SLICE)/final/eca_slice.odb flow/lib/picture.tcl
	@DEF=$(abspath $(RECOVERY_SLICE)/final/eca_slice.def) PICTURE=$(abspath $@) EXTRA_LEFS=$(PLATFORM)/lef/fakeregfile_128x64.lef HIGHLIGHT='spare_*' PICTURE_SIZE=800 \
	  $(SPARE_PICTURE_RUN) flow/lib/picture.tcl > $(RECOVERY_SLICE)/final/picture.log 2>&1 || { tail -20 $(RECOVERY_SLICE)/final/picture.log; exit 1; }

recovery-pictures: $(RECOVERY_TOP)/final/eca_top.png $(RECOVERY_SLICE)/final/eca_slice.png

.PHONY: recovery-pictures
