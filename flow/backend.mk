# Final layout, ECO and clock and threshold checks of pixel_packer; included by flow/flow.mk

-include tools/layout_backend.mk
-include tools/layout_eco.mk

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_ECO_RESULTS := $(FLOW_WORK)/results/asap7/pixel_packer/eco
FLOW_ECO_REPORTS := $(FLOW_WORK)/reports/asap7/pixel_packer/eco
FLOW_TIMING_ECO_RESULTS := $(FLOW_WORK)/results/asap7/pixel_packer/timing_eco
FLOW_TIMING_ECO_REPORTS := $(FLOW_WORK)/reports/asap7/pixel_packer/timing_eco
# The layout that is signed off and handed off, the timing ECO's
FLOW_SIGNED_RESULTS := $(FLOW_TIMING_ECO_RESULTS)
FLOW_SIGNED_REPORTS := $(FLOW_TIMING_ECO_REPORTS)
BACKEND_CHECKS := $(abspath build/backend/checks)

# The specification's clock and threshold limits
CLOCK_INSERTION_PS := 380
CLOCK_SKEW_PS := 60
SLVT_CAP_PCT := 25

.PHONY: final eco check-clock-tree check-clock-tree-bad check-vt-share check-vt-share-bad \
  check-routed check-routed-bad eco-rounds-bad handoff handoff-views check-handoff check-handoff-bad

# Final report at each corner, the DEF for sign-off and the merged GDS
final: route
	$(STOCK_FLOW) finish

# Timing ECO on the final layout, as the variant eco, with its own final
# report and GDS. The ECO's layout is the one that is handed off and signed.
# While the final report lists slew violators it runs again, up to three
# rounds, each on the last round's own extraction: nets that a round buffered
# are routed only in it, and one such net detoured around the south shelf's
# east end to 0.42 ns of slew, against 0.32 ns.
eco: final
	$(MAKE) --no-print-directory eco-run

