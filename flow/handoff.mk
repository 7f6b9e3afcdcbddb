# Hand-off views of the routed top, with the bank's netlist and parasitics for flat timing

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.txt

# Copies of the flow's files
# The kit's extraction rules hold one process corner, so every corner's SPEF of the
# top is the same extraction.
HANDOFF_TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mmc_$(corner).spef)
HANDOFF_COPIES := $(HANDOFF_DIR)/mmc.gds $(HANDOFF_DIR)/mmc.v $(HANDOFF_TOP_SPEFS) \
  $(HANDOFF_DIR)/mmc_bank.v $(HANDOFF_DIR)/mmc_bank.spef $(HANDOFF_DIR)/mmc.func.sdc $(HANDOFF_DIR)/mmc.shift.sdc

$(HANDOFF_DIR)/mmc.gds: $(TOP_DIR)/final.gds
$(HANDOFF_DIR)/mmc.v: $(TOP_DIR)/final.v
$(HANDOFF_TOP_SPEFS): $(TOP_DIR)/final.spef
$(HANDOFF_DIR)/mmc_bank.v: $(BANK_DIR)/final.v
$(HANDOFF_DIR)/mmc_bank.spef: $(BANK_DIR)/final.spef
$(HANDOFF_DIR)/mmc.func.sdc: constraints/mmc.func.sdc
$(HANDOFF_DIR)/mmc.shift.sdc: constraints/mmc.shift.sdc

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Abstract
$(HANDOFF_DIR)/mmc.lef: $(TOP_DIR)/final.odb flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$< HANDOFF_LEF=$@ $(PNR) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/mmc_lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/mmc_lef.log; exit 1; }
	@grep -h '^handoff: ' $(HANDOFF_WORK)/mmc_lef.log

# Timing models, one session a corner
# With several corners loaded, every model takes the slow clock-to-output.
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mmc_$(corner).lib)
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/mmc.func.model.sdc

$(HANDOFF_MODEL_SDC): constraints/mmc.func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(HANDOFF_LIBS): $(HANDOFF_DIR)/mmc_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(BANK_DIR)/views/mmc_bank_%.lib \
  $(HANDOFF_MODEL_SDC) flow/handoff/timing_model.tcl flow/lib/kit.tcl
	HANDOFF_CORNER=$* HANDOFF_DB=$(TOP_DIR)/final.odb HANDOFF_SPEF=$(TOP_DIR)/final.spef \
	  HANDOFF_BANK_VIEW=$(BANK_DIR)/views/mmc_bank_$*.lib HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_LIB=$@ \
	  $(PNR) flow/handoff/timing_model.tcl > $(HANDOFF_WORK)/mmc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/mmc_$*.log; exit 1; }
	@grep -h '^handoff: ' $(HANDOFF_WORK)/mmc_$*.log

# Manifest
# Each line gives a view, its sha256 and the files that it is written from.
HANDOFF_SOURCES := \
  mmc.gds=$(TOP_DIR)/final.gds \
  mmc.lef=$(TOP_DIR)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),mmc_$(corner).lib=$(TOP_DIR)/final.odb,$(TOP_DIR)/final.spef,$(BANK_DIR)/views/mmc_bank_$(corner).lib,constraints/mmc.func.sdc) \
  mmc.v=$(TOP_DIR)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),mmc_$(corner).spef=$(TOP_DIR)/final.spef) \
  mmc_bank.v=$(BANK_DIR)/final.v \
  mmc_bank.spef=$(BANK_DIR)/final.spef \
  mmc.func.sdc=constraints/mmc.func.sdc \
  mmc.shift.sdc=constraints/mmc.shift.sdc

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_COPIES) $(HANDOFF_DIR)/mmc.lef $(HANDOFF_LIBS)
	@for entry in $(HANDOFF_SOURCES); do \
	  view=$${entry%%=*}; \
	  hash=$$(sha256sum $(HANDOFF_DIR)/$$view) || exit 1; \
	  hash=$${hash%% *}; \
	  printf '%-16s %s  %s\n' $$view $$hash "$$(echo $${entry#*=} | tr , ' ')"; \
	done > $@.new
	@mv $@.new $@
	@cat $@
