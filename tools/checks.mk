# OWN CHECKS
PYTHON ?= python3
CHECKS_DIR := $(BUILD)/checks
CHECKS_PNR_DIR := $(BUILD)/pnr
CHECKS_STAGE ?= placed
CHECKS_DB ?= $(CHECKS_PNR_DIR)/$(LEVEL)_$(CHECKS_STAGE).odb
CHECKS_DEF ?= $(CHECKS_PNR_DIR)/$(LEVEL)_$(CHECKS_STAGE).def
CHECKS_STAGE_NETLIST := $(CHECKS_PNR_DIR)/$(LEVEL)_$(CHECKS_STAGE).v
CHECKS_NETLIST ?= $(if $(filter placed,$(CHECKS_STAGE))$(wildcard $(CHECKS_STAGE_NETLIST)),$(CHECKS_STAGE_NETLIST),$(CHECKS_DIR)/netlist/$(LEVEL)_$(CHECKS_STAGE).v)
CHECKS_EXTRACTED := routed eco final
CHECKS_SPEF ?= $(if $(filter $(CHECKS_EXTRACTED),$(CHECKS_STAGE)),$(CHECKS_PNR_DIR)/$(LEVEL)_$(CHECKS_STAGE).spef)
CHECKS_CHAINS ?= $(CHECKS_PNR_DIR)/$(LEVEL)_scan_chains.txt
CHECKS_CLOCK_STAGE ?= cts
CHECKS_CLOCK_DB ?= $(CHECKS_PNR_DIR)/$(LEVEL)_$(CHECKS_CLOCK_STAGE).odb
CHECKS_CLOCK_SPEF ?= $(if $(filter $(CHECKS_EXTRACTED),$(CHECKS_CLOCK_STAGE)),$(CHECKS_PNR_DIR)/$(LEVEL)_$(CHECKS_CLOCK_STAGE).spef)
CHECKS_CLOCK_CORNER ?= SS
CHECKS_POWER_CORNER := TT
CHECKS_THREADS ?= 4
CHECKS_RTL := $(LEVEL_RTL)
CHECKS_RTL_MODELS := tb/cells/ICGx1_ASAP7_75t_L.v tb/fakeram7_64x256.sv
CHECKS_KIT_CELLS := /opt/orfs/flow/platforms/asap7/verilog/stdcell
CHECKS_CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_RUN_DIR := $(CHECKS_DIR)/$(CHECKS_STAGE)
CHECKS_CLOCK_DIR := $(CHECKS_DIR)/$(CHECKS_CLOCK_STAGE)
CHECKS_SELFTEST_DIR := $(CHECKS_DIR)/selftest
CHECKS_SIM := poppy sim --threads $(CHECKS_THREADS)
CHECKS_NETLIST_SIM := poppy sim -nospecify -v $(CHECKS_CELL_MODELS) tb/fakeram7_64x256.sv
CHECKS_LAYPNR := laypnr -no_splash -exit -threads $(CHECKS_THREADS)

.PHONY: own-checks own-checks-selftest scan-shift reset-x slvt clock-skew power-ratios case-runs case-runs-selftest case-gates \
  queue-tail-selftest scan-shift-selftest reset-x-selftest slvt-selftest clock-skew-selftest power-ratios-selftest \
  hold-buffers hold-buffers-selftest

own-checks: scan-shift reset-x slvt clock-skew power-ratios case-gates

own-checks-selftest: scan-shift-selftest reset-x-selftest slvt-selftest clock-skew-selftest \
  power-ratios-selftest case-runs-selftest queue-tail-selftest

# CELL MODELS
# The kit has models of its RVT cells only. The block uses the LVT and SLVT
# cells, whose function is the same, so the models are renamed into the build
# folder. The platform's dff.v is left out, because it redefines DFFHQN.
CHECKS_KIT_FILES := $(addprefix $(CHECKS_KIT_CELLS)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

$(CHECKS_CELL_MODELS): $(call content,$(CHECKS_KIT_FILES))
	@mkdir -p $(dir $@)
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CHECKS_KIT_FILES); done > $@.tmp
	mv $@.tmp $@

