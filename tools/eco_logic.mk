# ECO 1, LOGIC
# The patch is applied to the committed RTL, never to the working files, so that the copy
# and its netlist follow HEAD. An unpatched copy of HEAD is synthesized beside it.
ECO_DIR ?= build/eco1
ECO_PATCH := eco/xsa_eco1.patch
ECO_SRC := $(ECO_DIR)/src
ECO_HEAD := $(ECO_DIR)/head
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_HEAD_SYNTH_DIR := $(ECO_HEAD)/synth
ECO_CORES ?= 11-12

.PHONY: eco-copy eco-synth

eco-copy:
	rm -rf $(ECO_SRC) $(ECO_HEAD)
	mkdir -p $(ECO_SRC) $(ECO_HEAD)
	git archive HEAD rtl constraints | tar -x -C $(ECO_SRC)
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
