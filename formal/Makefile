# Proofs that a surviving mutant changes no output, run with SymbiYosys.
# Run by make formal at the top; not part of CI.

BUILD ?= ../build/formal

RTL = ../rtl/lfu_index.sv ../rtl/lfu_ingress.sv ../rtl/lfu_clock_gate.sv

.PHONY: all clean
all: $(BUILD)/index_cost.done $(BUILD)/eco1_timer.done

# The mutant of rtl/lfu_index.sv writes slot_cost on every flit. The control
# ingress gives every flit its own parsed cost, which breaks the rule that the
# index proof rests on.
INDEX_COST = index_cost.sby index_cost_miter.sv ingress_cost.sv cost_monitor.sv icg_cell.sv

$(BUILD)/index_cost.done: $(INDEX_COST) $(RTL)
	mkdir -p $(BUILD)
	cp $(INDEX_COST) $(RTL) $(BUILD)/
	sed -e 's/^module lfu_index /module lfu_index_cost_every_flit /' \
	    -e '/^        slot_cost\[write_slot\]   <= write_cost;$$/d' \
	    -e 's/^      slot_end\[write_slot\] <= tail_ptr\[8:0\];$$/&\n      slot_cost[write_slot] <= write_cost;/' \
	    ../rtl/lfu_index.sv > $(BUILD)/lfu_index_cost_every_flit.sv
	test $$(diff ../rtl/lfu_index.sv $(BUILD)/lfu_index_cost_every_flit.sv | grep -c '^[<>]') -eq 4
	sed -e 's/^  assign flit_cost    = main_sop ? parsed_cost : tlp_cost;$$/  assign flit_cost    = parsed_cost;/' \
	    ../rtl/lfu_ingress.sv > $(BUILD)/lfu_ingress_parsed_cost.sv
	! cmp -s ../rtl/lfu_ingress.sv $(BUILD)/lfu_ingress_parsed_cost.sv
	cd $(BUILD) && sby -f index_cost.sby
	grep -q '^PASS' $(BUILD)/index_cost_ingress/status
	grep -q '^PASS' $(BUILD)/index_cost_index/status
	grep -q '^FAIL' $(BUILD)/index_cost_ingress_control/status
	grep -q '^FAIL' $(BUILD)/index_cost_index_control/status
	touch $@

clean:
	rm -rf $(BUILD)

# the port controller's timeout counts
ECO1_CTRL = ../rtl/lfu_port_ctrl.sv

$(BUILD)/eco1_timer.done: eco1_timer.sby eco1_timer_check.sv $(ECO1_CTRL)
	mkdir -p $(BUILD)
	cp eco1_timer.sby eco1_timer_check.sv $(ECO1_CTRL) $(BUILD)/
	sed -e "s/long_prescale == 6'd63 \&\& long_ticks != 16'hFFFF/long_prescale == 6'd63/" \
	    $(ECO1_CTRL) > $(BUILD)/lfu_port_ctrl_wraps.sv
	! cmp -s $(ECO1_CTRL) $(BUILD)/lfu_port_ctrl_wraps.sv
	cd $(BUILD) && sby -f eco1_timer.sby
	grep -q '^PASS' $(BUILD)/eco1_timer_timer/status
	grep -q '^PASS' $(BUILD)/eco1_timer_saturation/status
	grep -q '^FAIL' $(BUILD)/eco1_timer_saturation_control/status
	touch $@
