# Spare cell rule

# An instance is a spare only when its name is spare_<n>_<kind>, with <kind> a
# name of its level's mix or one of the cluster ties, and its master is the
# master given for that kind. The mix is read from flow/<level>/spare.tcl as
# text, and any line that is not a comment, the pitch or a {name master}
# entry of the mix stops the reader, so that a changed file cannot pass
# unread. Run as a script, `tclsh spare_rule.tcl mix <level>` prints the mix
# one entry a line for the Python checks.

namespace eval spare_rule {
  variable root [file normalize [file join [file dirname [info script]] .. ..]]
  variable ties {tie_low TIELOx1_ASAP7_75t_R tie_high TIEHIx1_ASAP7_75t_R}
}

# Read a level's file as a dict of its mix (kind and master) and pitch
proc spare_rule::read_level {level} {
  variable root
  variable ties
  set path [file join $root flow $level spare.tcl]
  if {![file readable $path]} {
    error "spare mix: cannot read $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set mix [dict create]
  set pitch ""
  set inside 0
  set seen_mix 0
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    if {$inside} {
      if {$text eq "\}"} {
        set inside 0
      } elseif {[regexp {^\{([a-z][a-z0-9_]*)\s+([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\}$} $text -> kind master]} {
        if {[dict exists $mix $kind] || [dict exists $ties $kind]} {
          error "spare mix: $path:$number repeats the kind $kind"
        }
        dict set mix $kind $master
      } else {
        error "spare mix: $path:$number cannot be read: $text"
      }
    } elseif {$text eq "set spare_mix \{"} {
      if {$seen_mix} {
        error "spare mix: $path:$number sets spare_mix a second time"
      }
      set inside 1
      set seen_mix 1
    } elseif {[regexp {^set spare_pitch ([0-9]+(\.[0-9]+)?)$} $text -> value]} {
      set pitch $value
    } else {
      error "spare mix: $path:$number cannot be read: $text"
    }
  }
  if {$inside} {
    error "spare mix: $path ends inside spare_mix"
  }
  if {[dict size $mix] == 0} {
    error "spare mix: $path sets no spare_mix entry"
  }
  if {$pitch eq ""} {
    error "spare mix: $path sets no spare_pitch"
  }
  dict create mix $mix pitch $pitch
}

proc spare_rule::read_mix {level} {
  dict get [read_level $level] mix
}

# Kinds and masters that the rule accepts, the mix with the cluster ties
proc spare_rule::kinds {mix} {
  variable ties
  dict merge $mix $ties
}

# Cluster and kind of a name of the form spare_<n>_<kind>, or an empty list
proc spare_rule::split_name {name} {
  if {[regexp {^spare_([0-9]+)_([A-Za-z0-9_]+)$} $name -> cluster kind]} {
    return [list $cluster $kind]
  }
  return {}
}

# Kind of a spare, or "" for an instance that is not one
proc spare_rule::kind_of {kinds name master} {
  set parts [split_name $name]
  if {[llength $parts] == 0} {
    return ""
  }
  set kind [lindex $parts 1]
  if {[dict exists $kinds $kind] && [dict get $kinds $kind] eq $master} {
    return $kind
  }
  return ""
}

# Why an instance with a spare's name is not a spare, or ""
proc spare_rule::misnamed {kinds name master} {
  set parts [split_name $name]
  if {[llength $parts] == 0} {
    return ""
  }
  set kind [lindex $parts 1]
  if {![dict exists $kinds $kind]} {
    return "$name ($master) is named as a spare, but $kind is no kind of the mix"
  }
  if {[dict get $kinds $kind] ne $master} {
    return "$name is named as a spare, but $master is not the mix's [dict get $kinds $kind]"
  }
  return ""
}

# Print a mix for the Python checks
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  if {[llength $argv] != 2 || [lindex $argv 0] ne "mix"} {
    puts stderr "usage: tclsh spare_rule.tcl mix LEVEL"
    exit 2
  }
  if {[catch {spare_rule::read_mix [lindex $argv 1]} mix]} {
    puts stderr $mix
    exit 1
  }
  dict for {kind master} [spare_rule::kinds $mix] {
    puts "$kind $master"
  }
}
