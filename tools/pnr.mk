# PLACE AND ROUTE
PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(LEVEL).v
PNR_SDC ?= constraints/xsa_flow.sdc
PNR_SDC_FILES := $(PNR_SDC) constraints/xsa_ports.sdc constraints/xsa_drivers.sdc $(PERIOD_STAMP)
PNR_THREADS ?= 4
PNR_COMMON := flow/settings.tcl flow/levels/$(LEVEL).tcl flow/load.tcl
LAYPNR = XSA_NETLIST=$(PNR_NETLIST) XSA_SDC=$(PNR_SDC) XSA_PNR_DIR=$(PNR_DIR) \
  laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_PICTURE := $(PNR_DIR)/$(LEVEL)_placed.png
PNR_SELFTEST_DIR := $(PNR_DIR)/selftest

.PHONY: floorplan place picture picture-final check-floorplan check-floorplan-selftest check-spares check-spares-selftest \
  scan-stitch-selftest constrained-selftest cts route final gds views \
  check-views check-views-selftest check-lef check-lef-selftest check-pins check-pins-selftest check-liberty check-liberty-selftest \
  handoff-sdc check-handoff-sdc check-handoff-sdc-selftest worst-paths worst-paths-selftest hold-drift hold-gap \
  hold-gap-selftest sram-clocks clock-dropin clock-dropin-selftest release11-lef lef-dropin lef-dropin-selftest pin-plan

floorplan: $(PNR_DIR)/$(LEVEL)_floorplan.odb
place: $(PNR_DIR)/$(LEVEL)_placed.odb
picture: $(PNR_PICTURE)

# Each stage reads the database of the one before it and writes its own with a DEF.
define pnr_stage
$(PNR_DIR)/$(LEVEL)_$(1).odb: $(call content,$(2) flow/$(3).tcl $(PNR_COMMON))
	@mkdir -p $(PNR_DIR)
	$(LAYPNR) -log $(PNR_DIR)/$(3).log flow/$(3).tcl > /dev/null \
	  || { tail -n 40 $(PNR_DIR)/$(3).log; rm -f $$@; exit 1; }
endef

$(eval $(call pnr_stage,floorplan,$(PNR_NETLIST) $(PNR_SDC_FILES),floorplan))
$(eval $(call pnr_stage,pdn,$(PNR_DIR)/$(LEVEL)_floorplan.odb,pdn))
$(eval $(call pnr_stage,scan_swap,$(PNR_DIR)/$(LEVEL)_pdn.odb,scan_swap))
$(eval $(call pnr_stage,global_place,$(PNR_DIR)/$(LEVEL)_scan_swap.odb,global_place))
$(eval $(call pnr_stage,scan_stitch,$(PNR_DIR)/$(LEVEL)_global_place.odb,scan_stitch))
$(eval $(call pnr_stage,placed,$(PNR_DIR)/$(LEVEL)_scan_stitch.odb,detail_place))

$(PNR_DIR)/$(LEVEL)_placed.def $(PNR_DIR)/$(LEVEL)_placed.v $(PNR_DIR)/$(LEVEL)_scan_chains.txt: $(PNR_DIR)/$(LEVEL)_placed.odb

# CLOCK TREE TO GDS
# From the clock tree on, every run takes eight threads pinned to eight cores.
PNR_WIDE_THREADS ?= 8
PNR_WIDE_CORES ?= 0-7
LAYPNR_WIDE = XSA_NETLIST=$(PNR_NETLIST) XSA_SDC=$(PNR_SDC) XSA_PNR_DIR=$(PNR_DIR) XSA_THREADS=$(PNR_WIDE_THREADS) \
  taskset -c $(PNR_WIDE_CORES) laypnr -threads $(PNR_WIDE_THREADS) -no_splash -exit
PNR_LATE_COMMON := $(PNR_COMMON) $(PNR_SDC_FILES)
VIEWS_DIR := $(BUILD)/views
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

define pnr_wide_stage
$(PNR_DIR)/$(LEVEL)_$(1).odb: $(call content,$(2) flow/$(3).tcl $(PNR_LATE_COMMON))
	@mkdir -p $(PNR_DIR)
	$(LAYPNR_WIDE) -log $(PNR_DIR)/$(3).log flow/$(3).tcl > /dev/null \
	  || { tail -n 40 $(PNR_DIR)/$(3).log; rm -f $$@; exit 1; }
endef

