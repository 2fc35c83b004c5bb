SYNTH_THREADS = 4

SYNTH_SOURCES_eca_slice = rtl/pkg/eca_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
SYNTH_SOURCES_eca_top = $(SYNTH_SOURCES_eca_slice) $(wildcard rtl/top/*.sv)

# The ECO revision is synthesized from the patched copy with the base
# constraints. The ECO slice's own source the base files from the folder above
# theirs, which the script's SDC reader refuses, and they add only the budgets
# of its two new ports.
SYNTH_SOURCES_eca_slice_eco = $(ECO_SRC)/rtl/pkg/eca_pkg.sv $(wildcard $(ECO_SRC)/rtl/common/*.sv) \
  $(wildcard $(ECO_SRC)/rtl/slice/*.sv)
SYNTH_SOURCES_eca_top_eco = $(SYNTH_SOURCES_eca_slice_eco) $(wildcard $(ECO_SRC)/rtl/top/*.sv)

# The metal revision's RTL without the reset mend gives the netlist that the
# respin and recovery tops are laid out from; the reset mend is made on their
# routed layouts. The patched copies with the mend give the references of the
# equivalence: eca_top_reset for the base revision, eca_top_eco for the ECO and
# spare revisions, eca_top_metal_reset for the metal, respin and recovery ones.
SYNTH_SOURCES_eca_top_metal = $(METAL_FROZEN_SRC)/rtl/pkg/eca_pkg.sv $(wildcard $(METAL_FROZEN_SRC)/rtl/common/*.sv) \
  $(wildcard $(METAL_FROZEN_SRC)/rtl/slice/*.sv) $(wildcard $(METAL_FROZEN_SRC)/rtl/top/*.sv)
SYNTH_SOURCES_eca_top_metal_reset = $(METAL_SRC)/rtl/pkg/eca_pkg.sv $(wildcard $(METAL_SRC)/rtl/common/*.sv) \
  $(wildcard $(METAL_SRC)/rtl/slice/*.sv) $(wildcard $(METAL_SRC)/rtl/top/*.sv)
SYNTH_SOURCES_eca_top_reset = $(RESET_SRC)/rtl/pkg/eca_pkg.sv $(wildcard $(RESET_SRC)/rtl/common/*.sv) \
  $(wildcard $(RESET_SRC)/rtl/slice/*.sv) $(wildcard $(RESET_SRC)/rtl/top/*.sv)

# each top reads its slice's slow view; the view is a prerequisite of the
# synthesis key, so that the netlist does not depend on which targets were
# built before it (a top synthesized while its slice view was still missing
# kept the slice a black box and came out different)
SLICE_SLOW_LIB = build/eca_slice/views/eca_slice_slow.lib
SYNTH_MACRO_LIB_eca_slice = -
SYNTH_MACRO_LIB_eca_top = $(SLICE_SLOW_LIB)
ECO_SLICE_SLOW_LIB = build/eca_slice_eco/views/eca_slice_slow.lib
SYNTH_MACRO_LIB_eca_slice_eco = -
SYNTH_MACRO_LIB_eca_top_eco = $(ECO_SLICE_SLOW_LIB)
SPARE_SLICE_SLOW_LIB = build/eca_slice_spare/views/eca_slice_slow.lib
SYNTH_MACRO_LIB_eca_top_metal = $(SPARE_SLICE_SLOW_LIB)
SYNTH_MACRO_LIB_eca_top_metal_reset = $(SPARE_SLICE_SLOW_LIB)
SYNTH_MACRO_LIB_eca_top_reset = $(SLICE_SLOW_LIB)

# gatesyn runs again when the content of its inputs changes, not their dates
define synth_rules
build/$(1)/synth/key: FORCE
	$$(call write_key,tools/synth.tcl $$(wildcard constraints/$(2)_*.sdc) $$(SYNTH_SOURCES_$(1)) $$(filter-out -,$$(SYNTH_MACRO_LIB_$(1))))

build/$(1)/synth/$(2).v: build/$(1)/synth/key
	mkdir -p build/$(1)/synth
	find build/$(1)/synth -mindepth 1 ! -name key -delete
	gatesyn tools/synth.tcl $(2) build/$(1)/synth $$(SYNTH_THREADS) constraints/$(2)_func.sdc \
	    $$(SYNTH_MACRO_LIB_$(1)) $$(SYNTH_SOURCES_$(1)) > build/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[02]' build/$(1)/synth/synth.log || true

build/$(1)/synth/$(2).cells.txt: build/$(1)/synth/$(2).v
	test -s $$@
	cat $$@

synth-$(1): build/$(1)/synth/$(2).v build/$(1)/synth/$(2).cells.txt
endef

$(foreach level,eca_slice eca_top,$(eval $(call synth_rules,$(level),$(level))))
$(eval $(call synth_rules,eca_slice_eco,eca_slice))
$(eval $(call synth_rules,eca_top_eco,eca_top))
$(eval $(call synth_rules,eca_top_metal,eca_top))
$(eval $(call synth_rules,eca_top_metal_reset,eca_top))
$(eval $(call synth_rules,eca_top_reset,eca_top))

build/eca_slice_eco/synth/key build/eca_top_eco/synth/key: $(ECO_SRC)/applied
build/eca_top_metal/synth/key: $(METAL_FROZEN_SRC)/applied
build/eca_top_metal_reset/synth/key: $(METAL_SRC)/applied
build/eca_top_reset/synth/key: $(RESET_SRC)/applied

build/eca_top/synth/key: $(SLICE_SLOW_LIB)
build/eca_top_eco/synth/key: $(ECO_SLICE_SLOW_LIB)
build/eca_top_metal/synth/key: $(SPARE_SLICE_SLOW_LIB)
build/eca_top_metal_reset/synth/key: $(SPARE_SLICE_SLOW_LIB)
build/eca_top_reset/synth/key: $(SLICE_SLOW_LIB)

synth: synth-eca_slice synth-eca_top

.PHONY: synth synth-eca_slice synth-eca_top synth-eca_slice_eco synth-eca_top_eco synth-eca_top_metal \
  synth-eca_top_metal_reset synth-eca_top_reset
