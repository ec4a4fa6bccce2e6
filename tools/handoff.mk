# HAND-OFF VIEWS
# make handoff writes the views of each level for chip integration into HANDOFF/LEVEL, from the level's final
# database, and checks them. laypnr writes the abstract, the physical netlist, the top's Liberty and the
# constraints with their reference registers; openroad extracts the SPEF from the final DEF, as the sign-off
# extraction does. The partition's Liberty is the one that the top was built and signed off with.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS := dint_channel dint_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_SPEF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

dint_channel_HANDOFF_LEFS :=
dint_channel_HANDOFF_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
dint_channel_HANDOFF_GDS := gds-channel
dint_channel_HANDOFF_LIB_MAKER = views-channel ($(CHANNEL_VIEWS)/dint_channel_CORNER.lib), copied by handoff|flow/channel/views.tcl
dint_channel_func_HANDOFF_SDC := constraints/dint_channel.sdc
dint_channel_shift_HANDOFF_SDC := constraints/dint_channel_shift.sdc

dint_top_HANDOFF_LEFS := $(CHANNEL_VIEWS)/dint_channel.lef
dint_top_HANDOFF_LIBS := $(abspath $(CHANNEL_VIEWS))/dint_channel_%s.lib
dint_top_HANDOFF_GDS := gds-top
dint_top_HANDOFF_LIB_MAKER = handoff|flow/handoff/views.tcl
dint_top_func_HANDOFF_SDC := constraints/dint_top.sdc
dint_top_shift_HANDOFF_SDC := constraints/dint_top_shift.sdc

# The SPEF of a Liberty corner; the typical view takes the slow corner's, as the kit has one set of rules.
handoff_spef = $(HANDOFF)/$(1)/$(1)_$(if $(filter fast,$(2)),fast,slow).spef

# $(1) is the level.
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final/$(1).gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final/$(1).v
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_physical.v &: $(BUILD)/$(1)/final/$(1).odb flow/handoff/abstract.tcl
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	DATABASE=$(BUILD)/$(1)/final/$(1).odb HANDOFF=$(HANDOFF)/$(1) NUM_CORES=$(THREADS) $(PNR) -exit flow/handoff/abstract.tcl \
	  > $(HANDOFF)/logs/$(1)_abstract.log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)_abstract.log; exit 1; }

$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(BUILD)/$(1)/final/$(1).odb \
  flow/handoff/parasitics.tcl $$($(1)_HANDOFF_LEFS)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	LEFS="$(HANDOFF_KIT_LEFS) $$($(1)_HANDOFF_LEFS)" DEF=$(BUILD)/$(1)/final/$(1).def HANDOFF=$(HANDOFF)/$(1) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff/parasitics.tcl \
	  > $(HANDOFF)/logs/$(1)_parasitics.log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)_parasitics.log; exit 1; }
	@grep -h "^Handoff:" $(HANDOFF)/logs/$(1)_parasitics.log
	@if grep -q "^\[ERROR" $(HANDOFF)/logs/$(1)_parasitics.log; then grep "^\[ERROR" $(HANDOFF)/logs/$(1)_parasitics.log; exit 1; fi
endef

# CONSTRAINTS
# $(1) is the level, $(2) the mode and $(3) the corner.
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final/$(1).odb $(HANDOFF)/$(1)/$(1)_$(3).spef $$($(1)_$(2)_HANDOFF_SDC) \
  flow/handoff/constraints.tcl flow/handoff/libraries.tcl
	DATABASE=$(BUILD)/$(1)/final/$(1).odb CORNERS=$(3) BLOCK_LIBS="$$($(1)_HANDOFF_LIBS)" SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  SDC=$$($(1)_$(2)_HANDOFF_SDC) RESOLVED=$$@ NUM_CORES=$(THREADS) $(PNR) -exit flow/handoff/constraints.tcl \
	  > $(HANDOFF)/logs/$(1)_$(2)_$(3)_constraints.log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)_$(2)_$(3)_constraints.log; exit 1; }
	@grep -h "^Handoff:" $(HANDOFF)/logs/$(1)_$(2)_$(3)_constraints.log
