# ECO 1, LOGIC
# The patch is applied to the committed RTL, never to the working files, so that the copy
# and its netlist follow HEAD. An unpatched copy of HEAD is synthesized beside it for the
# checks that must fail. The patched copy also holds the bench, model and cases of the
# change, which designs/xsa_1ghz_eco1.json names.
ECO_DIR ?= build/eco1
ECO_PATCH := eco/xsa_eco1.patch
ECO_CONN := eco/xsa_eco1.conn
ECO_SRC := $(ECO_DIR)/src
ECO_HEAD := $(ECO_DIR)/head
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_HEAD_SYNTH_DIR := $(ECO_HEAD)/synth
ECO_CORES ?= 11-12
ECO_THREADS ?= 2
ECO_START_NETLIST ?= build/xsa/views/xsa.v
ECO_CLUSTER ?= 4_3
ECO_EDITED_NETLIST := $(ECO_DIR)/xsa_edited.v
ECO_PROVE_DIR := $(ECO_DIR)/eqcheck

.PHONY: eco-copy eco-synth eco-edit eco-prove eco-function

# The model's self-test reads the interface note, so the note comes along. The synthesis of
# HEAD in $(ECO_HEAD)/synth is kept, because eco-prove needs it and only eco-synth redoes it.
eco-copy:
	rm -rf $(ECO_SRC) $(ECO_HEAD)/rtl $(ECO_HEAD)/constraints
	mkdir -p $(ECO_SRC) $(ECO_HEAD)
	git archive HEAD rtl constraints tb model tests design.json doc/interface.rst | tar -x -C $(ECO_SRC)
	git archive HEAD rtl constraints | tar -x -C $(ECO_HEAD)
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)

# SYNTHESIS
# The script reads rtl/ and constraints/ from the current folder, so it runs in the copy.
define eco_synthesize
	rm -rf $(2)
	mkdir -p $(2)/stages
	cd $(1) && taskset -c $(ECO_CORES) gatesyn $(CURDIR)/tools/synth.tcl $(abspath $(2)) $(abspath $(2))/stages \
	  > $(abspath $(2))/synth.log 2>&1 || { tail -n 30 $(abspath $(2))/synth.log; rm -f $(abspath $(2))/xsa.v; exit 1; }
	@grep -E 'FLOW-04[02]|SEQ-011|PROOF-001' $(2)/synth.log
endef

eco-synth: eco-copy
	$(call eco_synthesize,$(ECO_SRC),$(ECO_SYNTH_DIR))
	@cat $(ECO_SYNTH_DIR)/units.txt
	$(call eco_synthesize,$(ECO_HEAD),$(ECO_HEAD_SYNTH_DIR))

eco-edit:
	mkdir -p $(ECO_DIR)
	$(PYTHON) eco/apply_conn.py --cluster $(ECO_CLUSTER) $(ECO_CONN) $(ECO_START_NETLIST) $(ECO_EDITED_NETLIST)

# PROOF
# The edited netlist is proved against the patched RTL with the job of make equiv, which
# pairs registers by its search and not by name, because the inferred clock gates have no
# partner in the RTL. It is then compared register by register with the patched
# synthesis, and the start netlist with the synthesis of HEAD. The unedited netlist against
# the patched synthesis and the edited one against HEAD must fail on pending_q alone.
# The scan chains give each flop an SI reader that synthesis lacks, which the control rule
# takes for a hazard, so the rule is off. Glitches are not judged by sign-off either.
ECO_EQCHECK_RTL = EQCHECK_WALL_S=$(EQCHECK_WALL_S) EQCHECK_THREADS=$(ECO_THREADS) \
  taskset -c $(ECO_CORES) tools/eqcheck/run.sh
ECO_DIFFERENCE := points that differ, with registers paired by name or behaviour (1): u_ingress.pending_q$$_DFFE_PP_:data

