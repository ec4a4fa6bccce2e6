# TOOLS
# Synthesis runs gatesyn, placement and routing laypnr. Both are held to THREADS threads.
THREADS ?= 8
SYNTH := gatesyn
PNR := laypnr
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# SYNTHESIS
# $(1) is the level. The netlist is rebuilt when the RTL, the constraints, the script or the tool change.
define synth_rules
$(BUILD)/$(1)/synth.inputs: $$($(1)_RTL) $$($(1)_SDC) $$($(1)_VIEWS) tools/synth.tcl FORCE
	$$(call hash_inputs,$(SYNTH_VERSION))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.inputs
	mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs
	SYNTH_THREADS=$(THREADS) SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  $(SYNTH) --run-record $(BUILD)/$(1)/logs/synth.json tools/synth.tcl $(1) $(BUILD)/$(1)/synth $$($(1)_SDC) $$($(1)_RTL) \
	  > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/logs/synth.log
endef

# LAYOUT STAGES
# $(1) is the level, $(2) the stage and $(3) what it starts from: the netlist for the first stage,
# else the previous stage's database. Each stage script reads it and writes STAGE.odb and STAGE.def.
# LEVEL_SHARED names scripts that several stages source, which every stage's hash takes in, and
# LEVEL_STAGE_USES the further files that one stage reads.
define stage_rules
$(BUILD)/$(1)/$(2).inputs: $(3) $$($(1)_FLOW)/$(2).tcl $$($(1)_FLOW)/libraries.tcl $$($(1)_SHARED) $$($(1)_$(2)_USES) \
  $$($(1)_SDC) $$($(1)_VIEWS) FORCE
	$$(call hash_inputs,$(PNR_VERSION))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	DESIGN=$(1) NETLIST=$$($(1)_NETLIST) SDC=$$($(1)_SDC) RESULTS=$(BUILD)/$(1) NUM_CORES=$(THREADS) \
	  $(PNR) -exit $$($(1)_FLOW)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h "LPN-0001\|^Floorplan:\|^Scan:\|^Placement:" $(BUILD)/$(1)/logs/$(2).log || true
endef

# $(1) is the level, $(2) the file that the next stage starts from, $(3) the stages left.
define chain_stages
$(if $(3),$(eval $(call stage_rules,$(1),$(firstword $(3)),$(2)))$(call chain_stages,$(1),$(BUILD)/$(1)/$(firstword $(3)).odb,$(wordlist 2,$(words $(3)),$(3))))
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(call chain_stages,$(level),$($(level)_NETLIST),$($(level)_STAGES)))

# PARTITION VIEWS
# $(1) is the level. Each corner's Liberty view is written in a session of its own, from the database
# named by $(1)_VIEWS_FROM; the slow corner's session also writes the abstract LEF.
VIEW_CORNERS := slow fast typical
define view_rules
$(BUILD)/$(1)/views.inputs: $(BUILD)/$(1)/$$($(1)_VIEWS_FROM).odb $$($(1)_FLOW)/views.tcl $$($(1)_FLOW)/libraries.tcl $$($(1)_SDC) FORCE
	$$(call hash_inputs,$(PNR_VERSION))

$(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) &: $(BUILD)/$(1)/views.inputs
	mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$$$corner DESIGN=$(1) VIEWS_DB=$(BUILD)/$(1)/$$($(1)_VIEWS_FROM).odb SDC=$$($(1)_SDC) \
	    RESULTS=$(BUILD)/$(1) NUM_CORES=$(THREADS) $(PNR) -exit $$($(1)_FLOW)/views.tcl \
	    > $(BUILD)/$(1)/logs/views_$$$$corner.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	  grep -h "^Views:" $(BUILD)/$(1)/logs/views_$$$$corner.log; \
	done
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

# LAYOUT NETLISTS
# The last netlist of each level's flow, written from its final database without taps, fill and decaps.
# Equivalence proves it against the RTL.
define final_netlist_rule
$(BUILD)/$(1)/final/$(1).v: $(BUILD)/$(1)/final/$(1).odb flow/netlist.tcl
	DATABASE=$$< NETLIST=$$@ NUM_CORES=$(THREADS) $(PNR) -exit flow/netlist.tcl > $(BUILD)/$(1)/logs/netlist.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/logs/netlist.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call final_netlist_rule,$(level))))
