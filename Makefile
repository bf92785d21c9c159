# lewes-proto build and check targets
SEED  := $(shell cat flow/seed)
OUT   := build/shell
RTL   := $(wildcard rtl/fpga/*.v rtl/subsys/*.v rtl/shell/*.v)
SYNTH := $(OUT)/synth/trk_top.json

.PHONY: all ci lint test mutation synth pack pnr seeds bit ooc sta model full accuracy results \
        results_place results_checks

all: ci

ci: lint test mutation synth pack

lint:
	python3 flow/pins.py
	verilator --lint-only -Wall --top-module trk_subsys rtl/cells/*.v rtl/subsys/*.v
	iverilog -g2005 -Wall -o /dev/null -s trk_subsys rtl/cells/*.v rtl/subsys/*.v
	verilator --lint-only -Wall --top-module trk_top rtl/fpga/*.v rtl/subsys/*.v rtl/shell/*.v flow/ecp5_lint.v

test:
	flow/test.sh

mutation:
	python3 flow/constraints_check.py
	python3 tools/mutation.py run

accuracy:
	python3 tools/accuracy.py --json build/accuracy.json

synth:
	python3 flow/stage.py synth --in $(RTL) flow/synth.sh --out $(SYNTH) -- \
	    flow/synth.sh $(OUT)/synth

pack: synth
	python3 flow/stage.py pack --in $(SYNTH) constraints/trk_top.lpf flow/pnr.sh flow/seed \
	    --out $(OUT)/pack/report.json -- \
	    flow/pnr.sh $(SYNTH) $(OUT)/pack $(SEED) --pack-only

pnr: synth
	python3 flow/stage.py pnr --in $(SYNTH) constraints/trk_top.lpf flow/pnr.sh flow/floorplan.py flow/seed \
	    --out $(OUT)/pnr/report.json $(OUT)/pnr/routed.json $(OUT)/pnr/routed.sdf $(OUT)/pnr/trk_top.config -- \
	    flow/pnr.sh $(SYNTH) $(OUT)/pnr $(SEED)
	python3 flow/timing_check.py $(OUT)/pnr/report.json $(OUT)/pnr/nextpnr.log constraints/trk_top.lpf
	python3 flow/hold_check.py $(OUT)/pnr/routed.sdf $(OUT)/pnr/routed.json constraints/trk_top.lpf
	python3 flow/io_route_check.py $(OUT)/pnr/routed.sdf $(OUT)/pnr/routed.json
	python3 flow/slew_check.py $(OUT)/pnr/trk_top.config
	python3 flow/place_png.py $(OUT)/pnr/routed.json $(OUT)/pnr/placement.png

seeds: synth
	flow/seeds.sh

bit: pnr
	python3 flow/stage.py bit --in $(OUT)/pnr/trk_top.config --out $(OUT)/pnr/trk_top.bit -- \
	    ecppack --compress --input $(OUT)/pnr/trk_top.config --bit $(OUT)/pnr/trk_top.bit

ooc:
	xargs -P 4 -L 1 flow/ooc.sh < flow/ooc.list

sta:
	flow/sta/run

model:
	formal/murphi/run

# tb/top/run_usb is a CI runner as well; here it writes a folder of its own so
# that a parallel make can run it beside make test
full:
	tb/top/run_full
	TOPTB_OUT=build/toptb_full tb/top/run_usb
	tb/top/run_full_top
	tb/top/run_full_loss
	tb/top/run_full_tail

# Every result of the project from committed files: CI, the seed sweep, the
# bitstream, unit timing, the Murphi models, full-length runs, accuracy, and
# line coverage, the netlist smoke test and the four-state run. CI runs
# first. Then the place and route runs (the seeds, and the committed seed's
# run for the bitstream) go side by side with one chain of the rest: the
# benches have time limits, and every run at once overloads the machine
# past them.
results:
	$(MAKE) -k -j4 --output-sync=target ci; ci=$$?; \
	$(MAKE) -k -j3 --output-sync=target results_place results_checks; rest=$$?; \
	echo "results: ci exit $$ci, the rest exit $$rest"; \
	[ $$ci -eq 0 ] && [ $$rest -eq 0 ]

results_place: seeds bit

results_checks:
	$(MAKE) -k ooc; a=$$?; \
	$(MAKE) -k model; b=$$?; \
	$(MAKE) -k full; c=$$?; \
	$(MAKE) -k accuracy; d=$$?; \
	tb/top/run_release; e=$$?; \
	echo "results checks: ooc $$a, model $$b, full $$c, accuracy $$d, release checks $$e"; \
	[ $$a -eq 0 ] && [ $$b -eq 0 ] && [ $$c -eq 0 ] && [ $$d -eq 0 ] && [ $$e -eq 0 ]