# golden netlist, candidate netlist, run folder, expected exit
define eco_paired
	rm -rf $(3)
	mkdir -p $(3)/in
	$(PYTHON) tools/eqcheck/drop_port.py scan_out $(1) $(3)/in/golden.v
	$(PYTHON) tools/eqcheck/drop_port.py scan_out $(2) $(3)/in/netlist.v
	@{ echo "input_paths: ['in/golden.v', 'in/netlist.v']"; \
	  echo "verilog_design1_top: 'xsa'"; \
	  echo "verilog_design2_top: 'xsa'"; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(ECO_SYNTH_DIR)/libs.txt | paste -sd, | sed 's/,/, /g')]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(ECO_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(3)/job.yaml
	@cd $(3) && { taskset -c $(ECO_CORES) timeout $$(($(EQCHECK_WALL_S) + 300)) eqcheck --config job.yaml \
	  > eqcheck.out 2>&1; status=$$?; echo "$(notdir $(3)): eqcheck exit $$status, $(4) expected"; \
	  test $$status -eq $(4); } || { tail -n 20 $(3)/eqcheck.out; exit 1; }
endef

eco-prove: eco-edit
	@test -f $(ECO_SYNTH_DIR)/stages/hints.lec -a -f $(ECO_HEAD_SYNTH_DIR)/xsa.v \
	  || { echo "eco-prove: run make eco-synth first"; exit 1; }
	$(ECO_EQCHECK_RTL) $(ECO_EDITED_NETLIST) $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/libs.txt \
	  $(ECO_PROVE_DIR)/edited_rtl --drop-scan-out -- $(ECO_SRC)/rtl/*.sv
	$(call eco_paired,$(ECO_SYNTH_DIR)/xsa.v,$(ECO_EDITED_NETLIST),$(ECO_PROVE_DIR)/edited_synth,0)
	$(call eco_paired,$(ECO_HEAD_SYNTH_DIR)/xsa.v,$(ECO_START_NETLIST),$(ECO_PROVE_DIR)/start_head,0)
	$(call eco_paired,$(ECO_SYNTH_DIR)/xsa.v,$(ECO_START_NETLIST),$(ECO_PROVE_DIR)/start_synth,1)
	@grep -qF '$(ECO_DIFFERENCE)' $(ECO_PROVE_DIR)/start_synth/eqcheck.log \
	  || { echo "eco-prove: start_synth does not differ on pending_q alone"; exit 1; }
	$(call eco_paired,$(ECO_HEAD_SYNTH_DIR)/xsa.v,$(ECO_EDITED_NETLIST),$(ECO_PROVE_DIR)/edited_head,1)
	@grep -qF '$(ECO_DIFFERENCE)' $(ECO_PROVE_DIR)/edited_head/eqcheck.log \
	  || { echo "eco-prove: edited_head does not differ on pending_q alone"; exit 1; }
	@for run in edited_rtl edited_synth start_head start_synth edited_head; do \
	  echo "$$run: $$(grep -h 'Verdict' $(ECO_PROVE_DIR)/$$run/eqcheck.log | sed 's/.*Verdict: //')"; done

# FUNCTION
# The copy's model self-test also regenerates its cases and compares them with the
# patched ones. The sign-off runs from the repository root, where the design JSON finds
# the copy.
ECO_FUNCTION_CONFIG ?= signoff/xsa_1ghz_eco1.toml
ECO_FUNCTION_OUT := build/signoff/ecofn_function

eco-function: eco-copy
	@test -f $(ECO_FUNCTION_CONFIG) || { echo "eco-function: $(ECO_FUNCTION_CONFIG) does not exist"; exit 1; }
	taskset -c $(ECO_CORES) $(PYTHON) $(ECO_SRC)/model/test_model.py
	taskset -c $(ECO_CORES) signoff run $(ECO_FUNCTION_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_FUNCTION_OUT) -j $(ECO_THREADS)