# NETLIST FROM DATABASE
# Stages after placement leave no netlist, so one is written from their database.
$(CHECKS_DIR)/netlist/$(LEVEL)_$(CHECKS_STAGE).v: $(call content,$(CHECKS_DB) checks/write_netlist.tcl checks/load_design.tcl \
  constraints/xsa_func.sdc)
	@mkdir -p $(dir $@)
	XSA_DB=$(CHECKS_DB) XSA_CORNER=$(CHECKS_POWER_CORNER) XSA_NETLIST_OUT=$@ \
	  $(CHECKS_LAYPNR) -log $(CHECKS_DIR)/netlist/write_netlist.log checks/write_netlist.tcl > /dev/null \
	  || { tail -n 20 $(CHECKS_DIR)/netlist/write_netlist.log; exit 1; }

# SCAN SHIFT
scan-shift: $(call content,$(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_CELL_MODELS) $(BENCH_DIR)/scan_shift_tb.sv)
	@mkdir -p $(CHECKS_RUN_DIR)
	$(CHECKS_NETLIST_SIM) --threads $(CHECKS_THREADS) --top scan_shift_tb $(CHECKS_NETLIST) \
	  $(BENCH_DIR)/scan_shift_tb.sv +chains=$(CHECKS_CHAINS) > $(CHECKS_RUN_DIR)/scan_shift.log 2>&1 \
	  || { grep -v warning $(CHECKS_RUN_DIR)/scan_shift.log | tail -n 20; exit 1; }
	@grep -v warning $(CHECKS_RUN_DIR)/scan_shift.log
	@grep -q '^SCAN PASS' $(CHECKS_RUN_DIR)/scan_shift.log

scan-shift-selftest: $(call content,$(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_CELL_MODELS) $(BENCH_DIR)/scan_shift_tb.sv \
  checks/break_scan_chain.py)
	@mkdir -p $(CHECKS_SELFTEST_DIR)
	$(PYTHON) checks/break_scan_chain.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) --chain 3 \
	  --out $(CHECKS_SELFTEST_DIR)/broken_chain.v
	! $(CHECKS_NETLIST_SIM) --threads $(CHECKS_THREADS) --top scan_shift_tb $(CHECKS_SELFTEST_DIR)/broken_chain.v \
	  $(BENCH_DIR)/scan_shift_tb.sv +chains=$(CHECKS_CHAINS) > $(CHECKS_SELFTEST_DIR)/broken_chain.log 2>&1
	@grep '^chain 3\|SCAN FAIL' $(CHECKS_SELFTEST_DIR)/broken_chain.log
	@grep -q '^SCAN FAIL 1 of 8' $(CHECKS_SELFTEST_DIR)/broken_chain.log
	@echo "scan-shift-selftest: the broken chain is refused"
	rm -f $(CHECKS_SELFTEST_DIR)/broken_chain.v

# FOUR-STATE RESET
# Both runs start from X, the netlist with the kit's cell models.
CHECKS_RESET_CASE := tests/cases/single.in

reset-x: $(call content,$(CHECKS_RTL) $(CHECKS_RTL_MODELS) $(CHECKS_NETLIST) $(CHECKS_CELL_MODELS) $(BENCH_DIR)/reset_x_tb.sv \
  $(CHECKS_RESET_CASE))
	@mkdir -p $(CHECKS_RUN_DIR)
	$(CHECKS_SIM) --top reset_x_tb $(CHECKS_RTL_MODELS) $(CHECKS_RTL) $(BENCH_DIR)/reset_x_tb.sv \
	  +case=$(CHECKS_RESET_CASE) > $(CHECKS_RUN_DIR)/reset_x_rtl.log 2>&1; \
	  rtl=$$?; grep -v warning $(CHECKS_RUN_DIR)/reset_x_rtl.log | sed 's/^/rtl: /'; \
	$(CHECKS_NETLIST_SIM) --threads $(CHECKS_THREADS) --top reset_x_tb $(CHECKS_NETLIST) $(BENCH_DIR)/reset_x_tb.sv \
	  +case=$(CHECKS_RESET_CASE) > $(CHECKS_RUN_DIR)/reset_x_netlist.log 2>&1; \
	  netlist=$$?; grep -v warning $(CHECKS_RUN_DIR)/reset_x_netlist.log | sed 's/^/netlist: /'; \
	  test $$rtl -eq 0 -a $$netlist -eq 0
	@grep -q '^RESET PASS' $(CHECKS_RUN_DIR)/reset_x_rtl.log
	@grep -q '^RESET PASS' $(CHECKS_RUN_DIR)/reset_x_netlist.log

