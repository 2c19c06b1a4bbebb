# Scan flop swap on the loaded design
# Every flop is rebuilt as its scan twin under the same name, with its nets and with SCE on
# scan_en. SCD stays open until the chains are stitched after global placement.

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
set other_sequential {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
    lappend other_sequential "[$inst getName] ($master_name)"
  }
}

# A flop or latch without a scan twin would fall out of every chain
if {[llength $other_sequential]} {
  utl::error FLW 10 "no scan twin for:\n[join [lrange $other_sequential 0 19] \n]"
}

foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

utl::info FLW 11 "[llength $flops] flops swapped for scan flops"
