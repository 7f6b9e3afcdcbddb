# Release 1.3: the two-state option added by functional ECO to the three released tops
#
# The stage applies the patch once to each top's final database and writes the changed top
# under build/change. Its starts and bank views can be given as copies of the released ones.

CHANGE_PATCH ?= flow/change/two_state.tcl
CHANGE_TOP_START ?= $(TOP_DIR)
CHANGE_TOP_1G_START ?= $(ECO_TOP_DIR)
CHANGE_TOP_1050_START ?= $(ECO_TOP_1050_DIR)
CHANGE_BANK ?= $(BANK_DIR)
CHANGE_BANK_1G ?= $(ECO_BANK_DIR)
CHANGE_BANK_1050 ?= $(ECO_BANK_1050_DIR)
# The change count, like the rounds', reads the base's final DEF
CHANGE_COUNT_BASE ?= $(ECO_TOP_BASE)

CHANGE_SCRIPTS := flow/change/stage.tcl flow/change/patch.tcl flow/change/place.tcl flow/eco/setup.tcl \
  flow/eco/changes.tcl flow/lib/scan.tcl flow/lib/corners.tcl flow/lib/checks.tcl flow/lib/corner_figures.tcl
CHANGE_READ_SCRIPTS := flow/change/reading.tcl $(ECO_READ_SCRIPTS)

.PHONY: change change-top change-top-1g change-top-1050 change-start-case

change: change-top change-top-1g change-top-1050

