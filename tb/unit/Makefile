HERE    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT    := $(HERE)/../..
BUILD   ?= $(ROOT)/build/unit
RTL     := $(addprefix $(ROOT)/rtl/, mgmt/mgmt_top.v mgmt/reg_bridge.v mgmt/lane_copy.v mgmt/spi_slave.v \
                                     mgmt/clock_monitor.v mgmt/mdio_master.v common/sync_level.v)
HUB     := $(ROOT)/rtl/mgmt/reg_hub.v
BENCH   := $(HERE)/reg_access_tb.sv

.PHONY: check regaccess regaccess-broken

check: regaccess regaccess-broken

# Lane register buses at latency 1 and at 4
regaccess:
	mkdir -p $(BUILD)
	for latency in 1 4; do \
	    iverilog -g2012 -P reg_access_tb.LANE_LATENCY=$$latency -o $(BUILD)/reg_access_$$latency.vvp \
	        $(BENCH) $(RTL) $(HUB) || exit 1; \
	    vvp -n $(BUILD)/reg_access_$$latency.vvp > $(BUILD)/reg_access_$$latency.log 2>&1; \
	    cat $(BUILD)/reg_access_$$latency.log; \
	    grep -q "^reg_access_tb: PASS" $(BUILD)/reg_access_$$latency.log || exit 1; \
	done

# A hub that issues to a domain with an access outstanding or an unread late
# outcome must fail the same bench
regaccess-broken:
	mkdir -p $(BUILD)/broken
	sed 's/end else if (expire || late\[domain\] || abandoned\[domain\]) begin/end else if (expire) begin/' \
	    $(HUB) > $(BUILD)/broken/reg_hub.v
	! cmp -s $(HUB) $(BUILD)/broken/reg_hub.v
	iverilog -g2012 -o $(BUILD)/broken/reg_access.vvp $(BENCH) $(RTL) $(BUILD)/broken/reg_hub.v
	vvp -n $(BUILD)/broken/reg_access.vvp > $(BUILD)/broken/reg_access.log 2>&1 || true
	grep "FAIL" $(BUILD)/broken/reg_access.log
	grep -q "^reg_access_tb: FAIL" $(BUILD)/broken/reg_access.log
