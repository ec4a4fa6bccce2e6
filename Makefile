BUILD := build
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR

# PARTITION
dint_channel_RTL := $(addprefix rtl/,dint_pkg.sv dint_clock_gate.sv dint_sram.sv dint_input.sv dint_gearbox.sv \
  dint_stage.sv dint_slots.sv dint_bank.sv dint_readout.sv dint_channel.sv)
dint_channel_SDC := constraints/dint_channel.sdc
dint_channel_FLOW := flow/channel
dint_channel_STAGES := floorplan pdn scan place
dint_channel_NETLIST ?= $(BUILD)/dint_channel/synth/dint_channel.v

LEVELS := dint_channel

# A stage's inputs are hashed into STAGE.inputs, which is rewritten only when their content changes,
# so a touched but unchanged file redoes nothing. $(1) is a line that joins the hash, such as a version.
define hash_inputs
@mkdir -p $(dir $@)
@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

# PARTITION TARGETS
.PHONY: synth-channel floorplan-channel pdn-channel scan-channel place-channel picture-channel clean

synth-channel: $(BUILD)/dint_channel/synth/dint_channel.v
floorplan-channel: $(BUILD)/dint_channel/floorplan.odb
pdn-channel: $(BUILD)/dint_channel/pdn.odb
scan-channel: $(BUILD)/dint_channel/scan.odb
place-channel: $(BUILD)/dint_channel/place.odb
picture-channel: $(BUILD)/dint_channel/place.png

# LAYOUT PICTURE
$(BUILD)/%/place.png: $(BUILD)/%/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$*/place.def IMAGE=$@ \
	  openroad -no_init -exit $($*_FLOW)/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

include checks.mk
