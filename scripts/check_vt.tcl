set design_file $::env(CHECK_VT_INPUT)
set limit_pct [expr {[info exists ::env(CHECK_VT_LIMIT_PCT)] ? $::env(CHECK_VT_LIMIT_PCT) : 35.0}]

# cell masters
# Fill, tap and decap cells are physical only and are not counted, nor are the macros.
set masters {}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} else {
  set channel [open $design_file]
  set text [read $channel]
  close $channel
  foreach {match master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $text] {
    lappend masters $master
  }
}

set counts [dict create L 0 R 0 SL 0 SRAM 0]
foreach master $masters {
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavor]} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  dict incr counts $flavor
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "check_vt: FAIL: no standard cell found in $design_file"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), limit %.1f%%" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit_pct]
if {$share > $limit_pct} {
  puts "check_vt: FAIL: SLVT share over the limit"
  exit 1
}
puts "check_vt: PASS"
exit 0