# From the final layout as it stands, without running the earlier stages
eco-run:
	mkdir -p $(FLOW_ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_ECO_RESULTS)/6_eco_in.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_ECO_RESULTS)/6_eco_in.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_ECO_RESULTS)/6_eco_in.spef
	$(STOCK_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	$(STOCK_FLOW) FLOW_VARIANT=eco do-6_report
	for round in 2 3; do \
	  state=$$($(PYTHON) scripts/report_violators.py --section max_slew $(FLOW_ECO_REPORTS)/6_finish.rpt) || exit 1; \
	  echo "ECO round $$round: final report slew $$state"; \
	  test "$$state" != clean || break; \
	  cp $(FLOW_ECO_RESULTS)/6_final.odb $(FLOW_ECO_RESULTS)/6_eco_in.odb; \
	  cp $(FLOW_ECO_RESULTS)/6_1_fill.sdc $(FLOW_ECO_RESULTS)/6_eco_in.sdc; \
	  cp $(FLOW_ECO_RESULTS)/6_final.spef $(FLOW_ECO_RESULTS)/6_eco_in.spef; \
	  $(STOCK_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_$$round || exit 1; \
	  $(STOCK_FLOW) FLOW_VARIANT=eco do-6_report || exit 1; \
	done
	$(STOCK_FLOW) FLOW_VARIANT=eco do-gds

# Timing ECO on the ECO's layout, as the variant timing_eco with its own
# final report and GDS. It repairs the port paths against the hand-off SDC's
# budgets at the slow corner, which a top times from the views, and keeps the
# clock tree, the logic but for sizes and buffers, and every other cell's
# place. This layout is handed off and signed.
# Slack kept in hand at the ports for the views' difference from the flat block
ECO_SETUP_MARGIN := 8
ECO_BUDGET_WRITER := scripts/handoff_sdc.tcl

.PHONY: eco-run timing-eco timing-eco-run
timing-eco: eco
	$(MAKE) --no-print-directory timing-eco-run

# From the ECO's layout as it stands, without running the earlier stages
timing-eco-run:
	rm -rf $(FLOW_TIMING_ECO_RESULTS) $(FLOW_TIMING_ECO_REPORTS)
	mkdir -p $(FLOW_TIMING_ECO_RESULTS)
	cp $(FLOW_ECO_RESULTS)/6_final.odb $(FLOW_TIMING_ECO_RESULTS)/6_eco_in.odb
	cp $(FLOW_ECO_RESULTS)/6_1_fill.sdc $(FLOW_TIMING_ECO_RESULTS)/6_eco_in.sdc
	cp $(FLOW_ECO_RESULTS)/6_final.spef $(FLOW_TIMING_ECO_RESULTS)/6_eco_in.spef
	ln -s 6_eco_in.spef $(FLOW_TIMING_ECO_RESULTS)/pixel_packer_slow.spef
	grep -v 'set_case_analysis.*scan_en' constraints/pixel_packer_func.sdc > $(FLOW_TIMING_ECO_RESULTS)/eco_func.sdc
	echo 'set_false_path -setup -from [get_ports scan_en]' >> $(FLOW_TIMING_ECO_RESULTS)/eco_func.sdc
	$(STOCK_FLOW) FLOW_VARIANT=eco CORNERS=slow HANDOFF_DIR=$(FLOW_TIMING_ECO_RESULTS) \
	  HANDOFF_MODE_SDC=$(abspath constraints/pixel_packer_func.sdc) \
	  HANDOFF_ARRIVAL=$(FLOW_TIMING_ECO_RESULTS)/arrival_func_slow.txt \
	  run RUN_SCRIPT=$(abspath flow/handoff_arrival.tcl) RUN_LOG_NAME_STEM=timing_eco_arrival
	tclsh $(ECO_BUDGET_WRITER) constraints/pixel_packer_func.sdc $(HANDOFF_SDC_HELPER) \
	  $(FLOW_TIMING_ECO_RESULTS)/arrival_func_slow.txt slow $(FLOW_TIMING_ECO_RESULTS)/handoff_func_slow.sdc
	grep -E '^set_(in|out)put_delay .*-max' $(FLOW_TIMING_ECO_RESULTS)/handoff_func_slow.sdc \
	  > $(FLOW_TIMING_ECO_RESULTS)/port_budgets.sdc
	test -s $(FLOW_TIMING_ECO_RESULTS)/port_budgets.sdc
	$(STOCK_FLOW) FLOW_VARIANT=timing_eco ECO_SDC_FILE=$(FLOW_TIMING_ECO_RESULTS)/eco_func.sdc \
	  ECO_PORT_BUDGETS=$(FLOW_TIMING_ECO_RESULTS)/port_budgets.sdc ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  run RUN_SCRIPT=$(abspath flow/timing_eco.tcl) RUN_LOG_NAME_STEM=6_0_timing_eco
	$(STOCK_FLOW) FLOW_VARIANT=timing_eco do-6_report
	# A second round from the first one's routed and extracted result: the
	# first round's estimates were up to 21 ps kinder than its extraction on
	# outputs whose nets it routed again
	for report in 6_eco.rpt 6_eco_ports.rpt 6_final_slack.rpt; do \
	  cp $(FLOW_TIMING_ECO_REPORTS)/$$report $(FLOW_TIMING_ECO_REPORTS)/round1_$$report || exit 1; done
	cp $(FLOW_TIMING_ECO_RESULTS)/6_final.odb $(FLOW_TIMING_ECO_RESULTS)/6_eco_in.odb
	cp $(FLOW_TIMING_ECO_RESULTS)/6_final.spef $(FLOW_TIMING_ECO_RESULTS)/6_eco_in.spef
	$(STOCK_FLOW) FLOW_VARIANT=timing_eco ECO_SDC_FILE=$(FLOW_TIMING_ECO_RESULTS)/eco_func.sdc \
	  ECO_PORT_BUDGETS=$(FLOW_TIMING_ECO_RESULTS)/port_budgets.sdc ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  run RUN_SCRIPT=$(abspath flow/timing_eco.tcl) RUN_LOG_NAME_STEM=6_0_timing_eco_round2
	$(STOCK_FLOW) FLOW_VARIANT=timing_eco do-6_report
	$(STOCK_FLOW) FLOW_VARIANT=timing_eco do-gds

# Disk. The stages leave some 10 GB of databases, GDS and extractions, most
# of which no later stage reads. CI removes them as it goes, each target only
# what the steps after it do not read, so that a clean checkout's build stays
# within a few GB. The reports stay.
FLOW_ALL_RESULTS := $(FLOW_WORK)/results/asap7/pixel_packer
FLOW_PRUNE_FILES := -name '*.odb' -o -name '*.gds' -o -name '*.spef' -o -name route.guide -o -name 6_final.def
# PRUNE_VARIANT: a variant's results folder; PRUNE_KEEP: file names kept
FLOW_PRUNE = test -d $(FLOW_ALL_RESULTS)/$(1) && \
  find $(FLOW_ALL_RESULTS)/$(1) -maxdepth 1 -type f \( $(FLOW_PRUNE_FILES) \) $(foreach name,$(2),! -name $(name)) -delete && \
  du -sh $(FLOW_ALL_RESULTS)/$(1)

.PHONY: flow-prune-base-stages flow-prune-after-eco flow-prune-after-timing-eco
# After the final layout: what the ECO starts from
flow-prune-base-stages:
	$(call FLOW_PRUNE,base,6_final.odb 6_final.spef)

# After the ECO: what the timing ECO starts from
flow-prune-after-eco:
	$(call FLOW_PRUNE,base,)
	$(call FLOW_PRUNE,eco,6_final.odb 6_final.spef)

# After the timing ECO: the signed layout, which the checks, sign-off and
# hand-off views read
flow-prune-after-timing-eco:
	$(call FLOW_PRUNE,eco,)
	$(call FLOW_PRUNE,timing_eco,6_final.odb 6_final.spef 6_final.def 6_final.gds)

CHECK_CLOCK_TREE = $(PYTHON) scripts/check_clock_tree.py --sdc $(FLOW_SOURCE_SDC) \
  $(addprefix --lef ,$(LAYOUT_LEFS)) --lib-dir $(KIT_LIB_DIR) --macro-lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib \
  --clock core_clk --clock ring_clk --insertion-ps $(CLOCK_INSERTION_PS) --skew-ps $(CLOCK_SKEW_PS) \
  --threads 1 --jobs 3 --pending signoff/pending

check-clock-tree:
	$(CHECK_CLOCK_TREE) --def $(FLOW_SIGNED_RESULTS)/6_final.def --spef $(FLOW_SIGNED_RESULTS)/6_final.spef \
	  --work $(BACKEND_CHECKS)/clock_tree

# The check must refuse a layout whose clock trunk starts with a slow delay
# cell, and the same layout where an open item lists its insertion at SS up
# to a figure that the miss goes over
check-clock-tree-bad:
	mkdir -p $(BACKEND_CHECKS)/clock_tree_bad
	$(PYTHON) tests/cases/slow_clock_trunk.py $(FLOW_SIGNED_RESULTS)/6_final.def $(BACKEND_CHECKS)/clock_tree_bad/slow_trunk.def
	! $(CHECK_CLOCK_TREE) --def $(BACKEND_CHECKS)/clock_tree_bad/slow_trunk.def --spef $(FLOW_SIGNED_RESULTS)/6_final.spef \
	  --work $(BACKEND_CHECKS)/clock_tree_bad > $(BACKEND_CHECKS)/clock_tree_bad/check.log
	grep -q '^FAIL core_clk SS: insertion over' $(BACKEND_CHECKS)/clock_tree_bad/check.log
	{ grep -v '^clock_tree_insertion_core_clk_SS ' signoff/pending; \
	  echo 'clock_tree_insertion_core_clk_SS  380.5 ps of core_clk insertion at SS, a bad input'; } \
	  > $(BACKEND_CHECKS)/clock_tree_bad/pending_low
	! $(CHECK_CLOCK_TREE) --def $(BACKEND_CHECKS)/clock_tree_bad/slow_trunk.def --spef $(FLOW_SIGNED_RESULTS)/6_final.spef \
	  --work $(BACKEND_CHECKS)/clock_tree_bad/listed_low --pending $(BACKEND_CHECKS)/clock_tree_bad/pending_low \
	  > $(BACKEND_CHECKS)/clock_tree_bad/listed_low.log
	grep -q '^FAIL core_clk SS: insertion over' $(BACKEND_CHECKS)/clock_tree_bad/listed_low.log

check-vt-share:
	$(PYTHON) scripts/check_vt_share.py --cap-pct $(SLVT_CAP_PCT) $(FLOW_SIGNED_RESULTS)/6_final.def

# The check must refuse a layout over the cap, and one whose cells it can't count
check-vt-share-bad:
	! $(PYTHON) scripts/check_vt_share.py --cap-pct $(SLVT_CAP_PCT) tests/cases/vt_share_over.def
	$(PYTHON) scripts/check_vt_share.py --cap-pct $(SLVT_CAP_PCT) tests/cases/vt_share_truncated.def; test $$? -eq 2

# Router DRC and slack at both corners, each either clean or an open item
CHECK_ROUTED = $(PYTHON) scripts/check_routed.py --corner slow --corner fast

check-routed:
	$(CHECK_ROUTED) --drc $(FLOW_REPORTS)/5_route_drc.rpt --drc $(FLOW_ECO_REPORTS)/6_eco_drc.rpt \
	  --drc $(FLOW_TIMING_ECO_REPORTS)/6_eco_drc.rpt --slack $(FLOW_SIGNED_REPORTS)/6_final_slack.rpt --pending signoff/pending

# The check must refuse a violation and a miss that are not listed, and a
# slack report that lacks a corner
check-routed-bad: eco-rounds-bad
	$(CHECK_ROUTED) --drc tests/cases/routed/drc_one_short.rpt --slack tests/cases/routed/slack_setup_miss.rpt \
	  --pending tests/cases/routed/pending_without_rows; test $$? -eq 1
	$(CHECK_ROUTED) --drc tests/cases/routed/drc_one_short.rpt --slack tests/cases/routed/slack_truncated.rpt \
	  --pending tests/cases/routed/pending_without_rows; test $$? -eq 2

# The ECO's rounds must tell a slew violator from a clean report, and stop
# on a report without the section
eco-rounds-bad:
	test "$$($(PYTHON) scripts/report_violators.py --section max_slew tests/cases/eco/finish_one_slew_violator.rpt)" = "violators 1"
	test "$$($(PYTHON) scripts/report_violators.py --section max_slew tests/cases/eco/finish_clean.rpt)" = clean
	$(PYTHON) scripts/report_violators.py --section max_slew tests/cases/eco/finish_without_checks.rpt; test $$? -eq 2

# Hand-off views of the ECO's layout: GDS, netlist, abstract LEF, and
# parasitics and a timing view at each corner of the flow, with the SDC of
# each mode beside them
HANDOFF_DIR := $(abspath build/handoff)
HANDOFF_WORK := $(abspath build/backend/handoff)
HANDOFF_CORNERS := $(shell sed -n 's/^export CORNERS *= *//p' flow/config.mk)
HANDOFF_MODES := func shift
# The kit has one set of extraction rules, and it serves both corners
HANDOFF_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RCX_INDEX := 0

# Each mode's SDC is written at each corner as plain SDC, with the clock
# arrival of the budgets' reference register that the helper would find
# there as numbers
HANDOFF_MODE_SDC_DIR ?= constraints
HANDOFF_SDC_HELPER = $(shell sed -n 's/^source //p' $(HANDOFF_MODE_SDC_DIR)/pixel_packer_func.sdc)

# The timing views take the functional constraints with scan enable free,
# so that they carry its arcs for the shift mode, and without the input
# drivers.
# The router's views are tables over the slew at every pin, the clock pins
# included, so the top's own drivers set the arcs; written with the drivers,
# the views of both corners came out the same. Leaving them out keeps a
# driver's delay out of every arc.
HANDOFF_SDC := $(HANDOFF_WORK)/pixel_packer_views.sdc
HANDOFF_FLOW = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SDC=$(HANDOFF_SDC) \
  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_RCX_INDEX=$(HANDOFF_RCX_INDEX) $(STOCK_FLOW) FLOW_VARIANT=timing_eco

handoff: timing-eco
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory check-handoff

# From the ECO's final results as they stand, without running the ECO again
handoff-views:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(FLOW_SIGNED_RESULTS)/6_final.gds $(HANDOFF_DIR)/pixel_packer.gds
	grep -v 'set_case_analysis.*scan_en' $(HANDOFF_MODE_SDC_DIR)/pixel_packer_func.sdc | \
	  sed '/^[[:space:]]*set_driving_cell/d' > $(HANDOFF_SDC)
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/handoff_views.tcl) RUN_LOG_NAME_STEM=handoff_views
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_FLOW) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/handoff_corner.tcl) \
	    RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	  $(PYTHON) scripts/handoff_view_derates.py --sdc $(HANDOFF_SDC) $(HANDOFF_WORK)/pixel_packer_$${corner}_underated.lib \
	    $(HANDOFF_DIR)/pixel_packer_$$corner.lib || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_FLOW) CORNERS=$$corner HANDOFF_MODE_SDC=$(abspath $(HANDOFF_MODE_SDC_DIR)/pixel_packer_$$mode.sdc) \
	    HANDOFF_ARRIVAL=$(HANDOFF_WORK)/arrival_$${mode}_$$corner.txt run RUN_SCRIPT=$(abspath flow/handoff_arrival.tcl) \
	    RUN_LOG_NAME_STEM=handoff_arrival_$${mode}_$$corner || exit 1; \
	  tclsh scripts/handoff_sdc.tcl $(HANDOFF_MODE_SDC_DIR)/pixel_packer_$$mode.sdc $(HANDOFF_SDC_HELPER) \
	    $(HANDOFF_WORK)/arrival_$${mode}_$$corner.txt $$corner $(HANDOFF_DIR)/pixel_packer_$${mode}_$$corner.sdc || exit 1; \
	done; done
	$(PYTHON) scripts/handoff_tables.py --def $(FLOW_SIGNED_RESULTS)/6_final.def --pin-order flow/pin_order.txt \
	  --macro fakeregfile_128x64 --pins $(HANDOFF_DIR)/pixel_packer_pins.csv --macros $(HANDOFF_DIR)/pixel_packer_macros.csv

