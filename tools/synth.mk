# SYNTHESIS AND EQUIVALENCE
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL).v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_RTL := $(LEVEL_RTL)
# The derivative's top holds the base's as one instance, which the unit table looks through.
SYNTH_WRAPPER_xsa_l3 := u_xsa
SYNTH_WRAPPER := $(or $(SYNTH_WRAPPER_$(LEVEL)),-)
SYNTH_SDC := constraints/xsa_func.sdc constraints/xsa_ports.sdc constraints/xsa_drivers.sdc $(PERIOD_STAMP)
PLACED_NETLIST := $(BUILD)/pnr/$(LEVEL)_placed.v
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_WALL_S ?= 1800
SLVT_MAX_PCT := 28

.PHONY: synth equiv equiv-synth tools-check

synth: $(SYNTH_NETLIST)

# ACTIVITY
# The sustained run on the RTL at the flow's period, dumped from time zero with reset,
# through its measurement window to the end of the test. Synthesis reads its ports.
SYNTH_ACTIVITY := $(BUILD)/activity/sustained.vcd
SYNTH_ACTIVITY_NS := $(shell awk 'BEGIN { printf "%.3f", $(FLOW_PERIOD) / 1000 }')

$(SYNTH_ACTIVITY): $(call content,$(SYNTH_RTL) tb/cells/ICGx1_ASAP7_75t_L.v tb/fakeram7_64x256.sv $(BENCH_DIR)/xsa_tb.sv \
  $(BENCH_DIR)/xsa_power_tb.sv tests/cases/sustained.in tests/cases/sustained.out $(PERIOD_STAMP))
	@mkdir -p $(@D)
	poppy sim --threads 1 --top xsa_power_tb tb/cells/ICGx1_ASAP7_75t_L.v tb/fakeram7_64x256.sv $(SYNTH_RTL) \
	  $(BENCH_DIR)/xsa_tb.sv $(BENCH_DIR)/xsa_power_tb.sv +test=sustained +period_ns=$(SYNTH_ACTIVITY_NS) +dump_start_ns=0 \
	  +dump_end_ns=1000000 +dump_file=$@.tmp > $(@D)/sustained.log 2>&1 || { tail -n 5 $(@D)/sustained.log; rm -f $@.tmp; exit 1; }
	grep -q '^BENCH PASS' $(@D)/sustained.log || { tail -n 5 $(@D)/sustained.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(SYNTH_NETLIST): $(call content,$(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_ACTIVITY))
	@test -n "$(SYNTH_RTL)" || { echo "synth: no rtl/*.sv"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_STAGES)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_STAGES) $(SYNTH_ACTIVITY) $(LEVEL) $(SYNTH_WRAPPER) $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E 'FLOW-04[02]|SEQ-011|PROOF-001' $(SYNTH_DIR)/synth.log
	@! grep -q FLOW-042 $(SYNTH_DIR)/synth.log \
	  || echo "synth: FLOW-042, the clock was out of reach and was relaxed; see $(SYNTH_DIR)/worst_ends.txt"
	@cat $(SYNTH_DIR)/units.txt
	@awk '/SLVT/ { share = $$NF; sub("%", "", share); if (share + 0 > $(SLVT_MAX_PCT)) \
	  print "synth: SLVT share " share "% is above $(SLVT_MAX_PCT)%" }' $(SYNTH_DIR)/units.txt

# Scan is not stitched in the synthesized netlist, so scan_out stays on both sides.
equiv-synth: $(SYNTH_NETLIST)
	EQCHECK_WALL_S=$(EQCHECK_WALL_S) tools/eqcheck/run.sh $(SYNTH_NETLIST) $(SYNTH_STAGES) \
	  $(SYNTH_DIR)/libs.txt $(EQCHECK_DIR)/synth --top $(LEVEL) -- $(SYNTH_RTL)

equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	EQCHECK_WALL_S=$(EQCHECK_WALL_S) tools/eqcheck/run.sh $(PLACED_NETLIST) $(SYNTH_STAGES) \
	  $(SYNTH_DIR)/libs.txt $(EQCHECK_DIR)/placed --top $(LEVEL) --drop-scan-out -- $(SYNTH_RTL)

# TOOLS ON PATH
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy verilator openroad klayout signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
