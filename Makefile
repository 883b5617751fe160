# holm-awg build flow

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW := build/flow
SILICON_TOP := awg_subsystem
FPGA_TOP := awg_top
SILICON_LISTS := -f rtl/core/files.f -f rtl/core/silicon.f
FPGA_LISTS := -f rtl/core/files.f -f rtl/fpga/files.f
ECP5_CELLS := $(shell yosys-config --datdir)/lattice/cells_bb_ecp5.v
IO_CELLS := rtl/fpga/io_cells_bb.v
DEVICE := --85k --package CABGA756 --speed 8
LPF := constraints/awg.lpf
SEED ?= 1

# Make build/ a plain folder in a fresh checkout, or restore the cache folder behind the link
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink -m build)"; fi; mkdir -p $(FLOW))

# Run ABC from a short TMPDIR because Yosys's abc can hang on a long one when TERM is unset
export TMPDIR := /tmp

STAMP := python3 scripts/stamp.py
YOSYS_VERSION = $(shell yosys -V 2>&1)
NEXTPNR_VERSION = $(shell nextpnr-ecp5 --version 2>&1)
VERILATOR_VERSION = $(shell verilator --version 2>&1)

.PHONY: all lint lint-files lint-silicon lint-fpga generated synth pack lpf flow-settings \
	pnr ooc release model model-test tb-short test clean FORCE

all: lint synth pack

# Lint

lint: lint-files lint-silicon lint-fpga

lint-files:
	python3 scripts/check_filelists.py

lint-silicon: $(FLOW)/lint/silicon.ok

lint-fpga: $(FLOW)/lint/fpga.ok

$(FLOW)/lint/silicon.sha256: FORCE
	@$(STAMP) $@ $(SILICON_LISTS) --setting '$(SILICON_TOP) $(VERILATOR_VERSION)'

$(FLOW)/lint/silicon.ok: $(FLOW)/lint/silicon.sha256
	@echo "lint: silicon file set, top $(SILICON_TOP)"
	verilator --lint-only -Wall $(SILICON_LISTS) --top-module $(SILICON_TOP)
	touch $@

$(FLOW)/lint/fpga.sha256: FORCE
	@$(STAMP) $@ $(FPGA_LISTS) scripts/lint_primitives.vlt $(ECP5_CELLS) $(IO_CELLS) --setting '$(FPGA_TOP) $(VERILATOR_VERSION)'

# Read the Lattice primitives as black boxes from the Yosys installation, with their own warnings off,
# and the PIO and LUT cells that the installation does not declare
$(FLOW)/lint/fpga.ok: $(FLOW)/lint/fpga.sha256
	@echo "lint: FPGA file set, top $(FPGA_TOP)"
	verilator --lint-only -Wall scripts/lint_primitives.vlt $(ECP5_CELLS) $(IO_CELLS) $(FPGA_LISTS) --top-module $(FPGA_TOP)
	touch $@

generated:
	python3 scripts/check_generated.py

# Synthesis

SYNTH := $(FLOW)/synth
SYNTH_NETLIST := $(SYNTH)/$(FPGA_TOP).json
SYNTH_SCRIPT := read_slang -v $(ECP5_CELLS) -v $(IO_CELLS) $(FPGA_LISTS) --top $(FPGA_TOP); \
	synth_ecp5 -nowidelut -top $(FPGA_TOP) -json $(SYNTH_NETLIST).part; \
	tee -q -o $(SYNTH)/stat.txt stat

synth: $(SYNTH_NETLIST)

$(SYNTH)/inputs.sha256: FORCE
	@$(STAMP) $@ $(FPGA_LISTS) $(ECP5_CELLS) $(IO_CELLS) --setting '$(SYNTH_SCRIPT) $(YOSYS_VERSION)'

$(SYNTH_NETLIST): $(SYNTH)/inputs.sha256
	@echo "synth: $(FPGA_TOP) with Yosys, log in $(SYNTH)/yosys.log"
	yosys -q -l $(SYNTH)/yosys.log -p '$(SYNTH_SCRIPT)'
	mv $@.part $@
	@grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D)$$' $(SYNTH)/stat.txt | sed 's/^ */synth: /'

# Utilization by unit, from a second synthesis run with the hierarchy kept