# Kit libraries of each corner, for reading the hand-off SDC in sta
HANDOFF_LIB_NAMES := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
HANDOFF_LIB_CORNER_slow := SS
HANDOFF_LIB_CORNER_fast := FF
HANDOFF_STA_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,RVT LVT SLVT,$(foreach name,$(HANDOFF_LIB_NAMES), \
  --liberty $(corner) $(KIT_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(HANDOFF_LIB_CORNER_$(corner))_nldm,$(name)))) \
  --liberty $(corner) $(KIT_LIB_DIR)/fakeregfile_128x64.lib)

# Every view there, its ports and pins those of the netlist, the supplies on
# M8 and M9, and each corner's view faster than the one before it. Each SDC
# holds standard SDC commands only and reads alone in sta on the netlist, and
# the pin and macro tables list every port and macro.
CHECK_HANDOFF = $(PYTHON) scripts/check_handoff.py --design pixel_packer $(addprefix --corner ,$(HANDOFF_CORNERS)) \
  $(addprefix --mode ,$(HANDOFF_MODES)) --supply-layer M8 --supply-layer M9 --macro fakeregfile_128x64 \
  $(HANDOFF_STA_LIBS)

check-handoff:
	$(CHECK_HANDOFF) --dir $(HANDOFF_DIR)

