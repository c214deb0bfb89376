# METAL-ONLY ECO
# The start folder is no prerequisite, because its rules would rebuild the main layout.
# The record of its DEF's sha1 stands for it, and the stage stops on a start that no
# longer matches.
METAL_ECO_START ?= $(PNR_DIR)
METAL_ECO_NAME ?= dev
METAL_ECO_LIST ?= eco/$(METAL_ECO_NAME).conn
METAL_ECO_RECORD ?= eco/$(METAL_ECO_NAME).sha1
METAL_ECO_DIR ?= build/xsa/eco/$(METAL_ECO_NAME)
METAL_ECO_THREADS ?= 3
METAL_ECO_CORES ?= 8-10
LAYPNR_METAL_ECO = taskset -c $(METAL_ECO_CORES) laypnr -threads $(METAL_ECO_THREADS) -no_splash -exit

.PHONY: metal-eco metal-eco-selftest

# Arguments: target, start folder, connection list, start record, output folder.
# A failed run leaves no database behind, so nothing later is made from an older one. The GDS
# is kept, because make has already looked for it; its stamps redo it when the database changes.
define metal_eco
.PHONY: $(1) $(1)-gds $(1)-views
$(1): $(1)-gds $(1)-views
$(1)-gds: $(5)/xsa_final.gds

$(5)/xsa_final.odb: $(call content,$(3) $(4) flow/metal_eco.tcl $(PNR_LATE_COMMON))
	@mkdir -p $(5)
	rm -f $(5)/xsa_final.odb $(5)/xsa_final.def $(5)/xsa_final.spef $(5)/xsa_final.v
	XSA_ECO_START=$(2) XSA_ECO_LIST=$(3) XSA_ECO_RECORD=$(4) XSA_PNR_DIR=$(5) XSA_THREADS=$(METAL_ECO_THREADS) \
	  $(LAYPNR_METAL_ECO) -log $(5)/metal_eco.log flow/metal_eco.tcl > /dev/null \
	  || { tail -n 30 $(5)/metal_eco.log; rm -f $$@; exit 1; }
	@grep '^metal eco\|^metal_eco\|^check_drc' $(5)/metal_eco.log

$(5)/xsa_final.def $(5)/xsa_final.spef $(5)/xsa_final.v $(5)/xsa_scan_chains.txt: $(5)/xsa_final.odb

$(5)/xsa_final.gds: $(call content,$(5)/xsa_final.odb $(5)/xsa_final.def flow/stream.py)
	taskset -c $(METAL_ECO_CORES) klayout -zz -r flow/stream.py \
	  -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(5)/xsa_final.def -rd gds_file=$$@ \
	  > $(5)/stream.log 2>&1 || { tail -n 20 $(5)/stream.log; rm -f $$@; exit 1; }

$(1)-views: $(addprefix $(5)/views/,xsa.lef xsa.v xsa.sdc xsa_scan_chains.txt xsa_spares.txt xsa_ss.lib xsa_ff.lib \
  $(foreach grade,$(GRADES),$(grade)_ss.sdc $(grade)_ff.sdc))

# The spare list of the mended layout, the spares that the connection list wires in marked
# in use; the check holds the others idle.
$(5)/views/xsa_spares.txt: $(call content,$(5)/xsa_final.def $(3) checks/spare_cells.py flow/settings.tcl)
	@mkdir -p $(5)/views
	$(PYTHON) checks/spare_cells.py --def $(5)/xsa_final.def --settings flow/settings.tcl --tree --in-use $(3) \
	  --list $$@ || { rm -f $$@; exit 1; }