endef

# LIBERTY
# The partition's views are copied; the top's are written one corner a session.
$(HANDOFF)/dint_channel/dint_channel_%.lib: $(CHANNEL_VIEWS)/dint_channel_%.lib
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/dint_top/dint_top_%.lib: $(BUILD)/dint_top/final/dint_top.odb $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/dint_top/dint_top_$(corner).spef) \
  $(dint_top_func_HANDOFF_SDC) $(dint_top_VIEWS) $(CHANNEL_VIEWS)/dint_channel_typical.lib flow/handoff/views.tcl flow/handoff/libraries.tcl
	DATABASE=$(BUILD)/dint_top/final/dint_top.odb CORNERS=$* BLOCK_LIBS="$(dint_top_HANDOFF_LIBS)" \
	  SPEF=$(call handoff_spef,dint_top,$*) SDC=$(dint_top_func_HANDOFF_SDC) HANDOFF=$(HANDOFF)/dint_top NUM_CORES=$(THREADS) \
	  $(PNR) -exit flow/handoff/views.tcl > $(HANDOFF)/logs/dint_top_views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/dint_top_views_$*.log; exit 1; }
	@grep -h "^Handoff:" $(HANDOFF)/logs/dint_top_views_$*.log

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# MANIFEST
# Each file with the target and script that made it; scripts/handoff.py adds its size, its sum and the commit.
# It is written on every run, so that it names the commit of the checkout that made the views.
handoff_files = $(1).gds $(1).lef $(1).v $(1)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(1)_$(mode)_$(corner).sdc))

define handoff_manifest_rule
$(HANDOFF)/$(1)/manifest.tsv: $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1))) scripts/handoff.py FORCE
	$(PYTHON) scripts/handoff.py manifest $(HANDOFF)/$(1) \
	  "$(1).gds|$$($(1)_HANDOFF_GDS) ($(BUILD)/$(1)/final/$(1).gds), copied by handoff|flow/channel/gds.py" \
	  "$(1).lef|handoff|flow/handoff/abstract.tcl" \
	  "$(1).v|$(BUILD)/$(1)/final/$(1).v, copied by handoff|flow/netlist.tcl" \
	  "$(1)_physical.v|handoff|flow/handoff/abstract.tcl" \
	  $(foreach corner,$(HANDOFF_CORNERS),"$(1)_$(corner).lib|$(subst CORNER,$(corner),$($(1)_HANDOFF_LIB_MAKER))") \
	  $(foreach corner,$(HANDOFF_SPEF_CORNERS),"$(1)_$(corner).spef|handoff|flow/handoff/parasitics.tcl") \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
	    "$(1)_$(mode)_$(corner).sdc|handoff|flow/handoff/constraints.tcl from $$($(1)_$(mode)_HANDOFF_SDC)"))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest_rule,$(level))))

# CHECKS
# $(1) is the level and $(2) its folder. The partition's abstract must be the one that the top was built with.
handoff_check = $(PYTHON) scripts/handoff.py check $(1) $(2) --def $(BUILD)/$(1)/final/$(1).def --platform $(PLATFORM_DIR) \
  $(foreach mode,$(HANDOFF_MODES),--constraints $(mode)=$($(1)_$(mode)_HANDOFF_SDC)) \
  --copy $(1).gds=$(BUILD)/$(1)/final/$(1).gds --copy $(1).v=$(BUILD)/$(1)/final/$(1).v \
  $(if $(filter dint_channel,$(1)),--same-lef $(CHANNEL_VIEWS)/dint_channel.lef \
    $(foreach corner,$(HANDOFF_CORNERS),--copy dint_channel_$(corner).lib=$(CHANNEL_VIEWS)/dint_channel_$(corner).lib))

