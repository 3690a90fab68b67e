proc finish {passed} {
  puts "banned_cells: [expr {$passed ? {PASS} : {FAIL}}]"
  exit [expr {$passed ? 0 : 1}]
}

foreach name {BANNED_ODB BANNED_LIST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "banned_cells: no file given in $name"
    finish 0
  }
}

set banned {}
set handle [open $::env(BANNED_LIST)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend banned [string trim $line]
  }
}
close $handle
if {[llength $banned] == 0} {
  puts "banned_cells: $::env(BANNED_LIST) lists no cell"
  finish 0
}

if {[catch {read_db $::env(BANNED_ODB)} message]} {
  puts "banned_cells: cannot read $::env(BANNED_ODB): $message"
  finish 0
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "banned_cells: $::env(BANNED_ODB) holds no placed block"
  finish 0
}

# instances by master
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} {
    dict lappend found $master [$inst getName]
  }
}

set total 0
dict for {master names} $found {
  puts [format "banned_cells: %-40s %5d  %s" $master [llength $names] [join [lrange $names 0 4] " "]]
  incr total [llength $names]
}
puts [format "banned_cells: %d instances of %d banned masters in %d cells" $total [llength $banned] [llength [$block getInsts]]]
finish [expr {$total == 0}]
