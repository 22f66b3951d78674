# DMS block build

# A stage that fails leaves no output behind, so that a later make runs it again.
.DELETE_ON_ERROR:

.PHONY: all help
all: help

help:
	@echo "make test      run the project's checks (see README)"
	@echo "make sim       run the testbench on the RTL"
	@echo "make place     synthesize and place the block"

include mk/*.mk
