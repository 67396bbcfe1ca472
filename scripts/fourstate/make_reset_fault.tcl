# ================================================================
#  make_reset_fault.tcl  RTL copy with one reset branch removed
# ================================================================

# The always_ff block whose reset branch assigns NAME loses its reset, so
# its registers keep their unknown start value.

set options [dict create -file rtl/nefta_beat_pipe.sv -register head_valid_q -out ""]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts stderr "unknown option $key"
    exit 2
  }
  dict set options $key $value
}
dict with options {}

set channel [open ${-file}]
set text [read $channel]
close $channel

# ----------------------------------------------------------------
#  Reset branch
# ----------------------------------------------------------------

set assignment [string first "${-register} <= " $text]
set header     [string last "always_ff @(" $text $assignment]
set branch     [string first "end else begin" $text $assignment]
if {$assignment < 0 || $header < 0 || $branch < 0} {
  puts stderr "no reset branch assigns ${-register} in ${-file}"
  exit 1
}
set opening [string range $text $header [expr {$branch + [string length "end else begin"] - 1}]]
if {![regexp {^always_ff @\(posedge (\w+) or negedge \w+\) begin\s+if \(!\w+\) begin} $opening -> clock]} {
  puts stderr "block of ${-register} is not an asynchronous reset block"
  exit 1
}

# ----------------------------------------------------------------
#  Rewrite
# ----------------------------------------------------------------

set text [string replace $text $header [expr {$branch + [string length "end else begin"] - 1}] \
  "always_ff @(posedge $clock) begin\n    begin"]

file mkdir [file dirname ${-out}]
set channel [open ${-out} w]
puts -nonewline $channel $text
close $channel
puts "wrote ${-out}: reset of ${-register} removed"
