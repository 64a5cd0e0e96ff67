# osoyoos-ssr build and test entry points
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
RTL_FILES := $(shell sed -e 's/#.*//' -e '/^+/d' flow/rtl_files.f)
INCLUDES := $(shell sed -n 's/^+incdir+/-I/p' flow/rtl_files.f)
SIM_MODELS := tb/sim_models/ecp5_cells.sv
SEED ?= 1

.PHONY: all ci lint unit sim synth pack cone mutants model release pnr partial seeds ooc clean summary

all: ci

# checks run by CI, each writes a status line to build/ci/status
ci:
	tools/ci.sh

# lint: three front ends read the same file list
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --timing $(INCLUDES) flow/lint.vlt rtl/bch/bch_lint.vlt rtl/top/top_lint.vlt $(SIM_MODELS) $(RTL_FILES) --top-module ssr_top
	iverilog -g2012 $(INCLUDES) -o $(BUILD)/lint/ssr_top.vvp -s ssr_top $(SIM_MODELS) $(RTL_FILES)
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang --empty-blackboxes /usr/local/share/yosys/lattice/cells_bb_ecp5.v $(INCLUDES) $(RTL_FILES) --top ssr_top --keep-hierarchy; hierarchy -top ssr_top; proc; flatten; opt_clean; check -assert"
	! yosys -q -l $(BUILD)/lint/loop_case.log -p "read_slang tests/cases/loop/comb_loop.sv --top comb_loop; proc; check -assert"
	python3 tools/floorplan_check.py --placed tests/cases/floorplan/separated.json --regions tests/cases/floorplan/regions.txt > /dev/null
	! python3 tools/floorplan_check.py --placed tests/cases/floorplan/too_close.json --regions tests/cases/floorplan/regions.txt > /dev/null
	python3 tools/cone_check.py tests/cases/cone/renamed_copy.json > /dev/null
	! python3 tools/cone_check.py tests/cases/cone/renamed_shared.json > $(BUILD)/lint/cone_shared.txt
	grep -qx 'copy pairs sharing cells: 1' $(BUILD)/lint/cone_shared.txt
	! python3 tools/cone_check.py tests/cases/cone/renamed_twins.json > $(BUILD)/lint/cone_twins.txt
	grep -qx 'bits with a missing copy: 4' $(BUILD)/lint/cone_twins.txt
	python3 tools/rx_capture_report.py tests/cases/rx_capture/within.tsv --ports 1 2 3 4 5 6 > /dev/null
	! python3 tools/rx_capture_report.py tests/cases/rx_capture/lane_late.tsv --ports 1 2 3 4 5 6 > $(BUILD)/lint/rx_capture_late.txt
	grep -q '^failure: port 2 lane 1 fall flop: setup on an edge of D misses by 0.105 ns' $(BUILD)/lint/rx_capture_late.txt
	grep -vP '^5\t0\trise\t' tests/cases/rx_capture/within.tsv > $(BUILD)/lint/rx_capture_missing.tsv
	! python3 tools/rx_capture_report.py $(BUILD)/lint/rx_capture_missing.tsv --ports 1 2 3 4 5 6 > $(BUILD)/lint/rx_capture_missing.txt
	grep -qx 'failure: port 5 lane 0 rise: no capture flop found' $(BUILD)/lint/rx_capture_missing.txt
	PNR=tests/cases/seeds/pnr_stub.py flow/seeds.sh -o $(BUILD)/lint/seeds_met > /dev/null
	! STUB_FAIL=1 PNR=tests/cases/seeds/pnr_stub.py flow/seeds.sh -o $(BUILD)/lint/seeds_failed > $(BUILD)/lint/seeds_failed.txt
	grep -q '^seed 1: not met, timing met, run failed' $(BUILD)/lint/seeds_failed.txt
	mkdir -p $(BUILD)/lint/pack
	yosys -q -p "read_slang tests/cases/pack/pair.sv --top pair; synth_ecp5 -top pair -json $(BUILD)/lint/pack/pair.json"
	flow/pnr.sh pack -j $(BUILD)/lint/pack/pair.json -l tests/cases/pack/pair.lpf -o $(BUILD)/lint/pack/pair > /dev/null
	! flow/pnr.sh pack -j $(BUILD)/lint/pack/pair.json -l tests/cases/pack/renamed_clock.lpf -o $(BUILD)/lint/pack/renamed > $(BUILD)/lint/pack/pack.log 2>&1
	printf '%s pass 0\n' lint unit sim synth cone mutants > $(BUILD)/lint/pack/status
	echo 'pack fail 0' >> $(BUILD)/lint/pack/status
	! tools/ci_summary.sh $(BUILD)/lint/pack/status > $(BUILD)/lint/pack/summary.txt
	grep -q '^pack fail 0, not the failure listed as its known miss' $(BUILD)/lint/pack/summary.txt
	python3 tools/doc_check.py
	! python3 tools/doc_check.py --secded tests/cases/doc/secded_wrong_bit.rst > $(BUILD)/lint/secded_wrong_bit.txt
	grep -q '^secded table: data bit 9 is 0x31 ' $(BUILD)/lint/secded_wrong_bit.txt
	! python3 tools/doc_check.py --secded tests/cases/doc/secded_missing.rst > $(BUILD)/lint/secded_missing.txt
	grep -q 'no SECDED table' $(BUILD)/lint/secded_missing.txt
	flow/lpf_check.sh

unit:
	tools/run_units.sh

SIM_RUNS := cut fill_channel fill_all last_block_fail last_block_open last_block_channel

# the link-drop, fill and last-block runs share the short test's build and run side by side; last_block_timeout
# waits 55 ms for its die and runs in the release only
sim:
	tb/top/run.sh short
	status=0; pids=""; \
	for run in $(SIM_RUNS); do \
	  NOBUILD=1 tb/top/run.sh $$run > $(BUILD)/tb2/top/$$run.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(SIM_RUNS); do echo "== $$run"; cat $(BUILD)/tb2/top/$$run.out; done; \
	exit $$status

synth:
	flow/synth.sh

pack: synth
	flow/pnr.sh pack -j $(BUILD)/flow/synth/ssr_top.json

cone: synth
	flow/cone.sh $(BUILD)/flow/synth/ssr_top.json

mutants:
	python3 tools/mutate.py run --table tests/cases/mutants.csv

model:
	model/murphi/run.sh
	python3 model/bch/bch_model.py --selftest

pnr: synth
	flow/pnr.sh full -s $(SEED)

# a partial image of the real top level, for routed figures while the whole image does not fit
partial:
	flow/partial.sh -s $(SEED)

ooc:
	flow/ooc.sh

# full-size runs for a release, outside CI
release:
	tools/release.sh

clean:
	rm -rf $(BUILD)/*
