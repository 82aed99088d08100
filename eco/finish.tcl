# Metal-only patch: database and netlist of the patched DEF

proc say {text} { puts "finish: $text" }

proc fail {text} {
  puts "finish: FAIL, $text"
  exit 1
}

foreach name {ECO_DEF ECO_ODB ECO_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(ECO_DEF)]} {
  fail "can't read $::env(ECO_DEF)"
}

# Kit views and the physical cells that the netlist leaves out, as the flow names them
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
say "read [llength [$block getInsts]] instances and [llength [$block getNets]] nets"

write_db $::env(ECO_ODB)
write_verilog -remove_cells [concat $filler_cells $decap_masters [list $tap_cell]] $::env(ECO_NETLIST)
say "wrote $::env(ECO_ODB) and $::env(ECO_NETLIST)"
