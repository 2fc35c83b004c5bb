# ECO revision of both levels: each ECO is a stage on the routed base database,
# and the stages after it are the base flow's own
ECO_SLICE := $(BUILD)/eca_slice_eco
ECO_TOP := $(BUILD)/eca_top_eco
ECO_SLICE_VIEWS := $(ECO_SLICE)/views
ECO_LIB := flow/eco/eco.tcl
SDC_eca_slice_eco := constraints/eco/eca_slice_func.sdc
ECO_SLICE_SDC := $(wildcard constraints/eco/eca_slice_*.sdc)

.PHONY: eco-layout final-eca_slice_eco views-eca_slice_eco final-eca_top_eco

# slice: credit error flag (ECO 2)
$(ECO_SLICE)/eco/key: $(SLICE)/final/eca_slice.odb FORCE
	$(call write_key,$(SLICE)/final/key $(FLOW_LIB) $(ECO_LIB) $(ECO_SLICE_SDC) flow/eca_slice/setup.tcl flow/eca_slice/eco_credit_error.tcl)

$(ECO_SLICE)/eco/eca_slice.odb: $(ECO_SLICE)/eco/key
	@echo "eca_slice eco credit_error"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_slice STAGE_DIR=$(@D) PREVIOUS_DB=$(SLICE)/final/eca_slice.odb BASE_SDC=$(SDC_eca_slice) \
	  SDC=$(SDC_eca_slice_eco) $(PNR_RUN) flow/eca_slice/eco_credit_error.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }

$(ECO_SLICE)/final/key: $(ECO_SLICE)/eco/eca_slice.odb FORCE
	$(call write_key,$(ECO_SLICE)/eco/key $(FLOW_LIB) flow/eca_slice/setup.tcl flow/eca_slice/final.tcl)

$(ECO_SLICE)/final/eca_slice.odb: $(ECO_SLICE)/final/key
	@echo "eca_slice eco final"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_slice STAGE_DIR=$(@D) PREVIOUS_DB=$(ECO_SLICE)/eco/eca_slice.odb SDC=$(SDC_eca_slice_eco) \
	  $(PNR_RUN) flow/eca_slice/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }

$(ECO_SLICE)/final/eca_slice.def $(ECO_SLICE)/final/eca_slice.v $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE)/final/eca_slice_$(corner).spef): $(ECO_SLICE)/final/eca_slice.odb ;

$(ECO_SLICE)/final/eca_slice.gds: $(ECO_SLICE)/final/eca_slice.def flow/lib/stream_gds.py
	@echo "eca_slice eco gds"
	@$(PYTHON) flow/lib/stream_gds.py --def $< --top eca_slice --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(PLATFORM)/lef/fakeregfile_128x64.lef --allow-empty 'fakeregfile_128x64' --out $(ECO_SLICE)/final/partial.gds \
	  > $(ECO_SLICE)/final/stream.log 2>&1 || { tail -20 $(ECO_SLICE)/final/stream.log; exit 1; }
	@mv $(ECO_SLICE)/final/partial.gds $@

# views for the ECO top, one corner a session
$(ECO_SLICE_VIEWS)/key: $(ECO_SLICE)/final/eca_slice.odb FORCE
	$(call write_key,$(ECO_SLICE)/final/key $(FLOW_LIB) flow/eca_slice/abstract.tcl)

$(ECO_SLICE_VIEWS)/eca_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE_VIEWS)/eca_slice_$(corner).lib) &: $(ECO_SLICE_VIEWS)/key
	@echo "eca_slice eco views"
	@mkdir -p $(ECO_SLICE_VIEWS)
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=eca_slice STAGE_DIR=$(ECO_SLICE_VIEWS) CORNER=$$corner PREVIOUS_DB=$(ECO_SLICE)/final/eca_slice.odb \
	    SPEF=$(ECO_SLICE)/final/eca_slice_$$corner.spef SDC=$(SDC_eca_slice_eco) $(PNR_RUN) flow/eca_slice/abstract.tcl \
	    > $(ECO_SLICE_VIEWS)/abstract-$$corner.log 2>&1 || { tail -20 $(ECO_SLICE_VIEWS)/abstract-$$corner.log; exit 1; }; \
	done

