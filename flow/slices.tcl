# SLICE PLACEMENT
source $::env(BLFF_FLOW)/slice_sites.tcl

set sites [slice_sites]
foreach site $sites {
  lassign $site inst x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "Slices: [llength $sites] registers fixed at their sites"

source $::env(BLFF_FLOW)/passthru_repeaters.tcl
source $::env(BLFF_FLOW)/output_sites.tcl
