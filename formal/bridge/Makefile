HERE  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT  := $(HERE)/../..
BUILD ?= $(ROOT)/build/formal
TASKS := latency1 latency2 latency3 latency4 latency5 reach

.PHONY: check broken $(TASKS)

check: $(TASKS) broken

$(TASKS):
	rm -rf $(BUILD)/bridge_$@
	mkdir -p $(BUILD)
	cd $(HERE) && sby -d $(BUILD)/bridge_$@ -f bridge.sby $@ > $(BUILD)/bridge_$@.log 2>&1 \
	    || { tail -20 $(BUILD)/bridge_$@.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(BUILD)/bridge_$@.log

# Planted bridge faults that the proof must catch: the mgmt side takes back an
# outstanding request when another is offered, or the domain side answers in
# the cycle after the capture, before a reset there can have been seen
FAULT_takeback := s/^        if (start \&\& !busy) begin$$/        if (start \&\& busy) request <= ack_sync;\n&/
FAULT_early    := s/^    wire settled   = settling\[1\];$$/    wire settled   = settling[0];/

broken: broken-takeback broken-early

broken-%:
	rm -rf $(BUILD)/broken_$*
	mkdir -p $(BUILD)/broken_$*
	sed '$(FAULT_$*)' $(ROOT)/rtl/mgmt/reg_bridge.v > $(BUILD)/broken_$*/reg_bridge.v
	! cmp -s $(ROOT)/rtl/mgmt/reg_bridge.v $(BUILD)/broken_$*/reg_bridge.v
	sed 's#^../../rtl/mgmt/reg_bridge.v$$#$(BUILD)/broken_$*/reg_bridge.v#; s#^bridge_check.sv$$#$(HERE)/bridge_check.sv#' \
	    $(HERE)/bridge.sby > $(BUILD)/broken_$*/bridge.sby
	cd $(BUILD)/broken_$* && sby -d $(BUILD)/broken_$*/run -f bridge.sby latency1 > $(BUILD)/broken_$*/run.log 2>&1; \
	    grep -q "failed assertion" $(BUILD)/broken_$*/run.log && grep -q "DONE (FAIL, rc=2)" $(BUILD)/broken_$*/run.log \
	    || { echo "the proof passed the planted bridge fault $*"; tail -20 $(BUILD)/broken_$*/run.log; exit 1; }