# The check must refuse an abstract without one of the pins, a missing
# corner, a fast view that holds the slow corner's timing, an SDC that
# sources the sign-off helper, and tables short of a pin or a macro
HANDOFF_BAD := $(BACKEND_CHECKS)/handoff_bad

check-handoff-bad:
	$(PYTHON) tests/cases/handoff_bad_views.py $(HANDOFF_DIR) $(HANDOFF_BAD)/lef_pin_dropped lef_pin_dropped
	! $(CHECK_HANDOFF) --dir $(HANDOFF_BAD)/lef_pin_dropped > $(HANDOFF_BAD)/lef_pin_dropped.log
	grep '^FAIL lef: .* signal pins against .* ports' $(HANDOFF_BAD)/lef_pin_dropped.log
	$(PYTHON) tests/cases/handoff_bad_views.py $(HANDOFF_DIR) $(HANDOFF_BAD)/corner_missing corner_missing
	! $(CHECK_HANDOFF) --dir $(HANDOFF_BAD)/corner_missing > $(HANDOFF_BAD)/corner_missing.log
	grep '^FAIL liberty fast: missing' $(HANDOFF_BAD)/corner_missing.log
	$(PYTHON) tests/cases/handoff_bad_views.py $(HANDOFF_DIR) $(HANDOFF_BAD)/fast_as_slow fast_as_slow
	! $(CHECK_HANDOFF) --dir $(HANDOFF_BAD)/fast_as_slow > $(HANDOFF_BAD)/fast_as_slow.log
	grep '^FAIL corners: fast .* is not faster than slow' $(HANDOFF_BAD)/fast_as_slow.log
	$(PYTHON) tests/cases/handoff_bad_views.py $(HANDOFF_DIR) $(HANDOFF_BAD)/sdc_sources_helper sdc_sources_helper
	! $(CHECK_HANDOFF) --dir $(HANDOFF_BAD)/sdc_sources_helper > $(HANDOFF_BAD)/sdc_sources_helper.log
	grep "^FAIL sdc func slow: line .*: 'source' is no standard SDC command" $(HANDOFF_BAD)/sdc_sources_helper.log
	$(PYTHON) tests/cases/handoff_bad_views.py $(HANDOFF_DIR) $(HANDOFF_BAD)/pin_row_dropped pin_row_dropped
	! $(CHECK_HANDOFF) --dir $(HANDOFF_BAD)/pin_row_dropped > $(HANDOFF_BAD)/pin_row_dropped.log
	grep '^FAIL pin table: .* rows against .* ports' $(HANDOFF_BAD)/pin_row_dropped.log
	$(PYTHON) tests/cases/handoff_bad_views.py $(HANDOFF_DIR) $(HANDOFF_BAD)/macro_row_dropped macro_row_dropped
	! $(CHECK_HANDOFF) --dir $(HANDOFF_BAD)/macro_row_dropped > $(HANDOFF_BAD)/macro_row_dropped.log
	grep '^FAIL macro table: 31 rows' $(HANDOFF_BAD)/macro_row_dropped.log

