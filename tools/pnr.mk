# PLACE AND ROUTE
PNR_DIR := build/xsa/pnr
PNR_NETLIST ?= build/xsa/synth/xsa.v
PNR_SDC ?= constraints/xsa_flow.sdc
PNR_SDC_FILES := $(PNR_SDC) constraints/xsa_ports.sdc constraints/xsa_drivers.sdc
PNR_THREADS ?= 4
PNR_COMMON := flow/settings.tcl flow/load.tcl
LAYPNR = XSA_NETLIST=$(PNR_NETLIST) XSA_SDC=$(PNR_SDC) XSA_PNR_DIR=$(PNR_DIR) \
  laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_PICTURE := $(PNR_DIR)/xsa_placed.png
PNR_SELFTEST_DIR := $(PNR_DIR)/selftest

.PHONY: floorplan place picture picture-final check-floorplan check-floorplan-selftest cts route final gds views

floorplan: $(PNR_DIR)/xsa_floorplan.odb
place: $(PNR_DIR)/xsa_placed.odb
picture: $(PNR_PICTURE)

# Each stage reads the database of the one before it and writes its own with a DEF.
define pnr_stage
$(PNR_DIR)/xsa_$(1).odb: $(2) flow/$(3).tcl $(PNR_COMMON)
	@mkdir -p $(PNR_DIR)
	$(LAYPNR) -log $(PNR_DIR)/$(3).log flow/$(3).tcl > /dev/null \
	  || { tail -n 40 $(PNR_DIR)/$(3).log; rm -f $$@; exit 1; }
endef

$(eval $(call pnr_stage,floorplan,$(PNR_NETLIST) $(PNR_SDC_FILES),floorplan))
$(eval $(call pnr_stage,pdn,$(PNR_DIR)/xsa_floorplan.odb,pdn))
$(eval $(call pnr_stage,scan_swap,$(PNR_DIR)/xsa_pdn.odb,scan_swap))
$(eval $(call pnr_stage,global_place,$(PNR_DIR)/xsa_scan_swap.odb,global_place))
$(eval $(call pnr_stage,scan_stitch,$(PNR_DIR)/xsa_global_place.odb,scan_stitch))
$(eval $(call pnr_stage,placed,$(PNR_DIR)/xsa_scan_stitch.odb,detail_place))

$(PNR_DIR)/xsa_placed.def $(PNR_DIR)/xsa_placed.v $(PNR_DIR)/xsa_scan_chains.txt: $(PNR_DIR)/xsa_placed.odb

# CLOCK TREE TO GDS
# From the clock tree on, every run takes eight threads pinned to eight cores.
PNR_WIDE_THREADS ?= 8
PNR_WIDE_CORES ?= 0-7
LAYPNR_WIDE = XSA_NETLIST=$(PNR_NETLIST) XSA_SDC=$(PNR_SDC) XSA_PNR_DIR=$(PNR_DIR) XSA_THREADS=$(PNR_WIDE_THREADS) \
  taskset -c $(PNR_WIDE_CORES) laypnr -threads $(PNR_WIDE_THREADS) -no_splash -exit
PNR_LATE_COMMON := $(PNR_COMMON) $(PNR_SDC_FILES)
VIEWS_DIR := build/xsa/views
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

define pnr_wide_stage
$(PNR_DIR)/xsa_$(1).odb: $(2) flow/$(3).tcl $(PNR_LATE_COMMON)
	@mkdir -p $(PNR_DIR)
	$(LAYPNR_WIDE) -log $(PNR_DIR)/$(3).log flow/$(3).tcl > /dev/null \
	  || { tail -n 40 $(PNR_DIR)/$(3).log; rm -f $$@; exit 1; }
endef

