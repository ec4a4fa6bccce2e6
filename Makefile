BUILD := build
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR

# PARTITION
dint_channel_RTL := $(addprefix rtl/,dint_pkg.sv dint_clock_gate.sv dint_sram.sv dint_input.sv dint_gearbox.sv \
  dint_stage.sv dint_slots.sv dint_bank.sv dint_readout.sv dint_channel.sv)
dint_channel_SDC := constraints/dint_channel.sdc
dint_channel_FLOW := flow/channel
dint_channel_SHARED := flow/channel/pin_channels.tcl
dint_channel_eco_USES := scripts/m1_jumpers.py
dint_channel_STAGES := floorplan pdn scan place cts route eco
dint_channel_NETLIST ?= $(BUILD)/dint_channel/synth/dint_channel.v
dint_channel_VIEWS_FROM := eco
VIEW_LEVELS := dint_channel

# TOP
# The partition is a hardened cell here: synthesis links gen_channel[c].u_channel to its slow view.
dint_top_RTL := $(addprefix rtl/,dint_top.sv dint_arbiter.sv dint_cfg_cdc.sv dint_collector.sv \
  dint_count_cdc.sv dint_counter.sv dint_delay.sv dint_regfile.sv dint_reset_pipe.sv dint_reset_sync.sv \
  dint_slice.sv dint_port_slice.sv dint_sync.sv dint_clock_gate.sv)
dint_top_SDC := constraints/dint_top.sdc
dint_top_FLOW := flow/top
dint_top_STAGES := floorplan pdn scan place cts route eco hold vt
dint_top_NETLIST ?= $(BUILD)/dint_top/synth/dint_top.v
CHANNEL_VIEWS := $(BUILD)/dint_channel/views
export CHANNEL_VIEWS
dint_top_MACRO_LIBS := $(abspath $(CHANNEL_VIEWS))/dint_channel_slow.lib
dint_top_VIEWS := $(CHANNEL_VIEWS)/dint_channel.lef $(CHANNEL_VIEWS)/dint_channel_slow.lib $(CHANNEL_VIEWS)/dint_channel_fast.lib
CHANNEL_GDS := $(BUILD)/dint_channel/final/dint_channel.gds

LEVELS := dint_channel dint_top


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
include tools/equiv.mk
include tools/sim.mk
include tools/measure.mk
include tools/handoff.mk

# PARTITION TARGETS
.PHONY: synth-channel floorplan-channel pdn-channel scan-channel place-channel views-channel cts-channel \
  route-channel eco-channel gds-channel picture-channel clean

synth-channel: $(BUILD)/dint_channel/synth/dint_channel.v
floorplan-channel: $(BUILD)/dint_channel/floorplan.odb
pdn-channel: $(BUILD)/dint_channel/pdn.odb
scan-channel: $(BUILD)/dint_channel/scan.odb
place-channel: $(BUILD)/dint_channel/place.odb
views-channel: $(BUILD)/dint_channel/views/dint_channel.lef
cts-channel: $(BUILD)/dint_channel/cts.odb
route-channel: $(BUILD)/dint_channel/route.odb
eco-channel: $(BUILD)/dint_channel/eco.odb
gds-channel: $(BUILD)/dint_channel/final/dint_channel.gds
picture-channel: $(BUILD)/dint_channel/place.png $(BUILD)/dint_channel/route.png

# LAYOUT PICTURES
$(BUILD)/%/place.png: $(BUILD)/%/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$*/place.def IMAGE=$@ \
	  openroad -no_init -exit $($*_FLOW)/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

$(BUILD)/%/route.png: $(BUILD)/%/route.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$*/route.def IMAGE=$@ \
	  openroad -no_init -exit $($*_FLOW)/picture.tcl > $(BUILD)/$*/logs/picture_route.log 2>&1

# FINAL DATABASE
# The ECO stage writes the final database beside its own; the views start from it.
$(BUILD)/dint_channel/final/dint_channel.odb: $(BUILD)/dint_channel/eco.odb
	@test -f $@

$(BUILD)/dint_top/final/dint_top.odb: $(BUILD)/dint_top/vt.odb
	@test -f $@

# SIGN-OFF PARASITICS OF THE TOP'S ECO LAYOUT
# The top's hold stage pads what the sign-off command's extraction of the ECO stage's layout shows.
$(BUILD)/dint_top/eco_parasitics/parasitics/FF.spef: $(BUILD)/dint_top/eco.odb $(dint_top_VIEWS) signoff/dint_top.toml
	signoff run signoff/dint_top.toml --only parasitics -D layout=$(BUILD)/dint_top/eco -j $(THREADS) \
	  --out $(BUILD)/dint_top/eco_parasitics > $(BUILD)/dint_top/logs/eco_parasitics.log 2>&1 \
	  || { tail -20 $(BUILD)/dint_top/logs/eco_parasitics.log; exit 1; }
	@grep -h "parasitics" $(BUILD)/dint_top/logs/eco_parasitics.log
	@test -s $@

$(BUILD)/dint_top/hold.inputs: $(BUILD)/dint_top/eco_parasitics/parasitics/FF.spef

# The top's vt stage swaps threshold voltages on what the sign-off extraction of the hold stage's layout shows.
$(BUILD)/dint_top/hold_parasitics/parasitics/FF.spef: $(BUILD)/dint_top/hold.odb $(dint_top_VIEWS) signoff/dint_top.toml
	signoff run signoff/dint_top.toml --only parasitics -D layout=$(BUILD)/dint_top/hold -j $(THREADS) \
	  --out $(BUILD)/dint_top/hold_parasitics > $(BUILD)/dint_top/logs/hold_parasitics.log 2>&1 \
	  || { tail -20 $(BUILD)/dint_top/logs/hold_parasitics.log; exit 1; }
	@grep -h "parasitics" $(BUILD)/dint_top/logs/hold_parasitics.log
	@test -s $@

$(BUILD)/dint_top/vt.inputs: $(BUILD)/dint_top/hold_parasitics/parasitics/FF.spef

# GDS
# The kit's cell layouts are merged into the routed DEF; the SRAM abstracts have no layout.
KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
KIT_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(BUILD)/dint_channel/final/dint_channel.gds: $(BUILD)/dint_channel/eco.odb flow/channel/gds.py
	klayout -zz -r flow/channel/gds.py -rd def_file=$(BUILD)/dint_channel/final/dint_channel.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS)" -rd cell_gds_files="$(KIT_GDS)" \
	  -rd allow_empty="fakeram*" > $(BUILD)/dint_channel/logs/gds.log 2>&1 || { tail -20 $(BUILD)/dint_channel/logs/gds.log; exit 1; }
	@grep -h "^GDS:" $(BUILD)/dint_channel/logs/gds.log

# Each partition instance takes the partition's own GDS in place of its abstract.
$(BUILD)/dint_top/final/dint_top.gds: $(BUILD)/dint_top/vt.odb $(CHANNEL_GDS) flow/channel/gds.py
	klayout -zz -r flow/channel/gds.py -rd def_file=$(BUILD)/dint_top/final/dint_top.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS) $(abspath $(CHANNEL_VIEWS))/dint_channel.lef" \
	  -rd cell_gds_files="$(KIT_GDS)" -rd block_gds_files="$(abspath $(CHANNEL_GDS))" \
	  -rd allow_empty="fakeram*" > $(BUILD)/dint_top/logs/gds.log 2>&1 || { tail -20 $(BUILD)/dint_top/logs/gds.log; exit 1; }
	@grep -h "^GDS:" $(BUILD)/dint_top/logs/gds.log

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

include checks.mk
