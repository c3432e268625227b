# Surviving mutant copies

set root [file normalize [file join [file dirname [info script]] .. ..]]

# Take the design file, the repository's own unless -design names another
set design_file [file join $root design.json]
if {[lindex $argv 0] eq "-design"} {
  set design_file [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh tests/proofs/mutate.tcl ?-design FILE? NUMBER OUT_DIR ?proof?"
  exit 2
}
lassign $argv number out_dir style

# Mutants of the sign-off draw that no bench run catches
# Each edit is a file of the copy, the exact text that it holds, its replacement, and how often
# the text occurs if not once. A mutant of one instance of a shared module gets a renamed copy of
# that module, and of every module above it, so that the other instances keep the original.
# Mutant 104 enables the FREE write of a later branch together with the FILL write of slot 0,
# and the later write wins, so slot 0 of lane 1 enters FREE where it would enter FILL.
# Number 0 is the design itself.
set mutants {
  95 {
    {cmp_gather.sv
      "        read_address <= 8'd255;\n        final_address <= head_final_address;\n"
      "        read_address <= 8'd255;\n"}
    {cmp_gather.sv
      "      slots <= slots + {2'd0, issue} - {2'd0, pop};\n"
      "      slots <= slots + {2'd0, issue} - {2'd0, pop};\n      final_address <= head_final_address;\n"}
  }
  99 {
    {cmp_word_cdc_mutant.sv "module cmp_word_cdc #(" "module cmp_word_cdc_mutant #("}
    {cmp_word_cdc_mutant.sv "        dst_valid <= 1'b1;\n" "        dst_valid <= 1'b0;\n"}
    {ocana_cmp.sv "  cmp_word_cdc #(\n    .WIDTH (161)\n  ) u_stat_cdc ("
      "  cmp_word_cdc_mutant #(\n    .WIDTH (161)\n  ) u_stat_cdc ("}
  }
  104 {
    {cmp_lane_control_mutant.sv "module cmp_lane_control (" "module cmp_lane_control_mutant ("}
    {cmp_lane_control_mutant.sv "        input_state\[j\] <= INPUT_FILL;\n" "        input_state\[j\] <= j == 0 ? 3'd0 : INPUT_FILL;\n"}
    {cmp_lane_mutant.sv "module cmp_lane #(" "module cmp_lane_mutant #("}
    {cmp_lane_mutant.sv "  cmp_lane_control u_control (" "  cmp_lane_control_mutant u_control ("}
    {ocana_cmp.sv "  cmp_lane #(\n    .DICT_DEPTH (DICT_DEPTH)\n  ) u_lane1 ("
      "  cmp_lane_mutant #(\n    .DICT_DEPTH (DICT_DEPTH)\n  ) u_lane1 ("}
  }
  0 {}
}

# Formal models for both copies of a proof
# A page buffer becomes a black box, whose pins the proof compares. A clock gate becomes an
# enable of the flip-flops behind it, which is exact for an enable that comes from the same
# clock, as the latch of the gate cell holds it while the clock is low.
set proof_edits {
  {cmp_sram_256x128.sv "module cmp_sram_256x128 (" "(* blackbox *)\nmodule cmp_sram_256x128 ("}
  {cmp_clock_gate.sv
    "  ICGx1_ASAP7_75t_L u_icg (\n    .CLK  (clk),\n    .ENA  (enable),\n    .SE   (test_enable),\n    .GCLK (gated_clk)\n  );\n"
    "  assign gated_clk = enable | test_enable;\n"}
  {cmp_dictionary.sv "always_ff @(posedge gated_clk) begin" "always_ff @(posedge clk) if (gated_clk) begin" 1}
  {cmp_packer.sv "always_ff @(posedge gated_clk) begin" "always_ff @(posedge clk) if (gated_clk) begin" 5}
}

if {![dict exists $mutants $number]} {
  puts stderr "mutate: no edits known for mutant $number"
  exit 2
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Copy the design files in their order
set design [read_file $design_file]
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> listed]} {
  error "mutate: no file list in $design_file"
}
set sources [lmap {quoted source} [regexp -all -inline {"([^"]+)"} $listed] {set source}]
if {[llength $sources] == 0} {
  error "mutate: empty file list in $design_file"
}
file delete -force $out_dir
file mkdir $out_dir/rtl
set texts [dict create]
foreach source $sources {
  dict set texts [file tail $source] [read_file [file join $root $source]]
}

# Start the renamed copies from their originals
set order [lmap source $sources {file tail $source}]
foreach {copy original} {cmp_word_cdc_mutant.sv cmp_word_cdc.sv cmp_lane_control_mutant.sv cmp_lane_control.sv
                         cmp_lane_mutant.sv cmp_lane.sv} {
  foreach edit [dict get $mutants $number] {
    if {[lindex $edit 0] eq $copy && ![dict exists $texts $copy]} {
      dict set texts $copy [dict get $texts $original]
      set order [linsert $order [lsearch $order ocana_cmp.sv] $copy]
    }
  }
}

# Apply the edits, each of which must match as often as it says, else once
set edits [dict get $mutants $number]
if {$style eq "proof"} {
  set edits [concat $edits $proof_edits]
} elseif {$style ne ""} {
  puts stderr "mutate: unknown style $style"
  exit 2
}
foreach edit $edits {
  lassign $edit file from to expected
  if {$expected eq ""} {
    set expected 1
  }
  set text [dict get $texts $file]
  set count 0
  set start 0
  while {[set found [string first $from $text $start]] >= 0} {
    incr count
    set start [expr {$found + 1}]
  }
  if {$count != $expected} {
    error "mutate: $file holds the text to edit $count times, expected $expected:\n$from"
  }
  set text [string map [list $from $to] $text]
  dict set texts $file $text
}

# Remove the macro from the page buffer wrapper
# Release 1.4's copy clocks the macro from a gate, so the instance is found by its name and not
# by its exact text. It must still occur exactly once.
if {$style eq "proof"} {
  set text [dict get $texts cmp_sram_256x128.sv]
  set instance {\n  fakeram_256x128 u_macro \([^;]*\);\n}
  set count [regexp -all $instance $text]
  if {$count != 1} {
    error "mutate: cmp_sram_256x128.sv holds $count instances of the macro, expected 1"
  }
  regsub $instance $text "\n" text
  dict set texts cmp_sram_256x128.sv $text
  lappend edits $instance
}

foreach file $order {
  write_file $out_dir/rtl/$file [dict get $texts $file]
}
write_file $out_dir/files.f "[join [lmap file $order {file join rtl $file}] \n]\n"
set models [expr {$style eq "proof" ? " with proof models" : ""}]
puts "mutate: mutant $number$models, [llength $edits] edits, [llength $order] files in $out_dir"
