# respin revision of the top: the metal revision's netlist placed and routed
# afresh in the base floorplan, with the spare slice's views
RESPIN_TOP := $(BUILD)/eca_top_respin
RESPIN_NETLIST := $(BUILD)/eca_top_metal/synth/eca_top.v
RESPIN_VIEWS := $(SPARE_SLICE_VIEWS)/eca_slice.lef $(SPARE_SLICE_VIEWS)/eca_slice_slow.lib $(SPARE_SLICE_VIEWS)/eca_slice_fast.lib
RESPIN_FLOW := $(TOP_FLOW) flow/eca_top/respin.tcl flow/eca_top/extract.tcl
RESPIN_ENV = SDC=$(SDC_eca_top) SLICE_LEF=$(SPARE_SLICE_VIEWS)/eca_slice.lef SLICE_LIB=$(SPARE_SLICE_VIEWS)/eca_slice_slow.lib
RESPIN_TREE_ENV = SDC=$(SDC_eca_top) SLICE_LEF=$(SPARE_SLICE_VIEWS)/eca_slice.lef SLICE_LIB_SLOW=$(SPARE_SLICE_VIEWS)/eca_slice_slow.lib \
  SLICE_LIB_FAST=$(SPARE_SLICE_VIEWS)/eca_slice_fast.lib

.PHONY: respin-layout floorplan-eca_top_respin place-eca_top_respin cts-eca_top_respin route-eca_top_respin hold-eca_top_respin \
  final-eca_top_respin

# one stage of the respin: its name, the script, the stage it starts from and its environment
define respin_stage
	@echo "eca_top respin $(1)"
	@mkdir -p $(RESPIN_TOP)/$(1)
	@rm -f $(RESPIN_TOP)/$(1)/eca_top.odb
	@LEVEL=eca_top STAGE_DIR=$(RESPIN_TOP)/$(1) $(if $(3),PREVIOUS_DB=$(RESPIN_TOP)/$(3)/eca_top.odb) $(4) \
	  $(PNR_RUN) flow/eca_top/$(2).tcl > $(RESPIN_TOP)/$(1)/$(2).log 2>&1 || { tail -20 $(RESPIN_TOP)/$(1)/$(2).log; exit 1; }
endef

$(RESPIN_TOP)/floorplan/key: $(RESPIN_NETLIST) $(RESPIN_VIEWS) FORCE
	$(call write_key,$(RESPIN_NETLIST) $(RESPIN_VIEWS) $(SDC_eca_top) $(wildcard constraints/eca_top_*.sdc) $(FLOW_LIB) \
	  flow/pin_order.csv flow/eca_top/setup.tcl flow/eca_top/floorplan.tcl)

$(RESPIN_TOP)/floorplan/eca_top.odb: $(RESPIN_TOP)/floorplan/key
	$(call respin_stage,floorplan,floorplan,,NETLIST=$(RESPIN_NETLIST) $(RESPIN_ENV))

$(RESPIN_TOP)/pdn/key: $(RESPIN_TOP)/floorplan/eca_top.odb FORCE
	$(call write_key,$(RESPIN_TOP)/floorplan/key $(FLOW_LIB) flow/eca_top/setup.tcl flow/eca_top/pdn.tcl)

$(RESPIN_TOP)/pdn/eca_top.odb: $(RESPIN_TOP)/pdn/key
	$(call respin_stage,pdn,pdn,floorplan,$(RESPIN_ENV))

$(RESPIN_TOP)/place/key: $(RESPIN_TOP)/pdn/eca_top.odb FORCE
	$(call write_key,$(RESPIN_TOP)/pdn/key $(FLOW_LIB) flow/eca_top/setup.tcl flow/eca_top/scan.tcl flow/eca_top/respin_place.tcl)

$(RESPIN_TOP)/place/eca_top.odb: $(RESPIN_TOP)/place/key
	$(call respin_stage,place,respin_place,pdn,$(RESPIN_ENV))

$(RESPIN_TOP)/place/eca_top.def: $(RESPIN_TOP)/place/eca_top.odb ;

$(RESPIN_TOP)/cts/key: $(RESPIN_TOP)/place/eca_top.odb FORCE
	$(call write_key,$(RESPIN_TOP)/place/key $(RESPIN_VIEWS) $(RESPIN_FLOW) flow/eca_top/respin_cts.tcl)

$(RESPIN_TOP)/cts/eca_top.odb: $(RESPIN_TOP)/cts/key
	$(call respin_stage,cts,respin_cts,place,$(RESPIN_TREE_ENV))

$(RESPIN_TOP)/route/key: $(RESPIN_TOP)/cts/eca_top.odb FORCE
	$(call write_key,$(RESPIN_TOP)/cts/key $(RESPIN_FLOW) flow/eca_top/congestion.tcl flow/eca_top/eco.tcl \
	  flow/eca_top/respin_route.tcl)

$(RESPIN_TOP)/route/eca_top.odb: $(RESPIN_TOP)/route/key
	$(call respin_stage,route,respin_route,cts,$(RESPIN_TREE_ENV))

$(RESPIN_TOP)/route/eca_top.def: $(RESPIN_TOP)/route/eca_top.odb ;

# hold at FF once more, with that corner alone loaded
$(RESPIN_TOP)/hold/key: $(RESPIN_TOP)/route/eca_top.odb FORCE
	$(call write_key,$(RESPIN_TOP)/route/key $(RESPIN_FLOW) flow/eca_top/eco.tcl flow/eca_top/respin_hold.tcl)