$(eval $(call pnr_wide_stage,cts,$(PNR_DIR)/$(LEVEL)_placed.odb,cts))
$(eval $(call pnr_wide_stage,global_route,$(PNR_DIR)/$(LEVEL)_cts.odb,global_route))
$(eval $(call pnr_wide_stage,routed,$(PNR_DIR)/$(LEVEL)_global_route.odb,detail_route))
$(eval $(call pnr_wide_stage,eco,$(PNR_DIR)/$(LEVEL)_routed.odb,eco))
$(eval $(call pnr_wide_stage,final,$(PNR_DIR)/$(LEVEL)_eco.odb,finish))

$(PNR_DIR)/$(LEVEL)_final.def: $(PNR_DIR)/$(LEVEL)_final.odb
$(PNR_DIR)/$(LEVEL)_routed.spef $(PNR_DIR)/$(LEVEL)_eco.spef $(PNR_DIR)/$(LEVEL)_final.spef: %.spef: %.odb

cts: $(PNR_DIR)/$(LEVEL)_cts.odb
route: $(PNR_DIR)/$(LEVEL)_routed.odb
final: $(PNR_DIR)/$(LEVEL)_final.odb
gds: $(PNR_DIR)/$(LEVEL)_final.gds

# The DEF is written by the final stage, so the stream waits on its database;
# make does not look at a target again whose rule has no recipe.
$(PNR_DIR)/$(LEVEL)_final.gds: $(call content,$(PNR_DIR)/$(LEVEL)_final.odb $(PNR_DIR)/$(LEVEL)_final.def flow/stream.py)
	taskset -c $(PNR_WIDE_CORES) klayout -zz -r flow/stream.py \
	  -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(PNR_DIR)/$(LEVEL)_final.def -rd gds_file=$@ \
	  > $(PNR_DIR)/stream.log 2>&1 || { tail -n 20 $(PNR_DIR)/stream.log; rm -f $@; exit 1; }

# Each Liberty view and hand-off SDC is written in a session with its corner alone, and the
# corner-free views in one of their own.
HANDOFF_SDCS := $(foreach grade,$(GRADES),$(VIEWS_DIR)/$(grade)_ss.sdc $(VIEWS_DIR)/$(grade)_ff.sdc)
VIEW_FILES := $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL).v $(VIEWS_DIR)/$(LEVEL).sdc $(VIEWS_DIR)/$(LEVEL)_scan_chains.txt $(VIEWS_DIR)/$(LEVEL)_spares.txt \
  $(VIEWS_DIR)/$(LEVEL)_ss.lib $(VIEWS_DIR)/$(LEVEL)_ss.spef $(VIEWS_DIR)/$(LEVEL)_ff.lib $(VIEWS_DIR)/$(LEVEL)_ff.spef $(HANDOFF_SDCS)
views: $(VIEW_FILES)

# The spare list (instance, cell, place, cluster) is taken from the final DEF, which the
# check also holds to the clusters' rules, the spare flip-flops' clocks on the tree included.
$(VIEWS_DIR)/$(LEVEL)_spares.txt: $(call content,$(PNR_DIR)/$(LEVEL)_final.def checks/spare_cells.py flow/settings.tcl)
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) checks/spare_cells.py --def $(PNR_DIR)/$(LEVEL)_final.def --settings flow/settings.tcl --tree --list $@ \
	  || { rm -f $@; exit 1; }

$(VIEWS_DIR)/$(LEVEL)_ss.spef: $(VIEWS_DIR)/$(LEVEL)_ss.lib
$(VIEWS_DIR)/$(LEVEL)_ff.spef: $(VIEWS_DIR)/$(LEVEL)_ff.lib

$(VIEWS_DIR)/$(LEVEL)_%.lib: $(call content,$(PNR_DIR)/$(LEVEL)_final.odb flow/views.tcl $(PNR_LATE_COMMON) constraints/xsa_func.sdc)
	@mkdir -p $(VIEWS_DIR)
	XSA_VIEW_CORNER=$(shell echo $* | tr a-z A-Z) XSA_VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR_WIDE) \
	  -log $(VIEWS_DIR)/views_$*.log flow/views.tcl > /dev/null \
	  || { tail -n 40 $(VIEWS_DIR)/views_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(LEVEL).v $(VIEWS_DIR)/$(LEVEL).sdc $(VIEWS_DIR)/$(LEVEL)_scan_chains.txt $(VIEWS_CHECK_DIR)/$(LEVEL)_uncut.lef: \
  $(VIEWS_DIR)/$(LEVEL).lef

$(VIEWS_DIR)/$(LEVEL).lef: $(call content,$(PNR_DIR)/$(LEVEL)_final.odb $(PNR_DIR)/$(LEVEL)_final.spef $(PNR_DIR)/$(LEVEL)_scan_chains.txt flow/views_abstract.tcl \
  $(PNR_LATE_COMMON) constraints/xsa_func.sdc)
	@mkdir -p $(VIEWS_DIR)
	XSA_VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR_WIDE) -log $(VIEWS_DIR)/views_abstract.log flow/views_abstract.tcl > /dev/null \
	  || { tail -n 40 $(VIEWS_DIR)/views_abstract.log; rm -f $@; exit 1; }
	@grep '^abstract\|^scan view' $(VIEWS_DIR)/views_abstract.log