# Derive the script from that of make synth, so that both read the same sources with the same settings.
# read_slang flattens the design as it elaborates it, so -noflatten alone keeps almost nothing.
# With --keep-hierarchy it emits one module per instance, named after its instance path.
UTILIZATION := $(FLOW)/utilization
UTILIZATION_STAT := tee -q -o $(UTILIZATION)/stat.txt stat -top $(FPGA_TOP); \
	tee -q -o $(UTILIZATION)/stat.json.part stat -json -top $(FPGA_TOP)
UTILIZATION_SCRIPT := $(subst --top $(FPGA_TOP);,--top $(FPGA_TOP) --keep-hierarchy;,$(subst \
	-json $(SYNTH_NETLIST).part,-noflatten,$(subst tee -q -o $(SYNTH)/stat.txt stat,$(UTILIZATION_STAT),$(SYNTH_SCRIPT))))

.PHONY: utilization

utilization: $(UTILIZATION)/units.md

# Hash the stamp of make synth, which covers the same sources
$(UTILIZATION)/inputs.sha256: $(SYNTH)/inputs.sha256 FORCE
	@$(STAMP) $@ $(SYNTH)/inputs.sha256 --setting '$(UTILIZATION_SCRIPT) $(YOSYS_VERSION)'

$(UTILIZATION)/stat.json: $(UTILIZATION)/inputs.sha256
	@case '$(UTILIZATION_SCRIPT)' in *--keep-hierarchy*-noflatten*'stat -json'*) ;; \
		*) echo "utilization: FAIL the script of make synth no longer takes the hierarchy options"; exit 1 ;; esac
	@echo "utilization: $(FPGA_TOP) with the hierarchy kept, log in $(UTILIZATION)/yosys.log"
	yosys -q -l $(UTILIZATION)/yosys.log -p '$(UTILIZATION_SCRIPT)'
	mv $@.part $@

$(UTILIZATION)/report.sha256: $(UTILIZATION)/stat.json $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(UTILIZATION)/stat.json $(SYNTH)/stat.txt scripts/unit_utilization.py

$(UTILIZATION)/units.md: $(UTILIZATION)/report.sha256
	python3 scripts/unit_utilization.py --stat $(UTILIZATION)/stat.json --flat $(SYNTH)/stat.txt --out $@

# Packing and pin checks

PACK := $(FLOW)/pack
PACK_FLAGS := $(DEVICE) --lpf $(LPF) --pack-only

pack: $(PACK)/pack.log

$(PACK)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(LPF) --setting '$(PACK_FLAGS) $(NEXTPNR_VERSION)'

$(PACK)/pack.log: $(PACK)/inputs.sha256
	@echo "pack: $(FPGA_TOP) for LFE5U-85F-8BG756"
	nextpnr-ecp5 $(PACK_FLAGS) --json $(SYNTH_NETLIST) --report $(PACK)/report.json --log $@.part > /dev/null
	mv $@.part $@
	@sed -n '/Device utilisation/,/^Info: *$$/p' $@ | grep -E 'TRELLIS_(IO|FF|COMB)|DP16KD|MULT18X18D|EHXPLLL'

lpf: $(SYNTH_NETLIST)
	python3 scripts/check_lpf.py --lpf $(LPF) --netlist $(SYNTH_NETLIST)

flow-settings:
	python3 scripts/check_flow.py

# Place and route, one seed

# Lock the block RAM and multipliers of each channel to its own quarter of the die before placement.
# Without that floorplan the static placer never legalises its block RAM, and the heap placer packs
# the design so densely that neither router converges.
PLACER ?= static
PNR_TIMEOUT ?= 7200
PNR = $(FLOW)/pnr/$(PLACER)_seed$(SEED)
PLACEMENT := constraints/shell_place.py constraints/floorplan.py constraints/hram_place.py
POST_ROUTE = scripts/post_route.py $(or $(shell python3 scripts/post_route.py),$(error scripts/post_route.py gave no list of post-route scripts))
# Place on one thread, because the static placer's threaded density step reads a shared table that
# another thread may still be filling, so a seed can place differently from one run to the next.
PNR_FLAGS = $(DEVICE) --lpf $(LPF) $(addprefix --pre-place ,$(PLACEMENT)) --post-route scripts/post_route.py --placer $(PLACER) --seed $(SEED) --threads 1