$(5)/views/xsa_%.lib: $(call content,$(5)/xsa_final.odb flow/views.tcl $(PNR_LATE_COMMON) constraints/xsa_func.sdc)
	@mkdir -p $(5)/views
	XSA_VIEW_CORNER=$$(shell echo $$* | tr a-z A-Z) XSA_PNR_DIR=$(5) XSA_VIEWS_DIR=$(5)/views XSA_THREADS=$(METAL_ECO_THREADS) \
	  $(LAYPNR_METAL_ECO) -log $(5)/views/views_$$*.log flow/views.tcl > /dev/null \
	  || { tail -n 30 $(5)/views/views_$$*.log; rm -f $$@; exit 1; }

$(5)/views/xsa.v $(5)/views/xsa.sdc $(5)/views/xsa_scan_chains.txt: $(5)/views/xsa.lef

$(5)/views/xsa.lef: $(call content,$(5)/xsa_final.odb $(5)/xsa_final.spef $(5)/xsa_scan_chains.txt \
  flow/views_abstract.tcl $(PNR_LATE_COMMON) constraints/xsa_func.sdc)
	@mkdir -p $(5)/views
	XSA_PNR_DIR=$(5) XSA_VIEWS_DIR=$(5)/views XSA_THREADS=$(METAL_ECO_THREADS) \
	  $(LAYPNR_METAL_ECO) -log $(5)/views/views_abstract.log flow/views_abstract.tcl > /dev/null \
	  || { tail -n 30 $(5)/views/views_abstract.log; rm -f $$@; exit 1; }
	@grep '^abstract: [0-9]\|^scan view: [0-9]' $(5)/views/views_abstract.log

$(foreach tag,ss ff,$(eval $(call metal_eco_handoff,$(5),$(tag))))

# The clock drop-in check against release 1.1, on the mended layout.
.PHONY: $(1)-clock-dropin
$(1)-clock-dropin: $(5)/sram_clocks_SS.log $(5)/sram_clocks_FF.log $(5)/views/xsa_1ghz_ss.sdc $(5)/views/xsa_1ghz_ff.sdc
	$(PYTHON) checks/clock_dropin.py --handoff $(5)/views/handoff_xsa_1ghz_ss.log $(5)/views/handoff_xsa_1ghz_ff.log \
	  --sram $(5)/sram_clocks_SS.log $(5)/sram_clocks_FF.log $(CLOCK_DROPIN_ARGS)

