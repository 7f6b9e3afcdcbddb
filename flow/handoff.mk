# Hand-off views of both revisions, one folder for each revision and level

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS TT FF
comma := ,

# Revisions
# The base is the layout signed off at 960 MHz. The 1.0 GHz revision comes from the timing
# ECO rounds on the base's routed databases, with each level's round scripts and change lists.
HANDOFF_BASE_BANK ?= build/layout/mmc_bank
HANDOFF_BASE_TOP ?= build/layout/mmc
HANDOFF_BASE_PERIOD := 1041.665
HANDOFF_1G_BANK ?= build/layout/mmc_bank_1g
HANDOFF_1G_TOP ?= build/layout/mmc_1g
HANDOFF_1G_BANK_ECO ?= eco/mmc_bank
HANDOFF_1G_TOP_ECO ?= eco/mmc
HANDOFF_1G_PERIOD := 1000
# The 1,050 MHz revision comes from further rounds on the 1.0 GHz revision; its rounds are its
# own, and the 1.0 GHz rounds before them are in the 1.0 GHz revision's hand-off.
HANDOFF_1050_BANK ?= build/layout/mmc_bank_1050
HANDOFF_1050_TOP ?= build/layout/mmc_1050
HANDOFF_1050_BANK_ECO ?= eco/mmc_bank_1050
HANDOFF_1050_TOP_ECO ?= eco/mmc_1050
HANDOFF_1050_PERIOD := 952.381

.PHONY: handoff handoff-base handoff-1g handoff-1050 handoff-case

handoff: handoff-base handoff-1g handoff-1050

# Views of one level: $(call handoff_level,REVISION,LEVEL,LAYOUT,PERIOD_PS,BLOCK_MODEL)
# The views name the layout by its whole path, so make compares dates but never reruns
# the layout flow or the ECO: a hand-off carries the databases that sign-off judged, or fails.
# BLOCK_MODEL is the bank's timing model of the same revision, with % for the corner.
define handoff_level
HANDOFF_INPUTS_$(1) += $(foreach suffix,odb gds v spef,$(3)/final.$(suffix))

# Database, layout, netlist and parasitics
# The kit's extraction rules hold one process corner, so every corner's SPEF is the
# same extraction.
$(HANDOFF_DIR)/$(1)/$(2)/$(2).odb: $(abspath $(3))/final.odb
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(abspath $(3))/final.gds
$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(abspath $(3))/final.v
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).spef): $(abspath $(3))/final.spef
HANDOFF_COPIES += $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.odb .gds .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef))

# Constraints of both modes, with the revision's period
$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc: constraints/$(2).%.sdc flow/handoff/constraints.py flow/handoff.mk
	@mkdir -p $$(@D)
	python3 flow/handoff/constraints.py --period $(4) --revision $(1) $$< $$@

# Abstract
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(abspath $(3))/final.odb flow/handoff/abstract.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/work
	HANDOFF_DB=$$< HANDOFF_LEF=$$@ $(PNR) flow/handoff/abstract.tcl > $(HANDOFF_DIR)/$(1)/work/$(2)_lef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/work/$(2)_lef.log; exit 1; }
	@grep -h '^handoff: ' $(HANDOFF_DIR)/$(1)/work/$(2)_lef.log

# Timing models, one session a corner
# With several corners loaded, every model takes the slow clock-to-output.
$(HANDOFF_DIR)/$(1)/work/$(2).func.model.sdc: constraints/$(2).func.sdc
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.lib: $(abspath $(3))/final.odb $(abspath $(3))/final.spef $(5) \
  $(HANDOFF_DIR)/$(1)/work/$(2).func.model.sdc flow/handoff/timing_model.tcl flow/lib/kit.tcl flow/handoff.mk
	@mkdir -p $$(@D)
	CLOCK_PERIOD_PS=$(4) HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$$* HANDOFF_DB=$(abspath $(3))/final.odb \
	  HANDOFF_SPEF=$(abspath $(3))/final.spef HANDOFF_BLOCK_VIEWS="$(subst %,$$*,$(5))" \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/work/$(2).func.model.sdc HANDOFF_LIB=$$@ \
	  $(PNR) flow/handoff/timing_model.tcl > $(HANDOFF_DIR)/$(1)/work/$(2)_$$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/work/$(2)_$$*.log; exit 1; }
	@grep -h '^handoff: ' $(HANDOFF_DIR)/$(1)/work/$(2)_$$*.log

