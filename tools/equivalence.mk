EQ_THREADS = 4
EQ_WALL_S = 1800

# the netlist under proof, the synthesized one unless the flow names another;
# the partition stays a black box at the top, compared at its pins
EQ_NETLIST_eca_slice ?= build/eca_slice/synth/eca_slice.v
EQ_NETLIST_eca_top ?= build/eca_top/synth/eca_top.v

# an ECO level proves ECO_NETLIST when it is given, such as the layout's final netlist
EQ_NETLIST_eca_slice_eco ?= $(or $(ECO_NETLIST),build/eca_slice_eco/synth/eca_slice.v)
EQ_NETLIST_eca_top_eco ?= $(or $(ECO_NETLIST),build/eca_top_eco/synth/eca_top.v)
EQ_NETLIST_eca_top_metal ?= $(or $(ECO_NETLIST),build/eca_top_metal/synth/eca_top.v)

EQ_COMMA := ,
EQ_SPACE := $(subst ,, )

EQ_CLOCKS_eca_slice = core_clk
EQ_CLOCKS_eca_top = core_clk reg_clk
EQ_BOXES_eca_top = --blackbox eca_slice
EQ_CLOCKS_eca_slice_eco = $(EQ_CLOCKS_eca_slice)
EQ_CLOCKS_eca_top_eco = $(EQ_CLOCKS_eca_top)
EQ_BOXES_eca_top_eco = $(EQ_BOXES_eca_top)
EQ_CLOCKS_eca_top_metal = $(EQ_CLOCKS_eca_top)
EQ_BOXES_eca_top_metal = $(EQ_BOXES_eca_top)

# cells of a layout netlist that carry no logic, such as taps and fill
EQ_IGNORED_CELLS_eca_slice ?=
EQ_IGNORED_CELLS_eca_top ?=
EQ_IGNORED_CELLS_eca_slice_eco ?=
EQ_IGNORED_CELLS_eca_top_eco ?=
# the metal top's layout netlist carries its taps and the decaps of the spare stage's fill
EQ_IGNORED_CELLS_eca_top_metal ?= TAPCELL_ASAP7_75t_R $(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_R)

