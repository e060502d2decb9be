# Reader of the top's power intent

# The reader knows exactly the commands and options that the top's UPF uses.
# Any other command, option or value is an error, because a rule that is read
# but not understood would go unchecked without notice.
namespace eval upf {
  variable errors {}
  variable version ""
  variable domains [dict create]
  variable supply_ports [dict create]
  variable supply_nets [dict create]
  variable connections [dict create]
  variable domain_supplies [dict create]
  variable port_attributes {}
  variable isolations [dict create]
  variable level_shifters [dict create]
  variable port_states [dict create]
  variable psts [dict create]
  variable line 0

  # Options of each command: flag, value or repeat
  # The first word after the command is a name for those marked named.
  variable syntax {
    upf_version {named 1 options {}}
    create_power_domain {named 1 options {-include_scope flag -elements value}}
    create_supply_port {named 1 options {-direction value}}
    create_supply_net {named 1 options {-domain value -reuse flag}}
    connect_supply_net {named 1 options {-ports value}}
    set_domain_supply_net {named 1 options {-primary_power_net value -primary_ground_net value}}
    set_port_attributes {named 0 options {-ports value -driver_supply value -receiver_supply value}}
    set_isolation {named 1 options {-domain value -elements value -applies_to value -no_isolation flag
      -clamp_value value -isolation_power_net value -isolation_ground_net value -isolation_signal value
      -isolation_sense value -location value -instance value}}
    set_level_shifter {named 1 options {-domain value -applies_to value -no_shift flag}}
    add_port_state {named 1 options {-state repeat}}
    create_pst {named 1 options {-supplies value}}
    add_pst_state {named 1 options {-pst value -state value}}
  }
}

