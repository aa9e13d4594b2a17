# SCAN FLIP-FLOPS
# Every sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1 with its scan enable on
# scan_en, and so does any sg13g2_dfrbpq_2 that a repair may have made of one.
# The scan data pins stay open until the chains are stitched after the first
# global placement. The swap is done on the database before the power grid,
# because the tool's own scan replacement fails on this kit once the grid
# exists.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

set names [lmap inst [$block getInsts] {
  if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} continue
  $inst getName
}]
foreach name $names {
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
puts "Scan: [llength $names] flip-flops swapped to [$scan_master getName]"
