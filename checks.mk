# CHECKS
# The test command of the README, and what CI runs beside it. Mutants run from the first bench that passed,
# coverage from the RTL freeze. Each level's run has its own folder, so that the flow's early sign-off can
# run at the same time.
PYTHON ?= python3
ASAP7_LEF := $(PLATFORM_DIR)/lef
FLOORPLAN_LEFS := $(addprefix --lef $(ASAP7_LEF)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

.PHONY: test test-model test-bench ci-flow early-channel early-top check-floorplan-channel check-floorplan-top check-floorplan-fault

test: test-model test-bench

test-model:
	$(PYTHON) -m pytest -q model

BENCH_JOBS ?= 6
test-bench:
	signoff run signoff/dint_channel.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) \
	  --out $(BUILD)/test/dint_channel
	signoff run signoff/dint_top.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) \
	  --out $(BUILD)/test/dint_top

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

ci-flow: gds-channel check-port-registers check-port-registers-fault check-floorplan-channel check-floorplan-fault \
  early-channel gds-top check-floorplan-top early-top check-slvt check-slvt-fault check-slack check-slack-fault equiv-final

# TOP TARGETS
.PHONY: synth-top floorplan-top pdn-top place-top cts-top route-top eco-top hold-top vt-top gds-top picture-top
synth-top: $(BUILD)/dint_top/synth/dint_top.v
floorplan-top: $(BUILD)/dint_top/floorplan.odb
pdn-top: $(BUILD)/dint_top/pdn.odb
place-top: $(BUILD)/dint_top/place.odb
cts-top: $(BUILD)/dint_top/cts.odb
route-top: $(BUILD)/dint_top/route.odb
eco-top: $(BUILD)/dint_top/eco.odb
hold-top: $(BUILD)/dint_top/hold.odb
vt-top: $(BUILD)/dint_top/vt.odb
gds-top: $(BUILD)/dint_top/final/dint_top.gds
picture-top: $(BUILD)/dint_top/place.png $(BUILD)/dint_top/route.png

# PICTURES FOR THE RUN RECORDS
.PHONY: runs-pictures
runs-pictures: $(BUILD)/dint_channel/place.odb $(BUILD)/dint_top/place.odb $(BUILD)/dint_channel/final/dint_channel.odb \
  $(BUILD)/dint_top/final/dint_top.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/dint_channel/place.def IMAGE=runs/dint_channel_place.png RESOLUTION=0.22 \
	  openroad -no_init -exit flow/channel/picture.tcl > $(BUILD)/dint_channel/logs/runs_picture.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/dint_top/place.def EXTRA_LEF=$(abspath $(CHANNEL_VIEWS))/dint_channel.lef \
	  IMAGE=runs/dint_top_place.png WIDTH=800 HEIGHT=1040 $(PYTHON_EXE) scripts/layout_picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/dint_channel/final/dint_channel.def EXTRA_LEF=$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  IMAGE=runs/dint_channel_route.png WIDTH=1000 HEIGHT=680 LAYERS=M1,M2,M3,M4,M5 $(PYTHON_EXE) scripts/layout_picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/dint_top/final/dint_top.def EXTRA_LEF=$(abspath $(CHANNEL_VIEWS))/dint_channel.lef \
	  IMAGE=runs/dint_top_route.png WIDTH=800 HEIGHT=1040 LAYERS=M1,M2,M3,M4,M5,M6,M7 $(PYTHON_EXE) scripts/layout_picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/dint_top/final/dint_top.def EXTRA_LEF=$(abspath $(CHANNEL_VIEWS))/dint_channel.lef \
	  IMAGE=runs/dint_top_units.png WIDTH=480 HEIGHT=625 $(PYTHON_EXE) scripts/block_picture.py

# SLVT SHARE
# The whole block counts: the top's own cells and every copy of the partition.
.PHONY: check-slvt check-slvt-fault
check-slvt: $(BUILD)/dint_channel/final/dint_channel.odb $(BUILD)/dint_top/final/dint_top.odb
	$(PYTHON) scripts/cell_mix.py $(BUILD)/dint_channel/final/dint_channel.def
	$(PYTHON) scripts/cell_mix.py $(BUILD)/dint_top/final/dint_top.def --block $(BUILD)/dint_channel/final/dint_channel.def:8

# The same count must fail against a limit that the partition exceeds.
check-slvt-fault: $(BUILD)/dint_channel/final/dint_channel.odb
	! $(PYTHON) scripts/cell_mix.py $(BUILD)/dint_channel/final/dint_channel.def --slvt-limit 5

# DEMAPPER PORT REGISTERS
# Every dm_ input of the synthesized partition reaches flop data pins only, through one select at most.
.PHONY: check-port-registers check-port-registers-fault
PORT_REGISTER_OPTIONS = $(addprefix --liberty ,$(EQUIV_LIBS)) --ports 'dm_*'