# Timing of a changed top, one session a mode and corner, two side by side; hold must be met
# at FF and setup at SS: $(call change_read,DIR,BANK,PERIOD)
define change_read
	@mkdir -p $(1)/reports
	@status=0; \
	for mode in func shift; do \
	  jobs=""; \
	  for corner in SS FF; do \
	    ECO_LEVEL=mmc READ_DEF=$(1)/final.def READ_SPEF=$(1)/final.spef READ_MODE=$$mode READ_CORNER=$$corner \
	      ECO_PERIOD_PS=$(3) ECO_BANK_VIEWS=$(2)/views READ_LIBERTY=$(ECO_LIBERTY) READ_SETUP_MET=1 \
	      READ_OUT=$(1)/reports/final.$$mode.$$corner.txt \
	      $(TIMER) flow/change/reading.tcl > $(1)/reports/final.$$mode.$$corner.log 2>&1 & \
	    jobs="$$jobs $$!:$$mode.$$corner"; \
	  done; \
	  for job in $$jobs; do \
	    if ! wait $${job%%:*}; then status=1; tail -20 $(1)/reports/final.$${job#*:}.log; fi; \
	    grep -h '^reading: ' $(1)/reports/final.$${job#*:}.log; \
	  done; \
	done; \
	exit $$status
endef

# One changed top: $(call change_top,NAME,START,BANK,PERIOD)
define change_top
$(CHANGE_DIR)/$(1)/final.odb: $(2)/final.odb $(3)/views/mmc_bank_SS.lib $(3)/views/mmc_bank_FF.lib $(CHANGE_SCRIPTS) $(CHANGE_PATCH)
	@mkdir -p $$(@D)
	ECO_LEVEL=mmc ECO_DIR=$$(@D) ECO_START=$(2)/final.odb ECO_BANK_VIEWS=$(3)/views ECO_PERIOD_PS=$(4) \
	  CHANGE_PATCH=$(CHANGE_PATCH) $(PNR) flow/change/stage.tcl > $$(@D)/stage.log 2>&1 || { tail -40 $$(@D)/stage.log; exit 1; }
	@grep -h -E '^change: (clk chains|[0-9]+ cells added,|[0-9]+ antenna)' $$(@D)/stage.log

$(CHANGE_DIR)/$(1)/final.def $(CHANGE_DIR)/$(1)/final.v $(CHANGE_DIR)/$(1)/changes.txt: $(CHANGE_DIR)/$(1)/final.odb ;

$(CHANGE_DIR)/$(1)/final.spef: $(CHANGE_DIR)/$(1)/final.odb $(3)/views/mmc_bank.lef $(ECO_READ_SCRIPTS)
	$$(call eco_extract,mmc,$(CHANGE_DIR)/$(1)/final.def,$(3)/views,$(CHANGE_DIR)/$(1)/extract.log)

# Timing at the revision's own period, and the count since the base with the released rounds'
$(CHANGE_DIR)/$(1)/final.checked: $(CHANGE_DIR)/$(1)/final.spef $(CHANGE_READ_SCRIPTS) $(ECO_LIBERTY_FILES) scripts/eco_changes.py
	@rm -f $$@
	$$(call change_read,$(CHANGE_DIR)/$(1),$(3),$(4))
	python3 scripts/eco_changes.py mmc $(CHANGE_COUNT_BASE)/final.def $(CHANGE_DIR)/$(1)/final.def --previous $(2)/final.def \
	  --limit-pct $(ECO_LIMIT_PCT) > $(CHANGE_DIR)/$(1)/reports/count.txt; status=$$$$?; cat $(CHANGE_DIR)/$(1)/reports/count.txt; exit $$$$status
	@touch $$@

$(CHANGE_DIR)/$(1)/top_only.gds: $(CHANGE_DIR)/$(1)/final.def $(3)/views/mmc_bank.lef flow/lib/gds.py
	python3 flow/lib/gds.py --def $$< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(MEMORY_LEFS) $$(abspath $(3)/views/mmc_bank.lef) --gds $(CELL_GDS) \
	  --empty 'fakeram_.*|mmc_bank' --top mmc --out $$@ > $(CHANGE_DIR)/$(1)/gds.log 2>&1 || { tail -20 $(CHANGE_DIR)/$(1)/gds.log; exit 1; }
	@grep -h '^gds: ' $(CHANGE_DIR)/$(1)/gds.log

$(CHANGE_DIR)/$(1)/final.gds: $(CHANGE_DIR)/$(1)/top_only.gds $(3)/final.gds flow/lib/merge_blocks.py
	python3 flow/lib/merge_blocks.py --gds $$< --blocks $(3)/final.gds --out $$@ >> $(CHANGE_DIR)/$(1)/gds.log 2>&1 || { tail -20 $(CHANGE_DIR)/$(1)/gds.log; exit 1; }
	@grep -h '^merge: ' $(CHANGE_DIR)/$(1)/gds.log
endef

$(eval $(call change_top,mmc,$(CHANGE_TOP_START),$(CHANGE_BANK),1041.665))
$(eval $(call change_top,mmc_1g,$(CHANGE_TOP_1G_START),$(CHANGE_BANK_1G),1000))
$(eval $(call change_top,mmc_1050,$(CHANGE_TOP_1050_START),$(CHANGE_BANK_1050),$(ECO_1050_PERIOD)))

change-top: $(CHANGE_DIR)/mmc/final.checked $(CHANGE_DIR)/mmc/final.gds
change-top-1g: $(CHANGE_DIR)/mmc_1g/final.checked $(CHANGE_DIR)/mmc_1g/final.gds
change-top-1050: $(CHANGE_DIR)/mmc_1050/final.checked $(CHANGE_DIR)/mmc_1050/final.gds

# The stage must refuse a patch that moves a released register and removes a port buffer
CHANGE_CASES := $(CHANGE_DIR)/cases

change-start-case: $(CHANGE_TOP_START)/final.odb $(CHANGE_BANK)/views/mmc_bank_SS.lib $(CHANGE_SCRIPTS) tests/cases/change_start_cell_moved.tcl
	@mkdir -p $(CHANGE_CASES)/start_cell_moved
	! ECO_LEVEL=mmc ECO_DIR=$(CHANGE_CASES)/start_cell_moved ECO_START=$(CHANGE_TOP_START)/final.odb \
	  ECO_BANK_VIEWS=$(CHANGE_BANK)/views CHANGE_PATCH=tests/cases/change_start_cell_moved.tcl \
	  $(PNR) flow/change/stage.tcl > $(CHANGE_CASES)/start_cell_moved/stage.log 2>&1
	grep -F 'change: refused: u_slots.pending_enable$$_DFFE_PP_ moved' $(CHANGE_CASES)/start_cell_moved/stage.log
	grep -F 'change: refused: rebuffer7812 (BUFx2_ASAP7_75t_R) removed' $(CHANGE_CASES)/start_cell_moved/stage.log
	test ! -e $(CHANGE_CASES)/start_cell_moved/final.odb
