# EQUIVALENCE
# gatesyn writes the reference from the RTL of designs/LEVEL.json and eqcheck proves the netlist against it.
EQUIV := eqcheck
EQUIV_REFERENCE := gatesyn
EQUIV_LEVELS := dint_channel dint_top
EQUIV_THREADS ?= 8
EQUIV_WALL ?= 1800
EQUIV_MEMORY ?= 16

# LIBRARIES
# The slow-corner views that synthesis reads, in its order.
EQUIV_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz fakeram_256x128.lib)

# Kit cells without function
EQUIV_PHYSICAL_CELLS := $(foreach flavour,R SL,$(addsuffix _ASAP7_75t_$(flavour),TAPCELL TAPCELL_WITH_FILLER \
  FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10))

# $(1) is the level. NAME_EQUIV_NETLIST is the netlist under proof, the synthesized one unless set;
# NAME_EQUIV_SCAN = yes marks a netlist with stitched scan chains. A hardened level inside takes its pins
# from NAME_MACRO_LIBS where synthesis has them, so that the synthesis stages can guide the proof, and
# from the reference's box file otherwise. The checker refuses paths through a link and inputs in its
# own folder, so it runs in the real run folder with both designs one folder down.
define equiv_rules
$(1)_EQUIV_NETLIST ?= $(BUILD)/$(1)/synth/$(1).v
$(1)_EQUIV_HINTS ?= $(BUILD)/$(1)/synth/stages
$(1)_EQUIV_SCAN ?=
$(1)_EQUIV_DIR ?= $(BUILD)/$(1)/equiv
$(1)_EQUIV_SOURCES = $$(shell python3 tools/equiv.py sources designs/$(1).json)
$(1)_EQUIV_BOXES = $$(shell python3 tools/equiv.py boxes designs/$(1).json)

.PHONY: equiv-$(1)
equiv-$(1): $$($(1)_EQUIV_NETLIST) $$($(1)_MACRO_LIBS)
	rm -rf $$($(1)_EQUIV_DIR)
	mkdir -p $$($(1)_EQUIV_DIR)/reference $$($(1)_EQUIV_DIR)/netlist

	$(EQUIV_REFERENCE) ref --top $(1) $$(addprefix --lib ,$(EQUIV_LIBS)) $$(addprefix --blackbox ,$$($(1)_EQUIV_BOXES)) \
	  $$(if $$($(1)_EQUIV_SCAN),--remove-port scan_out) --threads $(EQUIV_THREADS) \
	  --findings $$($(1)_EQUIV_DIR)/reference/findings.txt -o $$($(1)_EQUIV_DIR)/reference/ref.v $$($(1)_EQUIV_SOURCES) \
	  > $$($(1)_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $$($(1)_EQUIV_DIR)/reference.log; exit 1; }

	$$(if $$($(1)_EQUIV_SCAN),python3 tools/equiv.py remove-ports --top $(1) --ports scan_out --,cp) \
	  $$($(1)_EQUIV_NETLIST) $$($(1)_EQUIV_DIR)/netlist/$(1).v
	if [ -d $$($(1)_EQUIV_HINTS) ]; then cp -r $$($(1)_EQUIV_HINTS) $$($(1)_EQUIV_DIR)/netlist/stages; fi

	python3 tools/equiv.py job designs/$(1).json --folder $$($(1)_EQUIV_DIR) --reference reference/ref.v \
	  $$(if $$($(1)_MACRO_LIBS),,--boxes reference/ref.v.boxes) --netlist netlist/$(1).v --hints netlist/stages \
	  --libraries $(EQUIV_LIBS) $$($(1)_MACRO_LIBS) --physical $(EQUIV_PHYSICAL_CELLS) $$(if $$($(1)_EQUIV_SCAN),--scan) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY)

	cd $$$$(readlink -f $$($(1)_EQUIV_DIR)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; exit $$$$status; }
endef

# LAYOUT AGAINST SYNTHESIS
# $(1) is the level. The netlist written from the final database is proven against the synthesized
# netlist that layout started from, register by register, with scan_en held at 0. The scan outputs
# carry the chains in layout and a tie in synthesis, so both copies lose them. Together with
# equiv-LEVEL, which proves the same synthesized netlist against the RTL, this proves the final
# netlist against the RTL in two steps.
define equiv_layout_rules
$(1)_EQUIV_FINAL_NETLIST ?= $(BUILD)/$(1)/final/$(1).v
$(1)_EQUIV_LAYOUT_DIR ?= $(BUILD)/$(1)/equiv_layout

.PHONY: equiv-layout-$(1)
equiv-layout-$(1): $$($(1)_EQUIV_FINAL_NETLIST) $$($(1)_EQUIV_NETLIST) $$($(1)_MACRO_LIBS)
	rm -rf $$($(1)_EQUIV_LAYOUT_DIR)
	mkdir -p $$($(1)_EQUIV_LAYOUT_DIR)/synthesis $$($(1)_EQUIV_LAYOUT_DIR)/netlist

	python3 tools/equiv.py remove-ports --top $(1) --ports scan_out -- \
	  $$($(1)_EQUIV_NETLIST) $$($(1)_EQUIV_LAYOUT_DIR)/synthesis/$(1).v
	python3 tools/equiv.py remove-ports --top $(1) --ports scan_out -- \
	  $$($(1)_EQUIV_FINAL_NETLIST) $$($(1)_EQUIV_LAYOUT_DIR)/netlist/$(1).v

	python3 tools/equiv.py job designs/$(1).json --folder $$($(1)_EQUIV_LAYOUT_DIR) --reference synthesis/$(1).v \
	  --netlist netlist/$(1).v --libraries $(EQUIV_LIBS) $$($(1)_MACRO_LIBS) --physical $(EQUIV_PHYSICAL_CELLS) \
	  --scan --paired --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY)

	cd $$$$(readlink -f $$($(1)_EQUIV_LAYOUT_DIR)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; exit $$$$status; }
endef

.PHONY: equiv
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level))))
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_layout_rules,$(level))))

# The layout step must fail on a final netlist whose first AND2 is made an OR2, and name the points
# that differ. With copied clock gates the checker ends such a run with no answer (exit 2), not exit 1.
.PHONY: equiv-layout-fault
equiv-layout-fault: $(BUILD)/dint_channel/final/dint_channel.v
	mkdir -p $(BUILD)/checks
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $(BUILD)/checks/swapped_gate.v
	! cmp -s $< $(BUILD)/checks/swapped_gate.v
	! $(MAKE) equiv-layout-dint_channel dint_channel_EQUIV_FINAL_NETLIST=$(BUILD)/checks/swapped_gate.v \
	  dint_channel_EQUIV_LAYOUT_DIR=$(BUILD)/checks/equiv_layout_fault
	grep -h "diagnosis: points that differ" $(BUILD)/checks/equiv_layout_fault/eqcheck.out
