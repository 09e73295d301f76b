# Top grid trim and symbol bus

source $::env(FLOW_SCRIPTS)/pdn_trim_top.tcl
source $::env(FLOW_SCRIPTS)/symbol_bus.tcl