# The hand-off SDC names the block's ports alone, with the corner's mean insertion delay
# taken into the port delays. Each grade has one a corner, at its own period.
handoff-sdc: $(HANDOFF_SDCS)

define handoff_sdc
$(VIEWS_DIR)/$(1)_$(2).sdc: $(call content,$(PNR_DIR)/$(LEVEL)_final.odb $(PNR_DIR)/$(LEVEL)_final.spef flow/views_handoff.tcl \
  $(PNR_LATE_COMMON) constraints/xsa_func.sdc)
	@mkdir -p $(VIEWS_DIR)
	FUNC_PERIOD=$(GRADE_PERIOD_$(1)) XSA_VIEW_CORNER=$(shell echo $(2) | tr a-z A-Z) XSA_VIEWS_DIR=$(VIEWS_DIR) \
	  XSA_HANDOFF_FILE=$$@ $(LAYPNR_WIDE) -log $(VIEWS_DIR)/handoff_$(1)_$(2).log flow/views_handoff.tcl > /dev/null \
	  || { tail -n 40 $(VIEWS_DIR)/handoff_$(1)_$(2).log; rm -f $$@; exit 1; }
	@grep '^handoff' $(VIEWS_DIR)/handoff_$(1)_$(2).log
endef

$(foreach grade,$(GRADES),$(foreach tag,ss ff,$(eval $(call handoff_sdc,$(grade),$(tag)))))

# WORST PATHS
# The worst setup endpoints of the final layout at SS in func mode, each split into
# clock, logic and wire; the run fails where the parts miss the timer's totals.
WORST_PATHS_REPORT := $(PNR_DIR)/reports/worst_paths_ss.rpt

worst-paths: $(WORST_PATHS_REPORT)

$(WORST_PATHS_REPORT): $(call content,$(PNR_DIR)/$(LEVEL)_final.odb flow/worst_paths.tcl $(PNR_LATE_COMMON) constraints/xsa_func.sdc)
	$(LAYPNR_WIDE) -log $(PNR_DIR)/worst_paths.log flow/worst_paths.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/worst_paths.log; rm -f $@; exit 1; }

worst-paths-selftest: $(PNR_DIR)/$(LEVEL)_final.odb
	XSA_PATHS_SELFTEST=1 $(LAYPNR_WIDE) -log $(PNR_DIR)/worst_paths_selftest.log flow/worst_paths.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/worst_paths_selftest.log; exit 1; }
	@grep -q '^self-test: passed' $(PNR_DIR)/worst_paths_selftest.log

# One rule for each stage, since make does not use the stamps' pattern rule twice in one chain.
define pnr_picture
$(PNR_DIR)/$(LEVEL)_$(1).png: $(call content,$(PNR_DIR)/$(LEVEL)_$(1).def flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen XSA_PNR_DIR=$(PNR_DIR) XSA_PICTURE_STAGE=$(1) openroad -threads $(PNR_THREADS) \
	  -no_splash -exit -log $(PNR_DIR)/picture_$(1).log flow/picture.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/picture_$(1).log; exit 1; }
	@test -s $$@
endef

$(eval $(call pnr_picture,placed))
$(eval $(call pnr_picture,final))

picture-final: $(PNR_DIR)/$(LEVEL)_final.png

FLOORPLAN_CHECK_STAGE ?= placed

# The starting utilization is that of the synthesized cells and the SRAMs.
FLOORPLAN_SYNTH_UNITS := $(BUILD)/synth/units.txt

check-floorplan: $(PNR_DIR)/$(LEVEL)_$(FLOORPLAN_CHECK_STAGE).def $(SYNTH_NETLIST)
	$(PYTHON) checks/check_floorplan.py --def $(PNR_DIR)/$(LEVEL)_$(FLOORPLAN_CHECK_STAGE).def \
	  --chains $(PNR_DIR)/$(LEVEL)_scan_chains.txt --settings flow/settings.tcl \
	  --synth-units $(FLOORPLAN_SYNTH_UNITS) --stage $(FLOORPLAN_CHECK_STAGE)

check-floorplan-selftest: $(PNR_DIR)/$(LEVEL)_placed.def $(SYNTH_NETLIST)
	$(PYTHON) checks/test_check_floorplan.py --def $(PNR_DIR)/$(LEVEL)_placed.def \
	  --chains $(PNR_DIR)/$(LEVEL)_scan_chains.txt --settings flow/settings.tcl \
	  --synth-units $(FLOORPLAN_SYNTH_UNITS) --work $(PNR_SELFTEST_DIR)

