# Four-state simulation of a file list: $(call simulate,FILE_LIST,TOP,LOG)
# The simulator ends a run that reaches $finish with exit code 0, so the harness's own last line is the verdict.
SIM_TIMEOUT ?= 600

define simulate
	@mkdir -p $(dir $(3))
	timeout $(SIM_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
