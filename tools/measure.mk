# OWN MEASUREMENTS
# Flat timing across both levels with the insertion table, the hold-buffer share and the idle power. Each
# level's final database is copied into MEASURE, and every session reads only the copy. laypnr extracts and
# times, Poppy simulates the routed netlists inside the bench for their switching activity.
MEASURE ?= $(BUILD)/measure
MEASURE_THREADS ?= $(THREADS)
MEASURE_CHANNEL_DB ?= $(BUILD)/dint_channel/final/dint_channel.odb
MEASURE_TOP_DB ?= $(BUILD)/dint_top/final/dint_top.odb
MEASURE_MODES := func shift
MEASURE_CORNERS := slow fast
MEASURE_STATES := idle workload
PYTHON ?= python3

dint_channel_MEASURE_DB := $(MEASURE_CHANNEL_DB)
dint_channel_func_SDC := constraints/dint_channel.sdc
dint_channel_shift_SDC := constraints/dint_channel_shift.sdc
dint_channel_MEASURE_NETLISTS := $(MEASURE)/dint_channel/dint_channel.v
dint_channel_MEASURE_PARASITICS := $(MEASURE)/dint_channel/dint_channel.spef
dint_channel_MEASURE_BLOCKS :=
dint_channel_GATE_SOURCES := rtl/dint_pkg.sv $(dint_top_RTL) $(MEASURE)/dint_channel/dint_channel.v
dint_channel_ACTIVITY_SCOPE := dint_tb.dut.gen_channel[0].u_channel

dint_top_MEASURE_DB := $(MEASURE_TOP_DB)
dint_top_func_SDC := constraints/dint_top.sdc
dint_top_shift_SDC := constraints/dint_top_shift.sdc
dint_top_MEASURE_NETLISTS := $(MEASURE)/dint_top/dint_top.v $(MEASURE)/dint_channel/dint_channel.v
dint_top_MEASURE_PARASITICS := $(MEASURE)/dint_top/dint_top.spef $(MEASURE)/dint_channel/dint_channel.spef
dint_top_MEASURE_BLOCKS := dint_channel=$(MEASURE)/dint_channel/dint_channel.spef
dint_top_GATE_SOURCES := rtl/dint_pkg.sv $(MEASURE)/dint_top/dint_top.v $(MEASURE)/dint_channel/dint_channel.v
dint_top_ACTIVITY_SCOPE := dint_tb.dut

MEASURE_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# COPY AND EXTRACTION
# $(1) is the level. The session writes the netlist, SPEF and DEF beside the copy.
define measure_level_rules
$(MEASURE)/$(1)/final.odb: $$($(1)_MEASURE_DB)
	mkdir -p $(MEASURE)/$(1)
	cp $$< $$@

$(MEASURE)/$(1)/$(1).v $(MEASURE)/$(1)/$(1).spef $(MEASURE)/$(1)/$(1).def &: $(MEASURE)/$(1)/final.odb scripts/write_parasitics.tcl
	DATABASE=$(MEASURE)/$(1)/final.odb NUM_CORES=$(MEASURE_THREADS) $(PNR) -exit scripts/write_parasitics.tcl \
	  > $(MEASURE)/$(1)/parasitics.log 2>&1 || { tail -20 $(MEASURE)/$(1)/parasitics.log; exit 1; }
	@grep -h "^Measure:" $(MEASURE)/$(1)/parasitics.log
endef

# FLAT TIMING
# $(1) is the level, $(2) the mode, $(3) the corner.
define measure_timing_rules
$(MEASURE)/$(1)/flat_$(2)_$(3).txt: $$($(1)_MEASURE_NETLISTS) $$($(1)_MEASURE_PARASITICS) $$($(1)_$(2)_SDC) \
  scripts/flat_timing.tcl scripts/read_levels.tcl flow/channel/libraries.tcl
	MEASURE_TOP=$(1) MEASURE_NETLISTS="$$($(1)_MEASURE_NETLISTS)" MEASURE_SPEF=$(MEASURE)/$(1)/$(1).spef \
	  MEASURE_BLOCKS="$$($(1)_MEASURE_BLOCKS)" MODE=$(2) CORNER=$(3) SDC=$$($(1)_$(2)_SDC) NUM_CORES=$(MEASURE_THREADS) \
	  FIGURES=$$@.new $(PNR) -exit scripts/flat_timing.tcl > $(MEASURE)/$(1)/flat_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(MEASURE)/$(1)/flat_$(2)_$(3).log; exit 1; }
	mv $$@.new $$@