# Each port's worst setup and hold slack, or each clock's earliest and latest
# register arrival, of a top around the timing view against the flat block
# (hand-off netlist and SPEF), at each corner and in each mode, one session
# each. The top's constraints are the modes' own, applied at its ports. The
# flat block is also timed under each hand-off SDC, which must read no port
# more than 2 ps kinder than the mode's own SDC does.
HANDOFF_COMPARE := $(abspath build/backend/handoff_compare)
HANDOFF_COMPARE_TOP := $(HANDOFF_COMPARE)/pixel_packer_top.v
# Bounds that ignore clock latency, which the view cannot carry
HANDOFF_BOUND_PORTS := core_rst_n ring_rst_n
COMPARE_FLOW = $(HANDOFF_FLOW) COMPARE_TOP=$(HANDOFF_COMPARE_TOP)
COMPARE_PORTS = $(PYTHON) scripts/handoff_compare.py $(addprefix --corner ,$(HANDOFF_CORNERS)) \
  $(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --bound ,$(HANDOFF_BOUND_PORTS)) --listed flow/handoff_listed.txt

COMPARE_HANDOFF_SDC = $(PYTHON) scripts/handoff_sdc_compare.py $(addprefix --corner ,$(HANDOFF_CORNERS)) \
  $(addprefix --mode ,$(HANDOFF_MODES))

