# spare revision of both levels, a stage on the ECO revision's final layouts,
# and the metal revision of the top, a metal-only stage on the spare top
SPARE_SLICE := $(BUILD)/eca_slice_spare
SPARE_TOP := $(BUILD)/eca_top_spare
METAL_TOP := $(BUILD)/eca_top_metal
SPARE_SLICE_VIEWS := $(SPARE_SLICE)/views
SPARE_LIB := $(ECO_LIB) flow/spare/spare.tcl

.PHONY: spare-layout metal-layout final-eca_slice_spare views-eca_slice_spare final-eca_top_spare final-eca_top_metal

# slice: spare groups on the ECO slice
$(SPARE_SLICE)/spare/key: $(ECO_SLICE)/final/eca_slice.odb FORCE
	$(call write_key,$(ECO_SLICE)/final/key $(FLOW_LIB) $(SPARE_LIB) $(ECO_SLICE_SDC) flow/eca_slice/setup.tcl flow/eca_slice/spare.tcl)

$(SPARE_SLICE)/spare/eca_slice.odb: $(SPARE_SLICE)/spare/key
	@echo "eca_slice spare"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_slice STAGE_DIR=$(@D) PREVIOUS_DB=$(ECO_SLICE)/final/eca_slice.odb SDC=$(SDC_eca_slice_eco) \
	  $(PNR_RUN) flow/eca_slice/spare.tcl > $(@D)/spare.log 2>&1 || { tail -20 $(@D)/spare.log; exit 1; }

$(SPARE_SLICE)/final/key: $(SPARE_SLICE)/spare/eca_slice.odb FORCE
	$(call write_key,$(SPARE_SLICE)/spare/key $(FLOW_LIB) flow/eca_slice/setup.tcl flow/eca_slice/final.tcl)

$(SPARE_SLICE)/final/eca_slice.odb: $(SPARE_SLICE)/final/key
	@echo "eca_slice spare final"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_slice STAGE_DIR=$(@D) PREVIOUS_DB=$(SPARE_SLICE)/spare/eca_slice.odb SDC=$(SDC_eca_slice_eco) \
	  $(PNR_RUN) flow/eca_slice/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }

$(SPARE_SLICE)/final/eca_slice.def $(SPARE_SLICE)/final/eca_slice.v $(foreach corner,$(VIEW_CORNERS),$(SPARE_SLICE)/final/eca_slice_$(corner).spef): $(SPARE_SLICE)/final/eca_slice.odb ;

$(SPARE_SLICE)/final/eca_slice.gds: $(SPARE_SLICE)/final/eca_slice.def flow/lib/stream_gds.py
	@echo "eca_slice spare gds"
	@$(PYTHON) flow/lib/stream_gds.py --def $< --top eca_slice --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(PLATFORM)/lef/fakeregfile_128x64.lef --allow-empty 'fakeregfile_128x64' --out $(SPARE_SLICE)/final/partial.gds \
	  > $(SPARE_SLICE)/final/stream.log 2>&1 || { tail -20 $(SPARE_SLICE)/final/stream.log; exit 1; }
	@mv $(SPARE_SLICE)/final/partial.gds $@

$(SPARE_SLICE_VIEWS)/key: $(SPARE_SLICE)/final/eca_slice.odb FORCE
	$(call write_key,$(SPARE_SLICE)/final/key $(FLOW_LIB) flow/eca_slice/abstract.tcl)

$(SPARE_SLICE_VIEWS)/eca_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SPARE_SLICE_VIEWS)/eca_slice_$(corner).lib) &: $(SPARE_SLICE_VIEWS)/key
	@echo "eca_slice spare views"
	@mkdir -p $(SPARE_SLICE_VIEWS)
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=eca_slice STAGE_DIR=$(SPARE_SLICE_VIEWS) CORNER=$$corner PREVIOUS_DB=$(SPARE_SLICE)/final/eca_slice.odb \
	    SPEF=$(SPARE_SLICE)/final/eca_slice_$$corner.spef SDC=$(SDC_eca_slice_eco) $(PNR_RUN) flow/eca_slice/abstract.tcl \
	    > $(SPARE_SLICE_VIEWS)/abstract-$$corner.log 2>&1 || { tail -20 $(SPARE_SLICE_VIEWS)/abstract-$$corner.log; exit 1; }; \
	done