endef

# BENCH RUNS ON RTL
# They give the windows of the idle state and of full load, and the figures that the netlist runs must repeat.
MEASURE_BENCH := $(shell cat tb/bench.f)
MEASURE_RUN := --top dint_tb --seed 1 --threads $(MEASURE_THREADS) --build-threads $(MEASURE_THREADS) +period_ns=0.6975

$(MEASURE)/sim/rtl_idle.log: tb/bench.f $(MEASURE_BENCH)
	mkdir -p $(MEASURE)/sim
	$(SIM) sim -f tb/bench.f $(MEASURE_RUN) +test=idle > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(MEASURE)/sim/rtl_workload.log $(MEASURE)/sim/rtl_workload.vcd &: tb/bench.f $(MEASURE_BENCH)
	mkdir -p $(MEASURE)/sim
	$(SIM) sim -f tb/bench.f $(MEASURE_RUN) +test=workload -vcd $(MEASURE)/sim/rtl_workload.vcd \
	  > $(MEASURE)/sim/rtl_workload.log.new 2>&1 || { tail -20 $(MEASURE)/sim/rtl_workload.log.new; exit 1; }
	mv $(MEASURE)/sim/rtl_workload.log.new $(MEASURE)/sim/rtl_workload.log

$(MEASURE)/sim/idle.window: $(MEASURE)/sim/rtl_idle.log scripts/activity_window.py
	$(PYTHON) scripts/activity_window.py idle $< --out $@

$(MEASURE)/sim/workload.window: $(MEASURE)/sim/rtl_workload.vcd scripts/activity_window.py
	$(PYTHON) scripts/activity_window.py workload $< --out $@

# CELL MODELS
MEASURE_MODELS := $(addprefix $(MEASURE)/sim/models/,SEQ_R.v INVBUF_R.v SIMPLE_R.v AO_R.v OA_R.v \
  INVBUF_SL.v SIMPLE_SL.v AO_SL.v OA_SL.v)

$(MEASURE_MODELS) &: scripts/simulation_models.py
	$(PYTHON) scripts/simulation_models.py $(PLATFORM_DIR)/verilog/stdcell $(MEASURE)/sim/models --flavour SL

# SWITCHING ACTIVITY AND POWER
# $(1) is the level, $(2) the state. The routed netlists run the whole bench once, which must pass with the
# RTL's figures, and once more up to the end of the state's window, dumping the activity from its start.
define measure_power_rules
$(MEASURE)/$(1)/gates_$(2).log: $$($(1)_GATE_SOURCES) $(MEASURE_MODELS) tb/models/fakeram_256x128.sv \
  tb/dint_tb_pkg.sv tb/dint_tb.sv $(MEASURE)/sim/rtl_$(2).log
	printf '%s\n' $$($(1)_GATE_SOURCES) tb/models/fakeram_256x128.sv $(MEASURE_MODELS) tb/dint_tb_pkg.sv tb/dint_tb.sv \
	  > $(MEASURE)/$(1)/gates.f
	$(SIM) sim -f $(MEASURE)/$(1)/gates.f $(MEASURE_RUN) -nospecify +test=$(2) > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	$(PYTHON) scripts/activity_window.py agree $(MEASURE)/sim/rtl_$(2).log $$@.new
	mv $$@.new $$@

# The run ends by its time limit at the close of the window, which the simulator reports as a failure.
$(MEASURE)/$(1)/$(2).saif: $(MEASURE)/$(1)/gates_$(2).log $(MEASURE)/sim/$(2).window
	set -- $$$$(awk '$$$$1 == "start_ticks" || $$$$1 == "end_ticks" { print $$$$2 }' $(MEASURE)/sim/$(2).window); \
	  $(SIM) sim -f $(MEASURE)/$(1)/gates.f $(MEASURE_RUN) -nospecify +test=$(2) --activity $$@.new \
	  --activity-scope '$$($(1)_ACTIVITY_SCOPE)' --activity-from $$$$1 -timeout $$$$2 \
	  --status $(MEASURE)/$(1)/$(2).status --status-ended > $(MEASURE)/$(1)/activity_$(2).log 2>&1 || true
	$(PYTHON) scripts/activity_window.py ended $(MEASURE)/$(1)/$(2).status $(MEASURE)/sim/$(2).window
	mv $$@.new $$@

