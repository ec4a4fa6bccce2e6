# CHECKS
# The test command of the README, and what CI runs after it.
PYTHON ?= python3
ASAP7_LEF := $(PLATFORM_DIR)/lef
FLOORPLAN_LEFS := $(addprefix --lef $(ASAP7_LEF)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

.PHONY: test test-model test-bench ci-flow early-channel early-top check-floorplan-channel check-floorplan-top check-floorplan-fault

test: test-model test-bench

test-model:
	$(PYTHON) -m pytest -q model

test-bench:
	signoff run signoff/dint_channel.toml --only lock,design,bench
	signoff run signoff/dint_top.toml --only lock,design,bench

# EARLY SIGN-OFF
# Constraints, exceptions and taps of each placed level, with ideal clocks.
early-channel: $(BUILD)/dint_channel/place.odb
	signoff run signoff/dint_channel.toml --early $(BUILD)/dint_channel/place.def

early-top: $(BUILD)/dint_top/place.odb
	signoff run signoff/dint_top.toml --early $(BUILD)/dint_top/place.def

# FLOORPLAN AND SCAN TARGETS
check-floorplan-channel: $(BUILD)/dint_channel/place.odb
	$(PYTHON) scripts/check_floorplan.py dint_channel --placed $(BUILD)/dint_channel/place.def \
	  --start $(BUILD)/dint_channel/floorplan.def --flow flow/channel $(FLOORPLAN_LEFS)

check-floorplan-top: $(BUILD)/dint_top/place.odb
	$(PYTHON) scripts/check_floorplan.py dint_top --placed $(BUILD)/dint_top/place.def \
	  --flow flow/top $(FLOORPLAN_LEFS) --lef $(BUILD)/dint_channel/views/dint_channel.lef

# The check must fail on a placed partition whose first SRAM is turned to R0.
check-floorplan-fault: $(BUILD)/dint_channel/place.odb
	mkdir -p $(BUILD)/checks
	sed '0,/fakeram_256x128 + \(FIXED\|FIRM\|PLACED\) \(( [0-9-]* [0-9-]* )\) FN/s//fakeram_256x128 + \1 \2 N/' \
	  $(BUILD)/dint_channel/place.def > $(BUILD)/checks/turned_macro.def
	! $(PYTHON) scripts/check_floorplan.py dint_channel --placed $(BUILD)/checks/turned_macro.def \
	  --start $(BUILD)/dint_channel/floorplan.def --flow flow/channel $(FLOORPLAN_LEFS) > $(BUILD)/checks/turned_macro.log
	grep "FAIL  dint_channel macro_orientation" $(BUILD)/checks/turned_macro.log

ci-flow: place-channel check-floorplan-channel check-floorplan-fault early-channel place-top check-floorplan-top early-top equiv

# TOP TARGETS
.PHONY: synth-top floorplan-top pdn-top place-top picture-top
synth-top: $(BUILD)/dint_top/synth/dint_top.v
floorplan-top: $(BUILD)/dint_top/floorplan.odb
pdn-top: $(BUILD)/dint_top/pdn.odb
place-top: $(BUILD)/dint_top/place.odb
picture-top: $(BUILD)/dint_top/place.png
