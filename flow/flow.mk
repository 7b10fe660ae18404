# Layout of pixel_packer through the stock flow (asap7); included by the top Makefile

-include tools/layout.mk

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOOL ?= openroad
PYTHON ?= python3

# Eight threads for every layout step
LAYOUT_THREADS := 8

FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/pixel_packer/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/pixel_packer/base
FLOW_IMAGES := $(FLOW_WORK)/images
FLOW_NETLIST ?= $(abspath build/synth/pixel_packer.v)
# The netlist's own rule names it relative to the checkout
$(abspath build/synth/pixel_packer.v): build/synth/pixel_packer.v ;
FLOW_SOURCE_SDC ?= $(abspath constraints/pixel_packer_func.sdc)
FLOW_SDC := $(FLOW_WORK)/pixel_packer_flow.sdc
FLOORPLAN_SIZE := $(FLOW_WORK)/floorplan_size.txt

ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

STOCK_FLOW = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(LAYOUT_THREADS) \
  FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  $(LAYOUT_TOOL_VARIABLES) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
  --limits signoff/pixel_packer.limits.toml $(addprefix --lef ,$(LAYOUT_LEFS))

.PHONY: floorplan place cts route place-groute layout-images routed-images check-floorplan check-place \
  check-floorplan-bad pin-order flow-clean

# Scan enable is left free in the flow, so that shift paths get hold repair.
# Its setup is not timed here: in the functional mode it is held at 0, and
# sign-off times it in the shift mode at 100 MHz. Timed at the core clock
# from 40% of the period, its tree to every scan flop took the tree step's
# setup repair to -250 ps and spent SLVT cells on a path that never runs at
# that speed.
# The ring handshake's crossing paths keep their hold check in the flow. The
# functional mode false-paths it between the unrelated clocks, but the shift
# mode times it, with both clocks from the tester's one clock, and the two
# clocks' edges meet at time zero here, so the flow repairs the same check.
# Their setup bounds start at each clock here, because the scan swap after
# the floorplan replaces the crossing registers, and the flow then drops an
# exception that names them.
$(shell mkdir -p $(FLOW_WORK); grep -v 'set_case_analysis.*scan_en\|set_false_path -hold -from $$\(ring\|core\)_crossing' \
  $(FLOW_SOURCE_SDC) | sed 's/-from $$ring_crossing /-from [get_clocks ring_clk] /; s/-from $$core_crossing /-from [get_clocks core_clk] /' \
  > $(FLOW_SDC).new; \
  echo 'set_false_path -setup -from [get_ports scan_en]' >> $(FLOW_SDC).new; \
  cmp -s $(FLOW_SDC).new $(FLOW_SDC) && rm $(FLOW_SDC).new || mv $(FLOW_SDC).new $(FLOW_SDC))

$(FLOORPLAN_SIZE): $(FLOW_NETLIST) scripts/floorplan_size.py flow/config.mk
	mkdir -p $(FLOW_WORK)
	$(PYTHON) scripts/floorplan_size.py --netlist $< $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) \
	  --config flow/config.mk --report $@

# A new netlist or constraint starts the layout afresh
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC)
	rm -rf $(foreach dir,results logs reports objects,$(FLOW_WORK)/$(dir)/asap7/pixel_packer)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

# The stock flow redoes a step only when an earlier result is newer, and
# does not see its hooks. A change in the content of a stage's scripts and
# settings removes that stage's first result, so it and every later step run
# again.
STAGE_STAMPS := $(FLOW_WORK)/stamps
STAGE_FILES_floorplan := flow/config.mk tools/layout.mk flow/vt_limits.tcl \
  $(wildcard flow/floorplan_*.tcl) flow/pin_order.txt flow/scripts/scan_swap.tcl
STAGE_FILES_place := flow/place_first.tcl flow/resize_post.tcl flow/place_reports.tcl flow/scripts/scan_stitch.tcl
STAGE_FILES_cts := flow/cts_pre.tcl flow/cts_post.tcl flow/cts_procs.tcl tools/layout_backend.mk
STAGE_FILES_route := flow/route_global.tcl flow/route_detail.tcl flow/route_detail_post.tcl tools/layout_trunk.tcl
STAGE_FILES_final := flow/final_report_pre.tcl flow/final_post.tcl
STAGE_FIRST_floorplan := 2_1_floorplan.odb
STAGE_FIRST_place := 3_1_place_gp_skip_io.odb
STAGE_FIRST_cts := 4_1_cts.odb
STAGE_FIRST_route := 5_1_grt.odb
STAGE_FIRST_final := 6_1_fill.odb
$(foreach stage,floorplan place cts route final,$(shell mkdir -p $(STAGE_STAMPS); \
  sum=$$(cat $(STAGE_FILES_$(stage)) | sha1sum | cut -c1-40); \
  test "$$sum" = "$$(cat $(STAGE_STAMPS)/$(stage) 2>/dev/null)" || \
  { rm -f $(FLOW_RESULTS)/$(STAGE_FIRST_$(stage)); echo $$sum > $(STAGE_STAMPS)/$(stage); }))

# East, west and north pin order, from the netlist's ports
pin-order: $(FLOW_NETLIST)
	$(PYTHON) scripts/pin_order.py $< -o flow/pin_order.txt

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOORPLAN_SIZE)
	$(STOCK_FLOW) floorplan

place: floorplan
	$(STOCK_FLOW) place

cts: place
	$(STOCK_FLOW) cts

route: cts
	$(STOCK_FLOW) route

# First global route of the placed design
place-groute:
	mkdir -p $(FLOW_WORK)/logs
	cd $(FLOW_WORK) && RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -log $(FLOW_WORK)/logs/place_global_route.log \
	  -exit $(abspath flow/place_global_route.tcl)

# Pictures of the placed design and its congestion
layout-images:
	mkdir -p $(FLOW_IMAGES)
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def \
	  IMAGE_DIR=$(FLOW_IMAGES) openroad -no_init -threads $(LAYOUT_THREADS) \
	  -log $(FLOW_IMAGES)/layout_images.log -exit scripts/layout_images.tcl

# Pictures of the routed layout that is handed off (the ECO's)
routed-images:
	mkdir -p $(FLOW_IMAGES)
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  LAYOUT_DEF=$(FLOW_WORK)/results/asap7/pixel_packer/timing_eco/6_final.def \
	  IMAGE_DIR=$(FLOW_IMAGES) openroad -no_init -threads $(LAYOUT_THREADS) \
	  -log $(FLOW_IMAGES)/routed_images.log -exit scripts/routed_images.tcl

check-floorplan:
	$(CHECK_FLOORPLAN) --stage floorplan --def $(FLOW_RESULTS)/2_floorplan.def

check-place:
	$(CHECK_FLOORPLAN) --stage place --def $(FLOW_RESULTS)/3_place.def

# The check must refuse a floorplan that breaks its rules
check-floorplan-bad:
	! $(CHECK_FLOORPLAN) --stage floorplan --def tests/cases/floorplan_bad.def
	$(PYTHON) tests/cases/widen_die.py $(FLOW_RESULTS)/2_floorplan.def $(FLOW_WORK)/floorplan_wide.def
	! $(CHECK_FLOORPLAN) --stage floorplan --def $(FLOW_WORK)/floorplan_wide.def > $(FLOW_WORK)/floorplan_wide.txt
	grep '^FAIL  frozen outline' $(FLOW_WORK)/floorplan_wide.txt

flow-clean:
	rm -rf $(foreach dir,results logs reports objects,$(FLOW_WORK)/$(dir)/asap7/pixel_packer) $(FLOW_IMAGES)

include flow/backend.mk