.PHONY: handoff-compare handoff-compare-bad handoff-sdc-kinder-bad

handoff-compare:
	rm -rf $(HANDOFF_COMPARE)
	mkdir -p $(HANDOFF_COMPARE)
	$(PYTHON) scripts/handoff_top.py $(HANDOFF_DIR)/pixel_packer.v --design pixel_packer --top pixel_packer_top \
	  -o $(HANDOFF_COMPARE_TOP)
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for kind in flat top handoff; do \
	      case $$kind in \
	        flat) sdc=$(abspath $(HANDOFF_MODE_SDC_DIR)/pixel_packer_$$mode.sdc) ;; \
	        top) sdc=$(abspath tests/cases/handoff_top_$$mode.sdc) ;; \
	        handoff) sdc=$(HANDOFF_DIR)/pixel_packer_$${mode}_$$corner.sdc ;; \
	      esac; \
	      $(COMPARE_FLOW) CORNERS=$$corner COMPARE_KIND=$$kind COMPARE_SDC=$$sdc \
	        COMPARE_CSV=$(HANDOFF_COMPARE)/$${kind}_$${corner}_$$mode.csv \
	        COMPARE_ARRIVAL=$(HANDOFF_COMPARE)/arrival_$${corner}_$$mode.tcl \
	        run RUN_SCRIPT=$(abspath flow/handoff_compare.tcl) RUN_LOG_NAME_STEM=compare_$${kind}_$${corner}_$$mode \
	        > $(HANDOFF_COMPARE)/$${kind}_$${corner}_$$mode.log 2>&1 || { tail -5 $(HANDOFF_COMPARE)/$${kind}_$${corner}_$$mode.log; exit 1; }; \
	    done; \
	  done; \
	done
	$(COMPARE_PORTS) --dir $(HANDOFF_COMPARE) --summary $(HANDOFF_COMPARE)/summary.csv | tee $(HANDOFF_COMPARE)/summary.txt; \
	  status=$${PIPESTATUS[0]}; \
	  $(COMPARE_HANDOFF_SDC) --dir $(HANDOFF_COMPARE) --summary $(HANDOFF_COMPARE)/handoff_summary.csv \
	    | tee $(HANDOFF_COMPARE)/handoff_summary.txt; \
	  test $$status -eq 0 -a $${PIPESTATUS[0]} -eq 0