# Split the text into commands of words, with the line each starts on
# Braced words are taken literally, as Tcl does. Every substitution that Tcl
# would make in a bare word is refused rather than imitated.
proc upf::split_commands {text} {
  set commands {}
  set words {}
  set start 0
  set line 1
  set index 0
  set length [string length $text]
  while {$index < $length} {
    set char [string index $text $index]
    set next [string index $text [expr {$index + 1}]]

    # Separate words and commands
    if {$char eq "\n"} {
      if {[llength $words] > 0} {
        lappend commands [list $start $words]
        set words {}
      }
      incr line
      incr index
      continue
    }
    if {$char in {" " "\t" "\r"}} {
      incr index
      continue
    }
    if {$char eq "\\" && $next eq "\n"} {
      incr line
      incr index 2
      continue
    }

    # Skip a comment
    if {$char eq "#" && [llength $words] == 0} {
      set end [string first "\n" $text $index]
      set index [expr {$end < 0 ? $length : $end}]
      continue
    }
    if {[llength $words] == 0} {
      set start $line
    }

    # Take a braced word
    if {$char eq "\{"} {
      set depth 1
      set word ""
      incr index
      while {1} {
        if {$index >= $length} {
          error "line $start: unbalanced brace"
        }
        set char [string index $text $index]
        if {$char eq "\\"} {
          if {[string index $text [expr {$index + 1}]] ne "\n"} {
            error "line $line: backslash inside a braced word"
          }
          regexp -start [expr {$index + 2}] -indices {\A[ \t]*} $text blanks
          set index [expr {[lindex $blanks 1] + 1}]
          incr line
          append word " "
          continue
        }
        if {$char eq "\{"} {
          incr depth
        } elseif {$char eq "\}"} {
          incr depth -1
          if {$depth == 0} {
            incr index
            break
          }
        } elseif {$char eq "\n"} {
          incr line
        }
        append word $char
        incr index
      }
      set after [string index $text $index]
      if {$after ni {"" " " "\t" "\r" "\n" "\\"}} {
        error "line $line: text '$after' straight after a closing brace"
      }
      lappend words $word
      continue
    }

    # Take a bare word
    regexp -start $index -indices {\A[^\s\\]*} $text span
    set word [string range $text {*}$span]
    set index [expr {[lindex $span 1] + 1}]
    if {[string index $text $index] eq "\\" && [string index $text [expr {$index + 1}]] ne "\n"} {
      error "line $line: backslash in '$word'"
    }
    if {[regexp {[][${}";]} $word]} {
      error "line $line: '$word' holds a character that Tcl would substitute or split on"
    }
    lappend words $word
  }
  if {[llength $words] > 0} {
    lappend commands [list $start $words]
  }
  return $commands
}

# Sort the words of one command into its name and options
proc upf::options {command words} {
  variable syntax
  if {![dict exists $syntax $command]} {
    error "unknown command $command"
  }
  set spec [dict get $syntax $command options]
  set result [dict create]
  if {[dict get $syntax $command named]} {
    if {[llength $words] == 0 || [string match -* [lindex $words 0]]} {
      error "$command needs a name"
    }
    dict set result name [lindex $words 0]
    set words [lrange $words 1 end]
  }
  for {set index 0} {$index < [llength $words]} {incr index} {
    set option [lindex $words $index]
    if {![dict exists $spec $option]} {
      error "$command has no option '$option' that this reader knows"
    }
    set kind [dict get $spec $option]
    if {$kind ne "repeat" && [dict exists $result $option]} {
      error "$command gives $option twice"
    }
    if {$kind eq "flag"} {
      dict set result $option 1
      continue
    }
    incr index
    if {$index >= [llength $words]} {
      error "$command $option needs a value"
    }
    if {$kind eq "repeat"} {
      dict lappend result $option [lindex $words $index]
    } else {
      dict set result $option [lindex $words $index]
    }
  }
  return $result
}

# Option helpers
proc upf::need {options command args} {
  foreach option $args {
    if {![dict exists $options $option]} {
      error "$command needs $option"
    }
  }
}

proc upf::only {options command option allowed} {
  set value [dict get $options $option]
  if {$value ni $allowed} {
    error "$command $option $value is a value that this reader does not know (known: [join $allowed {, }])"
  }
  return $value
}

proc upf::names {value what} {
  if {![string is list $value] || [llength $value] == 0} {
    error "$what is not a list of names"
  }
  foreach name $value {
    if {![regexp {^[A-Za-z_][A-Za-z0-9_/.\[\]]*$} $name]} {
      error "$what holds '$name', which is not a name"
    }
  }
  return $value
}

proc upf::known {table name what} {
  variable $table
  if {![dict exists [set $table] $name]} {
    error "$what $name is not defined above"
  }
}

# Commands
proc upf::upf_version {options} {
  variable version
  set version [dict get $options name]
  if {$version ne "2.0"} {
    error "upf_version $version is a version that this reader does not know (known: 2.0)"
  }
}

proc upf::create_power_domain {options} {
  variable domains
  variable line
  set name [dict get $options name]
  if {[dict exists $domains $name]} {
    error "domain $name is created twice"
  }
  set scope [dict exists $options -include_scope]
  set elements {}
  if {[dict exists $options -elements]} {
    set elements [upf::names [dict get $options -elements] "-elements of $name"]
  }
  if {$scope == ([llength $elements] > 0)} {
    error "create_power_domain $name needs exactly one of -include_scope and -elements"
  }
  dict set domains $name [dict create include_scope $scope elements $elements line $line]
}

proc upf::create_supply_port {options} {
  variable supply_ports
  variable line
  upf::need $options create_supply_port -direction
  set name [dict get $options name]
  if {[dict exists $supply_ports $name]} {
    error "supply port $name is created twice"
  }
  dict set supply_ports $name [dict create direction [upf::only $options create_supply_port -direction {in}] line $line]
}

proc upf::create_supply_net {options} {
  variable supply_nets
  variable line
  upf::need $options create_supply_net -domain
  set name [dict get $options name]
  set domain [dict get $options -domain]
  upf::known domains $domain domain
  set reuse [dict exists $options -reuse]
  if {$reuse != [dict exists $supply_nets $name]} {
    error [expr {$reuse ? "-reuse of $name, which does not exist yet" : "supply net $name is created twice without -reuse"}]
  }
  dict lappend supply_nets $name $domain
}

proc upf::connect_supply_net {options} {
  variable connections
  upf::need $options connect_supply_net -ports
  set net [dict get $options name]
  upf::known supply_nets $net "supply net"
  foreach port [upf::names [dict get $options -ports] "-ports of $net"] {
    upf::known supply_ports $port "supply port"
    dict lappend connections $net $port
  }
}

proc upf::set_domain_supply_net {options} {
  variable domain_supplies
  variable supply_nets
  upf::need $options set_domain_supply_net -primary_power_net -primary_ground_net
  set domain [dict get $options name]
  upf::known domains $domain domain
  foreach {option key} {-primary_power_net power -primary_ground_net ground} {
    set net [dict get $options $option]
    upf::known supply_nets $net "supply net"
    if {$domain ni [dict get $supply_nets $net]} {
      error "$option $net is not a supply net of $domain"
    }
    dict set domain_supplies $domain $key $net
  }
}

proc upf::set_port_attributes {options} {
  variable port_attributes
  variable domain_supplies
  variable line
  upf::need $options set_port_attributes -ports
  set kinds [lmap option {-driver_supply -receiver_supply} {
    expr {[dict exists $options $option] ? $option : [continue]}
  }]
  if {[llength $kinds] != 1} {
    error "set_port_attributes needs exactly one of -driver_supply and -receiver_supply"
  }
  set option [lindex $kinds 0]
  set supply [dict get $options $option]
  if {![regexp {^([A-Za-z_]\w*)\.primary$} $supply -> domain]} {
    error "$option $supply is not a domain's primary supply set"
  }
  if {![dict exists $domain_supplies $domain]} {
    error "$option $supply names a domain without supplies"
  }
  foreach port [upf::names [dict get $options -ports] "-ports"] {
    lappend port_attributes [dict create port $port kind [string range $option 1 end] domain $domain line $line]
  }
}

proc upf::set_isolation {options} {
  variable isolations
  variable supply_nets
  variable line
  upf::need $options set_isolation -domain -elements -applies_to
  set name [dict get $options name]
  if {[dict exists $isolations $name]} {
    error "isolation $name is set twice"
  }
  set domain [dict get $options -domain]
  upf::known domains $domain domain
  set strategy [dict create domain $domain line $line \
    applies_to [upf::only $options set_isolation -applies_to {outputs}] \
    elements [upf::names [dict get $options -elements] "-elements of $name"]]
  set clamp_options {-clamp_value -isolation_power_net -isolation_ground_net -isolation_signal
    -isolation_sense -location -instance}

  # Record a strategy without isolation
  if {[dict exists $options -no_isolation]} {
    foreach option $clamp_options {
      if {[dict exists $options $option]} {
        error "set_isolation $name gives $option with -no_isolation"
      }
    }
    dict set strategy no_isolation 1
    dict set isolations $name $strategy
    return
  }

  # Record a clamp strategy
  upf::need $options set_isolation {*}$clamp_options
  dict set strategy no_isolation 0
  dict set strategy clamp_value [upf::only $options set_isolation -clamp_value {0}]
  dict set strategy sense [upf::only $options set_isolation -isolation_sense {low}]
  dict set strategy location [upf::only $options set_isolation -location {parent}]
  foreach {option key} {-isolation_power_net power -isolation_ground_net ground} {
    set net [dict get $options $option]
    upf::known supply_nets $net "supply net"
    dict set strategy $key $net
  }
  dict set strategy signal [lindex [upf::names [dict get $options -isolation_signal] -isolation_signal] 0]
  set pairs [dict get $options -instance]
  if {![string is list $pairs] || [llength $pairs] == 0} {
    error "-instance of $name is not a list of cell and pin pairs"
  }
  set instances {}
  foreach pair $pairs {
    if {![string is list $pair] || [llength $pair] != 2} {
      error "-instance of $name holds '$pair', which is not a cell and pin pair"
    }
    lappend instances [upf::names $pair "-instance of $name"]
  }
  dict set strategy instances $instances
  dict set isolations $name $strategy
}

proc upf::set_level_shifter {options} {
  variable level_shifters
  variable line
  upf::need $options set_level_shifter -domain -applies_to -no_shift
  set domain [dict get $options -domain]
  upf::known domains $domain domain
  dict set level_shifters [dict get $options name] [dict create domain $domain line $line \
    applies_to [upf::only $options set_level_shifter -applies_to {both}]]
}

proc upf::add_port_state {options} {
  variable port_states
  upf::need $options add_port_state -state
  set port [dict get $options name]
  upf::known supply_ports $port "supply port"
  foreach state [dict get $options -state] {
    if {![string is list $state] || [llength $state] != 2} {
      error "-state $state of $port is not a name and a value"
    }
    lassign $state name value
    if {$value ne "off" && ![string is double -strict $value]} {
      error "-state $state of $port has neither a voltage nor off"
    }
    if {[dict exists $port_states $port $name]} {
      error "state $name of $port is added twice"
    }
    dict set port_states $port $name $value
  }
}

proc upf::create_pst {options} {
  variable psts
  variable port_states
  upf::need $options create_pst -supplies
  set name [dict get $options name]
  set supplies [upf::names [dict get $options -supplies] "-supplies of $name"]
  foreach supply $supplies {
    if {![dict exists $port_states $supply]} {
      error "supply $supply of $name has no port state"
    }
  }
  dict set psts $name [dict create supplies $supplies states [dict create]]
}

proc upf::add_pst_state {options} {
  variable psts
  variable port_states
  upf::need $options add_pst_state -pst -state
  set name [dict get $options name]
  set pst [dict get $options -pst]
  upf::known psts $pst "power state table"
  set supplies [dict get $psts $pst supplies]
  set states [upf::names [dict get $options -state] "-state of $name"]
  if {[llength $states] != [llength $supplies]} {
    error "-state of $name gives [llength $states] states for [llength $supplies] supplies"
  }
  foreach supply $supplies state $states {
    if {![dict exists $port_states $supply $state]} {
      error "$supply has no state $state"
    }
  }
  dict set psts $pst states $name $states
}

# Read the text, recording every command that fails with its line
proc upf::read {text} {
  variable errors
  variable line
  variable syntax
  set count 0
  if {[catch {upf::split_commands $text} commands]} {
    lappend errors $commands
    return 0
  }
  foreach command $commands {
    lassign $command line words
    set name [lindex $words 0]
    if {[catch {upf::$name [upf::options $name [lrange $words 1 end]]} message]} {
      lappend errors "line $line: $message"
      continue
    }
    incr count
  }
  return $count
}
