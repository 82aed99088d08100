# Netlist of a stage's database, for counting its cells
#
# Usage: the router, with STAGE_ODB (a database of the flow) and STAGE_NETLIST (the Verilog to
# write). Physical-only cells stay in the netlist; the counter leaves them out.

foreach name {STAGE_ODB STAGE_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "stage_netlist: $name is not set" }
}
if {![file readable $::env(STAGE_ODB)]} { error "stage_netlist: cannot read $::env(STAGE_ODB)" }
read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_NETLIST)
puts "stage_netlist: wrote $::env(STAGE_NETLIST) from $::env(STAGE_ODB)"
