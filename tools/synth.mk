SYNTH_THREADS = 4

SYNTH_SOURCES_eca_slice = rtl/pkg/eca_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
SYNTH_SOURCES_eca_top = $(SYNTH_SOURCES_eca_slice) $(wildcard rtl/top/*.sv)

# the top reads the slice's slow view once the slice has one, and keeps it
# a black box until then
SLICE_SLOW_LIB = build/eca_slice/views/eca_slice_slow.lib
SYNTH_MACRO_LIB_eca_slice = -
SYNTH_MACRO_LIB_eca_top = $(if $(wildcard $(SLICE_SLOW_LIB)),$(SLICE_SLOW_LIB),-)

# gatesyn runs again when the content of its inputs changes, not their dates
define synth_rules
build/$(1)/synth/key: FORCE
	$$(call write_key,tools/synth.tcl $$(wildcard constraints/$(1)_*.sdc) $$(SYNTH_SOURCES_$(1)) $$(filter-out -,$$(SYNTH_MACRO_LIB_$(1))))

build/$(1)/synth/$(1).v: build/$(1)/synth/key
	mkdir -p build/$(1)/synth
	find build/$(1)/synth -mindepth 1 ! -name key -delete
	gatesyn tools/synth.tcl $(1) build/$(1)/synth $$(SYNTH_THREADS) constraints/$(1)_func.sdc \
	    $$(SYNTH_MACRO_LIB_$(1)) $$(SYNTH_SOURCES_$(1)) > build/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[02]' build/$(1)/synth/synth.log || true

build/$(1)/synth/$(1).cells.txt: build/$(1)/synth/$(1).v
	test -s $$@
	cat $$@

synth-$(1): build/$(1)/synth/$(1).v build/$(1)/synth/$(1).cells.txt
endef

$(foreach level,eca_slice eca_top,$(eval $(call synth_rules,$(level))))

synth: synth-eca_slice synth-eca_top

.PHONY: synth synth-eca_slice synth-eca_top
