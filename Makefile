# Elpasolite-XSA build

PYTHON ?= python3

# LEVELS
# Each macro is a level with a build folder of its own: the base xsa at two lanes, and
# the derivative xsa_l3 at three. LEVEL picks the one that the targets below make.
LEVELS := xsa xsa_l3
LEVEL  ?= xsa
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL $(LEVEL) is none of $(LEVELS))
endif
export XSA_LEVEL := $(LEVEL)
BUILD  := build/$(LEVEL)
CONFIG := signoff/$(LEVEL).toml

# The derivative's benches are derived from the base's by tb/derive_benches.py.
BENCH_DIR_xsa := tb
BENCH_DIR_xsa_l3 := tb/xsa_l3
BENCH_DIR := $(BENCH_DIR_$(LEVEL))

# Its top wraps the base's, and the base's synthesis must not read it.
LEVEL_RTL_xsa_l3 := $(sort $(wildcard rtl/*.sv))
LEVEL_RTL_xsa := $(filter-out rtl/xsa_l3.sv,$(LEVEL_RTL_xsa_l3))
LEVEL_RTL := $(LEVEL_RTL_$(LEVEL))
LEVEL_LANES_xsa := 2
LEVEL_LANES_xsa_l3 := 3
LEVEL_LANES := $(LEVEL_LANES_$(LEVEL))

.PHONY: all cases model-test derived-benches derived-benches-check bench function early check ci ci-level signoff \
  signoff-level clean case-runs-all

all: signoff

# CONTENT STAMPS
# A rule whose inputs are given as $(call content,FILES) is redone when the
# content of one of them changes, not its date, so that a fresh checkout over a
# kept build folder redoes nothing. A stamp holds the file's checksum and is
# rewritten only when that changes. Each level keeps its own, so that two levels built side
# by side never write one stamp at once.
STAMPS := build/stamps/$(LEVEL)
content = $(patsubst %,$(STAMPS)/%.sum,$(1))

$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.sum

# FUNCTIONAL PERIOD
# The base's layout closes at the 1 GHz grade, and the sign-off of each grade judges that
# one build. The derivative has the specification's grade alone. The constraints read the
# period from FUNC_PERIOD (ps). Stages that read them depend on the level's period stamp,
# which changes only with the value.
FLOW_PERIOD_xsa := 1000
FLOW_PERIOD_xsa_l3 := 1111
FLOW_PERIOD := $(FLOW_PERIOD_$(LEVEL))
export FUNC_PERIOD := $(FLOW_PERIOD)
PERIOD_STAMP := $(STAMPS)/flow_period

$(PERIOD_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(FLOW_PERIOD) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# GRADES
# Each grade is a sign-off configuration of its level's build, with its period in ps.
GRADES_xsa := xsa xsa_1ghz
GRADES_xsa_l3 := xsa_l3
GRADES := $(GRADES_$(LEVEL))
GRADE_PERIOD_xsa := 1111
GRADE_PERIOD_xsa_1ghz := 1000
GRADE_PERIOD_xsa_l3 := 1111

include tools/synth.mk tools/pnr.mk tools/checks.mk tools/eco.mk

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

# DERIVED BENCHES
derived-benches:
	$(PYTHON) tb/derive_benches.py

derived-benches-check:
	$(PYTHON) tb/derive_benches.py --check

# SIGN-OFF
# A level's grades share the RTL and the bench, so the function group runs once a level.
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/$(LEVEL)_bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL)_function

# The early run of each grade also compares its lock. The runs go side by side, each with a
# log of its own.
early: place
	pids=""; for config in $(GRADES); do \
	  signoff run signoff/$$config.toml --early $(BUILD)/pnr/$(LEVEL)_placed.def --out build/signoff/early_$$config \
	    > build/signoff/early_$$config.log 2>&1 & pids="$$pids $$!"; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for config in $(GRADES); do tail -n 3 build/signoff/early_$$config.log; done; \
	test $$failed -eq 0

check: check-floorplan check-floorplan-selftest check-spares check-spares-selftest scan-stitch-selftest constrained-selftest

# README PICTURE
# Generated from the final layout by make picture-final, reduced for the README.
doc/images/$(LEVEL)_layout.png: $(call content,$(BUILD)/pnr/$(LEVEL)_final.png)
	convert $(BUILD)/pnr/$(LEVEL)_final.png -resize 800x -colors 64 $@

# The placed layout, from make picture, reduced the same way for the run records.
doc/images/$(LEVEL)_placed.png: $(call content,$(BUILD)/pnr/$(LEVEL)_placed.png)
	convert $(BUILD)/pnr/$(LEVEL)_placed.png -resize 800x -colors 64 $@

# UNIT PICTURE
# Generated from the placed DEF by flow/unit_picture.py, for the architecture note.
UNIT_PICTURE_LEFS := $(addprefix /opt/orfs/flow/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)

doc/images/$(LEVEL)_units.png: $(call content,$(BUILD)/pnr/$(LEVEL)_placed.def flow/unit_picture.py)
	$(PYTHON) flow/unit_picture.py --def $(BUILD)/pnr/$(LEVEL)_placed.def $(UNIT_PICTURE_LEFS:%=--lef %) --macro fakeram7_64x256 \
	  --lanes $(LEVEL_LANES) $(if $(SYNTH_WRAPPER_$(LEVEL)),--wrapper $(SYNTH_WRAPPER_$(LEVEL))) --out $(BUILD)/pnr/$(LEVEL)_units.svg
	convert +antialias $(BUILD)/pnr/$(LEVEL)_units.svg -filter point -resize 900x $@

# IR FEED POINTS
signoff/$(LEVEL)_power.toml: $(call content,$(BUILD)/pnr/$(LEVEL)_final.odb checks/ir_sources.py)
	$(PYTHON) checks/ir_sources.py --def $(BUILD)/pnr/$(LEVEL)_final.def --out $@

# CI
# The case runs of the two levels go one after the other, then both levels side by side, each
# with a log of its own.
case-runs-all:
	$(MAKE) LEVEL=xsa case-runs case-runs-selftest queue-tail-selftest
	$(MAKE) LEVEL=xsa_l3 case-runs case-runs-selftest queue-tail-selftest

ci: tools-check model-test derived-benches-check case-runs-all
	@mkdir -p build/ci
	$(MAKE) LEVEL=xsa_l3 ci-level > build/ci/xsa_l3.log 2>&1 & derived=$$!; \
	$(MAKE) LEVEL=xsa ci-level > build/ci/xsa.log 2>&1; base=$$?; \
	wait $$derived; derived=$$?; \
	for level in xsa xsa_l3; do echo "== $$level"; tail -n 40 build/ci/$$level.log; done; \
	test $$base -eq 0 -a $$derived -eq 0

ci-level: function place equiv early check

# SIGN-OFF OF EVERY LEVEL
signoff:
	failed=0; for level in $(LEVELS); do $(MAKE) LEVEL=$$level signoff-level || failed=1; done; test $$failed -eq 0

# The layout, then the whole sign-off of each grade, one after the other. Beside them run the
# own checks, the power report of each grade and the level's extra checks: for the base the
# drop-in checks against release 1.1. All of them always run. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the figures.
LEVEL_CHECKS_xsa := clock-dropin lef-dropin
SIGNOFF_ARGS ?=

signoff-level: gds views signoff/$(LEVEL)_power.toml
	{ failed=0; \
	  $(MAKE) CHECKS_STAGE=final CHECKS_CLOCK_STAGE=final own-checks || failed=1; \
	  for target in $(LEVEL_CHECKS_$(LEVEL)); do $(MAKE) $$target || failed=1; done; \
	  for grade in $(GRADES); do \
	    $(MAKE) CHECKS_STAGE=final CHECKS_CLOCK_STAGE=final GRADE=$$grade power-ratios power-report || failed=1; done; \
	  test $$failed -eq 0; } & checks=$$!; \
	failed=0; \
	for config in $(GRADES); do signoff run signoff/$$config.toml -j 8 $(SIGNOFF_ARGS) || failed=1; done; \
	wait $$checks || failed=1; \
	test $$failed -eq 0

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/signoff build/ci build/stamps
