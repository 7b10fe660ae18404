# pixel_packer: RTL to GDS in ASAP7

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/pixel_packer.toml

.PHONY: all ci lint bench bench-l8 bench-tile-late-broken bench-tile-pins-broken model-test signoff signoff-early own-checks

all: place

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk

# Reference model
model-test:
	python3 -m pytest -q model

bench:
	tests/run_bench.sh

# The window test at the other legal beat size
bench-l8:
	BENCH_L=8 tests/run_bench.sh "+test=window_room"

# The strict macro run on a copy whose bank read data falls through to the
# macro output after a cycle without a read. That is right only while the
# output holds, so the run must pass with the holding model and fail strict.
STRICT_BROKEN_DIR := build/bench_strict_broken
STRICT_RUN := +test=random +seed=1

.PHONY: bench-strict-broken
bench-strict-broken:
	mkdir -p $(STRICT_BROKEN_DIR)
	python3 tests/cases/read_data_from_held_output.py rtl/tile_bank.sv $(STRICT_BROKEN_DIR)/tile_bank.sv
	sed 's#^rtl/tile_bank.sv$$#$(STRICT_BROKEN_DIR)/tile_bank.sv#' tb/pixel_packer_tb.f > $(STRICT_BROKEN_DIR)/sources.f
	grep -qx '$(STRICT_BROKEN_DIR)/tile_bank.sv' $(STRICT_BROKEN_DIR)/sources.f
	BENCH_FILES=$(STRICT_BROKEN_DIR)/sources.f BENCH_BUILD=$(STRICT_BROKEN_DIR) \
	  tests/run_bench.sh "$(STRICT_RUN)" "$(STRICT_RUN) +macro_strict" > $(STRICT_BROKEN_DIR)/runs.txt || true
	grep -v '^ERROR' $(STRICT_BROKEN_DIR)/runs.txt
	grep -q '^pass test=random,seed=1 ' $(STRICT_BROKEN_DIR)/runs.txt
	grep -q '^FAIL test=random,seed=1,macro_strict ' $(STRICT_BROKEN_DIR)/runs.txt

# A copy of the RTL whose tile port starts a request behind an in-flight quad
# one cycle late. The random run must fail on the tile port's edges.
BENCH_TILE_LATE := build/bench_tile_late

bench-tile-late-broken:
	rm -rf $(BENCH_TILE_LATE)
	mkdir -p $(BENCH_TILE_LATE)
	cp -r rtl $(BENCH_TILE_LATE)/rtl
	patch -s -p1 -d $(BENCH_TILE_LATE) < tests/cases/tile_start_late.patch
	! BENCH_BUILD=$(BENCH_TILE_LATE) BENCH_RTL=$(BENCH_TILE_LATE)/rtl \
	  tests/run_bench.sh "+test=random +seed=1" > $(BENCH_TILE_LATE)/bench.log
	cat $(BENCH_TILE_LATE)/bench.log
	grep -q '^FAIL test=random,seed=1 ' $(BENCH_TILE_LATE)/bench.log
	grep -m 3 'tls_req_ready .* expected\|answered at .* expected' '$(BENCH_TILE_LATE)/test=random,seed=1.log'

# Copies of the RTL with the Murphi pipeline model's faults 8 and 9 in the tile
# port. With the RTL's own assertions off, the testbench must fail each.
BENCH_TILE_PINS := build/bench_tile_pins
TILE_PINS_FAULTS := held_lookup_at_grant ready_from_accept

bench-tile-pins-broken:
	rm -rf $(BENCH_TILE_PINS)
	for fault in $(TILE_PINS_FAULTS); do \
	  mkdir -p $(BENCH_TILE_PINS)/$$fault && cp -r rtl $(BENCH_TILE_PINS)/$$fault/rtl && \
	  patch -s -p1 -d $(BENCH_TILE_PINS)/$$fault < tests/cases/$$fault.patch && \
	  { ! BENCH_BUILD=$(BENCH_TILE_PINS)/$$fault BENCH_RTL=$(BENCH_TILE_PINS)/$$fault/rtl \
	    tests/run_bench.sh "+test=tile_pins +verilator+noassert" > $(BENCH_TILE_PINS)/$$fault/bench.log; } && \
	  grep -q '^FAIL test=tile_pins' $(BENCH_TILE_PINS)/$$fault/bench.log && \
	  echo "$$fault: tile_pins fails" || exit 1; \
	done

# Block power by group and pictures of the static drop, from the power and IR
# tables of a sign-off run (SIGNOFF_OUT). The sign-off adds the
# specification's 1.5 mW to each register file's Liberty power.
SIGNOFF_OUT ?= build/signoff/pixel_packer
POWER_DIR := build/power
DIE_SIZE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk))

.PHONY: power-figures
power-figures:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_groups.py $(SIGNOFF_OUT)/power/instances.tsv --macro-mw 1.5 --macro-alone-mw 1.5 | tee $(POWER_DIR)/groups.txt; \
	  exit $${PIPESTATUS[0]}
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv --die $(DIE_SIZE) --bin 1 --scale 2 -o $(POWER_DIR)/ir_vdd.png
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv --ground --die $(DIE_SIZE) --bin 1 --scale 2 -o $(POWER_DIR)/ir_vss.png

# Sign-off, whole, at the only level, and the project's own checks of what
# the command does not measure. Both run to the end; either failing fails.
OWN_CHECKS := four-state four-state-netlist check-place scan-shift-check check-clock-tree \
  check-vt-share check-routed equivalence-final

# SIGNOFF_BARS=--release applies the release bars in the same run, which then
# judges every check of a plain run, fails on any open item and compares the
# figures with runs/signoff.csv. Such a run may not write that record, so only
# a plain run records.
SIGNOFF_BARS ?=

signoff: timing-eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(if $(SIGNOFF_BARS),$(SIGNOFF_BARS),--record) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def

ci:
	.ci/checks
