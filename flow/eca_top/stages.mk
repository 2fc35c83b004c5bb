TOP := $(BUILD)/eca_top
TOP_FLOW := $(FLOW_LIB) flow/eca_top/setup.tcl flow/eca_top/trunk.tcl
TOP_TIMING_VIEWS := $(SLICE_VIEWS)/eca_slice_slow.lib $(SLICE_VIEWS)/eca_slice_fast.lib
TOP_ENV = SDC=$(SDC_eca_top) SLICE_LIB_SLOW=$(SLICE_VIEWS)/eca_slice_slow.lib SLICE_LIB_FAST=$(SLICE_VIEWS)/eca_slice_fast.lib
SLICE_GDS := $(SLICE)/final/eca_slice.gds

.PHONY: cts-eca_top route-eca_top reset-eca_top final-eca_top gds-eca_top clock-levels-eca_top

# back end of the top, from its placement
$(TOP)/cts/key: $(TOP)/place/eca_top.odb FORCE
	$(call write_key,$(TOP)/place/key $(TOP_TIMING_VIEWS) $(TOP_FLOW) flow/eca_top/cts.tcl)

$(TOP)/cts/eca_top.odb: $(TOP)/cts/key
	$(call run_stage,eca_top,cts,PREVIOUS_DB=$(TOP)/place/eca_top.odb $(TOP_ENV),cts)

$(TOP)/route/key: $(TOP)/cts/eca_top.odb FORCE
	$(call write_key,$(TOP)/cts/key $(TOP_FLOW) flow/eca_top/congestion.tcl flow/eca_top/eco.tcl flow/eca_top/route.tcl)

$(TOP)/route/eca_top.odb: $(TOP)/route/key
	$(call run_stage,eca_top,route,PREVIOUS_DB=$(TOP)/cts/eca_top.odb $(TOP_ENV),route)

# the reset mend, rewired in metal on the routed top
$(TOP)/reset/key: $(TOP)/route/eca_top.odb FORCE
	$(call write_key,$(TOP)/route/key $(TOP_FLOW) flow/eco/eco.tcl flow/eca_top/reset_sync.tcl)

$(TOP)/reset/eca_top.odb: $(TOP)/reset/key
	$(call run_stage,eca_top,reset,PREVIOUS_DB=$(TOP)/route/eca_top.odb $(TOP_ENV),reset_sync)

$(TOP)/final/key: $(TOP)/reset/eca_top.odb FORCE
	$(call write_key,$(TOP)/reset/key $(TOP_FLOW) flow/eca_top/final.tcl)

$(TOP)/final/eca_top.odb: $(TOP)/final/key
	$(call run_stage,eca_top,final,PREVIOUS_DB=$(TOP)/reset/eca_top.odb $(TOP_ENV),final)

$(TOP)/final/eca_top.def $(TOP)/final/eca_top.v: $(TOP)/final/eca_top.odb ;

# the slice's layout goes in as the cell eca_slice, and without it the stream stops
# here; the SRAMs inside it have no layout of their own
$(TOP)/final/eca_top.gds: $(TOP)/final/eca_top.def $(SLICE_GDS) $(SLICE_VIEWS)/eca_slice.lef scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $(TOP)/final/eca_top.def --top eca_top \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --platform $(PLATFORM) \
	  --lef $(SLICE_VIEWS)/eca_slice.lef --gds $(SLICE_GDS) --allow-empty fakeregfile_128x64 --out $@ \
	  > $(TOP)/final/stream.log 2>&1 || { tail -20 $(TOP)/final/stream.log; exit 1; }

cts-eca_top: $(TOP)/cts/eca_top.odb
route-eca_top: $(TOP)/route/eca_top.odb
reset-eca_top: $(TOP)/reset/eca_top.odb
final-eca_top: $(TOP)/final/eca_top.odb $(TOP)/final/eca_top.gds
gds-eca_top: $(TOP)/final/eca_top.gds

# clock insertion delay and skew over both levels, flat
SLICE_FINAL := $(SLICE)/final
clock-levels-eca_top: $(TOP)/final/eca_top.odb
	REPORT_DIR=$(TOP)/final SDC=$(SDC_eca_top) TOP_NETLIST=$(TOP)/final/eca_top.v \
	  TOP_SPEF_SLOW=$(TOP)/final/eca_top_slow.spef TOP_SPEF_FAST=$(TOP)/final/eca_top_fast.spef \
	  SLICE_NETLIST=$(SLICE_FINAL)/eca_slice.v SLICE_SPEF_SLOW=$(SLICE_FINAL)/eca_slice_slow.spef \
	  SLICE_SPEF_FAST=$(SLICE_FINAL)/eca_slice_fast.spef $(PNR_RUN) scripts/clock_levels.tcl \
	  > $(TOP)/final/clock_levels.log 2>&1 || { tail -20 $(TOP)/final/clock_levels.log; exit 1; }
