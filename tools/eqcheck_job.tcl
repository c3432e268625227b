# Equivalence job writer

lassign $argv stage netlist results check threads budget
set liberty [lrange $argv 6 end]
set check_dir $results/$check

# Copy the netlist into the check folder
# The chains of a layout netlist drive scan_out, so it is taken off the ports, as it is off the
# reference's, and the job holds scan_en low. Only the functional logic is compared.
set source [open $netlist r]
set text [read $source]
close $source
if {$stage eq "layout"} {
  if {![regexp {module\s+ocana_cmp\s*\(([^;]*)\);} $text -> ports]} {
    error "no ocana_cmp module header in $netlist"
  }
  set trimmed [regsub -all {\s*,\s*scan_out\M|\mscan_out\s*,\s*} $ports ""]
  set text [string map [list $ports $trimmed] $text]
  if {[regsub {output\s+(\[[^\]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text] != 1} {
    error "no scan_out output in $netlist"
  }
}
set copy [open $check_dir/net.v w]
puts -nonewline $copy $text
close $copy
puts "eqcheck job: $stage netlist $netlist copied to $check_dir/net.v"

# Fill in the job template
set template [open [file join [file dirname [info script]] eqcheck.yaml] r]
set job [read $template]
close $template
set quoted [join [lmap file $liberty { string cat ' $file ' }] ", "]
set job [string map [list \
  @CHECK@ $check \
  @LIBERTY@ $quoted \
  @HINTS@ 1_synth.stages \
  @THREADS@ $threads \
  @BUDGET@ $budget] $job]
if {$stage eq "layout"} {
  append job "constants: {scan_en: 0}\n"
  append job "ignored_cells: \['TAPCELL*', 'FILLER*', 'DECAP*'\]\n"
}
set output [open $check_dir/job.yaml w]
puts -nonewline $output $job
close $output
puts "eqcheck job: $check_dir/job.yaml"
