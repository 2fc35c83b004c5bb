# place and route: laypnr takes OpenROAD's commands and Tcl, but draws no
# pictures and writes an .odb that OpenROAD can't read, so layouts leave it as DEF
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_OPTIONS := tools/pnr_options.tcl
PNR_RUN = PNR_OPTIONS=$(PNR_OPTIONS) $(PNR) -exit -no_splash -threads $(THREADS)
