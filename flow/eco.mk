eco_default_goal := $(.DEFAULT_GOAL)

ECO_SRC := build/eco/src
ECO_TREES := rtl model tb sim
ECO_BENCH_DIR := build/eco/bench

# the reset mend first, then the RTL patches, then the model's, then the testbench's
RESET_PATCHES = eco/reset_sync.patch
ECO_PATCHES = $(RESET_PATCHES) eco/grant_reserve.patch eco/credit_error.patch eco/model_grant_reserve.patch \
  $(sort $(wildcard eco/bench*.patch))

# taps of the layout netlists carry no logic
EQ_IGNORED_CELLS_eca_slice_eco = TAPCELL_ASAP7_75t_R
EQ_IGNORED_CELLS_eca_top_eco = TAPCELL_ASAP7_75t_R

ECO_BENCH_RUNS ?= workload.1 grant.1 credit.1 core_reset.1 reg_reset.1 errors.1 registers.1 stall.1 \
  slots.1 random.1 random.2 eco.1

# base revision with the reset mend: its own patched copy of the sources
RESET_SRC := build/reset/src
RESET_BENCH_DIR := build/reset/bench

$(RESET_SRC)/key: FORCE
	$(call write_key,$(RESET_PATCHES) $(shell find $(ECO_TREES) -type f))

$(RESET_SRC)/applied: $(RESET_SRC)/key
	@rm -f $@
	rm -rf $(addprefix $(RESET_SRC)/,$(ECO_TREES))
	cp -r $(ECO_TREES) $(RESET_SRC)/
	@for patch in $(RESET_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(RESET_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(RESET_SRC)/patch.log 2>&1 || { cat $(RESET_SRC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

reset-src: $(RESET_SRC)/applied

bench-reset: $(RESET_SRC)/applied
	$(MAKE) --no-print-directory -C $(RESET_SRC) -f $(CURDIR)/tools/sim.mk bench BENCH_DIR=$(abspath $(RESET_BENCH_DIR))

.PHONY: reset-src bench-reset

# patched copy of the sources
$(ECO_SRC)/key: FORCE
	$(call write_key,$(ECO_PATCHES) $(shell find $(ECO_TREES) -type f))

$(ECO_SRC)/applied: $(ECO_SRC)/key
	@rm -f $@
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES))
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-src: $(ECO_SRC)/applied

# testbench and protocol model of the ECO revision, run inside the copy
bench-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/sim.mk bench \
	  BENCH_DIR=$(abspath $(ECO_BENCH_DIR)) BENCH_RUNS="$(ECO_BENCH_RUNS)"

model-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f model/model.mk model-eco MODEL_BUILD=../model

.PHONY: eco-src bench-eco model-eco

# metal revision: ECO 3 on top of the ECO revision's patches
METAL_SRC := build/metal/src
METAL_BENCH_DIR := build/metal/bench
METAL_PATCHES = $(ECO_PATCHES) eco/metal/reserve_off.patch $(sort $(wildcard eco/metal/bench*.patch))

# workload and grant run at both settings of RESERVE_OFF, slots takes the stall checks
METAL_BENCH_RUNS ?= workload.1 grant.1 credit.1 core_reset.1 reg_reset.1 errors.1 registers.1 slots.1 \
  random.1 random.2 eco.1 metal.1

$(METAL_SRC)/key: FORCE
	$(call write_key,$(METAL_PATCHES) $(shell find $(ECO_TREES) -type f))

$(METAL_SRC)/applied: $(METAL_SRC)/key
	@rm -f $@
	rm -rf $(addprefix $(METAL_SRC)/,$(ECO_TREES))
	cp -r $(ECO_TREES) $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(METAL_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(METAL_SRC)/patch.log 2>&1 || { cat $(METAL_SRC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

metal-src: $(METAL_SRC)/applied

# the metal revision's RTL without the reset mend, from which the respin and
# recovery tops were laid out before the mend was made on their routed layouts
METAL_FROZEN_SRC := build/metal/frozen
METAL_FROZEN_PATCHES = eco/grant_reserve.patch eco/credit_error.patch eco/metal/reserve_off.patch

$(METAL_FROZEN_SRC)/key: FORCE
	$(call write_key,$(METAL_FROZEN_PATCHES) $(shell find rtl -type f))

$(METAL_FROZEN_SRC)/applied: $(METAL_FROZEN_SRC)/key
	@rm -f $@
	rm -rf $(METAL_FROZEN_SRC)/rtl
	cp -r rtl $(METAL_FROZEN_SRC)/
	@for patch in $(METAL_FROZEN_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(METAL_FROZEN_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(METAL_FROZEN_SRC)/patch.log 2>&1 || { cat $(METAL_FROZEN_SRC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

bench-metal: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory -C $(METAL_SRC) -f $(CURDIR)/tools/sim.mk bench \
	  BENCH_DIR=$(abspath $(METAL_BENCH_DIR)) BENCH_RUNS="$(METAL_BENCH_RUNS)"

.PHONY: metal-src bench-metal

.DEFAULT_GOAL := $(eco_default_goal)

