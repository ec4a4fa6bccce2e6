# SIMULATION
# One bench run in the simulator, four-state, and the same from a random start state.
SIM := poppy
.PHONY: sim-% sim-random-%
sim-%:
	$(SIM) sim -f tb/bench.f --top dint_tb --seed 1 +test=$* +period_ns=0.6975

sim-random-%:
	$(SIM) sim -f tb/bench.f --top dint_tb --seed 1 --two-state=random:7 --two-state-module dint_top +test=$* +period_ns=0.6975

# OWN SIMULATION CHECKS
# Both run four-state with SIM_THREADS threads and keep their netlists and logs in SIMCHECK. $(1) is the
# log, $(2) the command and $(3) the word that starts the bench's result lines. A run passes only when the
# simulator ends with 0 and the bench prints its PASS line.
SIM_THREADS ?= 4
SIMCHECK ?= $(BUILD)/simcheck
SIM_CHECK_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1

define run_check
mkdir -p $(dir $(1))
$(2) > $(1) 2>&1; status=$$?; grep -h "^$(3) " $(1) || tail -5 $(1); [ $$status -eq 0 ] && grep -q "^$(3) PASS" $(1)
endef

# RESET
# The RTL of each level starts unknown. Both resets are held for their minimum lengths, and no control
# output may be unknown after them.
RESET_CHANNEL_FILES = $(dint_channel_RTL)
RESET_TOP_FILES = $(dint_channel_RTL) $(filter-out $(dint_channel_RTL),$(dint_top_RTL))
RESET_BENCH := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/dint_reset_tb.sv

.PHONY: check-reset check-reset-fault
check-reset:
	$(call run_check,$(SIMCHECK)/reset_channel.log,$(SIM) sim $(RESET_CHANNEL_FILES) $(RESET_BENCH) \
	  --top dint_reset_tb -G TOP_LEVEL=0 $(SIM_CHECK_OPTIONS),RESET)
	$(call run_check,$(SIMCHECK)/reset_top.log,$(SIM) sim $(RESET_TOP_FILES) $(RESET_BENCH) \
	  --top dint_reset_tb -G TOP_LEVEL=1 $(SIM_CHECK_OPTIONS),RESET)

# Both levels must fail on a copy of the RTL whose input queue head valid flop has no reset.
check-reset-fault:
	rm -rf $(SIMCHECK)/reset_fault
	mkdir -p $(SIMCHECK)/reset_fault/rtl
	cp $(sort $(RESET_TOP_FILES)) $(SIMCHECK)/reset_fault/rtl/
	sed -i "/^ *head_valid <= 1'b0;$$/d" $(SIMCHECK)/reset_fault/rtl/dint_input.sv
	! cmp -s rtl/dint_input.sv $(SIMCHECK)/reset_fault/rtl/dint_input.sv
	! $(SIM) sim $(addprefix $(SIMCHECK)/reset_fault/,$(RESET_CHANNEL_FILES)) $(RESET_BENCH) \
	  --top dint_reset_tb -G TOP_LEVEL=0 $(SIM_CHECK_OPTIONS) > $(SIMCHECK)/reset_fault/channel.log 2>&1
	grep -h "^RESET FAIL" $(SIMCHECK)/reset_fault/channel.log
	! $(SIM) sim $(addprefix $(SIMCHECK)/reset_fault/,$(RESET_TOP_FILES)) $(RESET_BENCH) \
	  --top dint_reset_tb -G TOP_LEVEL=1 $(SIM_CHECK_OPTIONS) > $(SIMCHECK)/reset_fault/top.log 2>&1
	grep -h "^RESET FAIL" $(SIMCHECK)/reset_fault/top.log

# SCAN SHIFT
# The netlists are written from the partition's final database and from the top's routed database, or its
# placed one until the top is routed. The kit has simulation models for its RVT cells only, so each SLVT
# cell takes the RVT model of the same function. Timing is left out: the bench checks the order of bits.
SCAN_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_CHANNEL_DATABASE ?= $(BUILD)/dint_channel/final/dint_channel.odb
SCAN_TOP_DATABASE ?= $(if $(wildcard $(BUILD)/dint_top/route.odb),$(BUILD)/dint_top/route.odb,$(BUILD)/dint_top/place.odb)
SCAN_OPTIONS = $(SCAN_CELLS) tb/models/fakeram_256x128.sv -nospecify --top dint_scan_tb $(SIM_CHECK_OPTIONS)

# $(1) is the level and $(2) its database.
define netlist_rule
$(SIMCHECK)/$(1).v: $(2) flow/netlist.tcl
	mkdir -p $(SIMCHECK)
	DATABASE=$(2) NETLIST=$(SIMCHECK)/$(1)_layout.v NUM_CORES=$(SIM_THREADS) $(PNR) -exit flow/netlist.tcl \
	  > $(SIMCHECK)/$(1)_netlist.log 2>&1 || { tail -5 $(SIMCHECK)/$(1)_netlist.log; exit 1; }
	sed 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' $(SIMCHECK)/$(1)_layout.v > $$@
endef
$(eval $(call netlist_rule,dint_channel,$(SCAN_CHANNEL_DATABASE)))
$(eval $(call netlist_rule,dint_top,$(SCAN_TOP_DATABASE)))

.PHONY: check-scan check-scan-fault
check-scan: $(SIMCHECK)/dint_channel.v $(SIMCHECK)/dint_top.v
	$(call run_check,$(SIMCHECK)/scan_channel.log,$(SIM) sim $(SIMCHECK)/dint_channel.v tb/dint_scan_tb.sv \
	  $(SCAN_OPTIONS) -G TOP_LEVEL=0 +chains=$(BUILD)/dint_channel/scan_chains.txt,SCAN)
	$(call run_check,$(SIMCHECK)/scan_top.log,$(SIM) sim $(SIMCHECK)/dint_channel.v $(SIMCHECK)/dint_top.v \
	  tb/dint_scan_tb.sv $(SCAN_OPTIONS) -G TOP_LEVEL=1 +chains=$(BUILD)/dint_top/scan_chains.txt \
	  +channel_chains=$(BUILD)/dint_channel/scan_chains.txt,SCAN)

# The partition must fail with the scan input of its thousandth scan flop in netlist order tied low.
check-scan-fault: $(SIMCHECK)/dint_channel.v
	awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } 1' $< > $(SIMCHECK)/cut_chain.v
	! cmp -s $< $(SIMCHECK)/cut_chain.v
	! $(SIM) sim $(SIMCHECK)/cut_chain.v tb/dint_scan_tb.sv $(SCAN_OPTIONS) -G TOP_LEVEL=0 \
	  +chains=$(BUILD)/dint_channel/scan_chains.txt > $(SIMCHECK)/scan_fault.log 2>&1
	grep -h "^SCAN FAIL" $(SIMCHECK)/scan_fault.log