$(MEASURE)/$(1)/power_$(2).json: $(MEASURE)/$(1)/$(2).saif $$($(1)_MEASURE_NETLISTS) $$($(1)_MEASURE_PARASITICS) \
  $$($(1)_func_SDC) scripts/power.tcl scripts/read_levels.tcl flow/channel/libraries.tcl
	MEASURE_TOP=$(1) MEASURE_NETLISTS="$$($(1)_MEASURE_NETLISTS)" MEASURE_SPEF=$(MEASURE)/$(1)/$(1).spef \
	  MEASURE_BLOCKS="$$($(1)_MEASURE_BLOCKS)" CORNER=typical SDC=$$($(1)_func_SDC) NUM_CORES=$(MEASURE_THREADS) \
	  ACTIVITY=$(MEASURE)/$(1)/$(2).saif ACTIVITY_SCOPE='$$(subst .,/,$$($(1)_ACTIVITY_SCOPE))' POWER=$$@ \
	  $(PNR) -exit scripts/power.tcl > $(MEASURE)/$(1)/power_$(2).log 2>&1 || { tail -20 $(MEASURE)/$(1)/power_$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call measure_level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
  $(eval $(call measure_timing_rules,$(level),$(mode),$(corner))))))
$(foreach level,$(LEVELS),$(foreach state,$(MEASURE_STATES),$(eval $(call measure_power_rules,$(level),$(state)))))

# CHECKS
# The partition alone is timed from its own clock pin, the top flat with every copy of the partition.
.PHONY: measure-channel measure-top measure-faults check-flat-timing-channel check-flat-timing-top check-flat-timing-signoff-rc \
  check-hold-buffers-channel check-hold-buffers-top check-idle-power-channel check-idle-power-top \
  check-flat-timing-fault check-hold-buffers-fault check-idle-power-fault measure-tables

measure-channel: check-flat-timing-channel check-hold-buffers-channel check-idle-power-channel
measure-top: check-flat-timing-top check-flat-timing-signoff-rc check-hold-buffers-top check-idle-power-top
measure-faults: check-flat-timing-fault check-hold-buffers-fault check-idle-power-fault

MEASURE_COMMIT = $(shell git describe --always --dirty --abbrev=7)
flat_figures = $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/$(1)/flat_$(mode)_$(corner).txt))
power_inputs = --idle $(MEASURE)/$(1)/power_$(2).json $(MEASURE)/$(1)/$(2).saif $(MEASURE)/sim/$(2).window \
  --full $(MEASURE)/$(1)/power_workload.json $(MEASURE)/$(1)/workload.saif $(MEASURE)/sim/workload.window

check-flat-timing-channel: $(call flat_figures,dint_channel)
	$(PYTHON) scripts/check_flat_timing.py $^ --table $(MEASURE)/dint_channel/insertion.rst \
	  --summary $(MEASURE)/dint_channel/flat_timing.rst --commit $(MEASURE_COMMIT)

check-flat-timing-top: $(call flat_figures,dint_top)
	$(PYTHON) scripts/check_flat_timing.py $^ --table $(MEASURE)/dint_top/insertion.rst \
	  --summary $(MEASURE)/dint_top/flat_timing.rst --commit $(MEASURE_COMMIT)

# FLAT TIMING ON THE SIGN-OFF EXTRACTION
# The same flat sessions, read with the parasitics that the sign-off command extracted for each level in
# its last whole run (build/signoff/LEVEL/parasitics) in place of laypnr's own. The sign-off extraction
# gives the top's long trunk runs more delay, so both sets of figures are judged; their keys read
# flat_signoff_rc. A level without a sign-off extraction fails the check. The copied SPEF is held old so
# that make does not extract it again, so the figures are removed and always timed anew.
SIGNOFF_RC_MEASURE := $(BUILD)/measure_signoff_rc
SIGNOFF_RC_FIGURES = $(subst $(MEASURE)/,$(SIGNOFF_RC_MEASURE)/,$(call flat_figures,dint_top))
SIGNOFF_RC_KEEP := $(foreach level,dint_top dint_channel,-o $(SIGNOFF_RC_MEASURE)/$(level)/$(level).spef -o $(SIGNOFF_RC_MEASURE)/$(level)/$(level).v)