# Manifest
HANDOFF_VIEWS_$(1)_$(2) := $(2).odb $(2).gds $(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib) \
  $(2).v $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).spef) $(2).func.sdc $(2).shift.sdc
HANDOFF_SOURCES_$(1)_$(2) := \
  $(2).odb=$(3)/final.odb \
  $(2).gds=$(3)/final.gds \
  $(2).lef=$(3)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib=$(3)/final.odb$(comma)$(3)/final.spef$(comma)constraints/$(2).func.sdc$(if $(5),$(comma)$(subst %,$(corner),$(5)))) \
  $(2).v=$(3)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).spef=$(3)/final.spef) \
  $(2).func.sdc=constraints/$(2).func.sdc \
  $(2).shift.sdc=constraints/$(2).shift.sdc \
  $(HANDOFF_ECO_SOURCES_$(1)_$(2))

$(HANDOFF_DIR)/$(1)/$(2)/manifest.txt: $$(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$$(HANDOFF_VIEWS_$(1)_$(2))) $(HANDOFF_ECO_COPIES_$(1)_$(2)) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --folder $(HANDOFF_DIR)/$(1)/$(2) \
	  --note "Celesta-MMC $(2), revision $(1), clk at $(4) ps" \
	  --note "view, sha256, sources. The SPEF of every corner is one extraction, since the kit's extraction rules hold one process corner." \
	  $$(HANDOFF_SOURCES_$(1)_$(2))
	@cat $$@
endef

# ECO rounds of one level, as run: $(call handoff_eco,REVISION,LEVEL,LAYOUT,ECO)
# Each round's script comes from ECO and its list of changed instances from the layout
# folder, where the round writes it. A round without its list fails like a missing layout.
define handoff_eco
HANDOFF_ROUNDS_$(1)_$(2) := $(sort $(patsubst $(4)/%.tcl,%,$(wildcard $(4)/round*.tcl)))
HANDOFF_INPUTS_$(1) += $$(if $$(HANDOFF_ROUNDS_$(1)_$(2)),$$(foreach round,$$(HANDOFF_ROUNDS_$(1)_$(2)),$(3)/$$(round).changes.txt),$(4)/round*.tcl)
HANDOFF_ECO_COPIES_$(1)_$(2) := $$(foreach round,$$(HANDOFF_ROUNDS_$(1)_$(2)),$(HANDOFF_DIR)/$(1)/$(2)/eco/$$(round).tcl $(HANDOFF_DIR)/$(1)/$(2)/eco/$$(round).changes.txt)
HANDOFF_ECO_SOURCES_$(1)_$(2) := $$(foreach round,$$(HANDOFF_ROUNDS_$(1)_$(2)),eco/$$(round).tcl=$(4)/$$(round).tcl eco/$$(round).changes.txt=$(3)/$$(round).changes.txt)