# SPARE CELLS
# The spare flip-flops' clock pins sit on clk from the floorplan on, and on a buffer of the
# tree from the tree's stage on.
SPARE_TREE_STAGES := cts global_route routed eco final
SPARE_TREE = $(if $(filter $(FLOORPLAN_CHECK_STAGE),$(SPARE_TREE_STAGES)),--tree)

check-spares: $(PNR_DIR)/$(LEVEL)_$(FLOORPLAN_CHECK_STAGE).def
	$(PYTHON) checks/spare_cells.py --def $(PNR_DIR)/$(LEVEL)_$(FLOORPLAN_CHECK_STAGE).def --settings flow/settings.tcl \
	  $(SPARE_TREE)

check-spares-selftest: $(PNR_DIR)/$(LEVEL)_$(FLOORPLAN_CHECK_STAGE).def
	$(PYTHON) checks/test_spare_cells.py --def $(PNR_DIR)/$(LEVEL)_$(FLOORPLAN_CHECK_STAGE).def --settings flow/settings.tcl \
	  $(SPARE_TREE) --work $(PNR_SELFTEST_DIR)

# The stitch and the endpoint check leave the spare flops out, and must still refuse a
# functional flop whose clock is tied low. The stitch's self-test writes no database.
scan-stitch-selftest: $(PNR_DIR)/$(LEVEL)_global_place.odb
	@mkdir -p $(PNR_SELFTEST_DIR)
	! XSA_STITCH_SELFTEST=1 $(LAYPNR) -log $(PNR_SELFTEST_DIR)/scan_stitch.log flow/scan_stitch.tcl > /dev/null
	@grep -q 'clock of .* comes from TIELO' $(PNR_SELFTEST_DIR)/scan_stitch.log \
	  || { tail -n 20 $(PNR_SELFTEST_DIR)/scan_stitch.log; echo "scan stitch self-test: FAIL"; exit 1; }
	@echo "scan stitch self-test: passed, a functional flop clocked by a tie cell is refused"

constrained-selftest: $(PNR_DIR)/$(LEVEL)_placed.odb
	@mkdir -p $(PNR_SELFTEST_DIR)
	$(LAYPNR) -log $(PNR_SELFTEST_DIR)/constrained.log flow/constrained_selftest.tcl > /dev/null \
	  || { tail -n 20 $(PNR_SELFTEST_DIR)/constrained.log; exit 1; }
	@grep '^self-test: passed' $(PNR_SELFTEST_DIR)/constrained.log

# VIEW CHECKS
# The abstract is read back beside the technology LEF, and the keep-out taken from the final DEF.
VIEWS_LEF_CHECK = XSA_DEF=$(PNR_DIR)/$(LEVEL)_final.def XSA_THREADS=$(PNR_WIDE_THREADS) \
  taskset -c $(PNR_WIDE_CORES) laypnr -threads $(PNR_WIDE_THREADS) -no_splash -exit
VIEWS_TOLERANCE_PS := 5

check-views: check-lef check-pins check-liberty check-handoff-sdc
check-views-selftest: check-lef-selftest check-pins-selftest check-liberty-selftest check-handoff-sdc-selftest

check-lef: $(VIEWS_DIR)/$(LEVEL).lef $(PNR_DIR)/$(LEVEL)_final.def checks/views_lef.tcl
	XSA_VIEW_LEF=$(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_LEF_CHECK) -log $(VIEWS_CHECK_DIR)/lef.log checks/views_lef.tcl > /dev/null \
	  || { grep -v '^read \|ODB-0' $(VIEWS_CHECK_DIR)/lef.log | tail -n 30; exit 1; }
	@grep -v '^read \|ODB-0\|ORD-0\|generated-by' $(VIEWS_CHECK_DIR)/lef.log

