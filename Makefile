# Elpasolite-XSA build

PYTHON ?= python3
BUILD  := build/xsa
CONFIG := signoff/xsa.toml

.PHONY: all cases model-test bench function early check ci signoff clean

all: signoff

# CONTENT STAMPS
# A rule whose inputs are given as $(call content,FILES) is redone when the
# content of one of them changes, not its date, so that a fresh checkout over a
# kept build folder redoes nothing. A stamp holds the file's checksum and is
# rewritten only when that changes.
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.sum,$(1))

$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.sum

# FUNCTIONAL PERIOD
# The layout closes at the 1 GHz grade, and the sign-off of each grade judges that one
# build. The constraints read the period from FUNC_PERIOD (ps). Stages that read them
# depend on the period stamp, which changes only with the value.
FLOW_PERIOD := 1000
export FUNC_PERIOD := $(FLOW_PERIOD)
PERIOD_STAMP := $(STAMPS)/flow_period

$(PERIOD_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(FLOW_PERIOD) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# GRADES
# Each grade is a sign-off configuration with its period in ps.
GRADES := xsa xsa_1ghz
GRADE_PERIOD_xsa := 1111
GRADE_PERIOD_xsa_1ghz := 1000

include tools/synth.mk tools/pnr.mk tools/checks.mk tools/eco.mk

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

# SIGN-OFF
# Both grades share the RTL and the bench, so the function group runs once.
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The early run of each grade also compares its lock. The runs go side by side, each with a
# log of its own.
early: place
	pids=""; for config in $(GRADES); do \
	  signoff run signoff/$$config.toml --early $(BUILD)/pnr/xsa_placed.def --out build/signoff/early_$$config \
	    > build/signoff/early_$$config.log 2>&1 & pids="$$pids $$!"; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for config in $(GRADES); do tail -n 3 build/signoff/early_$$config.log; done; \
	test $$failed -eq 0

check: check-floorplan check-floorplan-selftest check-spares check-spares-selftest scan-stitch-selftest constrained-selftest

# README PICTURE
# Generated from the final layout by make picture-final, reduced for the README.
doc/images/xsa_layout.png: $(call content,$(BUILD)/pnr/xsa_final.png)
	convert $(BUILD)/pnr/xsa_final.png -resize 800x -colors 64 $@

# UNIT PICTURE
# Generated from the placed DEF by flow/unit_picture.py, for the architecture note.
UNIT_PICTURE_LEFS := $(addprefix /opt/orfs/flow/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)

doc/images/xsa_units.png: $(call content,$(BUILD)/pnr/xsa_placed.def flow/unit_picture.py)
	$(PYTHON) flow/unit_picture.py --def $(BUILD)/pnr/xsa_placed.def $(UNIT_PICTURE_LEFS:%=--lef %) --macro fakeram7_64x256 \
	  --out $(BUILD)/pnr/xsa_units.svg
	convert +antialias $(BUILD)/pnr/xsa_units.svg -filter point -resize 900x $@

# IR FEED POINTS
signoff/xsa_power.toml: $(call content,$(BUILD)/pnr/xsa_final.odb checks/ir_sources.py)
	$(PYTHON) checks/ir_sources.py --def $(BUILD)/pnr/xsa_final.def --out $@

ci: tools-check model-test function place equiv early check

# The layout, then the whole sign-off of each grade, one after the other. Beside them run the
# own checks, the drop-in checks against release 1.1, the power report of each grade, and the
# trial fix in metal with its checks; all of them always run.
signoff: gds views signoff/xsa_power.toml eco-trial
	{ failed=0; \
	  $(MAKE) CHECKS_STAGE=final CHECKS_CLOCK_STAGE=final own-checks || failed=1; \
	  $(MAKE) clock-dropin lef-dropin || failed=1; \
	  for grade in $(GRADES); do \
	    $(MAKE) CHECKS_STAGE=final CHECKS_CLOCK_STAGE=final GRADE=$$grade power-ratios power-report || failed=1; done; \
	  $(MAKE) eco-trial-checks || failed=1; \
	  test $$failed -eq 0; } & checks=$$!; \
	failed=0; \
	for config in $(GRADES); do signoff run signoff/$$config.toml -j 8 || failed=1; done; \
	wait $$checks || failed=1; \
	test $$failed -eq 0

clean:
	rm -rf build/xsa build/signoff $(STAMPS)