.PHONY: handoff handoff-fault
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/manifest.tsv)
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,$(level),$(HANDOFF)/$(level)) || status=1;) \
	exit $$status

# The check must fail on a copy of the partition's views with dm_data[0] moved to the inner edge and the slow
# view standing in for the fast one, each named in its own line, with the manifest written afresh.
handoff-fault: $(HANDOFF)/dint_channel/manifest.tsv
	rm -rf $(HANDOFF)/fault
	mkdir -p $(HANDOFF)/fault
	for name in $(call handoff_files,dint_channel); do ln -s $(abspath $(HANDOFF))/dint_channel/$$name $(HANDOFF)/fault/$$name; done
	rm $(HANDOFF)/fault/dint_channel.lef $(HANDOFF)/fault/dint_channel_fast.lib
	awk '/^  PIN / { moving = ($$2 == "dm_data[0]") } moving && $$1 == "RECT" { $$0 = "        RECT  205.224 " $$3 " 205.308 " $$5 " ;" } 1' \
	  $(HANDOFF)/dint_channel/dint_channel.lef > $(HANDOFF)/fault/dint_channel.lef
	! cmp -s $(HANDOFF)/dint_channel/dint_channel.lef $(HANDOFF)/fault/dint_channel.lef
	sed 's/^library (dint_channel_slow)/library (dint_channel_fast)/' $(HANDOFF)/dint_channel/dint_channel_slow.lib \
	  > $(HANDOFF)/fault/dint_channel_fast.lib
	$(PYTHON) scripts/handoff.py manifest $(HANDOFF)/fault $(foreach name,$(call handoff_files,dint_channel),"$(name)|handoff-fault|copy")
	! $(PYTHON) scripts/handoff.py check dint_channel $(HANDOFF)/fault --def $(BUILD)/dint_channel/final/dint_channel.def \
	  --platform $(PLATFORM_DIR) $(foreach mode,$(HANDOFF_MODES),--constraints $(mode)=$(dint_channel_$(mode)_HANDOFF_SDC)) \
	  > $(HANDOFF)/fault/check.log
	grep "FAIL  dint_channel/handoff/lef_pin_edges: 1 pins off their edge: dm_data\[0\] at \[('east', 'M4')\]" $(HANDOFF)/fault/check.log
	grep "FAIL  dint_channel/handoff/liberty_fast_conditions" $(HANDOFF)/fault/check.log
	grep "FAIL  dint_channel/handoff/liberty_corner_order" $(HANDOFF)/fault/check.log

# PORT AND CLOCK-LATENCY BUDGETS
# The worst slack of each group of partition ports, inside the partition and across the hop at the top, and
# the clock arrival at each partition and at the top's sinks, on the hand-off parasitics; make budgets writes
# them into doc/budgets.rst and doc/integration.rst. $(1) is the level, $(2) the mode and $(3) the corner.
BUDGETS := $(HANDOFF)/budgets

define budgets_rule
$(BUDGETS)/$(1)_$(2)_$(3).txt: $(BUILD)/$(1)/final/$(1).odb $(HANDOFF)/$(1)/$(1)_$(3).spef $$($(1)_$(2)_HANDOFF_SDC) \
  scripts/budgets.tcl flow/handoff/libraries.tcl
	mkdir -p $(BUDGETS)
	LEVEL=$(1) DATABASE=$(BUILD)/$(1)/final/$(1).odb CORNERS=$(3) BLOCK_LIBS="$$($(1)_HANDOFF_LIBS)" \
	  SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC=$$($(1)_$(2)_HANDOFF_SDC) MODE=$(2) FIGURES=$$@ NUM_CORES=$(THREADS) \
	  $(PNR) -exit scripts/budgets.tcl > $(BUDGETS)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(BUDGETS)/$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
  $(eval $(call budgets_rule,$(level),$(mode),$(corner))))))