$(HANDOFF_DIR)/$(1)/$(2)/eco/%.tcl: $(4)/%.tcl
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/eco/%.changes.txt: $(abspath $(3))/%.changes.txt
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_eco,1g,mmc_bank,$(HANDOFF_1G_BANK),$(HANDOFF_1G_BANK_ECO)))
$(eval $(call handoff_eco,1g,mmc,$(HANDOFF_1G_TOP),$(HANDOFF_1G_TOP_ECO)))
$(eval $(call handoff_level,base,mmc_bank,$(HANDOFF_BASE_BANK),$(HANDOFF_BASE_PERIOD),))
$(eval $(call handoff_level,base,mmc,$(HANDOFF_BASE_TOP),$(HANDOFF_BASE_PERIOD),$(HANDOFF_DIR)/base/mmc_bank/mmc_bank_%.lib))
$(eval $(call handoff_level,1g,mmc_bank,$(HANDOFF_1G_BANK),$(HANDOFF_1G_PERIOD),))
$(eval $(call handoff_level,1g,mmc,$(HANDOFF_1G_TOP),$(HANDOFF_1G_PERIOD),$(HANDOFF_DIR)/1g/mmc_bank/mmc_bank_%.lib))
$(eval $(call handoff_eco,1050,mmc_bank,$(HANDOFF_1050_BANK),$(HANDOFF_1050_BANK_ECO)))
$(eval $(call handoff_eco,1050,mmc,$(HANDOFF_1050_TOP),$(HANDOFF_1050_TOP_ECO)))
$(eval $(call handoff_level,1050,mmc_bank,$(HANDOFF_1050_BANK),$(HANDOFF_1050_PERIOD),))
$(eval $(call handoff_level,1050,mmc,$(HANDOFF_1050_TOP),$(HANDOFF_1050_PERIOD),$(HANDOFF_DIR)/1050/mmc_bank/mmc_bank_%.lib))

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Each revision is written only when all its layouts are there, and otherwise fails
# with the list of what is missing.
define handoff_revision
HANDOFF_MISSING_$(1) := $$(strip $$(foreach file,$$(HANDOFF_INPUTS_$(1)),$$(if $$(wildcard $$(file)),,$$(file))))
ifeq ($$(HANDOFF_MISSING_$(1)),)
handoff-$(1): $(HANDOFF_DIR)/$(1)/mmc_bank/manifest.txt $(HANDOFF_DIR)/$(1)/mmc/manifest.txt
else
handoff-$(1):
	@echo "handoff-$(1): the revision is incomplete, so nothing was written. Missing:"
	@printf '  %s\n' $$(HANDOFF_MISSING_$(1))
	@exit 1
endif
endef

$(eval $(call handoff_revision,base))
$(eval $(call handoff_revision,1g))
$(eval $(call handoff_revision,1050))

# An SDC that fixes its own period would give the 1.0 GHz revision the base's clock,
# so both the copy and the timing model must refuse it.
HANDOFF_CASE_DIR := $(HANDOFF_DIR)/case

handoff-case:
	@mkdir -p $(HANDOFF_CASE_DIR)
	sed -f tests/cases/handoff_period_fixed.sed constraints/mmc_bank.func.sdc > $(HANDOFF_CASE_DIR)/mmc_bank.func.sdc
	! cmp -s constraints/mmc_bank.func.sdc $(HANDOFF_CASE_DIR)/mmc_bank.func.sdc
	! python3 flow/handoff/constraints.py --period $(HANDOFF_1G_PERIOD) --revision 1g \
	  $(HANDOFF_CASE_DIR)/mmc_bank.func.sdc $(HANDOFF_CASE_DIR)/copy.sdc > $(HANDOFF_CASE_DIR)/copy.txt 2>&1
	grep 'uses core_period without taking it from CLOCK_PERIOD_PS' $(HANDOFF_CASE_DIR)/copy.txt
	! CLOCK_PERIOD_PS=$(HANDOFF_1G_PERIOD) HANDOFF_LEVEL=mmc_bank HANDOFF_CORNER=SS HANDOFF_DB=$(HANDOFF_BASE_BANK)/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_BASE_BANK)/final.spef HANDOFF_BLOCK_VIEWS= HANDOFF_SDC=$(HANDOFF_CASE_DIR)/mmc_bank.func.sdc \
	  HANDOFF_LIB=$(HANDOFF_CASE_DIR)/mmc_bank_SS.lib $(PNR) flow/handoff/timing_model.tcl > $(HANDOFF_CASE_DIR)/model.log 2>&1
	grep 'clk has a period of 1041.665 ps, not $(HANDOFF_1G_PERIOD) ps' $(HANDOFF_CASE_DIR)/model.log
	test ! -e $(HANDOFF_CASE_DIR)/mmc_bank_SS.lib
