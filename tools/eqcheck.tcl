# Equivalence of a netlist with the RTL

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Take the ports out of the top's header and turn their declarations into wires
proc remove_outputs {text top ports} {
  if {![regexp -indices "module\\s+\\\\?$top\\s*\\(\[^;\]*\\)\\s*;" $text header]} {
    error "no header of module $top"
  }
  lassign $header first last
  set names [string range $text [expr {[string first ( $text $first] + 1}] [expr {[string last ) $text $last] - 1}]]
  set kept [lmap name [split $names ,] { if {[string trim $name] in $ports} continue; string trim $name }]
  set text [string replace $text $first $last "module $top ([join $kept {, }]);"]
  foreach port $ports {
    if {![regsub "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
      error "no output $port in the netlist"
    }
  }
  return $text
}

# Resolve links, since the checker refuses a path through one
set work [file dirname [file normalize [file join $env(EQ_DIR) job.yaml]]]
set inputs [file join $work in]
file delete -force $inputs [file join $work pass]
file mkdir $inputs
set top $env(EQ_TOP)
set removed {scan_out}
puts "eqcheck: $env(EQ_NETLIST) against the RTL of $top in $work"

# Copy the libraries below the working folder
set libraries {}
foreach library $env(EQ_LIBS) {
  file copy -force [file normalize $library] $inputs
  lappend libraries "'in/[file tail $library]'"
}

# Write the reference without the scan outputs
set lib_words {}
foreach library $env(EQ_LIBS) {
  lappend lib_words --lib [file normalize $library]
}
set rtl [lmap file $env(EQ_RTL) { file normalize $file }]
puts "eqcheck: writing the reference"
exec gatesyn ref --top $top {*}$lib_words --remove-port {*}$removed \
  --findings $inputs/ref.findings -o $inputs/ref.v {*}$rtl >@ stdout 2>@ stderr

# Copy the netlist without the scan outputs
write_text $inputs/net.v [remove_outputs [read_text $env(EQ_NETLIST)] $top $removed]

# Copy the synthesis stages as hints
file copy -force [file normalize $env(EQ_STAGES)] $inputs/stages

# Let an x of the RTL take any value where the reference has open values
set findings [read_text $inputs/ref.findings]
set golden_x free
foreach kind {x undriven full_case parallel_case} {
  if {[regexp -line "^$kind\\M" $findings]} {
    set golden_x dont_care
  }
}
puts "eqcheck: golden_x $golden_x"

# Fill in the job
set clocks [lmap clock $env(EQ_CLOCKS) { string cat ' $clock ' }]
set job [string map [list \
  @TOP@ $top \
  @LIBS@ [join $libraries {, }] \
  @GOLDEN_X@ $golden_x \
  @CLOCKS@ [join $clocks {, }] \
  @THREADS@ $env(EQ_THREADS) \
  @WALL_S@ $env(EQ_WALL_S)] [read_text [file join [file dirname [info script]] eqcheck_job.yaml]]]
write_text $work/job.yaml $job

# Run the proof, where only exit 0 passes
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  if {![string is integer -strict $code]} {
    set code 5
  }
}
if {$code == 0} {
  write_text $work/pass "equivalent\n"
  puts "eqcheck: PASS, $env(EQ_NETLIST) equals the RTL"
} else {
  puts "eqcheck: FAIL, exit $code (1 differs, 2 no answer, 3 netlist refused, 4 job or golden refused, 5 could not run)"
}
exit $code