final-eca_slice_spare: $(SPARE_SLICE)/final/eca_slice.odb $(SPARE_SLICE)/final/eca_slice.gds
views-eca_slice_spare: $(SPARE_SLICE_VIEWS)/eca_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SPARE_SLICE_VIEWS)/eca_slice_$(corner).lib)

# top: spare groups on the ECO top, read with the spare slice's abstract
SPARE_TOP_VIEWS := $(SPARE_SLICE_VIEWS)/eca_slice.lef $(SPARE_SLICE_VIEWS)/eca_slice_slow.lib $(SPARE_SLICE_VIEWS)/eca_slice_fast.lib
SPARE_TOP_ENV = SDC=$(SDC_eca_top) SLICE_LIB_SLOW=$(SPARE_SLICE_VIEWS)/eca_slice_slow.lib \
  SLICE_LIB_FAST=$(SPARE_SLICE_VIEWS)/eca_slice_fast.lib

$(SPARE_TOP)/spare/key: $(ECO_TOP)/final/eca_top.odb $(SPARE_TOP_VIEWS) FORCE
	$(call write_key,$(ECO_TOP)/final/key $(SPARE_SLICE_VIEWS)/key $(SPARE_TOP_VIEWS) $(TOP_FLOW) $(SPARE_LIB) flow/eca_top/spare.tcl)

$(SPARE_TOP)/spare/eca_top.odb: $(SPARE_TOP)/spare/key
	@echo "eca_top spare"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_top STAGE_DIR=$(@D) START_DEF=$(ECO_TOP)/final/eca_top.def SLICE_LEF=$(SPARE_SLICE_VIEWS)/eca_slice.lef \
	  $(SPARE_TOP_ENV) $(PNR_RUN) flow/eca_top/spare.tcl > $(@D)/spare.log 2>&1 || { tail -20 $(@D)/spare.log; exit 1; }

$(SPARE_TOP)/final/key: $(SPARE_TOP)/spare/eca_top.odb FORCE
	$(call write_key,$(SPARE_TOP)/spare/key $(TOP_FLOW) flow/eca_top/final.tcl)

$(SPARE_TOP)/final/eca_top.odb: $(SPARE_TOP)/final/key
	@echo "eca_top spare final"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_top STAGE_DIR=$(@D) PREVIOUS_DB=$(SPARE_TOP)/spare/eca_top.odb $(SPARE_TOP_ENV) \
	  $(PNR_RUN) flow/eca_top/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }

$(SPARE_TOP)/final/eca_top.def $(SPARE_TOP)/final/eca_top.v: $(SPARE_TOP)/final/eca_top.odb ;

$(SPARE_TOP)/final/eca_top.gds: $(SPARE_TOP)/final/eca_top.def $(SPARE_SLICE)/final/eca_slice.gds $(SPARE_SLICE_VIEWS)/eca_slice.lef scripts/stream_gds.py
	@echo "eca_top spare gds"
	@$(PYTHON) scripts/stream_gds.py --def $(SPARE_TOP)/final/eca_top.def --top eca_top \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --platform $(PLATFORM) \
	  --lef $(SPARE_SLICE_VIEWS)/eca_slice.lef --gds $(SPARE_SLICE)/final/eca_slice.gds --allow-empty fakeregfile_128x64 --out $@ \
	  > $(SPARE_TOP)/final/stream.log 2>&1 || { tail -20 $(SPARE_TOP)/final/stream.log; exit 1; }

final-eca_top_spare: $(SPARE_TOP)/final/eca_top.odb $(SPARE_TOP)/final/eca_top.gds

spare-layout: final-eca_slice_spare views-eca_slice_spare final-eca_top_spare

