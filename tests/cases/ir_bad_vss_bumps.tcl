# VSS fed at its first bump pad only

set expected_failures {VSS}

set first [lindex [dict get $sources VSS] 0]
set kept {}
foreach point [dict get $sources VSS] {
  if {abs([lindex $point 1] - [lindex $first 1]) < $pad_size && abs([lindex $point 2] - [lindex $first 2]) < $pad_size} {
    lappend kept $point
  }
}
dict set sources VSS $kept
