# Synthesis (gatesyn) and equivalence (eqcheck); included by the top Makefile

ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_THREADS := 8

SYNTH_DIR := build/synth
# The beat size chosen by the trial synthesis, as in the RTL
BEAT_QUADS ?= 4
SYNTH_STAMP := $(SYNTH_DIR)/beat_quads.txt
$(shell mkdir -p $(SYNTH_DIR); test "$$(cat $(SYNTH_STAMP) 2>/dev/null)" = "$(BEAT_QUADS)" || echo $(BEAT_QUADS) > $(SYNTH_STAMP))
# eqcheck refuses paths through links, and build/ is one
EQ_DIR = $(realpath build)/eq

RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_SOURCES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC := constraints/pixel_packer_func.sdc

ASAP7_SS_LIBS := $(foreach vt,R L,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIB := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
EQ_LIBS := $(ASAP7_SS_LIBS) $(MACRO_LIB)
# Repair and the clock tree add SLVT cells
EQ_FINAL_LIBS := $(ASAP7_SS_LIBS) $(foreach group,AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib SIMPLE_SLVT_SS_nldm_211120.lib.gz,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)) $(MACRO_LIB)

SYNTH_ENV := ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) SDC_FILE=$(SYNTH_SDC)
SYNTH_INPUTS := tools/synth.tcl $(SYNTH_SDC) $(RTL_SOURCES)

.PHONY: synth synth-l8 synth-units synth-all equivalence equivalence-broken equivalence-final

# Netlist for layout, with the stages that guide eqcheck
synth: $(SYNTH_DIR)/pixel_packer.v

$(SYNTH_DIR)/pixel_packer.v: $(SYNTH_INPUTS) $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) gatesyn tools/synth.tcl $(SYNTH_DIR) $(BEAT_QUADS) $(SYNTH_THREADS) $(RTL_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# The same RTL at the other legal BEAT_QUADS, set by parameter, for the sizing record
synth-l8: $(SYNTH_DIR)/l8/pixel_packer.v

$(SYNTH_DIR)/l8/pixel_packer.v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)/l8
	$(SYNTH_ENV) gatesyn tools/synth.tcl $(SYNTH_DIR)/l8 8 $(SYNTH_THREADS) $(RTL_SOURCES) > $(SYNTH_DIR)/l8/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/l8/synth.log; exit 1; }

# Cells by unit, from a run that keeps every module (counts only)
synth-units: $(SYNTH_DIR)/units/cells_by_unit.txt

$(SYNTH_DIR)/units/cells_by_unit.txt: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)/units
	$(SYNTH_ENV) SYNTH_UNITS=1 gatesyn tools/synth.tcl $(SYNTH_DIR)/units $(BEAT_QUADS) $(SYNTH_THREADS) $(RTL_SOURCES) > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }

synth-all: synth synth-l8 synth-units

# Synthesized netlist against the RTL
equivalence: $(SYNTH_DIR)/pixel_packer.v
	rm -rf $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/synth/in/lib
	cp $(EQ_LIBS) $(EQ_DIR)/synth/in/lib/
	gatesyn ref --top pixel_packer -G BEAT_QUADS=$(BEAT_QUADS) $(addprefix --lib ,$(EQ_LIBS)) -o $(EQ_DIR)/synth/in/ref.v --findings $(EQ_DIR)/synth/in/findings.txt $(RTL_SOURCES)
	cp $(SYNTH_DIR)/pixel_packer.v $(EQ_DIR)/synth/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/in/stages
	cp tools/eqcheck_synth.yaml $(EQ_DIR)/synth/job.yaml
	cd $(EQ_DIR)/synth && eqcheck --config job.yaml

# The same check on a copy with one gate changed, which must end "not equivalent" (exit 1)
equivalence-broken: $(SYNTH_DIR)/pixel_packer.v
	rm -rf $(EQ_DIR)/broken
	mkdir -p $(EQ_DIR)/broken/in/lib
	cp $(EQ_LIBS) $(EQ_DIR)/broken/in/lib/
	gatesyn ref --top pixel_packer -G BEAT_QUADS=$(BEAT_QUADS) $(addprefix --lib ,$(EQ_LIBS)) -o $(EQ_DIR)/broken/in/ref.v $(RTL_SOURCES)
	python3 tests/cases/swap_netlist_gate.py $(SYNTH_DIR)/pixel_packer.v $(EQ_DIR)/broken/in/pixel_packer.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/broken/in/stages
	cp tools/eqcheck_synth.yaml $(EQ_DIR)/broken/job.yaml
	cd $(EQ_DIR)/broken && { eqcheck --config job.yaml; test $$? -eq 1; }

# Final netlist against the RTL, in functional mode: scan_en held low and the
# scan outputs, which the stitching rewired, left out of both designs
FINAL_NETLIST ?= build/flow/results/asap7/pixel_packer/timing_eco/6_final.v
# Stages of the synthesis that the layout started from
FINAL_STAGES ?= $(SYNTH_DIR)/stages

equivalence-final: $(FINAL_NETLIST)
	rm -rf $(EQ_DIR)/final
	mkdir -p $(EQ_DIR)/final/in/lib
	cp $(EQ_FINAL_LIBS) $(EQ_DIR)/final/in/lib/
	gatesyn ref --top pixel_packer -G BEAT_QUADS=$(BEAT_QUADS) $(addprefix --lib ,$(EQ_FINAL_LIBS)) --remove-port scan_out -o $(EQ_DIR)/final/in/ref.v --findings $(EQ_DIR)/final/in/findings.txt $(RTL_SOURCES)
	python3 scripts/netlist_drop_ports.py --top pixel_packer --port scan_out $(FINAL_NETLIST) $(EQ_DIR)/final/in/pixel_packer.v
	cp -r $(FINAL_STAGES) $(EQ_DIR)/final/in/stages
	cp tools/eqcheck_final.yaml $(EQ_DIR)/final/job.yaml
	cd $(EQ_DIR)/final && eqcheck --config job.yaml

# Scan shift of the stitched netlist in the simulator, and the same check on a
# copy with one chain broken, which it must fail
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= build/flow/reports/asap7/pixel_packer/base/scan_chains.tsv
SCAN_WORK := $(SYNTH_DIR)/scan_shift
SCAN_SIMULATE := poppy sim -nospecify -f {files} --top {top}

.PHONY: scan-shift-check scan-shift-check-broken

scan-shift-check:
	python3 scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(SCAN_WORK)/good --simulate '$(SCAN_SIMULATE)'

scan-shift-check-broken:
	mkdir -p $(SCAN_WORK)/broken
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_WORK)/broken/pixel_packer.v
	! python3 scripts/scan_shift_check.py --netlist $(SCAN_WORK)/broken/pixel_packer.v --chains $(SCAN_CHAINS) \
	  --work $(SCAN_WORK)/broken --simulate '$(SCAN_SIMULATE)' > $(SCAN_WORK)/broken/check.log
	grep -q '^MISMATCH chain 7 ' $(SCAN_WORK)/broken/check.log

include tools/four_state.mk
