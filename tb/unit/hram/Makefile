# HyperRAM controller testbench and place and route on its pins

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_hram
export BUILD
$(shell mkdir -p $(BUILD))
export TMPDIR := /tmp

.PHONY: all bench training training_sweep ooc ooc_seeds timing_fault

all: bench training

bench:
	./run.sh

# Read capture training at representative insertion delays, and the whole sweep outside the default run
training:
	./training.sh

training_sweep:
	./training.sh --sweep

# The unit alone on the HyperRAM pins, every clock a third above its target
# Out of context nextpnr-ecp5 refuses DELAYG, DELAYF and ODDRX1F away from a top-level
# pin, so the controller is placed on its own pins with PLL B and a traffic source.
SEED ?= 1
PNR := $(BUILD)/pnr
RUN := $(PNR)/seed$(SEED)
CELLS := $(shell yosys-config --datdir)/lattice/cells_bb_ecp5.v
SOURCES := $(ROOT)/rtl/fpga/awg_reset_sync.sv $(ROOT)/rtl/fpga/hram_phy.sv $(ROOT)/rtl/fpga/hram_controller.sv \
	$(CURDIR)/hram_pins_top.sv

SYNTH_SCRIPT := read_slang -v $(CELLS) $(SOURCES) --top hram_pins_top; \
	synth_ecp5 -nowidelut -top hram_pins_top -json $(PNR)/hram_pins_top.json.part; \
	tee -q -o $(PNR)/stat.txt stat

$(PNR)/hram_pins_top.json: $(SOURCES)
	mkdir -p $(PNR)
	@echo "ooc: synthesizing hram_pins_top"
	yosys -q -l $(PNR)/yosys.log -p '$(SYNTH_SCRIPT)'
	mv $@.part $@
	@grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|ODDRX1F|DELAYG|DELAYF)$$' $(PNR)/stat.txt | sed 's/^ */ooc: /'

# Take the pins from the project LPF and constrain the three HyperRAM clocks at 133.33 MHz
$(PNR)/hram_pins.lpf: $(ROOT)/constraints/awg.lpf
	mkdir -p $(PNR)
	grep -E '"(clk_ref|hram_[a-z_]+(\[[0-9]\])?)"' $< | grep -v '^FREQUENCY' > $@.part
	printf '%s\n' 'FREQUENCY NET "clk_hram" 133.33 MHz;' 'FREQUENCY NET "clk_hram_90" 133.33 MHz;' \
	  'FREQUENCY NET "hram.phy.rwds_clock" 133.33 MHz;' >> $@.part
	mv $@.part $@

ooc: $(PNR)/hram_pins_top.json $(PNR)/hram_pins.lpf
	mkdir -p $(RUN)
	@echo "ooc: seed $(SEED), log in $(RUN)/nextpnr.log"
	HRAM_ROUTE_DELAYS=$(RUN)/route_delays.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
	  --lpf $(PNR)/hram_pins.lpf --placer static --seed $(SEED) --threads 1 --pre-place $(ROOT)/constraints/hram_place.py \
	  --post-route $(ROOT)/scripts/hram_route_delays.py --json $(PNR)/hram_pins_top.json --write $(RUN)/routed.json \
	  --report $(RUN)/report.json --detailed-timing-report --log $(RUN)/nextpnr.log > /dev/null 2>&1
	grep -E "Max frequency for clock" $(RUN)/nextpnr.log | tail -3 | sed 's/^Info: */ooc: /'
	python3 $(ROOT)/scripts/check_hram_timing.py --report $(RUN)/report.json --delays $(RUN)/route_delays.json \
	  --netlist $(RUN)/routed.json --log $(RUN)/nextpnr.log | tee $(RUN)/hram_timing.txt

# Seeds 1 to 4 side by side
ooc_seeds: $(PNR)/hram_pins_top.json $(PNR)/hram_pins.lpf
	$(MAKE) -j4 --no-print-directory ooc_seed1 ooc_seed2 ooc_seed3 ooc_seed4

ooc_seed%:
	$(MAKE) --no-print-directory ooc SEED=$* > $(PNR)/seed$*.out 2>&1 || { cat $(PNR)/seed$*.out; exit 1; }
	cat $(PNR)/seed$*.out

# Move the RWDS route 3 ns later in a copy of the seed 1 delays and expect the check to fail
timing_fault:
	python3 -c 'import json; d = json.load(open("$(PNR)/seed1/route_delays.json")); \
	  net = next(n for n in d if n.endswith("phy.rwds_delayed")); d[net]["users"][0][2] += 3.0; \
	  json.dump(d, open("$(PNR)/seed1/route_delays_fault.json", "w"))'
	! python3 $(ROOT)/scripts/check_hram_timing.py --report $(PNR)/seed1/report.json \
	  --delays $(PNR)/seed1/route_delays_fault.json --netlist $(PNR)/seed1/routed.json --log $(PNR)/seed1/nextpnr.log
	@echo "timing_fault: the check failed the late RWDS clock"