$(eval $(call pnr_wide_stage,cts,$(PNR_DIR)/xsa_placed.odb,cts))
$(eval $(call pnr_wide_stage,global_route,$(PNR_DIR)/xsa_cts.odb,global_route))
$(eval $(call pnr_wide_stage,routed,$(PNR_DIR)/xsa_global_route.odb,detail_route))
$(eval $(call pnr_wide_stage,eco,$(PNR_DIR)/xsa_routed.odb,eco))
$(eval $(call pnr_wide_stage,final,$(PNR_DIR)/xsa_eco.odb,finish))

$(PNR_DIR)/xsa_final.def: $(PNR_DIR)/xsa_final.odb

cts: $(PNR_DIR)/xsa_cts.odb
route: $(PNR_DIR)/xsa_routed.odb
final: $(PNR_DIR)/xsa_final.odb
gds: $(PNR_DIR)/xsa_final.gds

# The DEF is written by the final stage, so the stream waits on its database;
# make does not look at a target again whose rule has no recipe.
$(PNR_DIR)/xsa_final.gds: $(PNR_DIR)/xsa_final.odb $(PNR_DIR)/xsa_final.def flow/stream.py
	taskset -c $(PNR_WIDE_CORES) klayout -zz -r flow/stream.py \
	  -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(PNR_DIR)/xsa_final.def -rd gds_file=$@ \
	  > $(PNR_DIR)/stream.log 2>&1 || { tail -n 20 $(PNR_DIR)/stream.log; rm -f $@; exit 1; }

# Each Liberty view is written in a session with its corner alone.
VIEW_FILES := $(VIEWS_DIR)/xsa.lef $(VIEWS_DIR)/xsa.v $(VIEWS_DIR)/xsa.sdc \
  $(VIEWS_DIR)/xsa_ss.lib $(VIEWS_DIR)/xsa_ss.spef $(VIEWS_DIR)/xsa_ff.lib $(VIEWS_DIR)/xsa_ff.spef
views: $(VIEW_FILES)

$(VIEWS_DIR)/xsa.lef $(VIEWS_DIR)/xsa.v $(VIEWS_DIR)/xsa.sdc $(VIEWS_DIR)/xsa_ss.spef: $(VIEWS_DIR)/xsa_ss.lib
$(VIEWS_DIR)/xsa_ff.spef: $(VIEWS_DIR)/xsa_ff.lib

$(VIEWS_DIR)/xsa_%.lib: $(PNR_DIR)/xsa_final.odb flow/views.tcl $(PNR_LATE_COMMON) constraints/xsa_func.sdc
	@mkdir -p $(VIEWS_DIR)
	XSA_VIEW_CORNER=$(shell echo $* | tr a-z A-Z) XSA_VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR_WIDE) \
	  -log $(VIEWS_DIR)/views_$*.log flow/views.tcl > /dev/null \
	  || { tail -n 40 $(VIEWS_DIR)/views_$*.log; rm -f $@; exit 1; }

$(PNR_DIR)/xsa_%.png: $(PNR_DIR)/xsa_%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen XSA_PNR_DIR=$(PNR_DIR) XSA_PICTURE_STAGE=$* openroad -threads $(PNR_THREADS) \
	  -no_splash -exit -log $(PNR_DIR)/picture_$*.log flow/picture.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/picture_$*.log; exit 1; }
	@test -s $@

picture-final: $(PNR_DIR)/xsa_final.png

FLOORPLAN_CHECK_STAGE ?= placed

check-floorplan: $(PNR_DIR)/xsa_$(FLOORPLAN_CHECK_STAGE).def
	$(PYTHON) checks/check_floorplan.py --def $(PNR_DIR)/xsa_$(FLOORPLAN_CHECK_STAGE).def \
	  --chains $(PNR_DIR)/xsa_scan_chains.txt --settings flow/settings.tcl

check-floorplan-selftest: $(PNR_DIR)/xsa_placed.def
	$(PYTHON) checks/test_check_floorplan.py --def $(PNR_DIR)/xsa_placed.def \
	  --chains $(PNR_DIR)/xsa_scan_chains.txt --settings flow/settings.tcl --work $(PNR_SELFTEST_DIR)