# The comparison must refuse a top whose slack at one port moved by 5 ps,
# and a port that misses its budget at the top
HANDOFF_COMPARE_BAD := $(BACKEND_CHECKS)/handoff_compare_bad

handoff-compare-bad:
	rm -rf $(HANDOFF_COMPARE_BAD)
	$(PYTHON) tests/cases/handoff_port_moved.py $(HANDOFF_COMPARE) $(HANDOFF_COMPARE_BAD) --corner slow --mode func \
	  --port rd_credit
	! $(PYTHON) scripts/handoff_compare.py --corner slow --mode func $(addprefix --bound ,$(HANDOFF_BOUND_PORTS)) \
	  --listed flow/handoff_listed.txt --dir $(HANDOFF_COMPARE_BAD) --summary $(HANDOFF_COMPARE_BAD)/summary.csv \
	  > $(HANDOFF_COMPARE_BAD)/compare.log
	grep '^  unexplained: rd_credit hold' $(HANDOFF_COMPARE_BAD)/compare.log
	rm -rf $(HANDOFF_COMPARE_BAD)/short
	$(PYTHON) tests/cases/handoff_port_moved.py $(HANDOFF_COMPARE) $(HANDOFF_COMPARE_BAD)/short --corner slow --mode func \
	  --port 'tls_rsp_data[185]' --column setup_ps --by-ps -50 --also-flat
	! $(PYTHON) scripts/handoff_compare.py --corner slow --mode func $(addprefix --bound ,$(HANDOFF_BOUND_PORTS)) \
	  --listed flow/handoff_listed.txt --dir $(HANDOFF_COMPARE_BAD)/short --summary $(HANDOFF_COMPARE_BAD)/short/summary.csv \
	  > $(HANDOFF_COMPARE_BAD)/short.log
	grep -F '  short at the top: tls_rsp_data[185] setup' $(HANDOFF_COMPARE_BAD)/short.log

# The hand-off SDC check must refuse a file that gives one input 5 ps more
# setup slack than sign-off, and a port table short of a port
HANDOFF_SDC_KINDER_BAD := $(BACKEND_CHECKS)/handoff_sdc_kinder_bad