# The abstract as written, before the keep-out is cut out, must be refused, and so must one
# that has lost an M2 obstruction beside the keep-out.
check-lef-selftest: $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_CHECK_DIR)/$(LEVEL)_uncut.lef $(PNR_DIR)/$(LEVEL)_final.def checks/views_lef.tcl \
  checks/break_lef.py
	! XSA_VIEW_LEF=$(VIEWS_CHECK_DIR)/$(LEVEL)_uncut.lef $(VIEWS_LEF_CHECK) -log $(VIEWS_CHECK_DIR)/lef_uncut.log \
	  checks/views_lef.tcl > /dev/null
	@grep 'meets the keep-out\|LEF KEEP-OUT' $(VIEWS_CHECK_DIR)/lef_uncut.log
	@grep -q '^LEF KEEP-OUT FAIL: [1-9]' $(VIEWS_CHECK_DIR)/lef_uncut.log
	$(PYTHON) checks/break_lef.py --lef $(VIEWS_DIR)/$(LEVEL).lef --layer M2 --out $(VIEWS_CHECK_DIR)/$(LEVEL)_open_m2.lef
	! XSA_VIEW_LEF=$(VIEWS_CHECK_DIR)/$(LEVEL)_open_m2.lef $(VIEWS_LEF_CHECK) -log $(VIEWS_CHECK_DIR)/lef_open_m2.log \
	  checks/views_lef.tcl > /dev/null
	@grep 'open outside\|LEF KEEP-OUT' $(VIEWS_CHECK_DIR)/lef_open_m2.log
	@grep -q '^LEF KEEP-OUT FAIL: 0 shapes meet the keep-out, [1-9]' $(VIEWS_CHECK_DIR)/lef_open_m2.log
	rm -f $(VIEWS_CHECK_DIR)/$(LEVEL)_open_m2.lef
	@echo "check-lef-selftest: the uncut abstract and the one open on M2 are refused"

check-pins: $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL)_ss.lib $(VIEWS_DIR)/$(LEVEL)_ff.lib
	$(PYTHON) checks/views_pins.py --cell $(LEVEL) --lef $(VIEWS_DIR)/$(LEVEL).lef --lib $(VIEWS_DIR)/$(LEVEL)_ss.lib --lib $(VIEWS_DIR)/$(LEVEL)_ff.lib

check-pins-selftest: $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL)_ss.lib
	$(PYTHON) checks/test_views_pins.py --cell $(LEVEL) --lef $(VIEWS_DIR)/$(LEVEL).lef --lib $(VIEWS_DIR)/$(LEVEL)_ss.lib \
	  --work $(VIEWS_CHECK_DIR)/selftest

# Port figures of the block on its final layout, and of each Liberty view in a top that puts
# the macro between registers, one corner a session.
$(VIEWS_CHECK_DIR)/layout_%.tsv: $(call content,$(PNR_DIR)/$(LEVEL)_final.odb flow/views_check.tcl $(PNR_LATE_COMMON) \
  constraints/xsa_func.sdc $(VIEWS_DIR)/$(LEVEL).sdc)
	@mkdir -p $(VIEWS_CHECK_DIR)
	XSA_VIEW_CORNER=$(shell echo $* | tr a-z A-Z) XSA_VIEW_SOURCE=layout XSA_VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR_WIDE) \
	  -log $(VIEWS_CHECK_DIR)/layout_$*.log flow/views_check.tcl > /dev/null \
	  || { tail -n 30 $(VIEWS_CHECK_DIR)/layout_$*.log; rm -f $@; exit 1; }

$(VIEWS_CHECK_DIR)/model_%.tsv: $(call content,$(VIEWS_DIR)/$(LEVEL)_%.lib $(VIEWS_DIR)/$(LEVEL).sdc $(VIEWS_DIR)/$(LEVEL).lef flow/views_check.tcl \
  $(PNR_COMMON))
	@mkdir -p $(VIEWS_CHECK_DIR)
	XSA_VIEW_CORNER=$(shell echo $* | tr a-z A-Z) XSA_VIEW_SOURCE=model XSA_VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR_WIDE) \
	  -log $(VIEWS_CHECK_DIR)/model_$*.log flow/views_check.tcl > /dev/null \
	  || { tail -n 30 $(VIEWS_CHECK_DIR)/model_$*.log; rm -f $@; exit 1; }

check-liberty: $(foreach tag,ss ff,$(VIEWS_CHECK_DIR)/layout_$(tag).tsv $(VIEWS_CHECK_DIR)/model_$(tag).tsv) \
  checks/views_compare.py
	for tag in ss ff; do \
	  $(PYTHON) checks/views_compare.py --corner $$tag --layout $(VIEWS_CHECK_DIR)/layout_$$tag.tsv \
	    --model $(VIEWS_CHECK_DIR)/model_$$tag.tsv --tolerance $(VIEWS_TOLERANCE_PS) \
	    > $(VIEWS_CHECK_DIR)/compare_$$tag.txt; status=$$?; cat $(VIEWS_CHECK_DIR)/compare_$$tag.txt; \
	  test $$status -eq 0 || failed=1; done; test -z "$$failed"

