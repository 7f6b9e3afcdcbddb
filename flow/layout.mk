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
TOP_SCRIPTS := $(LAYOUT_LIBRARY) $(filter-out flow/mmc/flat.tcl flow/mmc/picture.tcl,$(wildcard flow/mmc/*.tcl))
VIEW_CORNERS := SS FF TT

export BANK_NETLIST BANK_SDC TOP_NETLIST TOP_SDC

# Runs one stage script, keeps its log, and shows the log's end when it fails
define layout_stage
	@mkdir -p $(dir $@)
	$(3) $(PNR) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
	@grep -h -E '^(floorplan|place|placed|scan|views|clock|tree|cts|global|route|final|gds): ' $(2) || true
endef

.PHONY: port-budgets hold-buffers top-flat-1g bank-floorplan bank-place bank-placed bank-cts bank-global bank-routed bank-final bank-views bank-picture top-floorplan top-place top-placed top-cts top-global top-routed top-final top-picture top-flat layout-pictures bank-check top-check bank-check-case

bank-floorplan: $(BANK_DIR)/floorplan.odb
bank-place: $(BANK_DIR)/place.odb
bank-placed: $(BANK_DIR)/placed.odb
bank-cts: $(BANK_DIR)/cts.odb
bank-global: $(BANK_DIR)/global.odb
bank-routed: $(BANK_DIR)/routed.odb
bank-final: $(BANK_DIR)/final.def $(BANK_DIR)/final.gds
BANK_VIEWS := $(BANK_DIR)/views/mmc_bank.lef $(BANK_DIR)/views/mmc_bank.v $(BANK_DIR)/views/mmc_bank.spef \
  $(foreach corner,$(VIEW_CORNERS),$(BANK_DIR)/views/mmc_bank_$(corner).lib)

bank-views: $(BANK_VIEWS)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb
top-placed: $(TOP_DIR)/placed.odb
top-cts: $(TOP_DIR)/cts.odb
top-global: $(TOP_DIR)/global.odb
top-routed: $(TOP_DIR)/routed.odb
top-final: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds

$(BANK_DIR)/floorplan.odb: $(BANK_NETLIST) $(BANK_SDC) $(BANK_SCRIPTS)
	$(call layout_stage,flow/mmc_bank/floorplan.tcl,$(BANK_DIR)/floorplan.log)

$(BANK_DIR)/place.odb: $(BANK_DIR)/floorplan.odb
	$(call layout_stage,flow/mmc_bank/place.tcl,$(BANK_DIR)/place.log)

$(BANK_DIR)/placed.odb: $(BANK_DIR)/place.odb
	$(call layout_stage,flow/mmc_bank/repair.tcl,$(BANK_DIR)/placed.log)

$(BANK_DIR)/cts.odb: $(BANK_DIR)/placed.odb flow/lib/corners.tcl flow/mmc_bank/cts.tcl
	$(call layout_stage,flow/mmc_bank/cts.tcl,$(BANK_DIR)/cts.log)

$(BANK_DIR)/global.odb: $(BANK_DIR)/cts.odb flow/mmc_bank/global.tcl
	$(call layout_stage,flow/mmc_bank/global.tcl,$(BANK_DIR)/global.log)

$(BANK_DIR)/routed.odb: $(BANK_DIR)/global.odb flow/mmc_bank/route.tcl
	$(call layout_stage,flow/mmc_bank/route.tcl,$(BANK_DIR)/route.log)

$(BANK_DIR)/final.odb: $(BANK_DIR)/routed.odb flow/mmc_bank/final.tcl
	$(call layout_stage,flow/mmc_bank/final.tcl,$(BANK_DIR)/final.log)

$(BANK_DIR)/final.def $(BANK_DIR)/final.spef $(BANK_DIR)/final.v: $(BANK_DIR)/final.odb ;

# GDS of the routed bank: the kit's cells merged in by KLayout, and the fakeram macros,
# which ship no layout, left as empty cells
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_DIR)/final.gds: $(BANK_DIR)/final.def flow/lib/gds.py
	python3 flow/lib/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(MEMORY_LEFS) --gds $(CELL_GDS) --empty 'fakeram_.*' \
	  --top mmc_bank --out $@ > $(BANK_DIR)/gds.log 2>&1 || { tail -20 $(BANK_DIR)/gds.log; exit 1; }
	@grep -h '^gds: ' $(BANK_DIR)/gds.log

# One session a corner, since with several loaded every view takes the slow clock-to-output
$(BANK_DIR)/views/mmc_bank_%.lib: $(BANK_DIR)/final.odb $(BANK_DIR)/final.spef
	$(call layout_stage,flow/mmc_bank/views.tcl,$(BANK_DIR)/views_$*.log,CORNER=$*)

$(BANK_DIR)/views/mmc_bank.lef $(BANK_DIR)/views/mmc_bank.v $(BANK_DIR)/views/mmc_bank.spef: $(BANK_DIR)/views/mmc_bank_SS.lib

$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_SCRIPTS) $(BANK_VIEWS)
	$(call layout_stage,flow/mmc/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/place.odb: $(TOP_DIR)/floorplan.odb
	$(call layout_stage,flow/mmc/place.tcl,$(TOP_DIR)/place.log)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.odb
	$(call layout_stage,flow/mmc/repair.tcl,$(TOP_DIR)/placed.log)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/placed.odb
	$(call layout_stage,flow/mmc/cts.tcl,$(TOP_DIR)/cts.log)

$(TOP_DIR)/global.odb: $(TOP_DIR)/cts.odb
	$(call layout_stage,flow/mmc/global.tcl,$(TOP_DIR)/global.log)

$(TOP_DIR)/routed.odb: $(TOP_DIR)/global.odb
	$(call layout_stage,flow/mmc/route.tcl,$(TOP_DIR)/route.log)

$(TOP_DIR)/final.odb: $(TOP_DIR)/routed.odb
	$(call layout_stage,flow/mmc/final.tcl,$(TOP_DIR)/final.log)

$(TOP_DIR)/final.def $(TOP_DIR)/final.spef $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

# GDS of the routed top: its own cells as for the bank, each bank an empty cell at
# first, then the bank's GDS merged into it. KLayout finds LEF and GDS files from the
# DEF's folder, so they are given whole paths.
$(TOP_DIR)/top_only.gds: $(TOP_DIR)/final.def flow/lib/gds.py
	python3 flow/lib/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(MEMORY_LEFS) $(abspath $(BANK_DIR)/views/mmc_bank.lef) --gds $(CELL_GDS) \
	  --empty 'fakeram_.*|mmc_bank' --top mmc --out $@ > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	@grep -h '^gds: ' $(TOP_DIR)/gds.log

$(TOP_DIR)/final.gds: $(TOP_DIR)/top_only.gds $(BANK_DIR)/final.gds flow/lib/merge_blocks.py
	python3 flow/lib/merge_blocks.py --gds $< --blocks $(BANK_DIR)/final.gds --out $@ >> $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	@grep -h '^merge: ' $(TOP_DIR)/gds.log

# Flat timing of the routed top through every bank, one session for each mode and corner.
# The functional mode is also timed at each revision's sign-off period, 960 MHz for the base
# and 1.0 GHz for the revision.
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_BASE_PERIOD := 1041.665
FLAT_REVISION_PERIOD := 1000

# One session: $(call flat_session,TOP_DIR,BANK_DIR,BANK_NETLIST,PERIOD,RUN,RESULT)
# The old result goes first, so a session that fails leaves none for the check to read.
define flat_session
	@mkdir -p $(dir $(6))
	@rm -f $(6)
	FLAT_TOP_DIR=$(1) FLAT_BANK_DIR=$(2) FLAT_BANK_NETLIST=$(3) FLAT_PERIOD_PS=$(4) \
	  FLAT_MODE=$(word 1,$(subst _, ,$(5))) FLAT_CORNER=$(word 2,$(subst _, ,$(5))) FLAT_OUT=$(6) \
	  $(PNR) flow/mmc/flat.tcl > $(basename $(6)).log 2>&1 || { tail -20 $(basename $(6)).log; exit 1; }
	@grep -h '^flat ' $(6)
endef

top-flat: $(foreach run,$(FLAT_RUNS),$(TOP_DIR)/flat/$(run).txt)

$(TOP_DIR)/flat/%.txt: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(BANK_DIR)/final.v $(BANK_DIR)/final.spef flow/mmc/flat.tcl
	$(call flat_session,$(TOP_DIR),$(BANK_DIR),$(BANK_DIR)/final.v,$(FLAT_BASE_PERIOD),$*,$@)

# The 1.0 GHz revision, from its ECO folders
REVISION_TOP_DIR ?= $(LAYOUT_DIR)/mmc_1g
REVISION_BANK_DIR ?= $(LAYOUT_DIR)/mmc_bank_1g

top-flat-1g: $(foreach run,$(FLAT_RUNS),$(REVISION_TOP_DIR)/flat/$(run).txt)

$(REVISION_TOP_DIR)/flat/%.txt: $(REVISION_TOP_DIR)/final.v $(REVISION_TOP_DIR)/final.spef $(REVISION_BANK_DIR)/final.v $(REVISION_BANK_DIR)/final.spef flow/mmc/flat.tcl
	$(call flat_session,$(REVISION_TOP_DIR),$(REVISION_BANK_DIR),$(REVISION_BANK_DIR)/final.v,$(FLAT_REVISION_PERIOD),$*,$@)

# The 1,050 MHz revision, from its ECO folders, timed at 952.381 ps
FLAT_1050_PERIOD := 952.381
REVISION_1050_TOP_DIR ?= $(LAYOUT_DIR)/mmc_1050
REVISION_1050_BANK_DIR ?= $(LAYOUT_DIR)/mmc_bank_1050

.PHONY: top-flat-1050
top-flat-1050: $(foreach run,$(FLAT_RUNS),$(REVISION_1050_TOP_DIR)/flat/$(run).txt)

$(REVISION_1050_TOP_DIR)/flat/%.txt: $(REVISION_1050_TOP_DIR)/final.v $(REVISION_1050_TOP_DIR)/final.spef $(REVISION_1050_BANK_DIR)/final.v $(REVISION_1050_BANK_DIR)/final.spef flow/mmc/flat.tcl
	$(call flat_session,$(REVISION_1050_TOP_DIR),$(REVISION_1050_BANK_DIR),$(REVISION_1050_BANK_DIR)/final.v,$(FLAT_1050_PERIOD),$*,$@)

# Pictures are drawn by OpenROAD itself from the DEF of each level's last stage
PICTURE_WIDTH ?= 1200
MEMORY_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef

layout-pictures: top-picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(MEMORY_LEFS)" PICTURE_DEF=$(BANK_DIR)/placed.def \
	  PICTURE_FILE=$(BANK_DIR)/placed.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl

# The top's pictures: cells as placed, and the routed top with its M6 and M7 wires
TOP_PICTURE_LEFS := $(MEMORY_LEFS) $(BANK_DIR)/views/mmc_bank.lef

top-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_DIR)/placed.def \
	  PICTURE_FILE=$(TOP_DIR)/placed.png PICTURE_LAYERS="" \
	  openroad -no_init -no_splash -exit flow/mmc/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_DIR)/routed.def \
	  PICTURE_FILE=$(TOP_DIR)/routed.png PICTURE_LAYERS="M6 M7" \
	  openroad -no_init -no_splash -exit flow/mmc/picture.tcl

bank-picture: $(BANK_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(MEMORY_LEFS)" PICTURE_DEF=$(BANK_DIR)/final.def \
	  PICTURE_FILE=$(BANK_DIR)/final.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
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

# Feed points of the chip's bump pads on the top's M9 straps, for the drop analysis at sign-off
signoff/mmc.bumps.toml: $(TOP_DIR)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< $@

# Bank port budgets from hold at FF, flat through the routed top and at the bank alone
BUDGET_DIR := $(TOP_DIR)/budgets
BUDGET_RUNS := bank_func bank_shift flat_func flat_shift

port-budgets: $(foreach run,$(BUDGET_RUNS),$(BUDGET_DIR)/$(run).txt) scripts/port_budgets.py
	python3 scripts/port_budgets.py --bank $(BUDGET_DIR)/bank_func.txt $(BUDGET_DIR)/bank_shift.txt \
	  --flat $(BUDGET_DIR)/flat_func.txt $(BUDGET_DIR)/flat_shift.txt | tee $(BUDGET_DIR)/budgets.txt

$(BUDGET_DIR)/%.txt: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(BANK_DIR)/final.v $(BANK_DIR)/final.spef flow/mmc/port_slack.tcl
	@mkdir -p $(@D)
	PORT_SLACK_LEVEL=$(word 1,$(subst _, ,$*)) PORT_SLACK_MODE=$(word 2,$(subst _, ,$*)) PORT_SLACK_OUT=$@ \
	  $(PNR) flow/mmc/port_slack.tcl > $(BUDGET_DIR)/$*.log 2>&1 || { tail -20 $(BUDGET_DIR)/$*.log; exit 1; }

# Hold buffers by role at both levels, from the cells that each hold repair inserted, and the
# block's figure with the bank counted eight times
HOLD_REPORT := $(TOP_DIR)/reports/hold_buffers.txt

hold-buffers: $(BANK_DIR)/final.def $(TOP_DIR)/final.def scripts/hold_buffers.py
	python3 scripts/hold_buffers.py mmc_bank $(BANK_DIR)/final.def --inserted $(BANK_DIR)/reports/*.hold_cells.txt > $(HOLD_REPORT)
	python3 scripts/hold_buffers.py mmc $(TOP_DIR)/final.def --inserted $(TOP_DIR)/reports/*.hold_cells.txt \
	  --bank-cells $$(sed -n 's/^mmc_bank: .*, \([0-9]*\) hold cells in .*/\1/p' $(HOLD_REPORT)) >> $(HOLD_REPORT)
	@cat $(HOLD_REPORT)