handoff-sdc-kinder-bad:
	rm -rf $(HANDOFF_SDC_KINDER_BAD)
	mkdir -p $(HANDOFF_SDC_KINDER_BAD)/short
	$(PYTHON) tests/cases/handoff_sdc_kinder.py $(HANDOFF_DIR)/pixel_packer_func_slow.sdc \
	  $(HANDOFF_SDC_KINDER_BAD)/pixel_packer_func_slow.sdc --port rd_credit --side max --by-ps 5
	cp $(HANDOFF_COMPARE)/flat_slow_func.csv $(HANDOFF_SDC_KINDER_BAD)/
	$(COMPARE_FLOW) CORNERS=slow COMPARE_KIND=handoff COMPARE_SDC=$(HANDOFF_SDC_KINDER_BAD)/pixel_packer_func_slow.sdc \
	  COMPARE_CSV=$(HANDOFF_SDC_KINDER_BAD)/handoff_slow_func.csv COMPARE_ARRIVAL=$(HANDOFF_SDC_KINDER_BAD)/arrival.tcl \
	  run RUN_SCRIPT=$(abspath flow/handoff_compare.tcl) RUN_LOG_NAME_STEM=compare_handoff_kinder_bad \
	  > $(HANDOFF_SDC_KINDER_BAD)/handoff_slow_func.log 2>&1
	! $(PYTHON) scripts/handoff_sdc_compare.py --corner slow --mode func --dir $(HANDOFF_SDC_KINDER_BAD) \
	  > $(HANDOFF_SDC_KINDER_BAD)/compare.log
	grep '^  kinder: rd_credit setup' $(HANDOFF_SDC_KINDER_BAD)/compare.log
	cp $(HANDOFF_COMPARE)/flat_slow_func.csv $(HANDOFF_SDC_KINDER_BAD)/short/
	grep -v '^rd_credit,' $(HANDOFF_COMPARE)/handoff_slow_func.csv > $(HANDOFF_SDC_KINDER_BAD)/short/handoff_slow_func.csv
	! $(PYTHON) scripts/handoff_sdc_compare.py --corner slow --mode func --dir $(HANDOFF_SDC_KINDER_BAD)/short \
	  > $(HANDOFF_SDC_KINDER_BAD)/short/compare.log
	grep "^FAIL slow func: ports in one table only: 1, such as \['rd_credit'\]" $(HANDOFF_SDC_KINDER_BAD)/short/compare.log

# Scan enable in the shift mode on the signed layout, at each corner: its
# pins, buffers, worst slew, earliest and latest arrival and worst slacks
SCAN_ENABLE_DIR := $(abspath build/backend/scan_enable)

.PHONY: scan-enable-report
scan-enable-report:
	mkdir -p $(SCAN_ENABLE_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  $(STOCK_FLOW) FLOW_VARIANT=timing_eco CORNERS=$$corner \
	    SCAN_ENABLE_SDC=$(abspath constraints/pixel_packer_shift.sdc) SCAN_ENABLE_REPORT=$(SCAN_ENABLE_DIR)/$$corner.txt \
	    run RUN_SCRIPT=$(abspath flow/scan_enable_report.tcl) RUN_LOG_NAME_STEM=scan_enable_$$corner || exit 1; \
	  cat $(SCAN_ENABLE_DIR)/$$corner.txt; \
	done

# Where the margin of the ECO's layout lies: port paths, setup by class,
# clock sinks, global route use and the hold buffers of each stage. The
# sign-off command's timing tables are added where SIGNOFF_TIMING names the
# timing folder of a run on the same layout.
MARGINS_DIR := $(abspath build/margins)
MARGIN_STAGES := base/4_cts base/5_1_grt base/5_route base/6_final eco/6_final
SIGNOFF_TIMING ?=

.PHONY: margins
margins: check-clock-tree
	mkdir -p $(MARGINS_DIR)
	MARGINS_DIR=$(MARGINS_DIR) $(STOCK_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/margins.tcl) \
	  RUN_LOG_NAME_STEM=margins
	for stage in $(MARGIN_STAGES); do \
	  name=$$(echo $$stage | tr / _); \
	  gcells=$$(test $$stage = base/5_1_grt && echo $(MARGINS_DIR)/gcells_$$name.tsv); \
	  MARGINS_STAGE_DB=$(FLOW_WORK)/results/asap7/pixel_packer/$$stage.odb \
	    MARGINS_HOLD_TABLE=$(MARGINS_DIR)/hold_buffers_$$name.tsv MARGINS_GCELL_TABLE=$$gcells \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(abspath flow/margins_stage.tcl) \
	    > $(MARGINS_DIR)/stage_$$name.log || exit 1; \
	done
	$(PYTHON) scripts/margins.py --dir $(MARGINS_DIR) --def $(FLOW_SIGNED_RESULTS)/6_final.def \
	  --macro-lef $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef --clock-logs $(BACKEND_CHECKS)/clock_tree \
	  $(if $(SIGNOFF_TIMING),--signoff-timing $(abspath $(SIGNOFF_TIMING))) \
	  --image $(MARGINS_DIR)/congestion.png > $(MARGINS_DIR)/margins.rst
	@echo "Margin tables in $(MARGINS_DIR)/margins.rst"