# top: ECO 3 in metal on the spare top
$(METAL_TOP)/metal/key: $(SPARE_TOP)/final/eca_top.odb FORCE
	$(call write_key,$(SPARE_TOP)/final/key $(TOP_FLOW) $(SPARE_LIB) flow/eca_top/metal_reserve_off.tcl)

$(METAL_TOP)/metal/eca_top.odb: $(METAL_TOP)/metal/key
	@echo "eca_top metal reserve_off"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_top STAGE_DIR=$(@D) PREVIOUS_DB=$(SPARE_TOP)/final/eca_top.odb $(SPARE_TOP_ENV) \
	  $(PNR_RUN) flow/eca_top/metal_reserve_off.tcl > $(@D)/metal.log 2>&1 || { tail -20 $(@D)/metal.log; exit 1; }

$(METAL_TOP)/final/key: $(METAL_TOP)/metal/eca_top.odb FORCE
	$(call write_key,$(METAL_TOP)/metal/key $(TOP_FLOW) flow/eca_top/final.tcl)

$(METAL_TOP)/final/eca_top.odb: $(METAL_TOP)/final/key
	@echo "eca_top metal final"
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=eca_top STAGE_DIR=$(@D) PREVIOUS_DB=$(METAL_TOP)/metal/eca_top.odb $(SPARE_TOP_ENV) \
	  $(PNR_RUN) flow/eca_top/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }

$(METAL_TOP)/final/eca_top.def $(METAL_TOP)/final/eca_top.v: $(METAL_TOP)/final/eca_top.odb ;

$(METAL_TOP)/final/eca_top.gds: $(METAL_TOP)/final/eca_top.def $(SPARE_SLICE)/final/eca_slice.gds $(SPARE_SLICE_VIEWS)/eca_slice.lef scripts/stream_gds.py
	@echo "eca_top metal gds"
	@$(PYTHON) scripts/stream_gds.py --def $(METAL_TOP)/final/eca_top.def --top eca_top \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --platform $(PLATFORM) \
	  --lef $(SPARE_SLICE_VIEWS)/eca_slice.lef --gds $(SPARE_SLICE)/final/eca_slice.gds --allow-empty fakeregfile_128x64 --out $@ \
	  > $(METAL_TOP)/final/stream.log 2>&1 || { tail -20 $(METAL_TOP)/final/stream.log; exit 1; }

final-eca_top_metal: $(METAL_TOP)/final/eca_top.odb $(METAL_TOP)/final/eca_top.gds

metal-layout: final-eca_top_metal

# pictures of the spare groups, drawn in the viewer offscreen
SPARE_PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(THREADS)

$(SPARE_TOP)/final/eca_top.png: $(SPARE_TOP)/final/eca_top.odb flow/lib/picture.tcl
	@DEF=$(abspath $(SPARE_TOP)/final/eca_top.def) PICTURE=$(abspath $@) EXTRA_LEFS=$(abspath $(SPARE_SLICE_VIEWS)/eca_slice.lef) HIGHLIGHT='spare_*' \
	  $(SPARE_PICTURE_RUN) flow/lib/picture.tcl > $(SPARE_TOP)/final/picture.log 2>&1 || { tail -20 $(SPARE_TOP)/final/picture.log; exit 1; }

$(SPARE_SLICE)/final/eca_slice.png: $(SPARE_SLICE)/final/eca_slice.odb flow/lib/picture.tcl
	@DEF=$(abspath $(SPARE_SLICE)/final/eca_slice.def) PICTURE=$(abspath $@) EXTRA_LEFS=$(PLATFORM)/lef/fakeregfile_128x64.lef HIGHLIGHT='spare_*' PICTURE_SIZE=800 \
	  $(SPARE_PICTURE_RUN) flow/lib/picture.tcl > $(SPARE_SLICE)/final/picture.log 2>&1 || { tail -20 $(SPARE_SLICE)/final/picture.log; exit 1; }

spare-pictures: $(SPARE_TOP)/final/eca_top.png $(SPARE_SLICE)/final/eca_slice.png

.PHONY: spare-pictures