$(RESPIN_TOP)/hold/eca_top.odb: $(RESPIN_TOP)/hold/key
	$(call respin_stage,hold,respin_hold,route,SDC=$(SDC_eca_top) SLICE_LEF=$(SPARE_SLICE_VIEWS)/eca_slice.lef \
	  SLICE_LIB=$(SPARE_SLICE_VIEWS)/eca_slice_fast.lib)

# and in the shift mode, whose scan inputs reach the scan muxes of the
# asynchronous flops only with the scan enable high
$(RESPIN_TOP)/shift_hold/key: $(RESPIN_TOP)/hold/eca_top.odb FORCE
	$(call write_key,$(RESPIN_TOP)/hold/key constraints/eca_top_shift.sdc)

$(RESPIN_TOP)/shift_hold/eca_top.odb: $(RESPIN_TOP)/shift_hold/key
	$(call respin_stage,shift_hold,respin_hold,hold,SDC=constraints/eca_top_shift.sdc SLICE_LEF=$(SPARE_SLICE_VIEWS)/eca_slice.lef \
	  SLICE_LIB=$(SPARE_SLICE_VIEWS)/eca_slice_fast.lib)

$(RESPIN_TOP)/shift_hold/eca_top.def: $(RESPIN_TOP)/shift_hold/eca_top.odb ;

# spare groups by the spare revision's rule, on the routed and filled top
$(RESPIN_TOP)/spare/key: $(RESPIN_TOP)/shift_hold/eca_top.odb FORCE
	$(call write_key,$(RESPIN_TOP)/shift_hold/key $(TOP_FLOW) $(SPARE_LIB) flow/eca_top/spare.tcl)

$(RESPIN_TOP)/spare/eca_top.odb: $(RESPIN_TOP)/spare/key
	$(call respin_stage,spare,spare,,START_DEF=$(RESPIN_TOP)/shift_hold/eca_top.def $(RESPIN_ENV) $(RESPIN_TREE_ENV))

# the reset mend, rewired in metal on the routed top
$(RESPIN_TOP)/reset/key: $(RESPIN_TOP)/spare/eca_top.odb FORCE
	$(call write_key,$(RESPIN_TOP)/spare/key $(TOP_FLOW) flow/eco/eco.tcl flow/eca_top/reset_sync.tcl)

$(RESPIN_TOP)/reset/eca_top.odb: $(RESPIN_TOP)/reset/key
	$(call respin_stage,reset,reset_sync,spare,$(RESPIN_TREE_ENV))

$(RESPIN_TOP)/final/key: $(RESPIN_TOP)/reset/eca_top.odb FORCE
	$(call write_key,$(RESPIN_TOP)/reset/key $(RESPIN_FLOW) flow/eca_top/respin_final.tcl)

$(RESPIN_TOP)/final/eca_top.odb: $(RESPIN_TOP)/final/key
	$(call respin_stage,final,respin_final,reset,$(RESPIN_TREE_ENV))

$(RESPIN_TOP)/final/eca_top.def $(RESPIN_TOP)/final/eca_top.v: $(RESPIN_TOP)/final/eca_top.odb ;

$(RESPIN_TOP)/final/eca_top.gds: $(RESPIN_TOP)/final/eca_top.def $(SPARE_SLICE)/final/eca_slice.gds $(SPARE_SLICE_VIEWS)/eca_slice.lef scripts/stream_gds.py
	@echo "eca_top respin gds"
	@$(PYTHON) scripts/stream_gds.py --def $(RESPIN_TOP)/final/eca_top.def --top eca_top \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --platform $(PLATFORM) \
	  --lef $(SPARE_SLICE_VIEWS)/eca_slice.lef --gds $(SPARE_SLICE)/final/eca_slice.gds --allow-empty fakeregfile_128x64 --out $@ \
	  > $(RESPIN_TOP)/final/stream.log 2>&1 || { tail -20 $(RESPIN_TOP)/final/stream.log; exit 1; }

floorplan-eca_top_respin: $(RESPIN_TOP)/floorplan/eca_top.odb
place-eca_top_respin: $(RESPIN_TOP)/place/eca_top.odb
cts-eca_top_respin: $(RESPIN_TOP)/cts/eca_top.odb
route-eca_top_respin: $(RESPIN_TOP)/route/eca_top.odb
hold-eca_top_respin: $(RESPIN_TOP)/shift_hold/eca_top.odb
final-eca_top_respin: $(RESPIN_TOP)/final/eca_top.odb $(RESPIN_TOP)/final/eca_top.gds

respin-layout: final-eca_top_respin

$(RESPIN_TOP)/final/eca_top.png: $(RESPIN_TOP)/final/eca_top.odb flow/lib/picture.tcl
	@DEF=$(abspath $(RESPIN_TOP)/final/eca_top.def) PICTURE=$(abspath $@) EXTRA_LEFS=$(abspath $(SPARE_SLICE_VIEWS)/eca_slice.lef) HIGHLIGHT='spare_*' \
	  $(SPARE_PICTURE_RUN) flow/lib/picture.tcl > $(RESPIN_TOP)/final/picture.log 2>&1 || { tail -20 $(RESPIN_TOP)/final/picture.log; exit 1; }

respin-picture: $(RESPIN_TOP)/final/eca_top.png

.PHONY: respin-picture
