BUILD       ?= build
IODB        ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
SEEDS       ?= 1 2 3 4
IMAGES      := shipping upgrade
RTL         := $(sort $(wildcard rtl/*/*.v))
STAGE       := python3 flow/stage.py
KAT         := $(BUILD)/kat
PORTS       := $(BUILD)/ports.json

.PHONY: test ci-steps tb-ci-shipping tb-ci-upgrade lint crossings model-test retx-unit ports pins pin-selftest synth synth-units pack images image-selftest hold-selftest \
        tb-ci mutants pnr release model stats clean

# CI entry: everything that fits in about twenty minutes. The steps run side
# by side, since the synthesis of each image takes one core for most of it.
test:
	$(MAKE) -j8 --output-sync=target ci-steps

ci-steps: lint crossings model-test retx-unit regaccess-check pin-selftest pins hold-selftest synth pack images image-selftest tb-ci mutants

include tb/tb.mk

# Both images: the shipping one, then the upgrade one with the retransmit unit
lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME \
	    -DSYNTHESIS --top-module linecard_top flow/lint.vlt $(RTL) sim/ecp5/DP16KD.v /usr/local/share/yosys/ecp5/cells_bb.v
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME -GRETRANSMIT=1 \
	    -DSYNTHESIS --top-module linecard_top flow/lint.vlt $(RTL) sim/ecp5/DP16KD.v /usr/local/share/yosys/ecp5/cells_bb.v

# The committed crossing list must match the RTL
crossings:
	mkdir -p $(BUILD)
	python3 flow/crossing_list.py --output $(BUILD)/crossings.rst $(RTL)
	diff -u doc/crossings.rst $(BUILD)/crossings.rst || { echo "doc/crossings.rst is stale: run flow/crossing_list.py"; exit 1; }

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
	# Two receive rules, each put back to its old form, must fail their self-test
	g++ -std=c++17 -O2 -Imodel/include -c model/test/selftest.cpp -o $(KAT)/selftest.o
	sed 's|distance > kSequenceSpace / 2|distance >= kSequenceSpace / 2|' model/src/endpoint.cpp > $(KAT)/endpoint_half.cpp
	sed 's|burst.bad [|][|] (burst.count == 0 && eop != kEopCut)|burst.bad|' model/src/endpoint.cpp > $(KAT)/endpoint_empty.cpp
	for rule in half:sequence_distance_half empty:empty_burst_rejected; do \
	    copy=$${rule%%:*}; test=$${rule#*:}; \
	    ! cmp -s model/src/endpoint.cpp $(KAT)/endpoint_$$copy.cpp || exit 1; \
	    g++ -std=c++17 -O2 -Imodel/include $(KAT)/selftest.o $(KAT)/endpoint_$$copy.cpp \
	        $(BUILD)/model/obj/coding.o $(BUILD)/model/obj/channel.o $(BUILD)/model/obj/tm_dpi.o \
	        -o $(KAT)/selftest_$$copy || exit 1; \
	    if $(KAT)/selftest_$$copy $$test > $(KAT)/selftest_$$copy.out; then \
	        echo "self-test $$test missed the old rule"; exit 1; fi; \
	    grep -q "^$$test *FAIL" $(KAT)/selftest_$$copy.out || exit 1; \
	done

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

synth: $(foreach image,$(IMAGES),$(BUILD)/$(image)/linecard.json)

synth-units:
	sh flow/synth_units.sh shipping $(BUILD)/shipping
	python3 flow/unit_figures.py $(BUILD)/shipping/units.txt

# Pack only, no placement: every primitive and pin must be legal. The packed
# netlist and log are what the image comparison reads.
pack: $(foreach image,$(IMAGES),$(BUILD)/$(image)/linecard.json)
	for image in $(IMAGES); do \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/$$image/linecard.json \
	        --lpf constraints/linecard.lpf --pack-only --write $(BUILD)/$$image/packed.json \
	        --log $(BUILD)/$$image/pack.log > /dev/null || { tail -20 $(BUILD)/$$image/pack.log; exit 1; }; \
	    python3 flow/clock_check.py $(BUILD)/$$image/pack.log $(BUILD)/$$image/packed.json || exit 1; \
	done

# Both images must come out of the packer with the same pins, standards, banks,
# PLL settings, edge clocks and clock constraints
images: pack
	python3 flow/image_compare.py --iodb $(IODB) --summary $(BUILD)/image_summary.json \
	    $(BUILD)/shipping/packed.json $(BUILD)/shipping/pack.log $(BUILD)/upgrade/packed.json $(BUILD)/upgrade/pack.log

# The comparison must see a changed I/O standard in a constraint file
image-selftest: pack
	mkdir -p $(BUILD)/image_selftest
	sed -f tests/cases/pins/wrong_vccio.sed constraints/linecard.lpf > $(BUILD)/image_selftest/bad.lpf
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/shipping/linecard.json \
	    --lpf $(BUILD)/image_selftest/bad.lpf --pack-only --write $(BUILD)/image_selftest/packed.json \
	    --log $(BUILD)/image_selftest/pack.log > /dev/null
	if python3 flow/image_compare.py --iodb $(IODB) $(BUILD)/shipping/packed.json $(BUILD)/shipping/pack.log \
	        $(BUILD)/image_selftest/packed.json $(BUILD)/image_selftest/pack.log > $(BUILD)/image_selftest/compare.out; then \
	    echo "image comparison missed a changed I/O standard"; exit 1; fi
	grep -q "IO_TYPE" $(BUILD)/image_selftest/compare.out
	# and the clock check a swapped edge clock index and swapped dividers
	if python3 flow/clock_check.py tests/cases/clocks/swapped_index.log tests/cases/clocks/swapped_dividers.json \
	        > $(BUILD)/image_selftest/clocks.out; then echo "clock check missed a swapped edge clock"; exit 1; fi
	grep -q "rxb_eclk promoted to bank 3 ECLK0" $(BUILD)/image_selftest/clocks.out
	grep -q "clocks.rxb_div at X126/Y46/CLKDIV0" $(BUILD)/image_selftest/clocks.out

# nextpnr's hold analysis must report a known violation and pass a clean case
hold-selftest:
	sh flow/hold_selftest.sh $(BUILD)/hold

# SIMULATION
# A failing test passes CI only while it is a listed miss with its reason
# Both images' sets run side by side and are judged together
tb-ci-shipping:
	mkdir -p $(BUILD)
	-$(MAKE) tb-test BUILD=$(BUILD) TB_JOBS=5 > $(BUILD)/tb-ci-shipping.out 2>&1

tb-ci-upgrade:
	mkdir -p $(BUILD)
	-$(MAKE) tb-upgrade-ci BUILD=$(BUILD) TB_JOBS=5 > $(BUILD)/tb-ci-upgrade.out 2>&1

tb-ci: tb-ci-shipping tb-ci-upgrade
	cat $(BUILD)/tb-ci-shipping.out $(BUILD)/tb-ci-upgrade.out > $(BUILD)/tb-ci.out
	cat $(BUILD)/tb-ci.out
	python3 flow/check_misses.py $(BUILD)/tb-ci.out tests/known_misses.txt

# Planted bugs: each must make a passing test fail, or the pin check reject
mutants: $(PORTS) tb-ci
	python3 flow/mutants.py run --build $(BUILD)/mutants --jobs 4 --baseline $(BUILD)/tb-ci.out \
	    --sim "$(MAKE) -f tb/tb.mk tb-build BUILD=build; python3 tb/run_tests.py --binary build/tb/obj/tb_top \
	        --list tests/cases/tb/mutants.txt --logs build/tb/logs --jobs 3 --stop-on-error" \
	    --sim-upgrade "$(MAKE) -f tb/tb.mk tb-build BUILD=build TB_IMAGE=upgrade; python3 tb/run_tests.py \
	        --binary build/tb_upgrade/obj/tb_top --list tests/cases/tb/mutants_upgrade.txt --logs build/tb_upgrade/logs \
	        --jobs 3 --stop-on-error --timeout 2400" \
	    --pins "python3 flow/pin_check.py --lpf constraints/linecard.lpf --iodb $(IODB) --netlist $(abspath $(PORTS))"

# Planted retransmit bugs, outside CI. Each row of the table must make its
# own test fail, and each listed miss must still pass its test.
RETX_TABLE  := tests/mutants/retx_table.csv
RETX_MISSED := tests/mutants/retx_missed.csv
RETX_JOBS   ?= 1
RETX_BASE_JOBS ?= 2

.PHONY: mutants-retx
mutants-retx:
	$(MAKE) -f tb/tb.mk tb-build BUILD=$(BUILD) TB_IMAGE=upgrade
	python3 flow/mutants.py list --table $(RETX_TABLE) --missed $(RETX_MISSED) > $(BUILD)/retx-mutant-tests.txt
	python3 tb/run_tests.py --binary $(BUILD)/tb_upgrade/obj/tb_top --list $(BUILD)/retx-mutant-tests.txt \
	    --logs $(BUILD)/tb_upgrade/retx-baseline --jobs $(RETX_BASE_JOBS) --timeout 2400 > $(BUILD)/retx-baseline.out || true
	cat $(BUILD)/retx-baseline.out
	python3 flow/mutants.py run --table $(RETX_TABLE) --missed $(RETX_MISSED) --build $(BUILD)/mutants-retx \
	    --jobs $(RETX_JOBS) --baseline $(BUILD)/retx-baseline.out --sim false --pins false \
	    --sim-upgrade "$(MAKE) -f tb/tb.mk tb-build BUILD=build TB_IMAGE=upgrade; python3 tb/run_tests.py \
	        --binary build/tb_upgrade/obj/tb_top --list {list} --logs build/tb_upgrade/logs --jobs 1 \
	        --stop-on-error --timeout 2400"

# FULL-SIZE RUNS, outside CI
pnr: $(foreach image,$(IMAGES),$(BUILD)/$(image)/linecard.json)
	for image in $(IMAGES); do for seed in $(SEEDS); do \
	    sh flow/pnr.sh $(BUILD)/$$image/linecard.json $(BUILD)/$$image/seed$$seed $$seed \
	        > $(BUILD)/$$image/seed$$seed.out 2>&1 & \
	done; done; wait; python3 flow/timing_summary.py $(BUILD)

release: test synth-units pnr

# Protocol models and link statistics, outside CI
model:
	$(MAKE) -C formal/murphi model

# Register bridge proof for LATENCY 1 to 4 and the register access unit bench,
# each with a planted fault that it must catch
.PHONY: regaccess-check
regaccess-check:
	$(MAKE) -C formal/bridge check BUILD=$(abspath $(BUILD))/formal
	$(MAKE) -C tb/unit check BUILD=$(abspath $(BUILD))/unit

stats:
	$(MAKE) -C model stats BUILD=$(abspath $(BUILD))/model

clean:
	rm -rf $(BUILD)/shipping $(BUILD)/upgrade $(BUILD)/tb $(BUILD)/mutants $(BUILD)/mutants-retx $(PORTS)
