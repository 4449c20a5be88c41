# Swap every plain flop for its scan twin. The SDF masters have two more pins
# than DFFHQN and DFFLQN, so odb refuses swapMaster: each flop is rebuilt under its own
# name instead. The reset synchronizers stay plain flops and out of the chains,
# so that scan never drives a domain's reset.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match *reset_sync* [$inst getName]] || ![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
    if {[regexp {^DFF} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH or SDFL"
foreach line $kept {
  puts "scan_swap: left out $line"
}
