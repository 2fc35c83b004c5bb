# timed reset simulation: the router writes the netlist, SPEF and SDF, and
# Poppy runs the netlist with the SDF annotated

RESET_TIMING_THREADS ?= 4
RESET_TIMING_TIMEOUT ?= 900

# $(call reset_timing_extract,ODB,SLICE_LIB,DIR) writes a routed top's netlist and slow SPEF into DIR
reset_timing_extract = PREVIOUS_DB=$(1) SLICE_LIB=$(2) OUT_DIR=$(3) $(PNR_RUN) scripts/reset_timing_extract.tcl \
	> $(3)/extract.log 2>&1

# The router's writer leaves the asynchronous set and clear arcs at 0 unless it
# computes the arcs that timing does not use; the unmended synchronizers clear
# through them. Output-to-output arcs (an adder's CON to SN) stay out, because
# no specify path can start at an output.
# $(call reset_timing_sdf,TOP_DIR,SLICE_DIR,DIR) writes DIR/eca_top_slow.sdf and DIR/windows.txt
reset_timing_sdf = SDF_OPTIONS=-compute_unused_arcs TOP_NETLIST=$(1)/eca_top.v TOP_SPEF=$(1)/eca_top_slow.spef \
	SLICE_NETLIST=$(2)/eca_slice.v SLICE_SPEF=$(2)/eca_slice_slow.spef SDC=$(SDC_eca_top) \
	SDF=$(3)/eca_top_slow.sdf WINDOWS=$(3)/windows.txt $(PNR_RUN) scripts/write_sdf.tcl > $(3)/write_sdf.log 2>&1

# Notifiers rest, so a synchronizer's first stage that samples its pin inside
# the setup or hold window keeps a 0 or a 1, as silicon settles, instead of
# spreading X through every register. Each failed check is still reported.
# $(call reset_timing_sim,DIR,PLUSARGS) runs the testbench on DIR/files.f into DIR/sim.log, and
# writes the exit status, the annotation's result and every failed timing check to DIR/events.txt
reset_timing_sim = (cd $(1) && \
	timeout $(RESET_TIMING_TIMEOUT) poppy sim -f files.f --top reset_timing_tb --timescale-override 1ns/1ps \
	  -sdf_mtm max -sdf_macro fakeregfile_128x64 +neg_tchk +no_notifier --seed 1 \
	  --threads $(RESET_TIMING_THREADS) --build-threads $(RESET_TIMING_THREADS) --cache cache \
	  +sdf=eca_top_slow.sdf $(2) > sim.log 2>&1; \
	echo "SIM_EXIT $$?" > events.txt; \
	grep -q '^annotated from' annotate.log 2>/dev/null && echo SDF_ANNOTATED >> events.txt; \
	sed -n 's/^poppy: warning: .*: \([0-9][0-9]*\) entries were not applied.*/SDF_UNAPPLIED \1/p' sim.log >> events.txt; \
	sed -n 's/^.*warning: timing check \$$\([a-z]*\) failed in \([^ ]*\) at tick \([0-9]*\).*/TIMING_CHECK \3 \1 \2/p' \
	  sim.log >> events.txt)