check-flat-timing-signoff-rc: $(BUILD)/dint_channel/final/dint_channel.odb $(BUILD)/dint_top/final/dint_top.odb
	$(MAKE) MEASURE=$(SIGNOFF_RC_MEASURE) $(SIGNOFF_RC_MEASURE)/dint_top/dint_top.v $(SIGNOFF_RC_MEASURE)/dint_channel/dint_channel.v
	for level in dint_top dint_channel; do \
	  test -s $(BUILD)/signoff/$$level/parasitics/SS.spef || { echo "FAIL  no sign-off extraction of $$level"; exit 1; }; \
	  test $(BUILD)/signoff/$$level/parasitics/SS.spef -nt $(BUILD)/$$level/final/$$level.def \
	    || { echo "FAIL  the sign-off extraction of $$level is older than its final layout"; exit 1; }; \
	  cp $(BUILD)/signoff/$$level/parasitics/SS.spef $(SIGNOFF_RC_MEASURE)/$$level/$$level.spef; \
	done
	rm -f $(SIGNOFF_RC_FIGURES)
	$(MAKE) $(SIGNOFF_RC_KEEP) MEASURE=$(SIGNOFF_RC_MEASURE) $(SIGNOFF_RC_FIGURES)
	$(PYTHON) scripts/check_flat_timing.py $(SIGNOFF_RC_FIGURES) \
	  --label flat_signoff_rc --table $(SIGNOFF_RC_MEASURE)/dint_top/insertion.rst \
	  --summary $(SIGNOFF_RC_MEASURE)/dint_top/flat_timing.rst --commit $(MEASURE_COMMIT)

# COMMITTED TABLES
# The insertion table and the flat timing summary of the top, written whether or not its figures meet
# their targets.
measure-tables: $(call flat_figures,dint_top)
	$(PYTHON) scripts/check_flat_timing.py $^ --tables-only --table runs/insertion.rst --summary runs/flat_timing.rst \
	  --commit $(MEASURE_COMMIT) > $(MEASURE)/dint_top/tables.log || { tail -20 $(MEASURE)/dint_top/tables.log; exit 1; }

check-hold-buffers-channel: $(MEASURE)/dint_channel/dint_channel.def
	$(PYTHON) scripts/hold_share.py dint_channel $< $(MEASURE_LEFS)

check-hold-buffers-top: $(MEASURE)/dint_top/dint_top.def $(MEASURE)/dint_channel/dint_channel.def
	$(PYTHON) scripts/hold_share.py dint_top $< --block dint_channel=$(MEASURE)/dint_channel/dint_channel.def \
	  $(MEASURE_LEFS) --lef $(CHANNEL_VIEWS)/dint_channel.lef

check-idle-power-channel: $(foreach state,$(MEASURE_STATES),$(MEASURE)/dint_channel/power_$(state).json)
	$(PYTHON) scripts/check_idle_power.py dint_channel $(call power_inputs,dint_channel,idle)

check-idle-power-top: $(foreach state,$(MEASURE_STATES),$(MEASURE)/dint_top/power_$(state).json)
	$(PYTHON) scripts/check_idle_power.py dint_top $(call power_inputs,dint_top,idle)