# At each corner, the other corner's view, a shifted and a missing figure and an unreadable line
# must be refused. At FF the other view is the slow one given as the fast view, which would hide
# hold misses at the top.
check-liberty-selftest: $(foreach tag,ss ff,$(VIEWS_CHECK_DIR)/layout_$(tag).tsv $(VIEWS_CHECK_DIR)/model_$(tag).tsv)
	$(PYTHON) checks/test_views_compare.py --corner ss --layout $(VIEWS_CHECK_DIR)/layout_ss.tsv \
	  --model $(VIEWS_CHECK_DIR)/model_ss.tsv --other-model $(VIEWS_CHECK_DIR)/model_ff.tsv \
	  --tolerance $(VIEWS_TOLERANCE_PS) --work $(VIEWS_CHECK_DIR)/selftest
	$(PYTHON) checks/test_views_compare.py --corner ff --layout $(VIEWS_CHECK_DIR)/layout_ff.tsv \
	  --model $(VIEWS_CHECK_DIR)/model_ff.tsv --other-model $(VIEWS_CHECK_DIR)/model_ss.tsv \
	  --tolerance $(VIEWS_TOLERANCE_PS) --work $(VIEWS_CHECK_DIR)/selftest

# Port slacks of the block's own constraints on its final layout, and of each hand-off SDC
# read back on the macro's Liberty view alone, one grade and corner a session.
define handoff_check
$(VIEWS_CHECK_DIR)/handoff_block_$(1)_$(2).tsv: $(call content,$(PNR_DIR)/$(LEVEL)_final.odb $(PNR_DIR)/$(LEVEL)_final.spef \
  checks/handoff_sdc.tcl $(PNR_LATE_COMMON) constraints/xsa_func.sdc)
	@mkdir -p $(VIEWS_CHECK_DIR)
	FUNC_PERIOD=$(GRADE_PERIOD_$(1)) XSA_VIEW_CORNER=$(shell echo $(2) | tr a-z A-Z) XSA_HANDOFF_SOURCE=block \
	  XSA_HANDOFF_FIGURES=$$@ XSA_VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR_WIDE) -log $(VIEWS_CHECK_DIR)/handoff_block_$(1)_$(2).log \
	  checks/handoff_sdc.tcl > /dev/null || { tail -n 30 $(VIEWS_CHECK_DIR)/handoff_block_$(1)_$(2).log; rm -f $$@; exit 1; }

$(VIEWS_CHECK_DIR)/handoff_view_$(1)_$(2).tsv: $(call content,$(VIEWS_DIR)/$(1)_$(2).sdc $(VIEWS_DIR)/$(LEVEL)_$(2).lib \
  $(VIEWS_DIR)/$(LEVEL).lef checks/handoff_sdc.tcl $(PNR_COMMON))
	@mkdir -p $(VIEWS_CHECK_DIR)
	XSA_VIEW_CORNER=$(shell echo $(2) | tr a-z A-Z) XSA_HANDOFF_SOURCE=view XSA_HANDOFF_SDC=$(VIEWS_DIR)/$(1)_$(2).sdc \
	  XSA_HANDOFF_FIGURES=$$@ XSA_VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR_WIDE) -log $(VIEWS_CHECK_DIR)/handoff_view_$(1)_$(2).log \
	  checks/handoff_sdc.tcl > /dev/null || { tail -n 30 $(VIEWS_CHECK_DIR)/handoff_view_$(1)_$(2).log; rm -f $$@; exit 1; }
endef

HANDOFF_CASES := $(foreach grade,$(GRADES),$(foreach tag,ss ff,$(grade)_$(tag)))
$(foreach grade,$(GRADES),$(foreach tag,ss ff,$(eval $(call handoff_check,$(grade),$(tag)))))

