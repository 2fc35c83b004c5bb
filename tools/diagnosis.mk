# the simulator's command for the slice diagnosis (scripts/diagnosis.mk): the
# locked testbench run four-state in Poppy on the files listed in FOLDER/files.f

# $(call diag_bench_sim,FOLDER,PLUSARGS) runs eca_tb in FOLDER, log in FOLDER/sim.log
diag_bench_sim = (cd $(1) && poppy sim -f files.f --top eca_tb --timescale 1ns/1ps --seed 1 \
	--threads $(or $(THREADS),8) --build-threads $(or $(THREADS),8) --cache cache $(2) > sim.log 2>&1)
