# engine placement
# place_macro puts the pins of the mirrored copies on the routing tracks too.
source [file join [file dirname [info script]] plan.tcl]

foreach {name x y orientation} [pcl_engine_places] {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != $::pcl_plan(engine) } {
    utl::error FLW 911 "no $::pcl_plan(engine) instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