# The copy loses the reset of the m_axis_tvalid flop, which must then be reported.
reset-x-selftest: $(call content,$(CHECKS_RTL) $(CHECKS_RTL_MODELS) $(BENCH_DIR)/reset_x_tb.sv $(CHECKS_RESET_CASE) \
  checks/break_reset.py)
	@mkdir -p $(CHECKS_SELFTEST_DIR)
	$(PYTHON) checks/break_reset.py --rtl rtl --out $(CHECKS_SELFTEST_DIR)/rtl_no_valid_reset
	! $(CHECKS_SIM) --top reset_x_tb $(CHECKS_RTL_MODELS) $(CHECKS_SELFTEST_DIR)/rtl_no_valid_reset/*.sv \
	  $(BENCH_DIR)/reset_x_tb.sv +case=$(CHECKS_RESET_CASE) > $(CHECKS_SELFTEST_DIR)/rtl_no_valid_reset.log 2>&1
	@grep 'unknown' $(CHECKS_SELFTEST_DIR)/rtl_no_valid_reset.log
	@grep -q '^m_axis_tvalid unknown' $(CHECKS_SELFTEST_DIR)/rtl_no_valid_reset.log
	@echo "reset-x-selftest: the flop without reset is reported"
	rm -rf $(CHECKS_SELFTEST_DIR)/rtl_no_valid_reset

# CASES BEYOND THE BENCH'S RUNS
# The sign-off takes twelve runs of the bench at most, and the bench has twelve. The cases below
# are played here by the same bench (+test=case, the malformed run's pacing), on the RTL in CI and
# on the level's netlist at sign-off, one run after the other.
CHECKS_CASES := long_query queue_jump
CHECKS_CASE_FILES := $(foreach name,$(CHECKS_CASES),tests/cases/$(name).in tests/cases/$(name).out)
CHECKS_CASE_DIR := $(CHECKS_DIR)/cases

case-runs: $(call content,$(CHECKS_RTL) $(CHECKS_RTL_MODELS) $(BENCH_DIR)/xsa_tb.sv $(CHECKS_CASE_FILES))
	@mkdir -p $(CHECKS_CASE_DIR)
	@failed=0; for name in $(CHECKS_CASES); do \
	  log=$(CHECKS_CASE_DIR)/$${name}_rtl.log; \
	  $(CHECKS_SIM) --top xsa_tb $(CHECKS_RTL_MODELS) $(CHECKS_RTL) $(BENCH_DIR)/xsa_tb.sv +test=case +case=$$name \
	    > $$log 2>&1 && grep -q '^BENCH PASS' $$log || failed=1; \
	  echo "case-runs $(LEVEL) RTL $$name: $$(grep -E '^case |^BENCH' $$log | tail -n 2 | tr '\n' ' ')"; done; \
	test $$failed -eq 0

# The case must fail on a copy of the RTL whose ingress reads long_q at a packet's first beat.
case-runs-selftest: $(call content,$(CHECKS_RTL) $(CHECKS_RTL_MODELS) $(BENCH_DIR)/xsa_tb.sv tests/cases/long_query.in \
  tests/cases/long_query.out checks/rtl_fault.py)
	@mkdir -p $(CHECKS_SELFTEST_DIR)
	$(PYTHON) checks/rtl_fault.py --fault long_unmasked --rtl $(CHECKS_RTL) --out $(CHECKS_SELFTEST_DIR)/rtl_long_unmasked
	! $(CHECKS_SIM) --top xsa_tb $(CHECKS_RTL_MODELS) $(CHECKS_SELFTEST_DIR)/rtl_long_unmasked/*.sv $(BENCH_DIR)/xsa_tb.sv \
	  +test=case +case=long_query > $(CHECKS_SELFTEST_DIR)/rtl_long_unmasked.log 2>&1
	@grep '^BENCH FAIL' $(CHECKS_SELFTEST_DIR)/rtl_long_unmasked.log
	@grep -q '^BENCH FAIL case: output mismatch at window 1 row 0 beat 0' $(CHECKS_SELFTEST_DIR)/rtl_long_unmasked.log
	@echo "case-runs-selftest: long_query fails on the RTL that reads long_q at a first beat"
	rm -rf $(CHECKS_SELFTEST_DIR)/rtl_long_unmasked

# The case queue_jump must fail on a copy of the RTL whose last window queue entry follows
# queue_in in every cycle but its push. The entry is used only when the queue is full.
queue-tail-selftest: $(call content,$(CHECKS_RTL) $(CHECKS_RTL_MODELS) $(BENCH_DIR)/xsa_tb.sv tests/cases/queue_jump.in \
  tests/cases/queue_jump.out checks/rtl_fault.py)
	@mkdir -p $(CHECKS_SELFTEST_DIR)
	$(PYTHON) checks/rtl_fault.py --fault queue_tail_inverted --rtl $(CHECKS_RTL) --out $(CHECKS_SELFTEST_DIR)/rtl_queue_tail
	! $(CHECKS_SIM) --top xsa_tb $(CHECKS_RTL_MODELS) $(CHECKS_SELFTEST_DIR)/rtl_queue_tail/*.sv $(BENCH_DIR)/xsa_tb.sv \
	  +test=case +case=queue_jump > $(CHECKS_SELFTEST_DIR)/rtl_queue_tail.log 2>&1
	@grep '^BENCH FAIL' $(CHECKS_SELFTEST_DIR)/rtl_queue_tail.log
	@grep -q '^BENCH FAIL case: output mismatch at window 9 row 0 beat 0 (case queue_jump,' $(CHECKS_SELFTEST_DIR)/rtl_queue_tail.log
	@echo "queue-tail-selftest: queue_jump fails on the RTL whose last queue entry follows queue_in"
	rm -rf $(CHECKS_SELFTEST_DIR)/rtl_queue_tail

# The netlist starts with every flop at 1, as in the power runs.
case-gates: $(call content,$(CHECKS_NETLIST) $(CHECKS_CELL_MODELS) tb/fakeram7_64x256.sv $(BENCH_DIR)/xsa_tb.sv \
  $(CHECKS_CASE_FILES))
	@mkdir -p $(CHECKS_RUN_DIR)
	@failed=0; for name in $(CHECKS_CASES); do \
	  log=$(CHECKS_RUN_DIR)/case_$${name}_netlist.log; \
	  $(CHECKS_NETLIST_SIM) --threads $(CHECKS_THREADS) -initreg 1 --top xsa_tb $(CHECKS_NETLIST) $(BENCH_DIR)/xsa_tb.sv \
	    +test=case +case=$$name > $$log 2>&1 && grep -q '^BENCH PASS' $$log || failed=1; \
	  echo "case-gates $(LEVEL) $(CHECKS_STAGE) netlist $$name: $$(grep -E '^case |^BENCH' $$log | tail -n 2 | tr '\n' ' ')"; \
	done; test $$failed -eq 0

# SLVT SHARE
slvt: $(call content,$(CHECKS_NETLIST) checks/slvt_share.py)
	$(PYTHON) checks/slvt_share.py --netlist $(CHECKS_NETLIST)

slvt-selftest: $(call content,$(CHECKS_NETLIST) checks/slvt_share.py checks/test_slvt_share.py)
	$(PYTHON) checks/test_slvt_share.py --netlist $(CHECKS_NETLIST) --work $(CHECKS_SELFTEST_DIR)/slvt

# CLOCK LATENCY AND SKEW
clock-skew: $(call content,$(CHECKS_CLOCK_DB) $(CHECKS_CLOCK_SPEF) checks/clock_skew.tcl checks/load_design.tcl \
  constraints/xsa_func.sdc)
	@mkdir -p $(CHECKS_CLOCK_DIR)
	XSA_DB=$(CHECKS_CLOCK_DB) XSA_SPEF=$(CHECKS_CLOCK_SPEF) XSA_CORNER=$(CHECKS_CLOCK_CORNER) \
	  $(CHECKS_LAYPNR) -log $(CHECKS_CLOCK_DIR)/clock_skew.log checks/clock_skew.tcl > /dev/null \
	  || { grep -v 'STA-1212\|ODB-' $(CHECKS_CLOCK_DIR)/clock_skew.log | tail -n 30; exit 1; }
	@grep -v 'STA-1212\|ODB-' $(CHECKS_CLOCK_DIR)/clock_skew.log

clock-skew-selftest: $(call content,$(CHECKS_CLOCK_DB) checks/clock_skew.tcl checks/load_design.tcl \
  checks/test_clock_skew.py checks/move_to_clock_root.tcl constraints/xsa_func.sdc)
	$(PYTHON) checks/test_clock_skew.py --db $(CHECKS_CLOCK_DB) --corner $(CHECKS_CLOCK_CORNER) \
	  --work $(CHECKS_SELFTEST_DIR)/clock_skew --tool "$(CHECKS_LAYPNR)"

# POWER RATIOS
# The reference run of each test on the RTL gives its measurement window. The
# netlist run then dumps that window alone and must report the same one.
# The netlist starts with every flop and latch at 1: from X the closed egress
# gate holds m_axis_tvalid unknown past the bench's third-edge check, and a
# random start can offer a beat before the first edge.
# Each grade's runs are made at its own period, in the bench and in the constraints.
GRADE ?= $(lastword $(GRADES))
CHECKS_POWER_PERIOD := $(GRADE_PERIOD_$(GRADE))
ifeq ($(CHECKS_POWER_PERIOD),)
$(error GRADE $(GRADE) has no period; the grades are $(GRADES))
endif
CHECKS_POWER_NS := $(shell awk 'BEGIN { printf "%.3f", $(CHECKS_POWER_PERIOD) / 1000 }')
CHECKS_POWER_DIR := $(CHECKS_RUN_DIR)/power_$(GRADE)
CHECKS_POWER_RUNS := sustained idle quarter
CHECKS_POWER_WINDOWS := $(CHECKS_POWER_RUNS:%=$(CHECKS_POWER_DIR)/%.window)
CHECKS_POWER_VCDS := $(CHECKS_POWER_RUNS:%=$(CHECKS_POWER_DIR)/%.vcd)
CHECKS_POWER_SCOPE := xsa_power_tb/bench/dut
CHECKS_POWER_ENV = XSA_DB=$(CHECKS_DB) XSA_SPEF=$(CHECKS_SPEF) XSA_CORNER=$(CHECKS_POWER_CORNER) \
  XSA_VCD_SCOPE=$(CHECKS_POWER_SCOPE) FUNC_PERIOD=$(CHECKS_POWER_PERIOD)

# The dumps take several GB, so they go once the report is written.
ifneq ($(CHECKS_KEEP_VCD),1)
.INTERMEDIATE: $(CHECKS_POWER_VCDS)
endif

$(CHECKS_POWER_WINDOWS): $(CHECKS_POWER_DIR)/%.window: $(call content,$(CHECKS_RTL) $(CHECKS_RTL_MODELS) $(BENCH_DIR)/xsa_tb.sv \
  checks/power_window.py)
	@mkdir -p $(CHECKS_POWER_DIR)
	poppy sim --threads 1 --top xsa_tb $(CHECKS_RTL_MODELS) $(CHECKS_RTL) $(BENCH_DIR)/xsa_tb.sv +test=$* +period_ns=$(CHECKS_POWER_NS) \
	  > $(CHECKS_POWER_DIR)/$*_rtl.log 2>&1 || { tail -n 5 $(CHECKS_POWER_DIR)/$*_rtl.log; exit 1; }
	$(PYTHON) checks/power_window.py window --log $(CHECKS_POWER_DIR)/$*_rtl.log > $@.tmp
	mv $@.tmp $@

$(CHECKS_POWER_VCDS): $(CHECKS_POWER_DIR)/%.vcd: $(call content,$(CHECKS_POWER_DIR)/%.window $(CHECKS_NETLIST) \
  $(CHECKS_CELL_MODELS) tb/fakeram7_64x256.sv $(BENCH_DIR)/xsa_tb.sv $(BENCH_DIR)/xsa_power_tb.sv checks/power_window.py)
	read start end < $(CHECKS_POWER_DIR)/$*.window; \
	$(CHECKS_NETLIST_SIM) --threads 1 -initreg 1 --top xsa_power_tb $(CHECKS_NETLIST) $(BENCH_DIR)/xsa_tb.sv \
	  $(BENCH_DIR)/xsa_power_tb.sv +test=$* +period_ns=$(CHECKS_POWER_NS) +dump_start_ns=$$start +dump_end_ns=$$end +dump_file=$@ \
	  > $(CHECKS_POWER_DIR)/$*_netlist.log 2>&1 \
	  || { tail -n 5 $(CHECKS_POWER_DIR)/$*_netlist.log; rm -f $@; exit 1; }
	$(PYTHON) checks/power_window.py window --log $(CHECKS_POWER_DIR)/$*_netlist.log \
	  --expect $(CHECKS_POWER_DIR)/$*.window > /dev/null \
	  || { rm -f $@; exit 1; }
	$(PYTHON) checks/power_window.py cut --vcd $@ --window $(CHECKS_POWER_DIR)/$*.window || { rm -f $@; exit 1; }

# The figures file is written whenever every figure was read, also when a ratio
# fails, so that the report can show the failure. power-ratios judges the log.
CHECKS_POWER_FIGURES := $(CHECKS_POWER_DIR)/power_figures.txt
CHECKS_POWER_LOG := $(CHECKS_POWER_DIR)/power_ratios.log

$(CHECKS_POWER_FIGURES): $(CHECKS_POWER_VCDS) $(call content,$(CHECKS_DB) $(CHECKS_SPEF) checks/power_ratios.tcl \
  checks/load_design.tcl constraints/xsa_func.sdc)
	rm -f $@
	$(CHECKS_POWER_ENV) XSA_POWER_FIGURES=$@ XSA_VCD_SUSTAINED=$(CHECKS_POWER_DIR)/sustained.vcd \
	  XSA_VCD_IDLE=$(CHECKS_POWER_DIR)/idle.vcd XSA_VCD_QUARTER=$(CHECKS_POWER_DIR)/quarter.vcd \
	  $(CHECKS_LAYPNR) -log $(CHECKS_POWER_LOG) checks/power_ratios.tcl > /dev/null; \
	  test -s $@ || { grep -v 'STA-1212\|ODB-' $(CHECKS_POWER_LOG) | tail -n 40; exit 1; }

power-ratios: $(call content,$(CHECKS_POWER_FIGURES))
	@grep -v 'STA-1212\|ODB-' $(CHECKS_POWER_LOG)
	@grep -q '^power_ratios: PASS' $(CHECKS_POWER_LOG)

# The bad inputs are made from the idle dump alone, the smallest of the three.
power-ratios-selftest: $(CHECKS_POWER_DIR)/idle.vcd $(call content,$(CHECKS_DB) checks/power_ratios.tcl \
  checks/load_design.tcl checks/test_power_ratios.py constraints/xsa_func.sdc)
	$(CHECKS_POWER_ENV) $(PYTHON) checks/test_power_ratios.py --idle-vcd $(CHECKS_POWER_DIR)/idle.vcd \
	  --work $(CHECKS_SELFTEST_DIR)/power --tool "$(CHECKS_LAYPNR)"

# POWER SPLIT AND REGISTER ACTIVITY
# Both read a kept dump of one run (CHECKS_KEEP_VCD=1), the sustained one by default.
CHECKS_SPLIT_RUN ?= sustained
CHECKS_SPLIT_VCD := $(CHECKS_POWER_DIR)/$(CHECKS_SPLIT_RUN).vcd
CHECKS_SPLIT_OUT := $(CHECKS_POWER_DIR)/power_split_$(CHECKS_SPLIT_RUN)
CHECKS_ACTIVITY_OUT := $(CHECKS_POWER_DIR)/register_activity_$(CHECKS_SPLIT_RUN).txt

.PHONY: power-split power-split-selftest register-activity register-activity-selftest

power-split: $(CHECKS_SPLIT_VCD) $(call content,$(CHECKS_DB) $(CHECKS_SPEF) $(CHECKS_POWER_DIR)/$(CHECKS_SPLIT_RUN).window \
  checks/power_split.tcl checks/load_design.tcl constraints/xsa_func.sdc)
	$(CHECKS_POWER_ENV) XSA_VCD=$(CHECKS_SPLIT_VCD) XSA_POWER_WINDOW=$(CHECKS_POWER_DIR)/$(CHECKS_SPLIT_RUN).window \
	  XSA_LANES=$(LEVEL_LANES) XSA_WRAPPER=$(SYNTH_WRAPPER_$(LEVEL)) \
	  XSA_POWER_RUN=$(CHECKS_SPLIT_RUN) XSA_POWER_SPLIT=$(CHECKS_SPLIT_OUT).txt \
	  $(CHECKS_LAYPNR) -log $(CHECKS_SPLIT_OUT).log checks/power_split.tcl > /dev/null \
	  || { grep -v 'STA-1212\|ODB-' $(CHECKS_SPLIT_OUT).log | tail -n 40; exit 1; }
	@cat $(CHECKS_SPLIT_OUT).txt
	@grep '^power_split: PASS' $(CHECKS_SPLIT_OUT).log

power-split-selftest: $(CHECKS_POWER_DIR)/idle.vcd $(call content,$(CHECKS_DB) $(CHECKS_SPEF) \
  $(CHECKS_POWER_DIR)/idle.window checks/power_split.tcl checks/load_design.tcl checks/test_power_split.py \
  constraints/xsa_func.sdc)
	$(CHECKS_POWER_ENV) $(PYTHON) checks/test_power_split.py --idle-vcd $(CHECKS_POWER_DIR)/idle.vcd \
	  --idle-window $(CHECKS_POWER_DIR)/idle.window --work $(CHECKS_SELFTEST_DIR)/power_split --tool "$(CHECKS_LAYPNR)"

register-activity: $(CHECKS_SPLIT_VCD) $(call content,$(CHECKS_NETLIST) checks/register_activity.py)
	$(PYTHON) checks/register_activity.py --netlist $(CHECKS_NETLIST) --vcd $(CHECKS_SPLIT_VCD) \
	  --scope $(CHECKS_POWER_SCOPE) > $(CHECKS_ACTIVITY_OUT); status=$$?; cat $(CHECKS_ACTIVITY_OUT); exit $$status

register-activity-selftest: $(call content,checks/register_activity.py checks/test_register_activity.py)
	$(PYTHON) checks/test_register_activity.py --work $(CHECKS_SELFTEST_DIR)/register_activity

# HOLD BUFFERS BY CLASS
CHECKS_LEFS := $(addprefix /opt/orfs/flow/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)

hold-buffers: $(CHECKS_DEF)
	$(PYTHON) checks/hold_buffers.py --def $(CHECKS_DEF) $(addprefix --lef ,$(CHECKS_LEFS))

hold-buffers-selftest: $(CHECKS_DEF)
	$(PYTHON) checks/test_hold_buffers.py --def $(CHECKS_DEF) $(addprefix --lef ,$(CHECKS_LEFS)) \
	  --work $(CHECKS_SELFTEST_DIR)/hold_buffers

# POWER REPORT
# The report is made from the final layout's power figures, which power-ratios
# also judges, so the runs are simulated once for both.
CHECKS_POWER_REPORT := $(VIEWS_DIR)/$(GRADE)_power.rpt

.PHONY: power-report power-report-selftest
power-report: $(CHECKS_POWER_REPORT)

ifeq ($(CHECKS_STAGE),final)
$(CHECKS_POWER_REPORT): $(call content,$(CHECKS_POWER_FIGURES) $(CHECKS_POWER_WINDOWS) checks/power_report.py)
	@mkdir -p $(dir $@)
	$(PYTHON) checks/power_report.py --figures $(CHECKS_POWER_FIGURES) --windows $(CHECKS_POWER_DIR) --out $@
	@cat $@

power-report-selftest: $(call content,$(CHECKS_POWER_FIGURES) $(CHECKS_POWER_WINDOWS) checks/power_report.py \
  checks/test_power_report.py)
	$(PYTHON) checks/test_power_report.py --figures $(CHECKS_POWER_FIGURES) --windows $(CHECKS_POWER_DIR) \
	  --work $(CHECKS_SELFTEST_DIR)/power_report
else
$(CHECKS_POWER_REPORT) power-report-selftest: FORCE
	$(MAKE) CHECKS_STAGE=final $@
endif

# MASK COMPARE
# The layouts are no prerequisites, so that the compare never rebuilds one.
# A missing GDS fails the check.
MASK_BASE ?= $(CHECKS_PNR_DIR)/$(LEVEL)_final.gds
MASK_FIXED ?= build/xsa/eco/trial/xsa_final.gds
CHECKS_MASK_DIR := $(CHECKS_DIR)/mask

.PHONY: mask-compare mask-compare-selftest
mask-compare: $(call content,checks/mask_compare.py)
	@mkdir -p $(CHECKS_MASK_DIR)
	$(PYTHON) checks/mask_compare.py --base $(MASK_BASE) --fixed $(MASK_FIXED) --platform $(PLATFORM_DIR) \
	  > $(CHECKS_MASK_DIR)/mask_compare.log 2>&1; status=$$?; cat $(CHECKS_MASK_DIR)/mask_compare.log; exit $$status

mask-compare-selftest: $(call content,checks/mask_compare.py checks/test_mask_compare.py)
	$(PYTHON) checks/test_mask_compare.py --base $(MASK_BASE) --fixed $(MASK_FIXED) --platform $(PLATFORM_DIR) \
	  --work $(CHECKS_MASK_DIR)/selftest

# DRC WINDOWS
# The sign-off's DRC judges 72 of the die's 360 windows a run, and --seed draws others.
# drc-seeds runs the DRC group once for each of SEEDS (default is the run without --seed)
# and appends the centres of the windows each run judged to DRC_WINDOWS. drc-window-table
# then classes every window from the DEF and fails on one with cells or wires that no run
# judged. The DEF is no prerequisite, so that the table never rebuilds the layout.
DRC_CONFIG ?= signoff/$(lastword $(GRADES)).toml
DRC_JOBS ?= 2
SEEDS ?= default
DRC_WINDOWS ?= runs/r21_drc_windows.txt
DRC_DEF ?= $(PNR_DIR)/$(LEVEL)_final.def
DRC_RUNS_MAX ?= 40
DRC_TABLE_DIR := $(CHECKS_DIR)/drc_windows

.PHONY: drc-seeds drc-window-table drc-window-table-selftest
drc-seeds:
	@test -n "$(PYTHON_EXE)" || { echo "drc-seeds: PYTHON_EXE (the Python with the klayout module) is not set"; exit 1; }
	@mkdir -p build/signoff
	for seed in $(SEEDS); do \
	  out=build/signoff/drc_seed_$$seed; \
	  if [ $$seed = default ]; then option=; name=default; else option="--seed $$seed"; name=seed_$$seed; fi; \
	  signoff run $(DRC_CONFIG) --only drc $$option -j $(DRC_JOBS) --out $$out > $$out.log 2>&1; status=$$?; \
	  tail -n 5 $$out.log; \
	  test $$status -eq 0 && grep -q '^PASS  *drc ' $$out.log || { echo "drc-seeds: the DRC run of seed $$seed did not pass"; exit 1; }; \
	  $(PYTHON_EXE) checks/drc_windows.py $$out > $$out.windows || exit 1; \
	  sed "s/^drc_seed_$$seed /$$name /" $$out.windows >> $(DRC_WINDOWS); \
	done

drc-window-table: $(call content,checks/drc_window_table.py)
	@mkdir -p $(DRC_TABLE_DIR)
	$(PYTHON) checks/drc_window_table.py --def $(DRC_DEF) $(addprefix --lef ,$(CHECKS_LEFS)) --judged $(DRC_WINDOWS) \
	  --runs-max $(DRC_RUNS_MAX) --table $(DRC_TABLE_DIR)/drc_window_table.txt

drc-window-table-selftest: $(call content,checks/drc_window_table.py checks/test_drc_window_table.py)
	$(PYTHON) checks/test_drc_window_table.py --def $(DRC_DEF) $(addprefix --lef ,$(CHECKS_LEFS)) --judged $(DRC_WINDOWS) \
	  --work $(DRC_TABLE_DIR)/selftest
