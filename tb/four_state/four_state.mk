FOUR_STATE_DIR ?= build/four_state

.PHONY: four-state four-state-rtl four-state-netlist four-state-fails

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	tb/four_state/run.sh $(FOUR_STATE_DIR)/rtl

# the top's final netlist with the lane's final netlist in its eight instances
four-state-netlist:
	tb/four_state/run.sh --netlist $(TOP_NETLIST) $(LANE_NETLIST) $(FOUR_STATE_DIR)/netlist

# the same checks with the owed-credit reset cut, in a copy of the RTL and of the top netlist, which must fail
four-state-fails:
	tb/four_state/run.sh --broken $(FOUR_STATE_DIR)/broken
	tb/four_state/run.sh --broken --netlist $(TOP_NETLIST) $(LANE_NETLIST) $(FOUR_STATE_DIR)/broken_netlist
