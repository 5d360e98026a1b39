# simulator commands of the project's own checks; the script fills in {top} and {files}, a file of sources
SIM_GATES  = $(RUN_SIM) -nospecify --threads $(NUM_CORES) --build-threads $(NUM_CORES) --top {top} -f {files}
SIM_SOURCE = $(RUN_SIM) --threads $(NUM_CORES) --build-threads $(NUM_CORES) --top {top} -f {files}
