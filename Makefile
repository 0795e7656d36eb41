# plrx flow: synthesis to GDS, hand-off views and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all platform synth ihp-synth eco-rtl eco-synth eco-bench eco-gatesim floorplan place check-floorplan early ci-flow ci model bench wrapper-test reset-x scan-test trunk cts route eco eco-test trunk-test final views clock-check gray-check signoff picture map integration-tables FORCE

# tools and settings
THREADS ?= 8
ABC_DELAY_PS ?= 7000
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
# Yosys's abc hangs when TMPDIR is a long path.
export TMPDIR := /tmp
export THREADS
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# build folders
B := build
ST := $(B)/stamps
P := $(B)/plrx
PI := $(B)/plrx_ihp
CI := $(B)/plrx-ci
SKY := $(B)/platform/sky130hd
# the platform set-up that every layout stage reads, wire RC included
SKY_SETUP := $(SKY)/platform.tcl $(SKY)/rc_ss.tcl $(SKY)/rc_tt.tcl $(SKY)/rc_ff.tcl
IHP := $(B)/platform/ihp-sg13g2

# inputs
TOOLS := $(shell $(OPENROAD) -version 2>/dev/null | head -1) $(shell $(YOSYS) -V 2>/dev/null)
json_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL := $(call json_files,designs/plrx.json)
RTL_IHP := $(call json_files,designs/plrx_ihp.json)
LIB_TCL := $(sort $(wildcard flow/lib/*.tcl))
SDC := constraints/plrx.sdc constraints/plrx_shift.sdc constraints/flow_placement.tcl
SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_FILES := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(SRAM)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(SRAM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	$(wildcard $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.*.calibre) \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# stage stamp, $(call stamp,FILE,INPUTS,SETTINGS)
# A stamp is rewritten only when the hash of its inputs' contents, settings and tool versions changes. We hash
# contents because the checkout is laid out anew while build/ persists, which leaves file dates meaningless.
define stamp
mkdir -p $(dir $(1)); \
h=$$( { for f in $(2); do [ -f "$$f" ] || { echo "missing input: $$f" >&2; exit 1; }; echo "== $$f"; cat "$$f"; done; \
       echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
if [ "$$(cat $(1) 2>/dev/null)" != "$$h" ]; then echo "$$h" > $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# stage run with its log
define logged
mkdir -p $(dir $(2)); \
if ! ( $(1) ) > $(2) 2>&1; then tail -30 $(2); echo "FAILED: see $(2)"; exit 1; fi; \
grep -h "^FIGURE" $(2) || true
endef

all: platform synth floorplan place check-floorplan ihp-synth

# platform
$(ST)/platform.hash: FORCE
	@$(call stamp,$@,flow/platform/make_platform.py $(KIT_FILES),$(TOOLS))
$(SKY)/platform.tcl $(IHP)/platform.tcl &: $(ST)/platform.hash
	$(PYTHON) flow/platform/make_platform.py sky130hd $(SKY)
	$(PYTHON) flow/platform/make_platform.py ihp-sg13g2 $(IHP)
platform: $(SKY)/platform.tcl $(IHP)/platform.tcl

# synthesis
$(ST)/synth.hash: FORCE $(SKY)/platform.tcl
	@[ -n "$(RTL)" ] || { echo "designs/plrx.json is missing or has no files" >&2; exit 1; }
	@$(call stamp,$@,designs/plrx.json $(RTL) flow/synth.tcl flow/abc.script $(SKY)/platform.tcl $(SKY)/dont_use.txt,$(TOOLS) $(ABC_DELAY_PS))
$(P)/synth.v: $(ST)/synth.hash $(SKY)/platform.tcl
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(P) PLRX_DESIGN_JSON=designs/plrx.json PLRX_ABC_DELAY_PS=$(ABC_DELAY_PS) \
		$(YOSYS) -c flow/synth.tcl,$(P)/logs/synth.log)
	@$(PYTHON) -c "$$CELL_COUNT" $(P)/synth.v sky130hd | tee $(P)/synth.figures
synth: $(P)/synth.v

# IHP reference synthesis and netlist timing
$(ST)/ihp-synth.hash: FORCE $(IHP)/platform.tcl
	@[ -n "$(RTL_IHP)" ] || { echo "designs/plrx_ihp.json is missing or has no files" >&2; exit 1; }
	@$(call stamp,$@,designs/plrx_ihp.json $(RTL_IHP) flow/synth.tcl flow/abc.script $(IHP)/platform.tcl constraints/plrx_ihp.sdc \
		flow/lib/netlist_timing.tcl flow/lib/flow.tcl flow/lib/checks.tcl flow/plrx/setup.tcl,$(TOOLS) $(ABC_DELAY_PS))
$(PI)/synth.v: $(ST)/ihp-synth.hash $(IHP)/platform.tcl
	@$(call logged,PLRX_KIT=ihp-sg13g2 PLRX_OUT=$(PI) PLRX_DESIGN_JSON=designs/plrx_ihp.json PLRX_ABC_DELAY_PS=$(ABC_DELAY_PS) \
		$(YOSYS) -c flow/synth.tcl,$(PI)/logs/synth.log)
	@$(PYTHON) -c "$$CELL_COUNT" $(PI)/synth.v ihp-sg13g2 | tee $(PI)/synth.figures
	@$(call logged,PLRX_KIT=ihp-sg13g2 PLRX_OUT=$(PI) PLRX_NETLIST=$(PI)/synth.v PLRX_SDC_FILE=constraints/plrx_ihp.sdc \
		$(OPENROAD) -no_init -exit flow/lib/netlist_timing.tcl,$(PI)/logs/netlist_timing.log)
	@$(call sdc_clean,$(PI)/logs/netlist_timing.log)
ihp-synth: $(PI)/synth.v $(PI)/synth.odb

# the reference netlist linked into an unplaced database, for its logic checks
$(PI)/synth.odb: $(PI)/synth.v flow/lib/netlist_db.tcl
	@$(call logged,PLRX_KIT=ihp-sg13g2 PLRX_OUT=$(PI) PLRX_NETLIST=$(PI)/synth.v PLRX_DB=$@ $(OPENROAD) -no_init -exit flow/lib/netlist_db.tcl,$(PI)/logs/netlist_db.log)

# first engineering change (plrx_eco1)
# The frozen RTL is patched in a copy under build/eco1/rtl, never in place. rtl/ must match the release's hashes in
# eco/rtl_base.sha256 file for file, before the patch and after it.
E1 := $(B)/eco1
PE1 := $(B)/plrx_eco1
PE1I := $(B)/plrx_eco1_ihp
ECO1_BENCH_PATCHES := eco/plrx_tb.diff eco/run.diff
ECO1_PATCHES := $(filter-out $(ECO1_BENCH_PATCHES),$(sort $(wildcard eco/*.diff)))
RTL_TREE := $(shell find rtl -type f 2>/dev/null | sort)
RTL_ECO1 := $(call json_files,eco/plrx_eco1.json)
RTL_ECO1_IHP := $(call json_files,eco/plrx_eco1_ihp.json)

define rtl_frozen
sha256sum --quiet --strict -c eco/rtl_base.sha256 && \
	diff <(find rtl -type f | sort) <(sed -E 's/^[0-9a-f]+  //' eco/rtl_base.sha256 | sort) || \
	{ echo "FAILED: rtl/ differs from the release named in eco/rtl_base.sha256" >&2; exit 1; }
endef

$(ST)/eco-rtl.hash: FORCE
	@$(call stamp,$@,eco/rtl_base.sha256 $(RTL_TREE) $(ECO1_PATCHES),)
$(E1)/rtl.sha256: $(ST)/eco-rtl.hash
	@$(rtl_frozen)
	@rm -rf $(E1)/rtl && mkdir -p $(E1) && cp -r rtl $(E1)/rtl
	@for diff in $(ECO1_PATCHES); do patch -s -p1 --fuzz=0 --forward -d $(E1) --no-backup-if-mismatch < $$diff || exit 1; done
	@$(rtl_frozen)
	@cd $(E1) && find rtl -type f | sort | xargs sha256sum > rtl.sha256
	@echo "eco-rtl: $(words $(ECO1_PATCHES)) patches applied in $(E1)/rtl, rtl/ unchanged"
eco-rtl: $(E1)/rtl.sha256

$(ST)/eco-synth.hash: FORCE $(E1)/rtl.sha256 $(SKY)/platform.tcl
	@$(call stamp,$@,eco/plrx_eco1.json $(RTL_ECO1) flow/synth.tcl flow/abc.script $(SKY)/platform.tcl $(SKY)/dont_use.txt,$(TOOLS) $(ABC_DELAY_PS))
$(PE1)/synth.v: $(ST)/eco-synth.hash
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(PE1) PLRX_DESIGN_JSON=eco/plrx_eco1.json PLRX_ABC_DELAY_PS=$(ABC_DELAY_PS) \
		$(YOSYS) -c flow/synth.tcl,$(PE1)/logs/synth.log)
	@$(PYTHON) -c "$$CELL_COUNT" $(PE1)/synth.v sky130hd | tee $(PE1)/synth.figures

$(ST)/eco-ihp-synth.hash: FORCE $(E1)/rtl.sha256 $(IHP)/platform.tcl
	@$(call stamp,$@,eco/plrx_eco1_ihp.json $(RTL_ECO1_IHP) flow/synth.tcl flow/abc.script $(IHP)/platform.tcl constraints/plrx_ihp.sdc \
		flow/lib/netlist_timing.tcl flow/lib/flow.tcl flow/lib/checks.tcl flow/plrx/setup.tcl,$(TOOLS) $(ABC_DELAY_PS))
$(PE1I)/synth.v: $(ST)/eco-ihp-synth.hash
	@$(call logged,PLRX_KIT=ihp-sg13g2 PLRX_OUT=$(PE1I) PLRX_DESIGN_JSON=eco/plrx_eco1_ihp.json PLRX_ABC_DELAY_PS=$(ABC_DELAY_PS) \
		$(YOSYS) -c flow/synth.tcl,$(PE1I)/logs/synth.log)
	@$(PYTHON) -c "$$CELL_COUNT" $(PE1I)/synth.v ihp-sg13g2 | tee $(PE1I)/synth.figures
	@$(call logged,PLRX_KIT=ihp-sg13g2 PLRX_OUT=$(PE1I) PLRX_NETLIST=$(PE1I)/synth.v PLRX_SDC_FILE=constraints/plrx_ihp.sdc \
		$(OPENROAD) -no_init -exit flow/lib/netlist_timing.tcl,$(PE1I)/logs/netlist_timing.log)
	@$(call sdc_clean,$(PE1I)/logs/netlist_timing.log)
eco-synth: $(PE1)/synth.v $(PE1I)/synth.v

# bench of plrx_eco1
# tb/ stays frozen as rtl/ does: the bench and its run script are patched in a copy under build/eco1/tb, and tb/ must
# match eco/tb_base.sha256 before the patch and after it.
define tb_frozen
sha256sum --quiet --strict -c eco/tb_base.sha256 && \
	diff <(find tb -type f | sort) <(sed -E 's/^[0-9a-f]+  //' eco/tb_base.sha256 | sort) || \
	{ echo "FAILED: tb/ differs from the release named in eco/tb_base.sha256" >&2; exit 1; }
endef

$(ST)/eco-tb.hash: FORCE
	@$(call stamp,$@,eco/tb_base.sha256 tb/plrx_tb.sv tb/run.sh $(ECO1_BENCH_PATCHES),)
$(E1)/tb/plrx_tb.sv: $(ST)/eco-tb.hash
	@$(tb_frozen)
	@rm -rf $(E1)/tb && mkdir -p $(E1)/tb && cp tb/plrx_tb.sv tb/run.sh $(E1)/tb
	@for diff in $(ECO1_BENCH_PATCHES); do patch -s -p1 --fuzz=0 --forward -d $(E1) --no-backup-if-mismatch < $$diff || exit 1; done
	@$(tb_frozen)
	@echo "eco-bench: $(words $(ECO1_BENCH_PATCHES)) patches applied in $(E1)/tb, tb/ unchanged"

# every run of eco/plrx_eco1.json on the patched RTL, with the time of the build and runs
eco-bench: $(E1)/rtl.sha256 $(E1)/tb/plrx_tb.sv
	@start=$$(date +%s); status=0; bash $(E1)/tb/run.sh eco/plrx_eco1.json || status=$$?; \
	echo "eco-bench: bench build and runs in $$(( $$(date +%s) - start )) s"; exit $$status

# gate simulation of both plrx_eco1 netlists with sign-off's cell models, and the figures against the RTL's
# The design files give a bench that reaches into the RTL, so the netlists run on copies that build it with
# PLRX_NETLIST and leave out the deposit run. Without a routed database the gatesim check stays open on its final
# netlist item, so the target reads the synthesized netlist's items from report.json.
G1 := $(E1)/gates
eco-gatesim: eco-bench $(PE1)/synth.v $(PE1I)/synth.v
	@mkdir -p $(G1)
	@for kit in "" _ihp; do \
		jq '.bench.defines = ["PLRX_NETLIST"] | .bench.plusargs |= map(select(test("fc_errors_preset") | not))' \
			eco/plrx_eco1$$kit.json > $(G1)/plrx_eco1$${kit}_gates.json; done
	@status=0; for kit in "" _ihp; do \
		signoff run signoff/plrx_eco1$${kit}_gates.toml --only gatesim -j $(THREADS) --out $(B)/signoff/plrx_eco1$${kit}_gates || true; \
		$(PYTHON) -c "$$GATESIM_ITEMS" $(B)/signoff/plrx_eco1$${kit}_gates/report.json $(G1)/plrx_eco1$${kit}_gates.json || status=1; \
	done; \
	$(PYTHON) scripts/compare_figures.py $(B)/signoff/plrx_eco1_gates/gatesim/synth $(B)/bench/plrx_eco1 \
		$(B)/signoff/plrx_eco1_ihp_gates/gatesim/synth || status=1; \
	$(PYTHON) scripts/compare_figures.py $(B)/signoff/plrx_eco1_ihp_gates/gatesim/synth \
		$(B)/signoff/plrx_eco1_gates/gatesim/synth || status=1; \
	exit $$status

# every run of a design copy passed on the synthesized netlist
define GATESIM_ITEMS
import json, sys
items = json.load(open(sys.argv[1]))["checks"]["gatesim"]["items"]
runs = len(json.load(open(sys.argv[2]))["bench"]["plusargs"])
passed = [item["name"] for item in items if item["name"].startswith("synth/") and item["status"] == "pass"]
print(f"{'PASS' if len(passed) == runs else 'FAIL'} {sys.argv[1]}: {len(passed)} of {runs} runs pass on the synthesized netlist")
sys.exit(0 if len(passed) == runs else 1)
endef
export GATESIM_ITEMS

# netlist cell counts
define CELL_COUNT
import re, sys, collections
text = open(sys.argv[1]).read()
cells = collections.Counter(re.findall(r"^\s+(sky130_\w+|sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M))
macro = sum(n for c, n in cells.items() if "sram" in c or c.startswith("RM_IHPSG13"))
buf = sum(n for c, n in cells.items() if re.search(r"__(buf|clkbuf)_|^sg13g2_buf_", c))
tie = sum(n for c, n in cells.items() if re.search(r"__conb_|^sg13g2_tie", c))
flops = sum(n for c, n in cells.items() if re.search(r"__s?df|^sg13g2_s?df", c))
total = sum(cells.values())
print(f"FIGURE {sys.argv[2]} synth_cells = {total - macro}")
print(f"FIGURE {sys.argv[2]} logic_cells = {total - macro - buf - tie}")
print(f"FIGURE {sys.argv[2]} buffers = {buf}")
print(f"FIGURE {sys.argv[2]} ties = {tie}")
print(f"FIGURE {sys.argv[2]} flops = {flops}")
print(f"FIGURE {sys.argv[2]} macros = {macro}")
endef
export CELL_COUNT

# OpenSTA only warns when a constraint matches nothing or is refused, so we fail the stage on those warnings.
define sdc_clean
if grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing|no valid|ignored|unknown|not allowed|unsupported)" $(1); then \
	echo "FAILED: a constraint matches nothing or was refused (see $(1))"; exit 1; fi
endef

# floorplan and power grid
FLOORPLAN_IN = $(P)/synth.v $(SKY_SETUP) $(LIB_TCL) flow/plrx/setup.tcl flow/plrx/floorplan.tcl
$(ST)/floorplan.hash: FORCE $(P)/synth.v
	@$(call stamp,$@,$(FLOORPLAN_IN),$(TOOLS) $(THREADS))
$(P)/floorplan.odb: $(ST)/floorplan.hash $(P)/synth.v
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(P) PLRX_NETLIST=$(P)/synth.v $(OPENROAD) -no_init -exit flow/plrx/floorplan.tcl,$(P)/logs/floorplan.log)

$(ST)/pdn.hash: FORCE $(P)/floorplan.odb
	@$(call stamp,$@,$(P)/floorplan.odb $(SKY_SETUP) $(LIB_TCL) flow/plrx/setup.tcl flow/plrx/pdn.tcl,$(TOOLS) $(THREADS))
$(P)/pdn.odb: $(ST)/pdn.hash $(P)/floorplan.odb
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(P) $(OPENROAD) -no_init -exit flow/plrx/pdn.tcl,$(P)/logs/pdn.log)
	@$(call logged,PLRX_KIT=sky130hd CHECK_ODB=$(P)/pdn.odb CHECK_STAGE=pdn $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl,$(P)/logs/check_pdn.log)
floorplan: $(P)/pdn.odb

# placement
$(ST)/place.hash: FORCE $(P)/pdn.odb
	@$(call stamp,$@,$(P)/pdn.odb $(SKY_SETUP) $(LIB_TCL) flow/plrx/setup.tcl flow/plrx/place.tcl $(SDC),$(TOOLS) $(THREADS))
$(P)/place.odb: $(ST)/place.hash $(P)/pdn.odb
	@$(call logged,QT_QPA_PLATFORM=offscreen PLRX_KIT=sky130hd PLRX_OUT=$(P) PLRX_PLACE_STAGE=full $(OPENROAD) -no_init -exit flow/plrx/place.tcl,$(P)/logs/place.log)
	@$(call sdc_clean,$(P)/logs/place.log)
place: $(P)/place.odb

# floorplan checks
$(ST)/check-floorplan.hash: FORCE $(P)/place.odb
	@$(call stamp,$@,$(P)/place.odb $(P)/scan_chains.tcl scripts/check_floorplan.tcl flow/plrx/setup.tcl flow/lib/scan.tcl signoff/plrx.limits.toml,$(TOOLS))
$(P)/check_floorplan.txt: $(ST)/check-floorplan.hash $(P)/place.odb
	@PLRX_KIT=sky130hd CHECK_ODB=$(P)/place.odb CHECK_STAGE=place $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		2>&1 | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@; cat $@
check-floorplan: $(P)/check_floorplan.txt

# early sign-off
early: $(P)/place.odb
	@[ -f signoff/plrx.toml ] || { echo "signoff/plrx.toml is missing" >&2; exit 1; }
	signoff run signoff/plrx.toml --early $(P)/place.odb

# CI flow to global placement
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory synth floorplan; \
	mkdir -p $(CI); \
	$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(CI) PLRX_IN=$(P)/pdn.odb PLRX_PLACE_STAGE=global $(OPENROAD) -no_init -exit flow/plrx/place.tcl,$(CI)/logs/global.log); \
	$(call sdc_clean,$(CI)/logs/global.log); \
	PLRX_KIT=sky130hd CHECK_ODB=$(CI)/global.odb CHECK_STAGE=global $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		2>&1 | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" | tee $(CI)/check_floorplan.txt; \
	echo "ci-flow wall time: $$(( $$(date +%s) - start )) s (THREADS=$(THREADS))"

# function
model:
	$(PYTHON) model/make_cases.py
	$(PYTHON) model/test_model.py

bench:
	bash tb/run.sh designs/plrx.json

wrapper-test:
	bash tests/wrapper/run.sh

# four-state reset check and scan shift simulation
reset-x: $(P)/synth.v
	bash tests/reset_x/run.sh $(P)/synth.v

scan-test: $(P)/place.odb
	bash tests/scan/run.sh $(P)/place.odb $(P)/scan_chains.tcl

# landing checks
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# clock trunk, clock tree and routing
$(ST)/trunk.hash: FORCE $(P)/place.odb
	@$(call stamp,$@,$(P)/place.odb $(SKY_SETUP) $(LIB_TCL) flow/plrx/setup.tcl flow/plrx/trunk.tcl $(SDC),$(TOOLS) $(THREADS))
$(P)/trunk.odb: $(ST)/trunk.hash $(P)/place.odb
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(P) $(OPENROAD) -no_init -exit flow/plrx/trunk.tcl,$(P)/logs/trunk.log)
trunk: $(P)/trunk.odb

$(ST)/cts.hash: FORCE $(P)/trunk.odb
	@$(call stamp,$@,$(P)/trunk.odb $(SKY_SETUP) $(LIB_TCL) flow/plrx/setup.tcl flow/plrx/cts.tcl $(SDC),$(TOOLS) $(THREADS))
$(P)/cts.odb: $(ST)/cts.hash $(P)/trunk.odb
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(P) $(OPENROAD) -no_init -exit flow/plrx/cts.tcl,$(P)/logs/cts.log)
	@( $(call clock_estimate,$(P)/cts.odb) ) | tee $(P)/reports/cts_clock_estimate.txt
cts: $(P)/cts.odb

# core clock insertion and skew at every corner on placement parasitics, against the limits less the margins, and
# the clock pin slew at tt
CLOCK_ESTIMATE_MARGINS := CHECK_INSERTION_MARGIN=$(shell sed -n 's/^set CLOCK_ESTIMATE_INSERTION_MARGIN //p' flow/plrx/setup.tcl) \
	CHECK_SKEW_MARGIN=$(shell sed -n 's/^set CLOCK_ESTIMATE_SKEW_MARGIN //p' flow/plrx/setup.tcl)
CLOCK_ESTIMATE_PIN_SLEW := $(shell sed -n 's/^set CLOCK_ESTIMATE_PIN_SLEW //p' flow/plrx/setup.tcl)
define clock_estimate
[ -n "$(CLOCK_ESTIMATE_PIN_SLEW)" ] || { echo "CLOCK_ESTIMATE_PIN_SLEW is missing from flow/plrx/setup.tcl"; exit 1; }; \
for corner in ss tt ff; do \
	CHECK_ODB=$(1) CHECK_CORNER=$$corner $(CLOCK_ESTIMATE_MARGINS) PLRX_KIT=sky130hd PLRX_OUT=$(P) \
		CHECK_PIN_SLEW_LIMIT=$$([ $$corner = tt ] && echo $(CLOCK_ESTIMATE_PIN_SLEW) || echo none) \
		$(OPENROAD) -no_init -exit scripts/check_clock.tcl 2>&1 | grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components" \
		|| status=1; \
done; exit $${status:-0}
endef

$(ST)/route.hash: FORCE $(P)/cts.odb
	@$(call stamp,$@,$(P)/cts.odb $(SKY_SETUP) $(LIB_TCL) flow/plrx/setup.tcl flow/plrx/route.tcl $(SDC),$(TOOLS) $(THREADS))
$(P)/route.odb: $(ST)/route.hash $(P)/cts.odb
	@rm -f $(P)/route.odb $(P)/route_round*.odb
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(P) PLRX_ROUTE_STEP=first $(OPENROAD) -no_init -exit flow/plrx/route.tcl,$(P)/logs/route_first.log)
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(P) PLRX_ROUTE_STEP=second $(OPENROAD) -no_init -exit flow/plrx/route.tcl,$(P)/logs/route_second.log)
	@for round in 1 2 3; do \
		$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(P) PLRX_ROUTE_STEP=round PLRX_ROUTE_ROUND=$$round $(OPENROAD) -no_init -exit \
			flow/plrx/route.tcl,$(P)/logs/route_round$$round.log); \
		grep -h "^repair round" $(P)/logs/route_round$$round.log; \
		[ -f $(P)/route.odb ] && break; \
	done; [ -f $(P)/route.odb ] || { echo "FAILED: no routed database after the repair rounds"; exit 1; }
	@$(call logged,DETOUR_ODB=$(P)/route.odb DETOUR_REPORT=$(P)/reports/route_detours.txt $(OPENROAD) -python -no_init -exit \
		scripts/report_detours.py,$(P)/logs/route_detours.log)
route: $(P)/route.odb

# repair after detailed routing, on the extracted parasitics of every corner
E := $(P)/eco
ECO_SPEFS := $(E)/plrx_ss.spef $(E)/plrx_tt.spef $(E)/plrx_ff.spef
$(ST)/eco.hash: FORCE $(P)/route.odb
	@$(call stamp,$@,$(P)/route.odb $(SKY_SETUP) $(LIB_TCL) flow/plrx/setup.tcl flow/plrx/views.tcl flow/plrx/eco.tcl \
		$(SDC) $(RCX_RULES),$(TOOLS) $(THREADS))
# The extraction does not depend on the repair's script, so a change there does not extract again.
$(ST)/eco_spef.hash: FORCE $(P)/route.odb
	@$(call stamp,$@,$(P)/route.odb $(SKY_SETUP) $(LIB_TCL) flow/plrx/setup.tcl flow/plrx/views.tcl $(SDC) \
		$(RCX_RULES),$(TOOLS) $(THREADS))
$(ECO_SPEFS): $(E)/plrx_%.spef: $(ST)/eco_spef.hash
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(E) PLRX_IN=$(P)/route.odb PLRX_VIEW=spef PLRX_VIEW_CORNER=$* \
		$(OPENROAD) -no_init -exit flow/plrx/views.tcl,$(E)/logs/spef_$*.log)
$(P)/eco.odb: $(ST)/eco.hash $(ECO_SPEFS)
	@rm -f $(P)/eco.odb $(P)/eco.def $(P)/eco.v
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(P) PLRX_SPEF_DIR=$(E) $(OPENROAD) -no_init -exit flow/plrx/eco.tcl,$(P)/logs/eco.log)
	@$(call logged,DETOUR_ODB=$(P)/eco.odb DETOUR_REPORT=$(P)/reports/eco_detours.txt $(OPENROAD) -python -no_init -exit \
		scripts/report_detours.py,$(P)/logs/eco_detours.log)
eco: $(P)/eco.odb

# the repair's database extracted at every corner, and its GDS
EA := $(P)/eco_after
ECO_AFTER_SPEFS := $(EA)/plrx_ss.spef $(EA)/plrx_tt.spef $(EA)/plrx_ff.spef
$(ECO_AFTER_SPEFS): $(EA)/plrx_%.spef: $(P)/eco.odb
	@$(call logged,PLRX_KIT=sky130hd PLRX_OUT=$(EA) PLRX_IN=$(P)/eco.odb PLRX_VIEW=spef PLRX_VIEW_CORNER=$* \
		$(OPENROAD) -no_init -exit flow/plrx/views.tcl,$(EA)/logs/spef_$*.log)
$(P)/eco.gds: $(P)/eco.odb flow/plrx/gds.py
	$(PYTHON_EXE) flow/plrx/gds.py $(P)/eco.def $@

# trunk stops seen to fail on the trunk of cts-27, and the routed-length stop on a database given as TRUNK_ROUTED
trunk-test:
	@$(call need,trunk-test,$(P)/place.odb)
	bash tests/trunk/run.sh $(P)/place.odb $(TRUNK_ROUTED)

# clock wire comparison seen to fail on a routed database with one clock net altered
eco-test:
	@$(call need,eco-test,$(P)/route.odb)
	bash tests/eco/run.sh $(P)/route.odb clk

# final database and GDS
# The repair's database is final only when sign-off's routing, DRC and LVS pass on it and its clock, clock diode,
# electrical and timing figures are no worse than the routing stage's at any corner. Otherwise the routing stage's
# is, and logs/final.log gives the reasons. A repair that stops leaves the routing stage's database final too.
$(ST)/final.hash: FORCE $(P)/route.odb $(ST)/eco.hash $(ST)/eco_spef.hash
	@$(call stamp,$@,$(P)/route.odb $(P)/route.def $(P)/route.v $(ST)/eco.hash $(ST)/eco_spef.hash flow/plrx/final.sh \
		flow/plrx/gds.py scripts/check_clock.tcl scripts/check_clock_diodes.tcl scripts/report_figures.tcl \
		signoff/plrx.toml signoff/plrx.limits.toml,$(TOOLS))
$(P)/final.gds: $(ST)/final.hash
	@rm -f $(P)/final.odb $(P)/final.v $(P)/final.source $(P)/eco_failed.txt
	@mkdir -p $(P)/logs; : > $(P)/logs/final.log
	@$(MAKE) --no-print-directory $(P)/eco.gds $(ECO_AFTER_SPEFS) >> $(P)/logs/final.log 2>&1 || \
		echo "the repair after routing stopped (see $(P)/logs/final.log and $(P)/logs/eco.log)" > $(P)/eco_failed.txt
	@THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE) bash flow/plrx/final.sh
final: $(P)/final.gds

# hand-off views from the final database
V := $(P)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_SPEFS := $(VIEW_CORNERS:%=$(V)/plrx_%.spef)
VIEW_LIBS := $(VIEW_CORNERS:%=$(V)/plrx_%.lib)
VIEW_SDCS := $(VIEW_MODES:%=$(V)/plrx_%.sdc)
VIEWS := $(V)/plrx.gds $(V)/plrx.lef $(V)/plrx.v $(V)/plrx_pg.v $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)
RCX_RULES := $(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)

# one views.tcl session, $(call view_run,SETTINGS)
view_run = PLRX_KIT=sky130hd PLRX_OUT=$(V) PLRX_IN=$(P)/final.odb $(1) $(OPENROAD) -no_init -exit flow/plrx/views.tcl

# files that must exist and hold something
define view_check
for f in $(1); do [ -s "$$f" ] || { echo "FAILED: $$f is missing or empty"; exit 1; }; done
endef

# The SDC sources the sign-off's sdc.tcl, so a change there changes the written SDC and the models.
$(ST)/views.hash: FORCE $(P)/final.gds
	@$(call stamp,$@,$(P)/final.odb $(P)/final.gds $(SKY_SETUP) $(LIB_TCL) flow/plrx/setup.tcl flow/plrx/views.tcl \
		$(SDC) /opt/signoff/sdc.tcl $(RCX_RULES),$(TOOLS))

$(V)/plrx.gds: $(ST)/views.hash
	@mkdir -p $(V)
	cp $(P)/final.gds $@
	@$(call view_check,$@)

$(V)/plrx.lef $(V)/plrx.v $(V)/plrx_pg.v &: $(ST)/views.hash
	@$(call logged,$(call view_run,PLRX_VIEW=abstract),$(V)/logs/abstract.log)
	@$(call view_check,$(V)/plrx.lef $(V)/plrx.v $(V)/plrx_pg.v)

$(VIEW_SPEFS): $(V)/plrx_%.spef: $(ST)/views.hash
	@$(call logged,$(call view_run,PLRX_VIEW=spef PLRX_VIEW_CORNER=$*),$(V)/logs/spef_$*.log)
	@$(call view_check,$@)

$(VIEW_LIBS): $(V)/plrx_%.lib: $(ST)/views.hash $(V)/plrx_%.spef
	@$(call logged,$(call view_run,PLRX_VIEW=lib PLRX_VIEW_CORNER=$*),$(V)/logs/lib_$*.log)
	@$(call sdc_clean,$(V)/logs/lib_$*.log)
	@$(call view_check,$@)

$(VIEW_SDCS): $(V)/plrx_%.sdc: $(ST)/views.hash $(VIEW_SPEFS)
	@$(call logged,$(call view_run,PLRX_VIEW=sdc PLRX_VIEW_MODE=$*),$(V)/logs/sdc_$*.log)
	@$(call sdc_clean,$(V)/logs/sdc_$*.log)
	@$(call view_check,$@)

views: $(VIEWS)
	@ls -l $(VIEWS)

# core clock insertion and skew at every corner, from sign-off's parasitics where they exist
define clock_check
for corner in ss tt ff; do \
	spef=$$(ls build/signoff/plrx/parasitics/*$$corner*.spef 2>/dev/null | head -1); \
	CHECK_ODB=$(P)/final.odb CHECK_CORNER=$$corner CHECK_SPEF=$${spef:-none} PLRX_KIT=sky130hd PLRX_OUT=$(P) \
		$(OPENROAD) -no_init -exit scripts/check_clock.tcl 2>&1 | grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components" \
		|| status=1; \
done; exit $${status:-0}
endef
clock-check: $(P)/final.gds
	@$(clock_check)

# Gray pointer arrival spread at the synchronizers, at ss and ff with sign-off's parasitics
gray-check: $(P)/final.gds
	@for corner in ss ff; do \
		spef=$$(ls build/signoff/plrx/parasitics/*$$corner*.spef 2>/dev/null | head -1); \
		CHECK_ODB=$(P)/final.odb CHECK_CORNER=$$corner CHECK_SPEF=$${spef:-none} PLRX_KIT=sky130hd PLRX_OUT=$(P) \
			$(OPENROAD) -no_init -exit scripts/check_gray_spread.tcl > $(P)/logs/gray_$$corner.log 2>&1 || status=1; \
		grep "^PASS\|^FAIL\|FLOW FAIL" $(P)/logs/gray_$$corner.log || status=1; \
	done; exit $${status:-0}

# every level to GDS, the sign-off runs and the project's own checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the whole run, once its figures are accepted.
SIGNOFF_ARGS ?=
VERDICT := SIGNOFF \(PASS\|OPEN\|PARTIAL\|FAIL\|ERROR\)
signoff: all final views
	@failed=""; \
	signoff run signoff/plrx.toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(P)/logs/signoff_plrx.log || failed="$$failed plrx"; \
	signoff run signoff/plrx_ihp.toml --only function,logic,project -j $(THREADS) --out build/signoff/plrx_ihp \
		| tee $(P)/logs/signoff_plrx_ihp.log || failed="$$failed plrx_ihp"; \
	bash tests/scan/run.sh $(P)/final.odb $(P)/scan_chains.tcl || failed="$$failed scan-shift"; \
	bash tests/reset_x/run.sh $(P)/final.v || failed="$$failed reset-x"; \
	python3 scripts/compare_figures.py build/signoff/plrx/bench build/signoff/plrx/gatesim/synth \
		build/signoff/plrx/gatesim/final build/signoff/plrx_ihp/gatesim/synth || failed="$$failed figures"; \
	python3 scripts/check_builds.py || failed="$$failed builds"; \
	python3 scripts/check_feed_points.py signoff/plrx.toml $(P)/feed_points.toml || failed="$$failed feed-points"; \
	$(MAKE) --no-print-directory clock-check || failed="$$failed clock"; \
	CHECK_ODB=$(P)/final.odb PLRX_KIT=sky130hd PLRX_OUT=$(P) $(OPENROAD) -no_init -exit scripts/check_clock_diodes.tcl \
		> $(P)/logs/check_clock_diodes.log 2>&1 || failed="$$failed clock-diodes"; \
	grep -h "antenna diode\|FLOW FAIL" $(P)/logs/check_clock_diodes.log || true; \
	$(MAKE) --no-print-directory gray-check || failed="$$failed gray"; \
	PLRX_KIT=sky130hd CHECK_ODB=$(P)/final.odb CHECK_STAGE=final $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> $(P)/logs/check_final.log 2>&1 || failed="$$failed floorplan"; \
	grep "^PASS\|^FAIL\|^CHECK" $(P)/logs/check_final.log; \
	plrx_verdict=$$(grep -h "$(VERDICT)" $(P)/logs/signoff_plrx.log | tail -1); \
	ihp_verdict=$$(grep -h "$(VERDICT)" $(P)/logs/signoff_plrx_ihp.log | tail -1); \
	echo "make signoff: plrx: $${plrx_verdict:-no verdict}"; \
	echo "make signoff: plrx_ihp, checks without layout: $${ihp_verdict:-no verdict}"; \
	case "$$plrx_verdict" in *"SIGNOFF PASS"*) ;; *) failed="$$failed plrx-not-signed-off" ;; esac; \
	if [ -n "$$failed" ]; then echo "make signoff: own checks and levels failed or open:$$failed"; exit 1; fi; \
	echo "make signoff: own checks passed"

# files that a target reads from a finished build, $(call need,TARGET,FILES)
# The pictures, the map and the two tests on a built database take no stage as a prerequisite. The stamps from the floorplan on hash THREADS among their
# settings, so a stage prerequisite would rerun the floorplan and every later stage at another THREADS than the build's.
define need
for f in $(2); do [ -f "$$f" ] || { echo "make $(1) reads $$f, which is missing: it reads a finished build and runs no stage" >&2; exit 1; }; done
endef

# the pictures of the placed and the final layout, reduced with ImageMagick for doc/images
# The placement stage draws place.png, and picture.tcl draws final.png from the final database.
picture:
	@$(call need,picture,$(P)/place.png $(P)/final.odb)
	@$(call logged,QT_QPA_PLATFORM=offscreen PLRX_KIT=sky130hd PLRX_OUT=$(P) $(OPENROAD) -no_init -exit flow/plrx/picture.tcl,$(P)/logs/picture.log)
	convert $(P)/place.png -resize 900x -colors 32 doc/images/plrx_placed.png
	convert $(P)/final.png -resize 900x -colors 64 doc/images/plrx_routed.png

# memory and clock map: tables for doc/generated from the final database and the clock check, and the clock tree
# picture. MAP_RUN names the run that made the database, as in runs/index.rst.
# A failing clock check still gives a map, whose table shows the failure. A check that did not run leaves its
# corner out of the output, and the map script stops on that. The map needs sign-off's parasitics, since without them
# the clock check would fall back on placement estimates.
MAP_RUN ?=
map:
	@[ -n "$(MAP_RUN)" ] || { echo "make map needs MAP_RUN, the run that made $(P)/final.odb (e.g. MAP_RUN=signoff-4)" >&2; exit 1; }
	@$(call need,map,$(P)/final.odb)
	@for corner in ss tt ff; do ls build/signoff/plrx/parasitics/*$$corner*.spef > /dev/null 2>&1 || \
		{ echo "make map reads sign-off's parasitics at $$corner from build/signoff/plrx/parasitics, which are missing" >&2; exit 1; }; done
	@( $(clock_check) ) > $(P)/clock_check.txt || true
	@cat $(P)/clock_check.txt
	@$(call logged,MAP_ODB=$(P)/final.odb MAP_RUN=$(MAP_RUN) MAP_CLOCK_CHECK=$(P)/clock_check.txt MAP_DOCS=doc/generated \
		PLRX_KIT=sky130hd PLRX_OUT=$(P) $(OPENROAD) -no_init -exit scripts/memory_clock_map.tcl,$(P)/logs/map.log)
	convert mvg:$(P)/clock_tree.mvg -depth 8 -colors 64 doc/images/plrx_clock_tree.png

# tables of the integration notes for doc/generated, from a finished build, its sign-off and the clock check that
# make map writes. MAP_RUN names the run, as for the map, and the script stops on any input that is missing or
# unreadable, leaving the tables as they were.
integration-tables:
	@[ -n "$(MAP_RUN)" ] || { echo "make integration-tables needs MAP_RUN, the run that made $(B) (e.g. MAP_RUN=signoff-10)" >&2; exit 1; }
	$(PYTHON) scripts/integration_tables.py --run $(MAP_RUN) --build $(B) --docs doc/generated

FORCE:
