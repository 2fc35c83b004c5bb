# four-state runs of the project's own checks in Poppy: X after reset and scan shift
XCHECK_THREADS ?= 2

# $(call xcheck_sim,FOLDER,TOP) compiles FOLDER/files.f and runs TOP in FOLDER, log in FOLDER/sim.log
xcheck_sim = (cd $(1) && poppy sim -f files.f --top $(2) --timescale 1ns/1ps --seed 1 \
	--threads 1 --build-threads $(XCHECK_THREADS) --cache cache > sim.log 2>&1)
