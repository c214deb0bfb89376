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

include tools/synth.mk tools/pnr.mk tools/checks.mk

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

# SIGN-OFF
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	signoff run $(CONFIG) --early $(BUILD)/pnr/xsa_placed.def --out build/signoff/early

check: check-floorplan check-floorplan-selftest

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

# The whole sign-off, then the own checks and the power report on the final layout; both always run.
signoff: gds views signoff/xsa_power.toml
	signoff run $(CONFIG) -j 8; verdict=$$?; \
	$(MAKE) CHECKS_STAGE=final CHECKS_CLOCK_STAGE=final own-checks power-report; checks=$$?; \
	test $$verdict -eq 0 -a $$checks -eq 0

clean:
	rm -rf build/xsa build/signoff $(STAMPS)
