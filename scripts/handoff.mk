HANDOFF_REVISIONS ?= base eco spare metal respin recovery
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
HANDOFF_CODE := scripts/handoff.mk scripts/handoff_views.tcl scripts/handoff_check.py scripts/pin_order.py $(FLOW_LIB) \
  flow/eca_slice/setup.tcl flow/eca_top/setup.tcl $(wildcard constraints/*.sdc)

# the base revision's layouts are in build/<level>, every other one's in build/<level>_<revision>
revision_dir = $(BUILD)/$(1)$(if $(filter base,$(2)),,_$(2))

# a revision's own constraints, where it has them, are in constraints/<revision>;
# the spare, metal, respin and recovery revisions keep the ECO revision's, and
# the metal and respin tops hold the spare slice
sdc_revision = $(if $(filter spare metal respin recovery,$(1)),eco,$(1))
slice_revision = $(if $(filter metal respin,$(1)),spare,$(1))
revision_sdc = $(firstword $(wildcard constraints/$(call sdc_revision,$(2))/$(1)_$(3).sdc) constraints/$(1)_$(3).sdc)
mode_sdcs = $(foreach mode,$(HANDOFF_MODES),$(mode):$(call revision_sdc,$(1),$(2),$(mode)))

# in recipes, where the stem is the revision
slice_final = $(call revision_dir,eca_slice,$(call slice_revision,$*))/final
slice_views = $(call revision_dir,eca_slice,$(call slice_revision,$*))/views
top_final = $(call revision_dir,eca_top,$*)/final
slice_inputs = $(addprefix $(slice_final)/eca_slice,.odb .def .v .gds $(VIEW_CORNERS:%=_%.spef)) $(slice_final)/corners.txt $(slice_final)/timing.rpt \
  $(slice_views)/eca_slice.lef $(VIEW_CORNERS:%=$(slice_views)/eca_slice_%.lib) $(wildcard constraints/$(call sdc_revision,$*)/*.sdc)
top_inputs = $(addprefix $(top_final)/eca_top,.odb .def .v .gds _slow.spef _fast.spef) $(top_final)/corners.txt $(top_final)/timing.rpt \
  $(VIEW_CORNERS:%=$(slice_views)/eca_slice_%.lib) $(slice_final)/eca_slice.gds $(wildcard constraints/$(call sdc_revision,$*)/*.sdc)

HANDOFF_KEYS := $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_WORK)/$(revision)/eca_slice.key $(HANDOFF_WORK)/$(revision)/eca_top.key)
HANDOFF_SLICES := $(HANDOFF_REVISIONS:%=$(HANDOFF_WORK)/%/eca_slice.done)
HANDOFF_TOPS := $(HANDOFF_REVISIONS:%=$(HANDOFF_WORK)/%/eca_top.done)
HANDOFF_MANIFESTS := $(HANDOFF_REVISIONS:%=$(HANDOFF)/%/MANIFEST.txt)

.PHONY: handoff handoff-bad handoff-pin-order-bad handoff-gds-bad handoff-views-bad $(HANDOFF_REVISIONS:%=handoff-%)

handoff: $(HANDOFF_REVISIONS:%=handoff-%)

$(HANDOFF_REVISIONS:%=handoff-%): handoff-%: $(HANDOFF)/%/MANIFEST.txt

# The final layouts are named in the keys only, never as prerequisites, so the
# hand-off reads them as they are and never starts a level's flow. A missing
# input stops it here.
define handoff_key
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "handoff $*: no input $$file"; exit 1; }; done
	@sha256sum $(sort $(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(filter %/eca_slice.key,$(HANDOFF_KEYS)): $(HANDOFF_WORK)/%/eca_slice.key: FORCE
	$(call handoff_key,$(slice_inputs) $(HANDOFF_CODE))

$(filter %/eca_top.key,$(HANDOFF_KEYS)): $(HANDOFF_WORK)/%/eca_top.key: FORCE
	$(call handoff_key,$(top_inputs) $(HANDOFF_CODE))

# one router session a view, corner or mode, logged beside its folder
handoff_session = mkdir -p $(2) && LEVEL=$(1) STAGE_DIR=$(2) VIEW=$(3) $(4) $(PNR_RUN) scripts/handoff_views.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# the hand-off's SPEF files carry an empty *DATE, as the router writes it, so
# that a rebuild gives the same bytes: the open extraction fills in the time of
# day, and no timing rests on that line
undate_spef = sed -i -e '1,20s/^\*DATE ".*"$$/*DATE ""/' $(1)

# a check's report is kept in the work folder and shown
handoff_report = $(1) > $(2) 2>&1 || { cat $(2); exit 1; }; cat $(2)

$(HANDOFF_SLICES): $(HANDOFF_WORK)/%/eca_slice.done: $(HANDOFF_WORK)/%/eca_slice.key
	@echo "handoff $* eca_slice"
	@rm -rf $@ $(HANDOFF)/$*/MANIFEST.txt $(HANDOFF)/$*/eca_slice $(@D)/eca_slice && mkdir -p $(HANDOFF)/$*/eca_slice $(@D)/eca_slice
	@cp $(addprefix $(slice_final)/eca_slice,.v .gds $(VIEW_CORNERS:%=_%.spef)) $(slice_views)/eca_slice.lef $(HANDOFF)/$*/eca_slice/
	@$(call undate_spef,$(VIEW_CORNERS:%=$(HANDOFF)/$*/eca_slice/eca_slice_%.spef))
	@for corner in $(VIEW_CORNERS); do \
	  $(call handoff_session,eca_slice,$(@D)/eca_slice/liberty-$$corner,liberty,CORNER=$$corner \
	    SDC=$(call revision_sdc,eca_slice,$*,func) \
	    PREVIOUS_DB=$(slice_final)/eca_slice.odb SPEF=$(slice_final)/eca_slice_$$corner.spef \
	    OUT=$(HANDOFF)/$*/eca_slice/eca_slice_$$corner.lib); \
	done
	@for pair in $(call mode_sdcs,eca_slice,$*); do \
	  mode=$${pair%%:*}; \
	  $(call handoff_session,eca_slice,$(@D)/eca_slice/sdc-$$mode,sdc,SDC=$${pair#*:} \
	    PREVIOUS_DB=$(slice_final)/eca_slice.odb SPEF_SLOW=$(slice_final)/eca_slice_slow.spef \
	    SPEF_FAST=$(slice_final)/eca_slice_fast.spef OUT=$(HANDOFF)/$*/eca_slice/eca_slice_$$mode.sdc); \
	  $(call handoff_session,eca_slice,$(@D)/eca_slice/readback-$$mode,readback,SDC=$(HANDOFF)/$*/eca_slice/eca_slice_$$mode.sdc \
	    PREVIOUS_DB=$(slice_final)/eca_slice.odb SPEF_SLOW=$(slice_final)/eca_slice_slow.spef \
	    SPEF_FAST=$(slice_final)/eca_slice_fast.spef); \
	done
	@$(call handoff_report,$(PYTHON) scripts/handoff_check.py views --level eca_slice --dir $(HANDOFF)/$*/eca_slice \
	  --work $(@D)/eca_slice --def $(slice_final)/eca_slice.def --final-corners $(slice_final)/corners.txt --final-timing $(slice_final)/timing.rpt \
	  --views $(slice_views),$(@D)/eca_slice/views.txt)
	@touch $@

# the top's typical SPEF is extracted here, except the respin's and the
# recovery's, whose final stage extracts as sign-off does, with one set of
# rules for every corner; each of the top's models reads the slice's model of
# the same corner
$(HANDOFF_TOPS): $(HANDOFF_WORK)/%/eca_top.done: $(HANDOFF_WORK)/%/eca_top.key
	@echo "handoff $* eca_top"
	@rm -rf $@ $(HANDOFF)/$*/MANIFEST.txt $(HANDOFF)/$*/eca_top $(@D)/eca_top && mkdir -p $(HANDOFF)/$*/eca_top $(@D)/eca_top
	@$(call handoff_report,$(PYTHON) scripts/handoff_check.py gds $(top_final)/eca_top.gds --top eca_top \
	  --cell eca_slice --instances 8 --reference $(slice_final)/eca_slice.gds,$(@D)/eca_top/gds.txt)
	@$(PYTHON) scripts/pin_order.py write $(top_final)/eca_top.def --out $(HANDOFF)/$*/eca_top/eca_top_pins.csv
	@$(call handoff_report,$(PYTHON) scripts/pin_order.py check $(HANDOFF)/$*/eca_top/eca_top_pins.csv,$(@D)/eca_top/pin_order.txt)
	@cp $(addprefix $(top_final)/eca_top,.v .gds _slow.spef _fast.spef) $(HANDOFF)/$*/eca_top/
	@$(if $(filter respin recovery,$*),cp $(top_final)/extracted.spef $(HANDOFF)/$*/eca_top/eca_top_typical.spef,\
	  $(call handoff_session,eca_top,$(@D)/eca_top/spef-typical,spef,CORNER=typical \
	  SLICE_LIB=$(slice_views)/eca_slice_typical.lib PREVIOUS_DB=$(top_final)/eca_top.odb \
	  OUT=$(HANDOFF)/$*/eca_top/eca_top_typical.spef))
	@$(call undate_spef,$(VIEW_CORNERS:%=$(HANDOFF)/$*/eca_top/eca_top_%.spef))
	@$(call handoff_session,eca_top,$(@D)/eca_top/lef,lef,PREVIOUS_DB=$(top_final)/eca_top.odb \
	  OUT=$(HANDOFF)/$*/eca_top/eca_top.lef)
	@for corner in $(VIEW_CORNERS); do \
	  $(call handoff_session,eca_top,$(@D)/eca_top/liberty-$$corner,liberty,CORNER=$$corner \
	    SDC=$(call revision_sdc,eca_top,$*,func) \
	    SLICE_LIB=$(slice_views)/eca_slice_$$corner.lib PREVIOUS_DB=$(top_final)/eca_top.odb \
	    SPEF=$(HANDOFF)/$*/eca_top/eca_top_$$corner.spef OUT=$(HANDOFF)/$*/eca_top/eca_top_$$corner.lib); \
	done
	@for pair in $(call mode_sdcs,eca_top,$*); do \
	  mode=$${pair%%:*}; \
	  $(call handoff_session,eca_top,$(@D)/eca_top/sdc-$$mode,sdc,SDC=$${pair#*:} \
	    SLICE_LIB_SLOW=$(slice_views)/eca_slice_slow.lib SLICE_LIB_FAST=$(slice_views)/eca_slice_fast.lib \
	    PREVIOUS_DB=$(top_final)/eca_top.odb SPEF_SLOW=$(top_final)/eca_top_slow.spef \
	    SPEF_FAST=$(top_final)/eca_top_fast.spef OUT=$(HANDOFF)/$*/eca_top/eca_top_$$mode.sdc); \
	  $(call handoff_session,eca_top,$(@D)/eca_top/readback-$$mode,readback,SDC=$(HANDOFF)/$*/eca_top/eca_top_$$mode.sdc \
	    SLICE_LIB_SLOW=$(slice_views)/eca_slice_slow.lib SLICE_LIB_FAST=$(slice_views)/eca_slice_fast.lib \
	    PREVIOUS_DB=$(top_final)/eca_top.odb SPEF_SLOW=$(top_final)/eca_top_slow.spef \
	    SPEF_FAST=$(top_final)/eca_top_fast.spef); \
	done
	@$(call handoff_report,$(PYTHON) scripts/handoff_check.py views --level eca_top --dir $(HANDOFF)/$*/eca_top \
	  --work $(@D)/eca_top --def $(top_final)/eca_top.def --final-corners $(top_final)/corners.txt --final-timing $(top_final)/timing.rpt,$(@D)/eca_top/views.txt)
	@touch $@

$(HANDOFF_MANIFESTS): $(HANDOFF)/%/MANIFEST.txt: $(HANDOFF_WORK)/%/eca_slice.done $(HANDOFF_WORK)/%/eca_top.done
	@cd $(@D) && find eca_slice eca_top -type f | LC_ALL=C sort | while read -r file; do \
	  printf '%s %s %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -d' ' -f1)"; \
	done > MANIFEST.txt.new
	@mv $@.new $@
	@echo "handoff $*: $$(wc -l < $@) files, listed in $@"

# the check must reject the top's pins with two of them swapped
handoff-pin-order-bad: BAD_DIR := $(HANDOFF_WORK)/bad
handoff-pin-order-bad:
	@mkdir -p $(BAD_DIR)
	@test -s $(call revision_dir,eca_top,base)/final/eca_top.def || { echo "handoff: no final DEF of eca_top"; exit 1; }
	@sed -f tests/cases/pin_order_swap.sed $(call revision_dir,eca_top,base)/final/eca_top.def > $(BAD_DIR)/pin_order.def
	@! cmp -s $(call revision_dir,eca_top,base)/final/eca_top.def $(BAD_DIR)/pin_order.def || { echo "the edit left the DEF as it was"; exit 1; }
	@$(PYTHON) scripts/pin_order.py write $(BAD_DIR)/pin_order.def --out $(BAD_DIR)/pin_order.csv
	@rm $(BAD_DIR)/pin_order.def
	$(call expect_fail,$(PYTHON) scripts/pin_order.py check $(BAD_DIR)/pin_order.csv,handoff-pin-order,pin order)

# the GDS check must reject a top whose slice cell was emptied
handoff-gds-bad: BAD_DIR := $(HANDOFF_WORK)/bad
handoff-gds-bad:
	@mkdir -p $(BAD_DIR)
	@$(PYTHON) tests/cases/empty_cell.py $(call revision_dir,eca_top,base)/final/eca_top.gds eca_slice --out $(BAD_DIR)/eca_top.gds
	$(call expect_fail,$(PYTHON) scripts/handoff_check.py gds $(BAD_DIR)/eca_top.gds --top eca_top --cell eca_slice --instances 8 \
	  --reference $(call revision_dir,eca_slice,base)/final/eca_slice.gds,handoff-gds,eca_top GDS)
	@rm $(BAD_DIR)/eca_top.gds

# the comparison must reject an abstract with a pin moved; the other views are the base hand-off's
handoff-views-bad: BAD_DIR := $(HANDOFF_WORK)/bad
handoff-views-bad:
	@test -f $(HANDOFF_WORK)/base/eca_top.done || { echo "handoff-views-bad reads the base hand-off, which is not built"; exit 1; }
	@rm -rf $(BAD_DIR)/views && mkdir -p $(BAD_DIR)/views
	@ln -s $(abspath $(wildcard $(HANDOFF)/base/eca_top/*)) $(BAD_DIR)/views/
	@rm $(BAD_DIR)/views/eca_top.lef
	@sed -f tests/cases/lef_pin_moved.sed $(HANDOFF)/base/eca_top/eca_top.lef > $(BAD_DIR)/views/eca_top.lef
	@! cmp -s $(HANDOFF)/base/eca_top/eca_top.lef $(BAD_DIR)/views/eca_top.lef || { echo "the edit left the LEF as it was"; exit 1; }
	$(call expect_fail,$(PYTHON) scripts/handoff_check.py views --level eca_top --dir $(BAD_DIR)/views --work $(HANDOFF_WORK)/base/eca_top \
	  --def $(call revision_dir,eca_top,base)/final/eca_top.def --final-corners $(call revision_dir,eca_top,base)/final/corners.txt \
	  --final-timing $(call revision_dir,eca_top,base)/final/timing.rpt,handoff-views,eca_top LEF pin shapes)

handoff-bad: handoff-pin-order-bad handoff-gds-bad handoff-views-bad