$(5)/sram_clocks_%.log: $(call content,$(5)/xsa_final.odb $(5)/xsa_final.spef flow/sram_clocks.tcl \
  checks/load_design.tcl constraints/xsa_func.sdc)
	XSA_DB=$(5)/xsa_final.odb XSA_CORNER=$$* XSA_SPEF=$(5)/xsa_final.spef $(LAYPNR_METAL_ECO) \
	  -log $$@.tmp flow/sram_clocks.tcl > /dev/null || { tail -n 20 $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef

# Arguments: output folder, corner tag. The stem is the grade.
define metal_eco_handoff
$(1)/views/%_$(2).sdc: $(call content,$(1)/xsa_final.odb $(1)/xsa_final.spef flow/views_handoff.tcl \
  $(PNR_LATE_COMMON) constraints/xsa_func.sdc)
	@mkdir -p $(1)/views
	FUNC_PERIOD=$$(GRADE_PERIOD_$$*) XSA_VIEW_CORNER=$(shell echo $(2) | tr a-z A-Z) XSA_PNR_DIR=$(1) \
	  XSA_VIEWS_DIR=$(1)/views XSA_HANDOFF_FILE=$$@ XSA_THREADS=$(METAL_ECO_THREADS) \
	  $(LAYPNR_METAL_ECO) -log $(1)/views/handoff_$$*_$(2).log flow/views_handoff.tcl > /dev/null \
	  || { tail -n 30 $(1)/views/handoff_$$*_$(2).log; rm -f $$@; exit 1; }
	@grep '^handoff' $(1)/views/handoff_$$*_$(2).log
endef

$(eval $(call metal_eco,metal-eco,$(METAL_ECO_START),$(METAL_ECO_LIST),$(METAL_ECO_RECORD),$(METAL_ECO_DIR)))

# TRIAL
# One spare flip-flop and one spare gate of the release 3.0 base wired into functional nets,
# judged against that layout by the frozen check and timed at both periods; it is not
# released. The record holds the base's final DEF.
ECO_TRIAL_DIR := build/xsa/eco/trial
ECO_TRIAL_LIST := eco/trial.conn
ECO_TRIAL_RECORD := eco/base.sha1
$(eval $(call metal_eco,eco-trial,$(PNR_DIR),$(ECO_TRIAL_LIST),$(ECO_TRIAL_RECORD),$(ECO_TRIAL_DIR)))

# The frozen check and timing of both grades, the mask compare against the base, and the
# worst paths through the rewired nets, with the self-tests of the path and window checks.
.PHONY: eco-trial-checks eco-trial-signoff
eco-trial-checks: eco-trial
	failed=0; \
	$(MAKE) MASK_FIXED=$(ECO_TRIAL_DIR)/xsa_final.gds mask-compare mask-compare-selftest || failed=1; \
	$(MAKE) eco-paths eco-paths-selftest eco-windows-selftest metal-eco-selftest || failed=1; \
	$(MAKE) eco-trial-signoff || failed=1; \
	test $$failed -eq 0

eco-trial-signoff: eco-trial
	for grade in $(GRADES); do \
	  signoff run signoff/$${grade}_trial.toml --only frozen,timing -j 4 --out build/signoff/trial_$$grade \
	  || exit 1; done

# The worst setup and hold path through each net of the list on the trial's layout, at SS
# and FF and at both grades' periods; a negative slack or a net on no timed path fails.
ECO_PATHS_DIR := $(ECO_TRIAL_DIR)/checks/eco_paths
ECO_PATHS_CORNERS := SS FF
.PHONY: eco-paths eco-paths-selftest
eco-paths: $(foreach grade,$(GRADES),$(foreach corner,$(ECO_PATHS_CORNERS),$(ECO_PATHS_DIR)/$(grade)_$(corner).log))
$(ECO_PATHS_DIR)/%.log: $(call content,$(ECO_TRIAL_DIR)/xsa_final.odb $(ECO_TRIAL_DIR)/xsa_final.spef $(ECO_TRIAL_LIST) \
  checks/eco_paths.tcl checks/load_design.tcl constraints/xsa_func.sdc)
	@mkdir -p $(ECO_PATHS_DIR)
	grade=$$(echo $* | sed 's/_[A-Z]*$$//'); corner=$$(echo $* | sed 's/.*_//'); \
	XSA_DB=$(ECO_TRIAL_DIR)/xsa_final.odb XSA_SPEF=$(ECO_TRIAL_DIR)/xsa_final.spef XSA_CORNER=$$corner \
	  XSA_ECO_CONN=$(ECO_TRIAL_LIST) FUNC_PERIOD=$$(case $$grade in xsa) echo $(GRADE_PERIOD_xsa);; \
	  xsa_1ghz) echo $(GRADE_PERIOD_xsa_1ghz);; esac) \
	  $(CHECKS_LAYPNR) -log $@.tmp checks/eco_paths.tcl > /dev/null \
	  || { grep -v 'STA-1212\|ODB-' $@.tmp | tail -n 30; exit 1; }
	grep -q '^eco_paths: PASS' $@.tmp
	mv $@.tmp $@
	@sed -n '/^ECO nets at/,/^eco_paths:/p' $@

