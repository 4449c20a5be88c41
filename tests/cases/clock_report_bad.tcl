# A final database spoiled on purpose, for the clock report to reject: three
# delay cells in series on the clock pin of one clk register on a buffered
# branch, which puts it well behind the rest and widens the spread. The new
# nets have no parasitics in the layout's SPEF, so the cells count at pin
# load alone.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

set register ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && ![string match useful_skew* [[$driver getInst] getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  puts "clock_report_bad: no register on a buffered clock branch"
  exit 1
}

set clock_pin [$register findITerm CLK]
lassign [$register getLocation] x y
for {set index 0} {$index < 3} {incr index} {
  set net [$clock_pin getNet]
  set cell [odb::dbInst_create $block $delay_cell clock_spoil_$index]
  set output [odb::dbNet_create $block clock_spoil_$index]
  $output setSigType CLOCK
  $clock_pin disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $clock_pin connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
puts "clock_report_bad: three delay cells on [$register getName]/CLK"

write_db $::env(BAD_ODB)