final-eca_slice_eco: $(ECO_SLICE)/final/eca_slice.odb $(ECO_SLICE)/final/eca_slice.gds
views-eca_slice_eco: $(ECO_SLICE_VIEWS)/eca_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE_VIEWS)/eca_slice_$(corner).lib)

# top: grant reserve (ECO 1) on the base layout with the ECO slice inside, then
# the credit error flags (ECO 2) with their routing
ECO_TOP_VIEWS := $(ECO_SLICE_VIEWS)/eca_slice.lef $(ECO_SLICE_VIEWS)/eca_slice_slow.lib $(ECO_SLICE_VIEWS)/eca_slice_fast.lib
ECO_TOP_ENV = SDC=$(SDC_eca_top) SLICE_LIB_SLOW=$(ECO_SLICE_VIEWS)/eca_slice_slow.lib \
  SLICE_LIB_FAST=$(ECO_SLICE_VIEWS)/eca_slice_fast.lib

$(ECO_TOP)/eco1/key: $(TOP)/final/eca_top.odb $(ECO_TOP_VIEWS) FORCE
	$(call write_key,$(TOP)/final/key $(ECO_SLICE_VIEWS)/key $(ECO_TOP_VIEWS) $(TOP_FLOW) $(ECO_LIB) flow/eca_top/eco_grant_reserve.tcl)

$(ECO_TOP)/eco1/eca_top.odb: $(ECO_TOP)/eco1/key
	@echo "eca_top eco grant_reserve"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_top STAGE_DIR=$(@D) BASE_DEF=$(TOP)/final/eca_top.def SLICE_LEF=$(ECO_SLICE_VIEWS)/eca_slice.lef \
	  $(ECO_TOP_ENV) $(PNR_RUN) flow/eca_top/eco_grant_reserve.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }

$(ECO_TOP)/eco2/key: $(ECO_TOP)/eco1/eca_top.odb FORCE
	$(call write_key,$(ECO_TOP)/eco1/key $(TOP_FLOW) $(ECO_LIB) flow/eca_top/eco_credit_error.tcl)

$(ECO_TOP)/eco2/eca_top.odb: $(ECO_TOP)/eco2/key
	@echo "eca_top eco credit_error"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_top STAGE_DIR=$(@D) PREVIOUS_DB=$(ECO_TOP)/eco1/eca_top.odb $(ECO_TOP_ENV) \
	  $(PNR_RUN) flow/eca_top/eco_credit_error.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }

$(ECO_TOP)/final/key: $(ECO_TOP)/eco2/eca_top.odb FORCE
	$(call write_key,$(ECO_TOP)/eco2/key $(TOP_FLOW) flow/eca_top/final.tcl)

$(ECO_TOP)/final/eca_top.odb: $(ECO_TOP)/final/key
	@echo "eca_top eco final"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_top STAGE_DIR=$(@D) PREVIOUS_DB=$(ECO_TOP)/eco2/eca_top.odb $(ECO_TOP_ENV) \
	  $(PNR_RUN) flow/eca_top/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }

$(ECO_TOP)/final/eca_top.def $(ECO_TOP)/final/eca_top.v: $(ECO_TOP)/final/eca_top.odb ;

$(ECO_TOP)/final/eca_top.gds: $(ECO_TOP)/final/eca_top.def $(ECO_SLICE)/final/eca_slice.gds $(ECO_SLICE_VIEWS)/eca_slice.lef scripts/stream_gds.py
	@echo "eca_top eco gds"
	@$(PYTHON) scripts/stream_gds.py --def $(ECO_TOP)/final/eca_top.def --top eca_top \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --platform $(PLATFORM) \
	  --lef $(ECO_SLICE_VIEWS)/eca_slice.lef --gds $(ECO_SLICE)/final/eca_slice.gds --allow-empty fakeregfile_128x64 --out $@ \
	  > $(ECO_TOP)/final/stream.log 2>&1 || { tail -20 $(ECO_TOP)/final/stream.log; exit 1; }

final-eca_top_eco: $(ECO_TOP)/final/eca_top.odb $(ECO_TOP)/final/eca_top.gds

eco-layout: final-eca_slice_eco views-eca_slice_eco final-eca_top_eco