# Self-test: at a period of 250 ps the paths through the list fail setup, and the report must fail.
eco-paths-selftest: $(call content,$(ECO_TRIAL_DIR)/xsa_final.odb $(ECO_TRIAL_DIR)/xsa_final.spef $(ECO_TRIAL_LIST) \
  checks/eco_paths.tcl checks/load_design.tcl constraints/xsa_func.sdc)
	@mkdir -p $(ECO_PATHS_DIR)
	! XSA_DB=$(ECO_TRIAL_DIR)/xsa_final.odb XSA_SPEF=$(ECO_TRIAL_DIR)/xsa_final.spef XSA_CORNER=SS \
	  XSA_ECO_CONN=$(ECO_TRIAL_LIST) FUNC_PERIOD=250 \
	  $(CHECKS_LAYPNR) -log $(ECO_PATHS_DIR)/selftest.log checks/eco_paths.tcl > /dev/null
	grep '^eco_paths: FAIL' $(ECO_PATHS_DIR)/selftest.log
	@echo "eco-paths-selftest: a period of 250 ps fails the report"

# The sign-off DRC windows that hold a fix's changed wires must each be judged by one of the
# listed runs (checks/drc_windows.py writes the list from the runs' clips). The trial is not
# run through DRC, so only the self-test runs on it: the default seed alone leaves windows
# of its changed wires unjudged.
ECO_WINDOWS ?= runs/r19_drc_windows.txt
.PHONY: eco-windows eco-windows-selftest
eco-windows: $(ECO_TRIAL_DIR)/xsa_final.def
	$(PYTHON) checks/eco_windows.py --start $(PNR_DIR)/xsa_final.def --fixed $(ECO_TRIAL_DIR)/xsa_final.def \
	  --judged $(ECO_WINDOWS)

eco-windows-selftest: $(ECO_TRIAL_DIR)/xsa_final.def
	@mkdir -p $(ECO_TRIAL_DIR)/checks
	grep -m 1 '^default ' $(ECO_WINDOWS) > $(ECO_TRIAL_DIR)/checks/default_windows.txt
	! $(PYTHON) checks/eco_windows.py --start $(PNR_DIR)/xsa_final.def --fixed $(ECO_TRIAL_DIR)/xsa_final.def \
	  --judged $(ECO_TRIAL_DIR)/checks/default_windows.txt
	@echo "eco-windows-selftest: the default seed alone fails the check"

# SELF-TEST
# A register's clock pin moved from its leaf net onto the clk port's net rewires two clock
# nets, and the stage must stop on exactly that.
METAL_ECO_SELFTEST_DIR ?= $(ECO_TRIAL_DIR)/selftest
METAL_ECO_SELFTEST_PIN ?= u_ingress.s_axis_tready$$_DFF_P_ CLK

metal-eco-selftest: $(ECO_TRIAL_RECORD) flow/metal_eco.tcl
	@mkdir -p $(METAL_ECO_SELFTEST_DIR)
	rm -f $(METAL_ECO_SELFTEST_DIR)/xsa_final.*
	printf '%s\n' '# clock pin onto the port net' 'connect $(METAL_ECO_SELFTEST_PIN) clk' > $(METAL_ECO_SELFTEST_DIR)/clock.conn
	! XSA_ECO_START=$(METAL_ECO_START) XSA_ECO_LIST=$(METAL_ECO_SELFTEST_DIR)/clock.conn XSA_ECO_RECORD=$(ECO_TRIAL_RECORD) \
	  XSA_PNR_DIR=$(METAL_ECO_SELFTEST_DIR) XSA_THREADS=$(METAL_ECO_THREADS) \
	  $(LAYPNR_METAL_ECO) -log $(METAL_ECO_SELFTEST_DIR)/metal_eco.log flow/metal_eco.tcl > /dev/null
	@grep '^metal eco: .* nets rewired' $(METAL_ECO_SELFTEST_DIR)/metal_eco.log
	@grep -q 'clock nets rewired: ' $(METAL_ECO_SELFTEST_DIR)/metal_eco.log \
	  || { tail -n 20 $(METAL_ECO_SELFTEST_DIR)/metal_eco.log; echo "metal-eco-selftest: the stage failed for another reason"; exit 1; }
	@test ! -e $(METAL_ECO_SELFTEST_DIR)/xsa_final.odb
	@echo "metal-eco-selftest: the stage refuses a list that rewires clock nets"