.PHONY: budgets
budgets: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
  $(BUDGETS)/$(level)_$(mode)_$(corner).txt))) scripts/budgets.py
	$(PYTHON) scripts/budgets.py $(BUDGETS) $(foreach mode,$(HANDOFF_MODES),--channel-sdc $(mode)=$(dint_channel_$(mode)_HANDOFF_SDC)) \
	  $(foreach level,$(HANDOFF_LEVELS),--database $(BUILD)/$(level)/final/$(level).odb) --top-sdc $(dint_top_func_HANDOFF_SDC) \
	  --document doc/budgets.rst --document doc/integration.rst

# The same tables written into copies of the documents, so that the check of the top's share runs without
# changing the checkout.
.PHONY: check-budgets
check-budgets: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
  $(BUDGETS)/$(level)_$(mode)_$(corner).txt))) scripts/budgets.py
	rm -rf $(BUDGETS)/check
	mkdir -p $(BUDGETS)/check
	cp doc/budgets.rst doc/integration.rst $(BUDGETS)/check/
	$(PYTHON) scripts/budgets.py $(BUDGETS) $(foreach mode,$(HANDOFF_MODES),--channel-sdc $(mode)=$(dint_channel_$(mode)_HANDOFF_SDC)) \
	  $(foreach level,$(HANDOFF_LEVELS),--database $(BUILD)/$(level)/final/$(level).odb) --top-sdc $(dint_top_func_HANDOFF_SDC) \
	  --document $(BUDGETS)/check/budgets.rst --document $(BUDGETS)/check/integration.rst

# The check of the top's share must fail on the partition's figures timed with the whole 280 ps outside its
# outer pins, as the partition was closed before its outer budgets took the top's share.
.PHONY: budgets-fault
budgets-fault: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
  $(BUDGETS)/$(level)_$(mode)_$(corner).txt))) scripts/budgets.py
	rm -rf $(BUDGETS)/fault
	mkdir -p $(BUDGETS)/fault
	cp $(BUDGETS)/*.txt doc/budgets.rst doc/integration.rst $(BUDGETS)/fault/
	sed -E '/get_ports \{?(dm_|scan_in|scan_out)/ s/-max [0-9]+ /-max 280 /' $(dint_channel_func_HANDOFF_SDC) > $(BUDGETS)/fault/dint_channel.sdc
	! cmp -s $(dint_channel_func_HANDOFF_SDC) $(BUDGETS)/fault/dint_channel.sdc
	LEVEL=dint_channel DATABASE=$(BUILD)/dint_channel/final/dint_channel.odb CORNERS=slow BLOCK_LIBS="$(dint_channel_HANDOFF_LIBS)" \
	  SPEF=$(HANDOFF)/dint_channel/dint_channel_slow.spef SDC=$(BUDGETS)/fault/dint_channel.sdc MODE=func \
	  FIGURES=$(BUDGETS)/fault/dint_channel_func_slow.txt NUM_CORES=$(THREADS) \
	  $(PNR) -exit scripts/budgets.tcl > $(BUDGETS)/fault/dint_channel_func_slow.log 2>&1
	! $(PYTHON) scripts/budgets.py $(BUDGETS)/fault --channel-sdc func=$(BUDGETS)/fault/dint_channel.sdc \
	  --channel-sdc shift=$(dint_channel_shift_HANDOFF_SDC) $(foreach level,$(HANDOFF_LEVELS),--database $(BUILD)/$(level)/final/$(level).odb) \
	  --top-sdc $(dint_top_func_HANDOFF_SDC) --document $(BUDGETS)/fault/budgets.rst --document $(BUDGETS)/fault/integration.rst \
	  > $(BUDGETS)/fault/check.log
	grep "FAIL  budgets: the partition's budget leaves the top less than it spends" $(BUDGETS)/fault/check.log