check-port-registers: $(BUILD)/dint_channel/synth/dint_channel.v
	$(PYTHON) scripts/check_port_registers.py $< $(PORT_REGISTER_OPTIONS)

# The check must fail on a copy of the netlist whose head clock gate takes dm_valid as its enable.
check-port-registers-fault: $(BUILD)/dint_channel/synth/dint_channel.v
	mkdir -p $(BUILD)/checks
	sed '/u_input\.u_head_gate\.u_cell /,/);/s/\.ENA([^)]*)/.ENA(dm_valid)/' $< > $(BUILD)/checks/gate_on_pin.v
	! cmp -s $< $(BUILD)/checks/gate_on_pin.v
	! $(PYTHON) scripts/check_port_registers.py $(BUILD)/checks/gate_on_pin.v $(PORT_REGISTER_OPTIONS) \
	  > $(BUILD)/checks/gate_on_pin.log
	grep "dm_valid reaches clock gate pin u_input.u_head_gate" $(BUILD)/checks/gate_on_pin.log

# SLACK AND ROUTER VIOLATIONS
# Each level is judged after its ECO stage, and the top after its hold and vt stages as well.
.PHONY: check-slack
check-slack: $(BUILD)/dint_channel/eco.odb $(BUILD)/dint_top/vt.odb
	$(PYTHON) scripts/check_slack.py dint_channel eco $(BUILD)/dint_channel/logs/eco.log
	$(PYTHON) scripts/check_slack.py dint_top eco $(BUILD)/dint_top/logs/eco.log
	$(PYTHON) scripts/check_slack.py dint_top hold $(BUILD)/dint_top/logs/hold.log
	$(PYTHON) scripts/check_slack.py dint_top vt $(BUILD)/dint_top/logs/vt.log

# The check must fail on a copy of the top's hold log whose padded hold at the fast corner is negative.
.PHONY: check-slack-fault
check-slack-fault: $(BUILD)/dint_top/hold.odb
	mkdir -p $(BUILD)/checks
	sed 's/^\(Hold: padded and resized, fast corner, .*, hold \)[0-9.]* ps/\1-3.0 ps/' $(BUILD)/dint_top/logs/hold.log \
	  > $(BUILD)/checks/hold_negative.log
	! cmp -s $(BUILD)/dint_top/logs/hold.log $(BUILD)/checks/hold_negative.log
	! $(PYTHON) scripts/check_slack.py dint_top hold $(BUILD)/checks/hold_negative.log > $(BUILD)/checks/hold_negative.txt
	grep "FAIL  dint_top/flow/hold_hold: -3" $(BUILD)/checks/hold_negative.txt

# EQUIVALENCE OF THE LAST NETLISTS
# The netlists written from the final databases, with their scan chains stitched, against the RTL in
# two steps: the synthesized netlists against the RTL, and the final netlists against them.
.PHONY: equiv-final
equiv-final: $(BUILD)/dint_channel/final/dint_channel.v $(BUILD)/dint_top/final/dint_top.v
	$(MAKE) -k equiv equiv-layout-dint_channel equiv-layout-dint_top

# SIGN-OFF
# Every level is rebuilt to GDS, the sign-off command judges the partition and then the top, and the
# project's own checks follow. Each part runs even when one before it fails; the target fails if any did.
# The sign-off command runs on SIGNOFF_JOBS cores; SIGNOFF_FLAGS adds options such as --record.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-port-registers check-floorplan-channel check-floorplan-top check-slvt check-slack check-reset \
  check-scan measure-channel measure-top equiv-final handoff check-budgets
.PHONY: signoff
signoff: gds-channel views-channel gds-top
	status=0; \
	signoff run signoff/dint_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/dint_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# INTERFACE SLACK
# Worst setup and hold of each group of interface paths and the budgets' reference arrival on the final
# databases, as the run records quote them. It reports and judges nothing.
.PHONY: interface-slack
interface-slack: $(BUILD)/dint_channel/final/dint_channel.odb $(BUILD)/dint_top/final/dint_top.odb
	mkdir -p $(BUILD)/dint_channel/reports $(BUILD)/dint_top/reports
	LEVEL=dint_channel DB=$(BUILD)/dint_channel/final/dint_channel.odb $(PNR) -exit scripts/interface_slack.tcl \
	  > $(BUILD)/dint_channel/reports/interface.log 2>&1 || { tail -5 $(BUILD)/dint_channel/reports/interface.log; exit 1; }
	LEVEL=dint_top DB=$(BUILD)/dint_top/final/dint_top.odb $(PNR) -exit scripts/interface_slack.tcl \
	  > $(BUILD)/dint_top/reports/interface.log 2>&1 || { tail -5 $(BUILD)/dint_top/reports/interface.log; exit 1; }
	grep -h "^Interface:" $(BUILD)/dint_channel/reports/interface.log $(BUILD)/dint_top/reports/interface.log
