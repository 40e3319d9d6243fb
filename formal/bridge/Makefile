HERE  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT  := $(HERE)/../..
BUILD ?= $(ROOT)/build/formal
TASKS := latency1 latency2 latency3 latency4 reach

.PHONY: check broken $(TASKS)

check: $(TASKS) broken

$(TASKS):
	rm -rf $(BUILD)/bridge_$@
	mkdir -p $(BUILD)
	cd $(HERE) && sby -d $(BUILD)/bridge_$@ -f bridge.sby $@ > $(BUILD)/bridge_$@.log 2>&1 \
	    || { tail -20 $(BUILD)/bridge_$@.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(BUILD)/bridge_$@.log

# A bridge whose mgmt side takes back an outstanding request must fail the proof
broken:
	rm -rf $(BUILD)/broken
	mkdir -p $(BUILD)/broken
	sed 's/^        if (start && !busy && !mgmt_rst) begin$$/        if (busy \&\& mgmt_rst) request <= ack_sync;\n&/' \
	    $(ROOT)/rtl/mgmt/reg_bridge.v > $(BUILD)/broken/reg_bridge.v
	! cmp -s $(ROOT)/rtl/mgmt/reg_bridge.v $(BUILD)/broken/reg_bridge.v
	sed 's#^../../rtl/mgmt/reg_bridge.v$$#$(BUILD)/broken/reg_bridge.v#; s#^bridge_check.sv$$#$(HERE)/bridge_check.sv#' \
	    $(HERE)/bridge.sby > $(BUILD)/broken/bridge.sby
	cd $(BUILD)/broken && sby -d $(BUILD)/broken/run -f bridge.sby latency1 > $(BUILD)/broken/run.log 2>&1; \
	    grep -q "failed assertion" $(BUILD)/broken/run.log && grep -q "DONE (FAIL, rc=2)" $(BUILD)/broken/run.log \
	    || { echo "the proof passed a bridge that takes back its request"; tail -20 $(BUILD)/broken/run.log; exit 1; }