check-handoff-sdc: $(foreach case,$(HANDOFF_CASES),$(VIEWS_CHECK_DIR)/handoff_block_$(case).tsv \
  $(VIEWS_CHECK_DIR)/handoff_view_$(case).tsv) checks/handoff_compare.py
	for case in $(HANDOFF_CASES); do \
	  grep '^read-back' $(VIEWS_CHECK_DIR)/handoff_view_$$case.log || failed=1; \
	  $(PYTHON) checks/handoff_compare.py --corner $${case##*_} --view $(VIEWS_CHECK_DIR)/handoff_view_$$case.tsv \
	    --block $(VIEWS_CHECK_DIR)/handoff_block_$$case.tsv --tolerance $(VIEWS_TOLERANCE_PS) \
	    > $(VIEWS_CHECK_DIR)/handoff_compare_$$case.txt; status=$$?; \
	  echo "$$case:"; cat $(VIEWS_CHECK_DIR)/handoff_compare_$$case.txt; \
	  test $$status -eq 0 || failed=1; done; test -z "$$failed"

# The fast corner's file on the slow view, files without the delays of one input or one
# output, the block's own SDC with its inner reference pin, a missing file and an unreadable
# figure must be refused, and the slow file must pass.
HANDOFF_SELFTEST_TOOL = taskset -c $(PNR_WIDE_CORES) laypnr -threads $(PNR_WIDE_THREADS) -no_splash -exit
HANDOFF_SELFTEST_GRADE := $(lastword $(GRADES))

check-handoff-sdc-selftest: $(VIEWS_CHECK_DIR)/handoff_block_$(HANDOFF_SELFTEST_GRADE)_ss.tsv $(HANDOFF_SDCS) $(VIEWS_DIR)/$(LEVEL).sdc \
  $(VIEWS_DIR)/$(LEVEL)_ss.lib $(VIEWS_DIR)/$(LEVEL).lef
	$(PYTHON) checks/test_handoff_sdc.py --corner ss --block $(VIEWS_CHECK_DIR)/handoff_block_$(HANDOFF_SELFTEST_GRADE)_ss.tsv \
	  --sdc $(VIEWS_DIR)/$(HANDOFF_SELFTEST_GRADE)_ss.sdc --other-sdc $(VIEWS_DIR)/$(HANDOFF_SELFTEST_GRADE)_ff.sdc \
	  --inner-sdc $(VIEWS_DIR)/$(LEVEL).sdc \
	  --views-dir $(VIEWS_DIR) --tolerance $(VIEWS_TOLERANCE_PS) --work $(VIEWS_CHECK_DIR)/selftest/handoff \
	  --tool "$(HANDOFF_SELFTEST_TOOL)"

# HOLD DRIFT
# Every hold end on the global-route estimate and on the final extracted wires, to
# compare end by end when the hold margin is set.
HOLD_END_REPORTS := $(foreach stage,global_route final,$(foreach corner,ss ff,\
  $(PNR_DIR)/reports/$(stage)_$(corner)_hold_all_ends.rpt))

$(PNR_DIR)/reports/%_ss_hold_all_ends.rpt $(PNR_DIR)/reports/%_ff_hold_all_ends.rpt: $(PNR_DIR)/$(LEVEL)_%.odb \
  flow/hold_ends.tcl $(PNR_LATE_COMMON)
	XSA_HOLD_STAGE=$* $(LAYPNR_WIDE) -log $(PNR_DIR)/hold_ends_$*.log flow/hold_ends.tcl > /dev/null \
	  || { tail -n 40 $(PNR_DIR)/hold_ends_$*.log; exit 1; }

hold-drift: $(HOLD_END_REPORTS)
	for corner in ss ff; do \
	  $(PYTHON) checks/hold_drift.py --estimate $(PNR_DIR)/reports/global_route_$${corner}_hold_all_ends.rpt \
	    --extracted $(PNR_DIR)/reports/final_$${corner}_hold_all_ends.rpt || exit 1; done

# Each SRAM clock pin's late arrival on the final layout, one corner a session.
SRAM_CLOCK_LOGS := $(PNR_DIR)/sram_clocks_SS.log $(PNR_DIR)/sram_clocks_FF.log

sram-clocks: $(SRAM_CLOCK_LOGS)
	grep -h '^sram clocks' $(SRAM_CLOCK_LOGS)

$(PNR_DIR)/sram_clocks_%.log: $(call content,$(PNR_DIR)/$(LEVEL)_final.odb $(PNR_DIR)/$(LEVEL)_final.spef flow/sram_clocks.tcl \
  checks/load_design.tcl constraints/xsa_func.sdc)
	XSA_DB=$(PNR_DIR)/$(LEVEL)_final.odb XSA_CORNER=$* XSA_SPEF=$(PNR_DIR)/$(LEVEL)_final.spef \
	  taskset -c $(PNR_WIDE_CORES) laypnr -threads $(PNR_WIDE_THREADS) -no_splash -exit \
	  -log $@.tmp flow/sram_clocks.tcl > /dev/null || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

# CLOCK DROP-IN
# The registers' mean clock arrival of release 1.1 (run r13): from an ideal edge at clk, as
# the hand-off SDCs and Liberty views give it, late and early at SS and FF; and late at SS
# and FF with the driver that the block's constraints put on clk. Each SRAM clock pin is to
# lie 29 to 75 ps before the mean at FF (architecture note, "SRAM clock offset").
CLOCK_DROPIN_ARGS := --ideal 239.1 203.1 160.2 137.0 --driven 264.9 172.2 --tolerance 5 --sram-lead 29 75
CLOCK_DROPIN_LOGS := --handoff $(VIEWS_DIR)/handoff_xsa_1ghz_ss.log $(VIEWS_DIR)/handoff_xsa_1ghz_ff.log \
  --sram $(SRAM_CLOCK_LOGS)

clock-dropin: $(SRAM_CLOCK_LOGS) $(VIEWS_DIR)/xsa_1ghz_ss.sdc $(VIEWS_DIR)/xsa_1ghz_ff.sdc checks/clock_dropin.py
	$(PYTHON) checks/clock_dropin.py $(CLOCK_DROPIN_LOGS) $(CLOCK_DROPIN_ARGS)

clock-dropin-selftest: $(SRAM_CLOCK_LOGS) $(VIEWS_DIR)/xsa_1ghz_ss.sdc $(VIEWS_DIR)/xsa_1ghz_ff.sdc \
  checks/clock_dropin.py checks/test_clock_dropin.py
	$(PYTHON) checks/test_clock_dropin.py $(CLOCK_DROPIN_LOGS) --work $(PNR_DIR)/selftest/clock_dropin \
	  -- $(CLOCK_DROPIN_ARGS)

# The gap between the flow's final extraction and the whole sign-off's timer (its
# SIGNOFF_DIR, both modes), end by end at FF, which the ECO's hold margin covers.
SIGNOFF_DIR ?= build/signoff/$(LEVEL)
HOLD_GAP_SIGNOFF := $(foreach mode,func shift,$(SIGNOFF_DIR)/timing/$(mode)/FF/sta.tsv)

hold-gap: $(PNR_DIR)/reports/final_ff_hold_all_ends.rpt
	$(PYTHON) checks/hold_gap.py --flow $< --signoff $(HOLD_GAP_SIGNOFF)

hold-gap-selftest: $(PNR_DIR)/reports/final_ff_hold_all_ends.rpt
	$(PYTHON) checks/test_hold_gap.py --flow $< --signoff $(HOLD_GAP_SIGNOFF) --work $(PNR_DIR)/selftest/hold_gap

# RELEASE 1.1 ABSTRACT
# The abstract of release 1.1 is rebuilt from its commit in a folder of its own, and the next
# release's abstract must match it. The stamp holds the full commit id, so only a new commit
# rebuilds it.
RELEASE11_COMMIT ?= 857207c
RELEASE11_DIR := build/release11
RELEASE11_LEF := $(RELEASE11_DIR)/xsa.lef
RELEASE11_STAMP := $(STAMPS)/release11.commit
DROPIN_LEF ?= $(VIEWS_DIR)/$(LEVEL).lef

release11-lef: $(RELEASE11_LEF)

$(RELEASE11_STAMP): FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify --quiet $(RELEASE11_COMMIT)^{commit} > $@.new \
	  || { echo "release11-lef: no commit $(RELEASE11_COMMIT)"; rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The command line's variables are taken out of MAKEFLAGS for the copy's make, so that a
# setting for the comparison (VIEWS_DIR, say) cannot move the copy's build. They still reach
# it in the environment, which fills only its ?= defaults. The copy runs on the wide cores
# alone, synthesis included.
$(RELEASE11_LEF): $(RELEASE11_STAMP)
	rm -rf $(RELEASE11_DIR)/src
	mkdir -p $(RELEASE11_DIR)/src $(RELEASE11_DIR)/build
	git archive $$(cat $<) | tar -x -C $(RELEASE11_DIR)/src
	ln -sfn ../build $(RELEASE11_DIR)/src/build
	MAKEFLAGS="$${MAKEFLAGS%%-- *}" taskset -c $(PNR_WIDE_CORES) $(MAKE) -C $(RELEASE11_DIR)/src build/xsa/views/xsa.lef \
	  PNR_THREADS=$(PNR_THREADS) PNR_WIDE_THREADS=$(PNR_WIDE_THREADS) PNR_WIDE_CORES=$(PNR_WIDE_CORES)
	cp $(RELEASE11_DIR)/build/xsa/views/xsa.lef $@

# The abstract under test is not a prerequisite: make views writes it. Were it one, a
# VIEWS_DIR given on the command line would turn the view rules to that folder and rewrite
# another checkout's abstract. A missing file fails the check.
lef-dropin: $(RELEASE11_LEF)
	$(PYTHON) checks/lef_dropin.py --reference $(RELEASE11_LEF) --lef $(DROPIN_LEF)

# The stream pins' plan is generated from the release 1.1 abstract and committed.
pin-plan: $(RELEASE11_LEF) flow/pin_plan.py
	$(PYTHON) flow/pin_plan.py --lef $(RELEASE11_LEF) --commit $(RELEASE11_COMMIT) --out flow/pin_plan.tcl

lef-dropin-selftest: $(RELEASE11_LEF)
	$(PYTHON) checks/test_lef_dropin.py --lef $(RELEASE11_LEF) --work $(RELEASE11_DIR)/selftest
