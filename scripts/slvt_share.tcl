# Share of SLVT cells among the placed standard cells of a database. Fails
# above the specification's 25%.
set db_file $::env(CHECK_DB)
set limit 0.25
read_db $db_file

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$total == 0} {
  puts "FAIL: no standard cells in $db_file"
  exit 1
}
set share [expr {double($slvt) / $total}]
puts [format "SLVT %d of %d standard cells, %.1f%%" $slvt $total [expr {100 * $share}]]
if {$share > $limit} {
  puts "FAIL: above [expr {100 * $limit}]%"
  exit 1
}
puts "PASS"