# The checker refuses inputs in its working folder and any path through a
# link, and build/ is one, so it runs in the real folder with in/ below it.
# Scan outputs are rewired by the flow, so they leave both designs; the
# chains must already be stitched in a layout netlist. Where the reference
# reports x values (arms that the RTL leaves open), an x may stand for
# either value, as the reference writer asks. A fourth argument names the
# level whose synthesis gave the reference's sources, libraries and hints.
define equiv_rules
build/$(1)/equiv/passed: $(if $(4),,$$(EQ_NETLIST_$(1))) build/$(or $(4),$(1))/synth/$(2).v tools/equivalence.mk $(3)
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in
	@echo "equivalence of $$(EQ_NETLIST_$(1)) with the RTL of $(1)"
	@set -e; \
	work=$$$$(realpath build/$(1)/equiv); \
	gatesyn ref --top $(2) $$$$(sed 's/^/--lib /' build/$(or $(4),$(1))/synth/libs.txt) $$(EQ_BOXES_$(1)) \
	    --remove-port scan_out --findings $$$$work/in/ref.findings --threads $$(EQ_THREADS) \
	    -o $$$$work/in/ref.v $$(SYNTH_SOURCES_$(1)) > $$$$work/ref.log 2>&1 \
	    || { tail -5 $$$$work/ref.log; exit 1; }; \
	perl -0777 -pe 's{(module\s+\w+\s*\()(.*?)(\);)}{my ($$$$a, $$$$h, $$$$c) = ($$$$1, $$$$2, $$$$3); $$$$h =~ s/\s*\bscan_out\b\s*,//; $$$$h =~ s/,\s*\bscan_out\b\s*$$$$//; "$$$$a$$$$h$$$$c"}se' \
	    $$(EQ_NETLIST_$(1)) | sed -e 's/^\( *\)output\( .*\)\<scan_out;/\1wire\2scan_out;/' > $$$$work/in/net.v; \
	if grep -q -E '^ *output.*\<scan_out;' $$$$work/in/net.v; then echo "scan_out is still a port of in/net.v"; exit 1; fi; \
	cp -r build/$(or $(4),$(1))/synth/stages $$$$work/in/stages; \
	golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $$$$work/in/ref.findings; then golden_x=dont_care; fi; \
	{ \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$(2)'"; \
	    echo "verilog_design2_top: '$(2)'"; \
	    echo "liberty_files: [$$$$(sed "s/.*/'&'/" build/$(or $(4),$(1))/synth/libs.txt | paste -sd, -)]"; \
	    echo "mode: replace"; \
	    echo "golden_x: $$$$golden_x"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [$(subst $(EQ_SPACE),$(EQ_COMMA) ,$(foreach clock,$(EQ_CLOCKS_$(1)),'$(clock)'))]"; \
	    $(if $(word 2,$(EQ_CLOCKS_$(1))),echo "control_rule: off";) \
	    $(if $(EQ_IGNORED_CELLS_$(1)),echo "ignored_cells: [$(subst $(EQ_SPACE),$(EQ_COMMA) ,$(EQ_IGNORED_CELLS_$(1)))]";) \
	    echo "constants: {scan_en: 0}"; \
	    echo "hints: ['in/stages']"; \
	    echo "threads: $$(EQ_THREADS)"; \
	    echo "budget_wall_s: $$(EQ_WALL_S)"; \
	} > $$$$work/job.yaml; \
	cd $$$$work; \
	status=0; \
	eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$$$?; \
	grep -E 'Verdict' eqcheck.log || tail -5 eqcheck.log; \
	if [ $$$$status -ne 0 ]; then echo "equivalence of $(1) not proved (exit $$$$status)"; exit 1; fi
	touch $$@

equiv-$(1): build/$(1)/equiv/passed
endef

$(foreach level,eca_slice eca_top,$(eval $(call equiv_rules,$(level),$(level))))

# An ECO level's proof is keyed on the path and content of its netlist, because
# ECO_NETLIST can name an older file than the last one proved.
$(foreach level,eca_slice_eco eca_top_eco,$(eval $(call equiv_rules,$(level),$(level:_eco=),build/$(level)/equiv.key)))
$(eval $(call equiv_rules,eca_top_metal,eca_top,build/eca_top_metal/equiv.key))

build/eca_slice_eco/equiv.key build/eca_top_eco/equiv.key build/eca_top_metal/equiv.key: build/%/equiv.key: FORCE
	$(call write_key,$(EQ_NETLIST_$*) $(SYNTH_SOURCES_$*))

# The recovery's final netlists, against the RTL of their layouts: the ECO
# slice's, and the metal top's with the reset mend, which the top's reset
# stage puts into its layout. The netlist is keyed and is no
# prerequisite, so a proof reads the layout as it is and never starts its flow.
EQ_NETLIST_eca_slice_recovery ?= build/eca_slice_recovery/final/eca_slice.v
EQ_NETLIST_eca_top_recovery ?= build/eca_top_recovery/final/eca_top.v
SYNTH_SOURCES_eca_slice_recovery = $(SYNTH_SOURCES_eca_slice_eco)
SYNTH_SOURCES_eca_top_recovery = $(SYNTH_SOURCES_eca_top_metal_reset)
EQ_CLOCKS_eca_slice_recovery = $(EQ_CLOCKS_eca_slice)
EQ_CLOCKS_eca_top_recovery = $(EQ_CLOCKS_eca_top)
EQ_BOXES_eca_top_recovery = $(EQ_BOXES_eca_top)
EQ_IGNORED_CELLS_eca_slice_recovery ?= TAPCELL_ASAP7_75t_R
# the top's refill takes decaps of every threshold voltage
EQ_IGNORED_CELLS_eca_top_recovery ?= TAPCELL_ASAP7_75t_R $(foreach size,10 6 4 2 1,$(foreach vt,R L SL,DECAPx$(size)_ASAP7_75t_$(vt)))

$(eval $(call equiv_rules,eca_slice_recovery,eca_slice,build/eca_slice_recovery/equiv.key,eca_slice_eco))
$(eval $(call equiv_rules,eca_top_recovery,eca_top,build/eca_top_recovery/equiv.key,eca_top_metal_reset))

build/eca_slice_recovery/equiv.key build/eca_top_recovery/equiv.key: build/%/equiv.key: FORCE
	@test -s $(EQ_NETLIST_$*) || { echo "equivalence of $*: no netlist $(EQ_NETLIST_$*)"; exit 1; }
	$(call write_key,$(EQ_NETLIST_$*) $(SYNTH_SOURCES_$*))

equiv: equiv-eca_slice equiv-eca_top

.PHONY: equiv equiv-eca_slice equiv-eca_top equiv-eca_slice_eco equiv-eca_top_eco equiv-eca_top_metal \
  equiv-eca_slice_recovery equiv-eca_top_recovery
