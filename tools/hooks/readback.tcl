# The router's own netlist ECO: it pairs registers, blocks and ports by name, proves which nets
# still carry the same signal, and adds and removes only what the new netlist needs
set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "update_netlist: $changed_nets nets with other pins"