PNR_REPORT = python3 scripts/flow_report.py --log $(PNR)/nextpnr.log --report $(PNR)/report.json \
	--placed $(PNR)/routed.json --lpf $(LPF) --out $(PNR)/records --name $(PLACER)_seed$(SEED) \
	&& python3 scripts/check_shell_timing.py --report $(PNR)/report.json --log $(PNR)/nextpnr.log \
	&& python3 scripts/check_hram_timing.py --report $(PNR)/report.json --delays $(PNR)/route_delays.json \
	--netlist $(PNR)/routed.json --log $(PNR)/nextpnr.log --clock-mhz 100 \
	&& python3 scripts/check_io_registers.py --netlist $(PNR)/routed.json

pnr: $(PNR)/$(FPGA_TOP).bit
	$(PNR_REPORT)

$(PNR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(LPF) $(PLACEMENT) $(POST_ROUTE) --setting '$(PNR_FLAGS) $(NEXTPNR_VERSION)'

# Give the post-route scripts of the HyperRAM PHY and the USB TXE# paths their output files
$(PNR)/$(FPGA_TOP).bit: export HRAM_ROUTE_DELAYS = $(PNR)/route_delays.json
$(PNR)/$(FPGA_TOP).bit: export USB_ROUTE_DELAYS = $(PNR)/usb_route_delays.json

# Stop nextpnr after PNR_TIMEOUT seconds, so that a placer or router that does not converge fails the run
$(PNR)/$(FPGA_TOP).bit: $(PNR)/inputs.sha256
	@echo "pnr: $(PLACER) placer, seed $(SEED), log in $(PNR)/nextpnr.log"
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(PNR_FLAGS) --json $(SYNTH_NETLIST) --write $(PNR)/routed.json \
		--report $(PNR)/report.json --detailed-timing-report --textcfg $(PNR)/$(FPGA_TOP).config --log $(PNR)/nextpnr.log > /dev/null \
		|| { status=$$?; echo "pnr: FAIL nextpnr exited with $$status (124 is the $(PNR_TIMEOUT) s time-out)"; \
		$(PNR_REPORT) || true; exit 1; }
	ecppack --compress $(PNR)/$(FPGA_TOP).config $@.part
	mv $@.part $@

# One unit out of context, a third above its clock

UNIT ?=
CLOCK_MHZ ?= 40
OOC = $(FLOW)/ooc/$(UNIT)
OOC_MHZ = $(shell python3 -c 'print(round($(CLOCK_MHZ) * 4 / 3, 2))')
OOC_SCRIPT = read_slang -v $(ECP5_CELLS) -v $(IO_CELLS) $(FPGA_LISTS) --top $(UNIT); \
	synth_ecp5 -nowidelut -top $(UNIT) -json $(OOC)/$(UNIT).json.part; \
	tee -q -o $(OOC)/stat.txt stat
OOC_FLAGS = $(DEVICE) --out-of-context --freq $(OOC_MHZ) --placer static --seed $(SEED) --threads 1

ooc: $(OOC)/nextpnr.log
	python3 scripts/flow_report.py --log $< --report $(OOC)/report.json --placed $(OOC)/routed.json \
		--out $(OOC)/records --name $(UNIT) --out-of-context

$(OOC)/inputs.sha256: FORCE
	@test -n "$(UNIT)" || { echo "ooc: give UNIT=<module>"; exit 1; }
	@$(STAMP) $@ $(FPGA_LISTS) $(ECP5_CELLS) $(IO_CELLS) --setting '$(OOC_SCRIPT) $(OOC_FLAGS) $(YOSYS_VERSION) $(NEXTPNR_VERSION)'

$(OOC)/nextpnr.log: $(OOC)/inputs.sha256
	@echo "ooc: $(UNIT) at $(OOC_MHZ) MHz"
	yosys -q -l $(OOC)/yosys.log -p '$(OOC_SCRIPT)'
	mv $(OOC)/$(UNIT).json.part $(OOC)/$(UNIT).json
	nextpnr-ecp5 $(OOC_FLAGS) --json $(OOC)/$(UNIT).json --write $(OOC)/routed.json \
		--report $(OOC)/report.json --log $@.part > /dev/null
	mv $@.part $@

# Full-size results from a clean checkout

release:
	bash scripts/release.sh

# Protocol models, outside CI

model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; } \
		|| { echo "FAIL: rumur is missing and apt-get could not install it"; exit 1; }
	bash formal/run.sh

# Model unit tests and testbench short run

model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

tb-short:
	bash tb/run.sh

# C library of the host port, its fake board and example

.PHONY: clib

clib:
	$(MAKE) -C host/c C_BUILD=build/c

# CI test command

test:
	bash scripts/test.sh

clean:
	rm -rf $(FLOW)

FORCE:
