NETLIST_SIM_BUILD ?= build/netlist_sim
LANE_NETLIST ?= build/sar_lane/final.v
TOP_NETLIST ?= build/sicuani_sar/final.v
LANE_CHAINS ?= build/sar_lane/scan_chains.csv
TOP_CHAINS ?= build/sicuani_sar/scan_chains.csv

SCAN_SHIFT := tclsh tb/netlist/scan_shift.tcl
SCAN_BAD := $(NETLIST_SIM_BUILD)/scan_bad

.PHONY: scan-shift-lane scan-shift-top scan-shift-fails rate-switch-netlist rate-switch-netlist-fails

scan-shift-lane:
	$(SCAN_SHIFT) -level lane -work $(NETLIST_SIM_BUILD)/scan_lane -lane_netlist $(LANE_NETLIST) -lane_chains $(LANE_CHAINS)

scan-shift-top:
	$(SCAN_SHIFT) -level top -work $(NETLIST_SIM_BUILD)/scan_top -top_netlist $(TOP_NETLIST) -top_chains $(TOP_CHAINS) \
	  -lane_netlist $(LANE_NETLIST) -lane_chains $(LANE_CHAINS)

# the check must fail, and for the right reason, on a chain fed from its neighbour's scan input, on a
# chain that skips its first flop, on a chain list without chain 23 and without a chain list
# The scan inputs of a routed lane reach their first flops through hold buffers, so the crossed input is
# made at the port's first load and the skip at the flop that the chain list names first.
scan-shift-fails:
	@mkdir -p $(SCAN_BAD)
	sed '0,/(scan_in\[0\])/s//(scan_in[1])/' $(LANE_NETLIST) > $(SCAN_BAD)/crossed.v
	! cmp -s $(LANE_NETLIST) $(SCAN_BAD)/crossed.v
	! $(SCAN_SHIFT) -level lane -work $(SCAN_BAD)/crossed -lane_netlist $(SCAN_BAD)/crossed.v \
	  -lane_chains $(LANE_CHAINS) > $(SCAN_BAD)/crossed.log
	grep -x 'scan_shift_sim lane: 24 chains, 23 pass, .*' $(SCAN_BAD)/crossed.log
	grep '^chain 0: length ' $(SCAN_BAD)/crossed.log

	gawk -v RS=';' -v ORS=';' -v first="$$(gawk -F, '$$1 == "0" { gsub(/\\/, "", $$4); print $$4 }' $(LANE_CHAINS))" \
	  'FNR == NR && first != "" && index($$0, first " ") && match($$0, /\.SI\(([^)]+)\)/, input) && match($$0, /\.QN\(([^)]+)\)/, net) { \
	     source = input[1]; output = net[1] } \
	  FNR != NR && output != "" && index($$0, ".SI(" output ")") && !done { sub(/\.SI\([^)]+\)/, ".SI(" source ")"); done = 1 } \
	  FNR != NR { print }' $(LANE_NETLIST) $(LANE_NETLIST) | head -c -1 > $(SCAN_BAD)/skipped.v
	! cmp -s $(LANE_NETLIST) $(SCAN_BAD)/skipped.v
	! $(SCAN_SHIFT) -level lane -work $(SCAN_BAD)/skipped -lane_netlist $(SCAN_BAD)/skipped.v \
	  -lane_chains $(LANE_CHAINS) > $(SCAN_BAD)/skipped.log
	grep -x 'scan_shift_sim lane: 24 chains, 23 pass, .*' $(SCAN_BAD)/skipped.log
	grep '^chain 0: length ' $(SCAN_BAD)/skipped.log

	grep -v '^23,' $(LANE_CHAINS) > $(SCAN_BAD)/missing_chain.csv
	! $(SCAN_SHIFT) -level lane -work $(SCAN_BAD)/lists -lane_netlist $(LANE_NETLIST) \
	  -lane_chains $(SCAN_BAD)/missing_chain.csv > $(SCAN_BAD)/missing_chain.log
	grep 'FAIL, chain 23 is missing' $(SCAN_BAD)/missing_chain.log
	rm -f $(SCAN_BAD)/absent.csv
	! $(SCAN_SHIFT) -level lane -work $(SCAN_BAD)/lists -lane_netlist $(LANE_NETLIST) \
	  -lane_chains $(SCAN_BAD)/absent.csv > $(SCAN_BAD)/absent.log
	grep 'FAIL, chain list .* is missing' $(SCAN_BAD)/absent.log

RATE_SWITCH := tclsh tb/netlist/rate_switch.tcl
RATE_BAD := $(NETLIST_SIM_BUILD)/rate_switch_bad

rate-switch-netlist:
	$(RATE_SWITCH) -work $(NETLIST_SIM_BUILD)/rate_switch -top_netlist $(TOP_NETLIST) -lane_netlist $(LANE_NETLIST)

# the check must fail on a lane whose clock gates take the select ahead of the mux synchronizers
rate-switch-netlist-fails:
	@mkdir -p $(RATE_BAD)
	sed -e 's/\.B(\\u_tx_clock_mux\.enable_tx\(50\|25\) )/.B(\\u_tx_clock_mux.want_tx\1 )/' $(LANE_NETLIST) > $(RATE_BAD)/sar_lane.v
	test $$(grep -c 'want_tx[0-9]* )' $(RATE_BAD)/sar_lane.v) -gt $$(grep -c 'want_tx[0-9]* )' $(LANE_NETLIST))
	! $(RATE_SWITCH) -work $(RATE_BAD) -top_netlist $(TOP_NETLIST) -lane_netlist $(RATE_BAD)/sar_lane.v \
	  > $(RATE_BAD)/result.log
	grep -E '^lane [0-7] transmit clock (high|low) phase of ' $(RATE_BAD)/result.log
	grep -E '^lane [0-7]: shortest phase [0-9]+ ps, .*FAIL$$' $(RATE_BAD)/result.log
	grep '^rate_switch_sim: .*FAIL' $(RATE_BAD)/result.log
