# Router command of the flat timing check

# Run one session of scripts/flat_timing.tcl, which takes its settings from
# the environment. The router links the netlists from Liberty alone there,
# since no layout view is read.
FLAT_TIMING = $(PNR_EXE) -exit -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl
