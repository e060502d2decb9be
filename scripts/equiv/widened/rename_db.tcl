# Rename the widened-memory flops of a database
# WIDENED_MAP holds 'widened_name rtl_name' lines; WIDENED_IN and WIDENED_OUT
# name the databases. Each flop takes a temporary name first, because a
# widened name can be another flop's RTL name.

proc escape {name} {
  string map {[ \\[ ] \\]} $name
}

set fh [open $::env(WIDENED_MAP)]
foreach line [split [string trim [read $fh]] "\n"] {
  lassign $line widened rtl
  set map([escape $widened]) [escape $rtl]
}
close $fh

read_db $::env(WIDENED_IN)
set renames {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set cut [string first {$} $name]
  set base [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
  if {![info exists map($base)]} {
    continue
  }
  set suffix [expr {$cut < 0 ? "" : [string range $name $cut end]}]
  lappend renames $inst "$map($base)$suffix"
  if {![$inst rename "widened_[llength $renames]"]} {
    error "cannot rename $name"
  }
}
foreach {inst name} $renames {
  if {![$inst rename $name]} {
    error "cannot rename an instance to $name"
  }
}
puts "rename_db: renamed [expr {[llength $renames] / 2}] instances"
write_db $::env(WIDENED_OUT)
