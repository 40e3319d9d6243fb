BUILD       ?= build
IODB        ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
SEEDS       ?= 1 2 3 4
IMAGES      := shipping
RTL         := $(sort $(wildcard rtl/*/*.v))
STAGE       := python3 flow/stage.py
KAT         := $(BUILD)/kat
PORTS       := $(BUILD)/ports.json

.PHONY: test lint model-test retx-unit ports pins pin-selftest synth synth-units pack tb-ci mutants \
        pnr release model stats clean

# CI entry: everything that fits in about twenty minutes
test: lint model-test retx-unit pin-selftest pins synth pack tb-ci mutants

include tb/tb.mk

# Both images: the shipping one, then the upgrade one with the retransmit unit
lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME \
	    -DSYNTHESIS --top-module linecard_top flow/lint.vlt $(RTL) /usr/local/share/yosys/ecp5/cells_bb.v
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME -GRETRANSMIT=1 \
	    -DSYNTHESIS --top-module linecard_top flow/lint.vlt $(RTL) /usr/local/share/yosys/ecp5/cells_bb.v

# LINK MODEL
model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model
	mkdir -p $(KAT)
	g++ -std=c++17 -O2 -Wall -Imodel/include tests/model/test_known_answers.cpp model/src/coding.cpp -o $(KAT)/known_answers
	$(KAT)/known_answers
	# The same tests against a CRC24 table built from a wrong polynomial must fail
	sed 's/crc24_table(kCrc24Polynomial, 24)/crc24_table(kCrc24Polynomial ^ 0x10, 24)/' model/src/coding.cpp > $(KAT)/coding_bad.cpp
	! cmp -s model/src/coding.cpp $(KAT)/coding_bad.cpp
	g++ -std=c++17 -O2 -Imodel/include tests/model/test_known_answers.cpp $(KAT)/coding_bad.cpp -o $(KAT)/known_answers_bad
	if $(KAT)/known_answers_bad > $(KAT)/bad.out; then echo "known-answer tests missed a wrong CRC24 polynomial"; exit 1; fi
	grep -q "FAIL crc24" $(KAT)/bad.out

# SEC-DED code of the replay memories, then a copy that leaves data bit 63
# out of every check bit, which must fail
retx-unit:
	mkdir -p $(BUILD)/retx
	iverilog -g2005 -o $(BUILD)/retx/secded_check tests/retx/secded_check.v rtl/retx/secded_code.v rtl/retx/secded_correct.v
	vvp -n $(BUILD)/retx/secded_check > $(BUILD)/retx/secded.out
	cat $(BUILD)/retx/secded.out
	grep -q "^secded_check: PASS" $(BUILD)/retx/secded.out
	sed 's/\^taps \^ check_in/^taps[62:0] ^ check_in/' rtl/retx/secded_code.v > $(BUILD)/retx/secded_code_bad.v
	! cmp -s rtl/retx/secded_code.v $(BUILD)/retx/secded_code_bad.v
	iverilog -g2005 -o $(BUILD)/retx/secded_check_bad tests/retx/secded_check.v $(BUILD)/retx/secded_code_bad.v rtl/retx/secded_correct.v
	vvp -n $(BUILD)/retx/secded_check_bad > $(BUILD)/retx/secded_bad.out
	grep -q "^secded_check: FAIL" $(BUILD)/retx/secded_bad.out

# PINS
# The top-level ports alone, so the pin check need not wait for synthesis
$(PORTS): rtl/top/linecard_top.v
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -p "read_verilog -DSYNTHESIS rtl/top/linecard_top.v; proc; write_json $@.tmp" \
	    > $(BUILD)/ports.log 2>&1 || { cat $(BUILD)/ports.log; exit 1; }
	mv $@.tmp $@

ports: $(PORTS)

pins: $(PORTS)
	python3 flow/pin_check.py --lpf constraints/linecard.lpf --iodb $(IODB) --netlist $(PORTS)
	python3 flow/pin_table.py --check --iodb $(IODB)

# The pin check must reject each bad constraint file in tests/cases/pins
pin-selftest: $(PORTS)
	sh tests/pins/run.sh $(PORTS) $(IODB)

# SYNTHESIS
$(BUILD)/%/linecard.json: $(RTL) flow/synth.sh
	$(STAGE) $(BUILD)/$*/synth.stamp --out $@ $(RTL) flow/synth.sh -- sh flow/synth.sh $* $(BUILD)/$*

synth: $(BUILD)/shipping/linecard.json

synth-units:
	sh flow/synth_units.sh shipping $(BUILD)/shipping
	python3 flow/unit_figures.py $(BUILD)/shipping/units.txt

# Pack only, no placement: every primitive and pin must be legal
pack: $(BUILD)/shipping/linecard.json
	for image in $(IMAGES); do \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/$$image/linecard.json \
	        --lpf constraints/linecard.lpf --pack-only --log $(BUILD)/$$image/pack.log || exit 1; \
	done

# SIMULATION
# A failing test passes CI only while it is a listed miss with its reason
tb-ci:
	mkdir -p $(BUILD)
	-$(MAKE) tb-test BUILD=$(BUILD) TB_JOBS=8 > $(BUILD)/tb-ci.out 2>&1
	cat $(BUILD)/tb-ci.out
	python3 flow/check_misses.py $(BUILD)/tb-ci.out tests/known_misses.txt

# Planted bugs: each must make a passing test fail, or the pin check reject
mutants: $(PORTS) tb-ci
	python3 flow/mutants.py run --build $(BUILD)/mutants --jobs 4 --baseline $(BUILD)/tb-ci.out \
	    --sim "$(MAKE) -f tb/tb.mk tb-build BUILD=build; python3 tb/run_tests.py --binary build/tb/obj/tb_top \
	        --list tests/cases/tb/mutants.txt --logs build/tb/logs --jobs 3 --stop-on-error" \
	    --pins "python3 flow/pin_check.py --lpf constraints/linecard.lpf --iodb $(IODB) --netlist $(abspath $(PORTS))"

# FULL-SIZE RUNS, outside CI
pnr: $(BUILD)/shipping/linecard.json
	for image in $(IMAGES); do for seed in $(SEEDS); do \
	    sh flow/pnr.sh $(BUILD)/$$image/linecard.json $(BUILD)/$$image/seed$$seed $$seed \
	        > $(BUILD)/$$image/seed$$seed.out 2>&1 & \
	done; done; wait; python3 flow/timing_summary.py $(BUILD)

release: test synth-units pnr

# Protocol models and link statistics, outside CI
model:
	$(MAKE) -C formal/murphi model

stats:
	$(MAKE) -C model stats BUILD=$(abspath $(BUILD))/model

clean:
	rm -rf $(BUILD)/shipping $(BUILD)/upgrade $(BUILD)/tb $(BUILD)/mutants $(PORTS)
