# Layout stages of the bank and the top, each restartable from the database of the one before

LAYOUT_DIR := build/layout
BANK_DIR := $(LAYOUT_DIR)/mmc_bank
TOP_DIR := $(LAYOUT_DIR)/mmc

BANK_NETLIST ?= build/synth/mmc_bank/mmc_bank.v
BANK_SDC ?= constraints/mmc_bank.func.sdc
TOP_NETLIST ?= build/synth/mmc/mmc.v
TOP_SDC ?= constraints/mmc.func.sdc

LAYOUT_LIBRARY := $(wildcard flow/lib/*.tcl)
BANK_SCRIPTS := $(LAYOUT_LIBRARY) $(wildcard flow/mmc_bank/*.tcl)
TOP_SCRIPTS := $(LAYOUT_LIBRARY) $(wildcard flow/mmc/*.tcl)
VIEW_CORNERS := SS FF TT

export BANK_NETLIST BANK_SDC TOP_NETLIST TOP_SDC

# Runs one stage script, keeps its log, and shows the log's end when it fails
define layout_stage
	@mkdir -p $(dir $@)
	$(3) $(PNR) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
	@grep -h -E '^(floorplan|place|placed|scan|views): ' $(2) || true
endef

.PHONY: bank-floorplan bank-place bank-placed bank-views top-floorplan top-place top-placed layout-pictures bank-check top-check bank-check-case

bank-floorplan: $(BANK_DIR)/floorplan.odb
bank-place: $(BANK_DIR)/place.odb
bank-placed: $(BANK_DIR)/placed.odb
BANK_VIEWS := $(BANK_DIR)/views/mmc_bank.lef $(foreach corner,$(VIEW_CORNERS),$(BANK_DIR)/views/mmc_bank_$(corner).lib)

bank-views: $(BANK_VIEWS)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb
top-placed: $(TOP_DIR)/placed.odb

$(BANK_DIR)/floorplan.odb: $(BANK_NETLIST) $(BANK_SDC) $(BANK_SCRIPTS)
	$(call layout_stage,flow/mmc_bank/floorplan.tcl,$(BANK_DIR)/floorplan.log)

$(BANK_DIR)/place.odb: $(BANK_DIR)/floorplan.odb
	$(call layout_stage,flow/mmc_bank/place.tcl,$(BANK_DIR)/place.log)

$(BANK_DIR)/placed.odb: $(BANK_DIR)/place.odb
	$(call layout_stage,flow/mmc_bank/repair.tcl,$(BANK_DIR)/placed.log)

# One session a corner, since with several loaded every view takes the slow clock-to-output
$(BANK_DIR)/views/mmc_bank_%.lib: $(BANK_DIR)/placed.odb
	$(call layout_stage,flow/mmc_bank/views.tcl,$(BANK_DIR)/views_$*.log,CORNER=$*)

$(BANK_DIR)/views/mmc_bank.lef: $(BANK_DIR)/views/mmc_bank_SS.lib

$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_SCRIPTS) $(BANK_VIEWS)
	$(call layout_stage,flow/mmc/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/place.odb: $(TOP_DIR)/floorplan.odb
	$(call layout_stage,flow/mmc/place.tcl,$(TOP_DIR)/place.log)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.odb
	$(call layout_stage,flow/mmc/repair.tcl,$(TOP_DIR)/placed.log)

# Pictures are drawn by OpenROAD itself from the DEF of each level's last stage
PICTURE_WIDTH ?= 1200
MEMORY_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef

layout-pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(MEMORY_LEFS)" PICTURE_DEF=$(BANK_DIR)/placed.def \
	  PICTURE_FILE=$(BANK_DIR)/placed.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(MEMORY_LEFS) $(BANK_DIR)/views/mmc_bank.lef" PICTURE_DEF=$(TOP_DIR)/placed.def \
	  PICTURE_FILE=$(TOP_DIR)/placed.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl

# Floorplan and scan targets, held on the placed databases' DEF
bank-check: $(BANK_DIR)/place.odb
	python3 scripts/check_floorplan.py mmc_bank $(BANK_DIR)/place.def

top-check: $(TOP_DIR)/place.odb
	python3 scripts/check_floorplan.py mmc $(TOP_DIR)/place.def --lef $(BANK_DIR)/views/mmc_bank.lef

# The check must refuse a bank whose input was moved to the west edge
bank-check-case: $(BANK_DIR)/place.odb
	sed -f tests/cases/mmc_bank_pin_on_west_edge.sed $(BANK_DIR)/place.def > $(BANK_DIR)/pin_on_west_edge.def
	! python3 scripts/check_floorplan.py mmc_bank $(BANK_DIR)/pin_on_west_edge.def > $(BANK_DIR)/pin_on_west_edge.txt
	grep 'acc_in_valid is on the west edge' $(BANK_DIR)/pin_on_west_edge.txt
