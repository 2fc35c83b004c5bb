# place and route: laypnr takes OpenROAD's commands and Tcl, but draws no
# pictures and writes an .odb that OpenROAD can't read, so layouts leave it as DEF
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
