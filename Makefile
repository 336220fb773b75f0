# Frame grabber build and test

BUILD ?= build
PYTHON ?= python3
STAGE := $(PYTHON) scripts/stage.py
RTL_PACKAGES := rtl/common/fg_pkg.sv $(filter-out rtl/common/fg_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.sv))
export PYTHONPATH := $(CURDIR)/model

.PHONY: test docs lint model-tests prims pins carry-map units top-short powerup xcheck xnetlist synth reset-loads pack mutants model resets long full flow-tools pnr seeds netlist coverage clean

# Continuous integration. The stages share no build folder, generated file or
# Verilator object folder, so they run side by side, the longest first. A "+"
# joins stages that must run in turn.
CI_JOBS ?= 3
CI_STAGES := synth+reset-loads+pack units top-short+powerup mutants prims xcheck model-tests carry-map lint docs pins

test:
	MAKE="$(MAKE)" $(PYTHON) scripts/run_stages.py --jobs $(CI_JOBS) --logs $(BUILD)/ci $(CI_STAGES)
	@echo "test: every CI stage passed"

docs:
	$(PYTHON) scripts/check_docs.py
	$(PYTHON) tests/cdc/test_cdc_check.py
	$(PYTHON) tests/flow/test_route_watch.py
	$(PYTHON) tests/flow/test_floorplan_check.py

lint:
	$(PYTHON) scripts/lint.py $(SIM_MODELS) $(RTL_FILES)

model-tests:
	$(PYTHON) -m pytest -q model/tests

prims:
	bash tests/prims/run.sh

pins:
	$(PYTHON) tests/pins/test_pinplan.py

carry-map:
	$(PYTHON) tests/synth/check_carry_map.py

units:
	bash tests/units/run.sh

top-short:
	bash tests/top/run.sh short

# Takes the short run's program, so it follows top-short in CI
powerup:
	bash tests/top/run.sh powerup

xcheck:
	bash tests/top/run.sh xcheck

synth: $(BUILD)/synth/frame_grabber.json

$(BUILD)/synth/frame_grabber.json: $(RTL_FILES) scripts/synth.sh scripts/carry_map.v scripts/carry_ends.py
	$(STAGE) synth --inputs $(RTL_FILES) scripts/synth.sh scripts/carry_map.v scripts/carry_ends.py --outputs $@ -- \
	  bash scripts/synth.sh $(BUILD)/synth $(RTL_FILES)

# Every domain reset net within 256 loads, and only leaves at depth 2 driving logic
reset-loads: $(BUILD)/synth/frame_grabber.json
	$(PYTHON) scripts/reset_loads.py $(BUILD)/synth/frame_grabber.json --limit 256 --depth 2 \
	  --listed tests/reset_tree/listed_misses.txt > $(BUILD)/synth/reset_loads.txt

pack: $(BUILD)/synth/frame_grabber.json
	bash scripts/pack_only.sh $(BUILD)/synth/frame_grabber.json $(BUILD)/pack

mutants:
	$(PYTHON) scripts/mutants.py --table tests/mutations.csv --build $(BUILD)/mutants

# Outside CI
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model/murphi

flow-tools:
	command -v rsvg-convert >/dev/null || (apt-get update && apt-get install -y librsvg2-bin)

pnr: $(BUILD)/synth/frame_grabber.json flow-tools
	bash scripts/pnr.sh $(BUILD)/synth/frame_grabber.json $(BUILD)/pnr $$(cat constraints/seed)

seeds: $(BUILD)/synth/frame_grabber.json flow-tools
	bash scripts/seeds.sh $(BUILD)/synth/frame_grabber.json $(BUILD)/seeds

netlist: $(BUILD)/synth/frame_grabber.json
	TOP_NETLIST=$(BUILD)/synth/frame_grabber.json bash tests/top/run.sh netlist

xnetlist: $(BUILD)/synth/frame_grabber.json
	TOP_NETLIST=$(BUILD)/synth/frame_grabber.json bash tests/top/run.sh xnetlist

coverage:
	bash tests/top/run.sh coverage

resets:
	bash tests/top/run.sh resets
	TOP_CASE=tests/cases/webs/left_reference_stop.json TOP_BUILD=$(BUILD)/top/resets_left_reference \
	  bash tests/top/run.sh resets

long:
	bash tests/top/run.sh long
	TOP_CASE=tests/cases/webs/burst_2048_closes.json TOP_LINES=180 TOP_BUILD=$(BUILD)/top/long_burst_2048_closes \
	  bash tests/top/run.sh long
	TOP_CASE=tests/cases/webs/burst_back_to_back.json TOP_LINES=180 TOP_BUILD=$(BUILD)/top/long_burst_back_to_back \
	  bash tests/top/run.sh long
	TOP_CASE=tests/cases/webs/burst_line_ends_full.json TOP_LINES=200 TOP_BUILD=$(BUILD)/top/long_burst_line_ends_full \
	  bash tests/top/run.sh long

full: test model coverage netlist xnetlist resets long seeds
	@echo "full: every release stage passed"

clean:
	rm -rf $(BUILD)/*