# FAULTS
# Each check must fail on a bad input: figures of a session cut short and with a damaged line, a skew that
# is not its pair's, a skew taken from the candidates below the bound for pairs outside them, a hold share
# held to a limit that the partition exceeds, and idle power taken from the full-load run.
check-flat-timing-fault: $(MEASURE)/dint_channel/flat_func_slow.txt $(MEASURE)/faults/flat_two_candidates.txt
	mkdir -p $(MEASURE)/faults
	sed -e '/^skew /d' -e '/^path /d' -e '/^end$$/d' \
	  -e 's/^group core_clk dint_channel flops/group core_clk dint_channel flop/' $< > $(MEASURE)/faults/flat_cut.txt
	! $(PYTHON) scripts/check_flat_timing.py $(MEASURE)/faults/flat_cut.txt --modes func --corners slow \
	  > $(MEASURE)/faults/flat_cut.log
	grep "FAIL  .*line not understood" $(MEASURE)/faults/flat_cut.log
	grep "FAIL  .*no end line" $(MEASURE)/faults/flat_cut.log
	grep "FAIL  .*no insertion, sink groups or skew of core_clk" $(MEASURE)/faults/flat_cut.log
	grep "FAIL  .*no setup path of the core_clk group" $(MEASURE)/faults/flat_cut.log
	awk '$$1 == "skew" { $$3 = sprintf("%.1f", $$3 - 20) } { print }' $< > $(MEASURE)/faults/flat_skew_figure.txt
	! $(PYTHON) scripts/check_flat_timing.py $(MEASURE)/faults/flat_skew_figure.txt --modes func --corners slow \
	  > $(MEASURE)/faults/flat_skew_figure.log
	grep "FAIL  .*is not that of its pair" $(MEASURE)/faults/flat_skew_figure.log
	awk '$$1 == "skew" { $$4 = "candidate"; $$5 = $$3; $$6 = sprintf("%.1f", $$3 + 30) } { print }' $< \
	  > $(MEASURE)/faults/flat_skew_source.txt
	! $(PYTHON) scripts/check_flat_timing.py $(MEASURE)/faults/flat_skew_source.txt --modes func --corners slow \
	  > $(MEASURE)/faults/flat_skew_source.log
	grep "FAIL  .*skew taken from the candidates, but the bound" $(MEASURE)/faults/flat_skew_source.log
	test "$$(awk '$$1 == "skew" { print $$3, $$8, $$10 }' $<)" = \
	  "$$(awk '$$1 == "skew" && $$4 == "exact" { print $$3, $$8, $$10 }' $(MEASURE)/faults/flat_two_candidates.txt)"

# With two candidates the bound exceeds them, so the figure comes from the walk of the whole tree, which
# must name the pair and figure of the full session.
$(MEASURE)/faults/flat_two_candidates.txt: $(dint_channel_MEASURE_NETLISTS) $(dint_channel_MEASURE_PARASITICS) \
  $(dint_channel_func_SDC) scripts/flat_timing.tcl scripts/read_levels.tcl flow/channel/libraries.tcl
	mkdir -p $(MEASURE)/faults
	MEASURE_TOP=dint_channel MEASURE_NETLISTS="$(dint_channel_MEASURE_NETLISTS)" \
	  MEASURE_SPEF=$(MEASURE)/dint_channel/dint_channel.spef MEASURE_BLOCKS= MODE=func CORNER=slow \
	  SDC=$(dint_channel_func_SDC) NUM_CORES=$(MEASURE_THREADS) SKEW_CANDIDATES=2 FIGURES=$@.new \
	  $(PNR) -exit scripts/flat_timing.tcl > $(MEASURE)/faults/flat_two_candidates.log 2>&1 \
	  || { tail -20 $(MEASURE)/faults/flat_two_candidates.log; exit 1; }
	mv $@.new $@

check-hold-buffers-fault: $(MEASURE)/dint_channel/dint_channel.def
	mkdir -p $(MEASURE)/faults
	! $(PYTHON) scripts/hold_share.py dint_channel $< $(MEASURE_LEFS) --limit 0.5 > $(MEASURE)/faults/hold_limit.log
	grep "FIGURE dint_channel/hold_buffer_pct .* FAIL" $(MEASURE)/faults/hold_limit.log

check-idle-power-fault: $(foreach state,$(MEASURE_STATES),$(MEASURE)/dint_channel/power_$(state).json)
	mkdir -p $(MEASURE)/faults
	! $(PYTHON) scripts/check_idle_power.py dint_channel $(call power_inputs,dint_channel,workload) \
	  > $(MEASURE)/faults/idle_from_full_load.log
	grep "FIGURE dint_channel/idle_power_pct .* FAIL" $(MEASURE)/faults/idle_from_full_load.log
