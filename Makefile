SEED ?= 1
TOP_PARAMS ?=
DEVICE = --85k --package CABGA756 --speed 8
LPF = constraints/ppt.lpf
RTL = rtl/lib/*.v rtl/*.v
STAGE = python3 scripts/stage.py
PRIMS = tb/prims/ecp5_prims.v
export TMPDIR := /tmp

.PHONY: all builddir synth pack pnr bit release pincheck pins test-pincheck sim-clocking inject clean

all: pincheck synth pack

# build/ may be a link into a cache that was cleared, or absent in a fresh checkout
builddir:
	@if [ -L build ] && [ ! -d build ]; then mkdir -p "$$(readlink build)"; \
	elif [ ! -e build ]; then mkdir build; fi

# SYNTHESIS

synth: builddir
	$(STAGE) synth --in $(RTL) rtl/lib/*.vh --out build/ppt_top.json --tool yosys -- \
	    yosys -q -l build/synth.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	        read_verilog -defer $(RTL); \
	        hierarchy -check -top ppt_top $(TOP_PARAMS); \
	        synth_ecp5 -top ppt_top -json build/ppt_top.json; \
	        tee -o build/synth_stat.txt stat"

# PLACE AND ROUTE

pack: synth
	$(STAGE) pack --in build/ppt_top.json $(LPF) --out build/pack.log --tool nextpnr-ecp5 -- \
	    nextpnr-ecp5 $(DEVICE) --json build/ppt_top.json --lpf $(LPF) --pack-only --log build/pack.log
	python3 scripts/check_pnr_log.py --stage pack build/pack.log

# The calibration multipliers are bound next to their arms first, the static placer legalises the rest with
# nothing confined, and constraints/place.py then keeps the copies of every protected bit in separate tiles
# (hand-made copies found in the synthesized netlist), the STOP stages next to their gate and the divider
# monitor's first stage next to its tx_sclk flops. The core120 floorplan is left out, because it cost core120
# 23 to 36 MHz on the routed seeds. FLOORPLAN=constraints/floorplan.py adds it, and RUN names a run's outputs.
FLOORPLAN ?=
SEPARATION ?= 1
RUN ?= s$(SEED)

pnr: synth
	@status=0; \
	$(STAGE) pnr_$(RUN) --in build/ppt_top.json $(LPF) constraints/dsp_sites.py $(FLOORPLAN) constraints/place.py \
	    scripts/tmr_placecheck.py scripts/tmr_check.py scripts/route_report.py \
	    --out build/ppt_top_$(RUN).config build/route_$(RUN).txt build/routed_$(RUN).json \
	        build/ppt_top_$(RUN).sdf build/report_$(RUN).json --tool nextpnr-ecp5 -- \
	    env ROUTE_REPORT=build/route_$(RUN).txt PLACE_REPORT=build/place_$(RUN).txt \
	        PLACE_NETLIST=build/ppt_top.json PLACE_SEPARATION=$(SEPARATION) \
	    nextpnr-ecp5 $(DEVICE) --json build/ppt_top.json --lpf $(LPF) --placer static --seed $(SEED) --threads 1 \
	        --pre-place constraints/dsp_sites.py $(FLOORPLAN:%=--pre-place %) --pre-route constraints/place.py \
	        --post-route scripts/route_report.py \
	        --textcfg build/ppt_top_$(RUN).config --write build/routed_$(RUN).json \
	        --sdf build/ppt_top_$(RUN).sdf --report build/report_$(RUN).json --detailed-timing-report \
	        --log build/pnr_$(RUN).log || status=$$?; \
	python3 scripts/check_pnr_log.py --stage pnr --routes build/route_$(RUN).txt build/pnr_$(RUN).log \
	    || status=1; \
	exit $$status

bit: pnr
	$(STAGE) bit_s$(SEED) --in build/ppt_top_s$(SEED).config --out build/ppt_top_s$(SEED).bit --tool ecppack -- \
	    ecppack --compress --input build/ppt_top_s$(SEED).config --bit build/ppt_top_s$(SEED).bit

# RELEASE
# Every step leaves its output and exit status in build/release, and the summary judges them all, so a
# failing step never hides the ones after it. A stage whose inputs, command and tools match its stamp is
# not run again, which gives the outputs of a run from an empty build folder.
SEEDS = 1 2 3 4
COMMITTED_SEED = 1
RELEASE = build/release

release: builddir
	rm -rf $(RELEASE)
	mkdir -p $(RELEASE)
	$(MAKE) synth > $(RELEASE)/synth.out 2>&1; echo $$? > $(RELEASE)/synth.status
	python3 scripts/tmr_check.py build/ppt_top.json > $(RELEASE)/tmr_check.out 2>&1; \
	    echo $$? > $(RELEASE)/tmr_check.status
	if [ "$$(cat $(RELEASE)/synth.status)" = 0 ]; then \
	    $(MAKE) -j$(RELEASE_JOBS) $(SEEDS:%=release-seed-%) $(RELEASE_RUNS:%=release-run-%); fi
	ecppack --compress --input build/ppt_top_s$(COMMITTED_SEED).config --bit build/ppt_top_s$(COMMITTED_SEED).bit \
	    > $(RELEASE)/pack.out 2>&1; echo $$? > $(RELEASE)/pack.status
	python3 scripts/release_summary.py --seeds $(SEEDS) --committed $(COMMITTED_SEED) \
	    --inject-set $(INJECT_SET) $(RELEASE)

# The long simulations run beside the four seeds, one core each but inject and coverage, which take INJECT_JOBS
# and COVERAGE_JOBS.
RELEASE_RUNS = readout-rate coverage netlist-smoke inject
RELEASE_JOBS = 8

release-run-%:
	$(MAKE) $* > $(RELEASE)/$*.out 2>&1; echo $$? > $(RELEASE)/$*.status

release-seed-%:
	$(MAKE) pnr SEED=$* > $(RELEASE)/pnr_s$*.out 2>&1; echo $$? > $(RELEASE)/pnr_s$*.status
	python3 scripts/timing_summary.py build/report_s$*.json build/pnr_s$*.log \
	    > $(RELEASE)/timing_s$*.out 2>&1; echo $$? > $(RELEASE)/timing_s$*.status
	python3 scripts/tmr_placecheck.py build/routed_s$*.json --netlist build/ppt_top.json \
	    > $(RELEASE)/placecheck_s$*.out 2>&1; \
	    echo $$? > $(RELEASE)/placecheck_s$*.status
	python3 scripts/crossing_report.py --netlist build/routed_s$*.json --sdf build/ppt_top_s$*.sdf \
	    --report build/report_s$*.json --crossings constraints/crossings.txt \
	    > $(RELEASE)/crossings_s$*.out 2>&1; echo $$? > $(RELEASE)/crossings_s$*.status

# PINS

pins:
	python3 scripts/gen_pins.py

pincheck: builddir
	python3 scripts/gen_pins.py --out build/ppt_generated.lpf
	diff -u $(LPF) build/ppt_generated.lpf
	python3 scripts/pincheck.py --lpf $(LPF) --top rtl/ppt_top.v

test-pincheck:
	python3 scripts/test_pincheck.py

# UNIT SIMULATION

CLOCKING_SOURCES = tb/unit/tb_clocking.v rtl/clocking.v rtl/crossing_sync.v $(PRIMS) \
    rtl/lib/tmr_reg.v rtl/lib/tmr_sync.v rtl/lib/tmr_reset_sync.v rtl/lib/tmr_vote.v

# The planted run releases the divider with the edge clock running and must fail.
sim-clocking: builddir
	iverilog -g2012 -Wno-timescale -o build/tb_clocking.vvp $(CLOCKING_SOURCES)
	iverilog -g2012 -Wno-timescale -DDRIFT -o build/tb_clocking_drift.vvp $(CLOCKING_SOURCES)
	vvp -n build/tb_clocking.vvp +seed=$(SEED)
	vvp -n build/tb_clocking_drift.vvp +seed=$(SEED)
	@if vvp -n build/tb_clocking.vvp +seed=$(SEED) +plant_running_release > build/tb_clocking_plant.log 2>&1; then \
	    echo "FAIL tb_clocking did not catch the planted divider release"; exit 1; \
	else echo "PASS tb_clocking catches the planted divider release"; fi

# COVERAGE

.PHONY: coverage
COVERAGE_DIR = build/coverage
COVERAGE_RUNS = $(COVERAGE_DIR)/tb_top/verilator_coverage
# A failing run writes no data file, so a case that fails fails the report too.
COVERAGE_CASES = smoke ties edges errors relock empty playback reset_host reset_core reset_arm reset_readout \
    latency_limit loss_readout playback_run
COVERAGE_GENERATED = spy_capture commit_run
COVERAGE_TAGS = smoke ties edges errors relock playback $(foreach i,0 1 2 3 4 5 6 7 8 9 10 11,empty.$(i)) relocks \
    reset_host reset_core reset_arm reset_readout latency_limit loss_readout playback_run $(COVERAGE_GENERATED)
COVERAGE_DATA = $(foreach t,$(COVERAGE_TAGS),$(COVERAGE_RUNS)/$(t).dat)

# Every top-level Verilator run of CI, with line coverage, COVERAGE_JOBS cases side by side on one model and
# the longest first. A failed run still lets the report print, then fails the target. The report must also
# refuse a data file cut in half.
COVERAGE_JOBS ?= 4
COVERAGE_LONG = playback empty

coverage: builddir
	rm -f $(COVERAGE_RUNS)/*.dat
	@status=0; \
	python3 tb/top/gen_relock_case.py $(COVERAGE_DIR)/relocks || status=1; \
	python3 tb/top/gen_top_cases.py $(COVERAGE_GENERATED:%=--only %) --out $(COVERAGE_DIR)/cases || status=1; \
	printf '%s\n' $(COVERAGE_LONG) $(filter-out $(COVERAGE_LONG),$(COVERAGE_CASES)) $(COVERAGE_DIR)/relocks $(COVERAGE_GENERATED:%=$(COVERAGE_DIR)/cases/%) | \
	    xargs -P $(COVERAGE_JOBS) -I CASE env COVERAGE=1 BUILD_DIR=$(COVERAGE_DIR) tb/top/run_verilator.sh CASE \
	    || status=1; \
	python3 scripts/coverage_report.py --work $(COVERAGE_DIR) $(COVERAGE_DATA) | tee $(COVERAGE_DIR)/report.txt; \
	grep -q '^PASS coverage' $(COVERAGE_DIR)/report.txt || status=1; \
	size=$$(wc -c < $(COVERAGE_RUNS)/smoke.dat); head -c $$((size / 2)) $(COVERAGE_RUNS)/smoke.dat \
	    > $(COVERAGE_DIR)/truncated.dat; \
	if python3 scripts/coverage_report.py --work $(COVERAGE_DIR)/truncated \
	        $(filter-out %/smoke.dat,$(COVERAGE_DATA)) $(COVERAGE_DIR)/truncated.dat > $(COVERAGE_DIR)/truncated.txt; \
	then echo "FAIL coverage report accepts a truncated data file"; status=1; \
	else echo "PASS coverage report refuses a truncated data file: $$(grep '^FAIL' $(COVERAGE_DIR)/truncated.txt)"; fi; \
	exit $$status

# NETLIST SIMULATION

.PHONY: netlist-smoke
NETLIST_DIR = build/netlist
NETLIST_WRITE = read_json build/ppt_top.json; delete t:$$scopeinfo; write_verilog -noattr $(NETLIST_DIR)/ppt_top_netlist.v
# The netlist model compiles at -O1 and its start-up code at -O0, because at the default -Os the C++ build
# takes over twice as long and the run is short either way.
NETLIST_OPT = OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1

NETLIST_RUN = MAKEFLAGS="$(NETLIST_OPT)" NETLIST=$(NETLIST_DIR)/ppt_top_netlist.v BUILD_DIR=$(NETLIST_DIR) \
    tb/top/run_verilator.sh

# The smoke case on the synthesized image, judged exactly as the RTL run. The block RAM and multiplier models
# are checked first, and the image must use only the configurations they were checked in. The smoke case
# never reaches the playback and spy memories, so the playback and spy cases follow, once with each reading
# of what RST clears behind a DP16KD output register.
netlist-smoke: synth
	mkdir -p $(NETLIST_DIR)
	BUILD_DIR=$(NETLIST_DIR) tb/netlist/run_model_checks.sh --image build/ppt_top.json
	yosys -q -l $(NETLIST_DIR)/write.log -p '$(NETLIST_WRITE)'
	$(NETLIST_RUN) smoke
	python3 tb/top/gen_top_cases.py --only spy_capture --out $(NETLIST_DIR)/cases
	$(NETLIST_RUN) playback
	$(NETLIST_RUN) $(NETLIST_DIR)/cases/spy_capture
	$(NETLIST_RUN) playback +dp16kd_keep_latch
	$(NETLIST_RUN) $(NETLIST_DIR)/cases/spy_capture +dp16kd_keep_latch

# FULL-LENGTH RUNS

.PHONY: readout-rate
RATE_ACCEPTS ?= 5000
RATE_CASE = build/cases/readout_rate

# The case takes about half an hour to generate, so it is kept until its generator changes.
$(RATE_CASE)/case.txt: tb/top/gen_rate_case.py model/ppt_model.py model/gen_cases.py | builddir
	python3 tb/top/gen_rate_case.py $(RATE_CASE) --accepts $(RATE_ACCEPTS)

readout-rate: $(RATE_CASE)/case.txt
	BUILD_DIR=build/readout_rate tb/top/run_verilator.sh $(RATE_CASE)
	python3 tb/top/check_rate.py build/readout_rate/tb_top/verilator/readout_rate.log --accepts $(RATE_ACCEPTS)

# UPSET INJECTION
# Every flip moment with each copy alone and every RAM codeword position, 465 runs in Verilator.
# INJECT_SIM=icarus runs them in Icarus, about eight times slower.

INJECT_JOBS ?= 4
INJECT_SET ?= all
INJECT_SIM ?= verilator

inject: builddir
	SIM=$(INJECT_SIM) JOBS=$(INJECT_JOBS) sh tb/inject/run_inject.sh smoke $(INJECT_SET)

clean:
	rm -rf build/*
