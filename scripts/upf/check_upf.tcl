# Power intent against the top's layout

set upf_file [expr {[info exists ::env(UPF_FILE)] ? $::env(UPF_FILE) : "upf/sutlej_crg.upf"}]
set odb_file [expr {[info exists ::env(UPF_ODB)] ? $::env(UPF_ODB) : "build/sutlej_crg/6_final.odb"}]
set netlist_file [expr {[info exists ::env(UPF_NETLIST)] ? $::env(UPF_NETLIST) : "build/sutlej_crg/6_final.v"}]
set case_file [expr {[info exists ::env(UPF_CASE)] ? $::env(UPF_CASE) : ""}]
source [file join [file dirname [info script]] upf_reader.tcl]
source [file join [file dirname [info script]] .. spares spare_rule.tcl]

# Verdicts
set failures {}
set checks 0
set notes {}

proc note {text} {
  lappend ::notes $text
}

proc verdict {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend ::failures $name
  }
  foreach text $::notes {
    puts "  $text"
  }
  set ::notes {}
}

# Run one check, failing it when its script stops on an error
# A check returns its verdict and detail.
proc check {name script} {
  if {[catch {uplevel #0 $script} result]} {
    verdict $name 0 "could not run: $result"
  } else {
    verdict $name {*}$result
  }
}

proc finish {} {
  global failures checks case_file expected_failures

  # Hold a bad case to the checks that it names
  # A case that trips some other check passes here, so that each case keeps
  # testing what it was written for.
  if {$case_file ne ""} {
    if {![info exists expected_failures] || [llength $expected_failures] == 0} {
      puts "UPF check: $case_file names no expected failure"
      exit 0
    }
    foreach name $expected_failures {
      if {$name ni $failures} {
        puts "UPF check: $case_file should fail $name, which passed"
        exit 0
      }
    }
    puts "Case $case_file: failed [join $expected_failures {, }] as expected"
  }
  if {[llength $failures] > 0} {
    puts "UPF check: FAIL ([llength $failures] of $checks checks: [join $failures {, }])"
    exit 1
  }
  puts "UPF check: PASS ($checks checks)"
  exit 0
}

# Names in the layout
# The final database and netlist are flat. A UPF path keeps the RTL's
# hierarchy (u_clamp2/gen_bit[0]/u_and), which the layout writes as one name
# with dots for the slashes and escaped brackets (u_clamp2.gen_bit\[0\].u_and).
proc layout_name {path} {
  string map {/ . [ \\[ ] \\]} $path
}

proc netlist_name {path} {
  string map {/ .} $path
}

proc split_pin {path} {
  set cut [string last / $path]
  if {$cut < 1} {
    error "$path names no pin of an instance"
  }
  list [string range $path 0 [expr {$cut - 1}]] [string range $path [expr {$cut + 1}] end]
}

proc net_name {net} {
  expr {$net eq "NULL" ? "none" : [$net getName]}
}

# Nets on the supply pins of one kind (POWER or GROUND)
proc supply_nets {inst kind} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq $kind} {
      lappend nets [net_name [$iterm getNet]]
    }
  }
  return $nets
}

proc signal_iterms {inst direction} {
  set method [expr {$direction eq "input" ? "isInputSignal" : "isOutputSignal"}]
  lmap iterm [$inst getITerms] {expr {[$iterm $method] ? $iterm : [continue]}}
}

# Buffers: a BUF or HB cell with one signal input and one output
set buffer_masters [dict create]
proc is_buffer {inst} {
  global buffer_masters
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $buffer_masters $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
        default { incr inputs 10 }
      }
    }
    dict set buffer_masters $name [expr {[regexp {^(BUF|HB)} $name] && $inputs == 1 && $outputs == 1}]
  }
  dict get $buffer_masters $name
}

# Driver of a net, seen back through buffers
proc trace_back {net} {
  set nets {}
  set buffers {}
  while {$net ne "NULL" && [llength $nets] < 100} {
    lappend nets $net
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] in {INPUT INOUT} ? $bterm : [continue]}}]
    if {[llength $drivers] + [llength $ports] != 1} {
      return [dict create driver "" what "[llength $drivers] drivers and [llength $ports] input ports on [$net getName]" \
        nets $nets buffers $buffers]
    }
    if {[llength $ports] == 1} {
      return [dict create driver "" what "port [[lindex $ports 0] getName]" nets $nets buffers $buffers]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [dict create driver $driver what "[$inst getName]/[[$driver getMTerm] getName]" nets $nets buffers $buffers]
    }
    lappend buffers $inst
    set net [[lindex [signal_iterms $inst input] 0] getNet]
  }
  dict create driver "" what "no driver" nets $nets buffers $buffers
}

# Loads of a net, seen forward through buffers
proc trace_forward {net} {
  set loads {}
  set ports {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend queue [[lindex [signal_iterms $inst output] 0] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  dict create loads $loads ports $ports buffers $buffers
}

# Bus bits written as ranges
proc ranges {pins} {
  set buses [dict create]
  set result {}
  foreach pin $pins {
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend result $pin
    }
  }
  dict for {base bits} $buses {
    set bits [lsort -integer $bits]
    lappend result "$base\[[lindex $bits 0]:[lindex $bits end]\] ([llength $bits])"
  }
  join $result {, }
}

# Bad case edits of the UPF text
set upf_edits {}
proc upf_replace {old new} {
  lappend ::upf_edits [list $old $new]
}
proc upf_append {text} {
  lappend ::upf_edits [list "" $text]
}

# Read the layout
puts "Reading $odb_file"
if {![file readable $odb_file]} {
  verdict files 0 "$odb_file cannot be read"
  finish
}
read_db $odb_file
set block [ord::get_db_block]

if {$case_file ne ""} {
  puts "Applying $case_file"
  source $case_file
}

# Check the inputs
set missing [lmap file [list $upf_file $netlist_file] {expr {[file readable $file] ? [continue] : $file}}]
if {[llength $missing] > 0} {
  verdict files 0 "cannot read [join $missing {, }]"
  finish
}
verdict files 1 "$upf_file, $odb_file (block [$block getName]) and $netlist_file"

# Read the UPF
set channel [open $upf_file]
set upf_text [read $channel]
close $channel
set edit_errors {}
foreach edit $upf_edits {
  lassign $edit old new
  if {$old eq ""} {
    append upf_text "\n$new\n"
    continue
  }
  set count [expr {([string length $upf_text] - [string length [string map [list $old ""] $upf_text]]) / [string length $old]}]
  if {$count != 1} {
    lappend edit_errors "'$old' occurs $count times"
  }
  set upf_text [string map [list $old $new] $upf_text]
}
if {[llength $edit_errors] > 0} {
  foreach message $edit_errors {
    note $message
  }
  verdict case_edit 0 "the case's edits do not apply to $upf_file"
}

puts "Reading $upf_file"
set commands [upf::read $upf_text]
foreach message $upf::errors {
  note $message
}
verdict upf_read [expr {[llength $upf::errors] == 0}] \
  "$commands commands read, [llength $upf::errors] refused (UPF version $upf::version)"

# Map instances to domains
set scope_domain ""
set element_domain [dict create]
dict for {domain spec} $upf::domains {
  if {[dict get $spec include_scope]} {
    set scope_domain $domain
  }
  foreach element [dict get $spec elements] {
    dict lappend element_domain [layout_name $element] $domain
  }
}
proc domain_of {inst} {
  global element_domain scope_domain
  set name [$inst getName]
  expr {[dict exists $element_domain $name] ? [lindex [dict get $element_domain $name] 0] : $scope_domain}
}
proc primary {domain kind} {
  if {![dict exists $upf::domain_supplies $domain $kind]} {
    error "domain $domain has no primary $kind net"
  }
  dict get $upf::domain_supplies $domain $kind
}

# Clamp cells named by the UPF
set clamp_names [dict create]
dict for {name strategy} $upf::isolations {
  if {![dict get $strategy no_isolation]} {
    foreach pair [dict get $strategy instances] {
      dict set clamp_names [layout_name [lindex $pair 0]] $name
    }
  }
}

# Domains and their elements
check domains {
  set ok 1
  set scopes [lmap {domain spec} $upf::domains {expr {[dict get $spec include_scope] ? $domain : [continue]}}]
  if {[llength $scopes] != 1} {
    note "[llength $scopes] domains hold the top's scope ([join $scopes {, }]), and exactly one must"
    set ok 0
  }
  dict for {domain spec} $upf::domains {
    if {[dict get $spec include_scope]} {
      note "$domain: the top's scope, every instance that no other domain names"
      continue
    }
    set found {}
    foreach element [dict get $spec elements] {
      set inst [$block findInst [layout_name $element]]
      if {$inst eq "NULL"} {
        note "$domain: element $element is no instance of the layout"
        set ok 0
        continue
      }
      lappend found "$element ([[$inst getMaster] getName])"
    }
    note "$domain: [join $found {, }]"
  }
  dict for {name domains} $element_domain {
    if {[llength $domains] > 1} {
      note "$name is an element of [join $domains { and }]"
      set ok 0
    }
  }
  list $ok "[dict size $upf::domains] domains"
}

# Supply nets of the UPF against the layout's supply nets
check supply_nets {
  set ok 1
  set roles [dict create]
  dict for {domain supplies} $upf::domain_supplies {
    dict set roles [dict get $supplies power] POWER
    dict set roles [dict get $supplies ground] GROUND
  }
  dict for {name domains} $upf::supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      note "$name is no supply net of the layout"
      set ok 0
      continue
    }
    set type [$net getSigType]
    if {![dict exists $roles $name] || [dict get $roles $name] ne $type} {
      note "$name is $type in the layout, and the UPF uses it as [expr {[dict exists $roles $name] ? [dict get $roles $name] : "no domain supply"}]"
      set ok 0
      continue
    }
    note "$name: $type net with [llength [$net getITerms]] pins on it, of [join $domains {, }]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![dict exists $upf::supply_nets [$net getName]]} {
      note "layout supply net [$net getName] is not in the UPF"
      set ok 0
    }
  }
  list [expr {$ok && [dict size $upf::supply_nets] > 0}] "[dict size $upf::supply_nets] UPF supply nets against the layout's POWER and GROUND nets"
}

# Supply ports against the layout's supply pins
check supply_ports {
  set ok 1
  set port_net [dict create]
  dict for {net ports} $upf::connections {
    foreach port $ports {
      dict set port_net $port $net
    }
  }
  dict for {name spec} $upf::supply_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      note "supply port $name is no pin of the layout"
      set ok 0
      continue
    }
    set net [net_name [$bterm getNet]]
    set expected [expr {[dict exists $port_net $name] ? [dict get $port_net $name] : "no net"}]

    # Accept INOUT for direction in, which is how a block's supply pins are written
    if {[$bterm getSigType] ni {POWER GROUND} || [$bterm getIoType] ni {INPUT INOUT} || $net ne $expected} {
      note "$name: [$bterm getSigType] [$bterm getIoType] pin on $net, and the UPF connects it to $expected"
      set ok 0
      continue
    }
    note "$name: [$bterm getSigType] [$bterm getIoType] pin on net $net, [llength [$bterm getBPins]] shapes"
  }
  list [expr {$ok && [dict size $upf::supply_ports] > 0}] "[dict size $upf::supply_ports] supply ports"
}

# Spares of the top by the rule of its mix
# Spares are counted apart from the flow's cells, ties included. A cell named
# as a spare that fails the rule is no spare and fails the check.
set spare_kinds {}
set spare_insts [dict create]
check spare_cells {
  set spare_kinds [spare_rule::kinds [spare_rule::read_mix [$block getName]]]
  set misnamed {}
  set by_kind [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [spare_rule::kind_of $spare_kinds $name $master]
    if {$kind ne ""} {
      dict set spare_insts $name $kind
      dict incr by_kind $kind
    } elseif {[set reason [spare_rule::misnamed $spare_kinds $name $master]] ne ""} {
      lappend misnamed $reason
    }
  }
  foreach reason [lrange $misnamed 0 19] {
    note $reason
  }
  set domains [lsort -unique [lmap {name kind} $spare_insts {domain_of [$block findInst $name]}]]
  if {[llength $domains] > 0} {
    note "spares in [join $domains {, }], kinds [join [lmap kind [lsort [dict keys $by_kind]] {expr {"$kind [dict get $by_kind $kind]"}}] {, }]"
  }
  list [expr {[llength $misnamed] == 0}] \
    "[dict size $spare_insts] spare cells of [dict size $by_kind] kinds, [llength $misnamed] cells named as spares outside the rule"
}

# Supply pins of every instance against its domain's primary supply
proc instance_class {inst} {
  global clamp_names spare_insts
  set master [$inst getMaster]
  if {[dict exists $spare_insts [$inst getName]]} {
    return "spare cell"
  }
  switch -- [$master getType] {
    BLOCK { return "macro [$master getName]" }
    CORE_WELLTAP { return "tap cell" }
    CORE_SPACER { return "filler or decap" }
    CORE_TIEHIGH - CORE_TIELOW { return "tie cell" }
  }
  set name [$inst getName]
  if {[dict exists $clamp_names $name]} {
    return "clamp"
  }
  foreach iterm [signal_iterms $inst output] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return "clock tree cell"
    }
  }
  if {[is_buffer $inst]} {
    if {[string match hold* $name]} {
      return "hold buffer"
    }
    if {[regexp {^(input|output)\d} $name]} {
      return "port buffer"
    }
    return "other buffer"
  }
  return "other cell"
}

check domain_supplies {
  set counts [dict create]
  set unpowered {}
  set wrong {}
  foreach inst [$block getInsts] {
    set domain [domain_of $inst]
    set power [supply_nets $inst POWER]
    set ground [supply_nets $inst GROUND]
    set name [$inst getName]
    if {[llength $power] == 0 || [llength $ground] == 0 || "none" in $power || "none" in $ground} {
      lappend unpowered "$name (power [join $power /], ground [join $ground /])"
      continue
    }
    if {[lsort -unique $power] ne [primary $domain power] || [lsort -unique $ground] ne [primary $domain ground]} {
      lappend wrong "$name on [join [lsort -unique $power] /] and [join [lsort -unique $ground] /], $domain is on [primary $domain power] and [primary $domain ground]"
      continue
    }
    dict incr counts "[primary $domain power] [instance_class $inst]"
  }
  foreach supply [lsort -unique [lmap {key count} $counts {lindex $key 0}]] {
    set total 0
    set parts {}
    foreach key [lsort [dict keys $counts "$supply *"]] {
      incr total [dict get $counts $key]
      lappend parts "[lrange $key 1 end] [dict get $counts $key]"
    }
    note "$supply: $total instances, [join $parts {, }]"
  }
  foreach text [lrange $unpowered 0 19] {
    note "no supply connection: $text"
  }
  foreach text [lrange $wrong 0 19] {
    note "wrong supply: $text"
  }
  if {[llength $unpowered] + [llength $wrong] > 40} {
    note "only the first 20 of each kind are listed"
  }
  list [expr {[llength $unpowered] + [llength $wrong] == 0}] \
    "[llength [$block getInsts]] instances, [llength $unpowered] without a supply connection, [llength $wrong] on another domain's supply"
}

# Isolation elements and the clamp named for each
set clamped [dict create]
set unclamped [dict create]
check isolation_elements {
  set ok 1
  set count 0
  dict for {name strategy} $upf::isolations {
    set domain [dict get $strategy domain]
    set pins {}
    foreach element [dict get $strategy elements] {
      lassign [split_pin $element] path pin
      set inst [$block findInst [layout_name $path]]
      if {$inst eq "NULL"} {
        note "$name: $element names no instance of the layout"
        set ok 0
        continue
      }
      if {[domain_of $inst] ne $domain} {
        note "$name: $path is in [domain_of $inst], not in $domain"
        set ok 0
      }

      # Take a pin, or every bit of a bus
      set mterms [lmap mterm [[$inst getMaster] getMTerms] {
        expr {[$mterm getName] eq $pin || [regexp "^[regsub -all {\W} $pin {\\&}]\\\[\\d+\\\]\$" [$mterm getName]] ? $mterm : [continue]}
      }]
      if {[llength $mterms] == 0} {
        note "$name: $element is no pin of $path ([[$inst getMaster] getName])"
        set ok 0
        continue
      }
      foreach mterm $mterms {
        set key "$path/[$mterm getName]"
        if {[$mterm getIoType] ne "OUTPUT"} {
          note "$name: $key is [$mterm getIoType], and the strategy applies to outputs"
          set ok 0
        }
        if {[dict exists $clamped $key] || [dict exists $unclamped $key]} {
          note "$key is in two isolation strategies"
          set ok 0
        }
        lappend pins $key
        incr count
      }
    }

    # Pair each clamped pin with exactly one clamp
    if {[dict get $strategy no_isolation]} {
      foreach key $pins {
        dict set unclamped $key $name
      }
      note "$name: [llength $pins] pins without isolation"
      continue
    }
    set cells [dict create]
    foreach pair [dict get $strategy instances] {
      lassign $pair cell pin
      if {$pin ni $pins} {
        note "$name: -instance $cell names $pin, which is not among its elements"
        set ok 0
      }
      dict lappend cells $pin $cell
    }
    foreach key $pins {
      if {![dict exists $cells $key] || [llength [dict get $cells $key]] != 1} {
        note "$name: $key has [expr {[dict exists $cells $key] ? [llength [dict get $cells $key]] : 0}] clamp cells in -instance, and needs one"
        set ok 0
        continue
      }
      dict set clamped $key [list $name [lindex [dict get $cells $key] 0]]
    }
    note "$name: [llength $pins] pins, [llength [dict get $strategy instances]] clamp cells"
  }
  list [expr {$ok && $count > 0}] "$count pins of [dict size $upf::isolations] strategies exist as outputs of their domain's instances"
}

# Each clamp cell in the layout
# A clamp of value 0 enabled low is an AND of the pin and the isolation
# signal, so the cell must be an AND2 whose inputs come from exactly those two.
check clamps {
  set ok 1
  set count 0
  set buffered 0
  dict for {key entry} $clamped {
    lassign $entry name path
    set strategy [dict get $upf::isolations $name]
    lassign [split_pin $key] part pin
    set cell [$block findInst [layout_name $path]]
    set source [[$block findInst [layout_name $part]] findITerm $pin]
    set signal [$block findNet [layout_name [dict get $strategy signal]]]
    if {$cell eq "NULL"} {
      note "$path for $key: no instance [layout_name $path] in the layout"
      set ok 0
      continue
    }
    set problems {}
    set master [[$cell getMaster] getName]
    set inputs [signal_iterms $cell input]
    set outputs [signal_iterms $cell output]
    if {![regexp {^AND2} $master] || [llength $inputs] != 2 || [llength $outputs] != 1} {
      lappend problems "is $master, not an AND2"
    }
    set power [lsort -unique [supply_nets $cell POWER]]
    set ground [lsort -unique [supply_nets $cell GROUND]]
    if {$power ne [dict get $strategy power] || $ground ne [dict get $strategy ground]} {
      lappend problems "is on $power and $ground, the strategy on [dict get $strategy power] and [dict get $strategy ground]"
    }
    if {[domain_of $cell] eq [dict get $strategy domain]} {
      lappend problems "is inside [dict get $strategy domain], and the strategy places it in the parent"
    }

    # Trace each input back through buffers
    set data {}
    set enable {}
    foreach input $inputs {
      set trace [trace_back [$input getNet]]
      set input_pin [[$input getMTerm] getName]
      if {[dict get $trace driver] eq $source} {
        lappend data "$input_pin via [llength [dict get $trace buffers]] buffers"
        incr buffered [expr {[llength [dict get $trace buffers]] > 0}]
      } elseif {$signal ne "NULL" && $signal in [dict get $trace nets]} {
        lappend enable "$input_pin via [llength [dict get $trace buffers]] buffers"
      } else {
        lappend problems "input $input_pin comes from [dict get $trace what]"
      }
    }
    if {[llength $data] != 1 || [llength $enable] != 1} {
      lappend problems "has [llength $data] inputs from $key and [llength $enable] from [dict get $strategy signal]"
    }

    # Require the clamp as the pin's only load
    set fanout [trace_forward [$source getNet]]
    set others [lmap load [dict get $fanout loads] {
      expr {[$load getInst] eq $cell ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName]"}
    }]
    if {[llength $others] > 0 || [llength [dict get $fanout ports]] > 0} {
      lappend problems "is bypassed, $key also reaches [join [concat $others [dict get $fanout ports]] {, }]"
    }
    if {[llength $problems] > 0} {
      note "$path for $key: [join $problems {, }]"
      set ok 0
      continue
    }
    note "$key -> [$cell getName] data [lindex $data 0], enable [lindex $enable 0], $master on $power"
    incr count
  }
  list [expr {$ok && $count > 0}] "$count of [dict size $clamped] clamps in place ($buffered with buffers on the data input)"
}

# Every output of the switched domains against the strategies
check clamp_coverage {
  set ok 1
  set examined 0
  dict for {domain spec} $upf::domains {
    foreach element [dict get $spec elements] {
      set inst [$block findInst [layout_name $element]]
      if {$inst eq "NULL"} {
        continue
      }
      incr examined
      set groups [dict create clamped {} unclamped {} open {} missing {}]
      foreach iterm [signal_iterms $inst output] {
        set pin [[$iterm getMTerm] getName]
        set key "$element/$pin"
        if {[dict exists $clamped $key]} {
          dict lappend groups clamped $pin
        } elseif {[dict exists $unclamped $key]} {
          dict lappend groups unclamped $pin
        } else {
          set fanout [trace_forward [$iterm getNet]]
          if {[llength [dict get $fanout loads]] + [llength [dict get $fanout ports]] == 0} {
            dict lappend groups open $pin
          } else {
            dict lappend groups missing $pin
          }
        }
      }
      note "$element ($domain): [llength [signal_iterms $inst output]] outputs, [llength [dict get $groups clamped]] clamped"
      note "$element without isolation by the UPF: [ranges [dict get $groups unclamped]]"
      if {[llength [dict get $groups open]] > 0} {
        note "$element outputs with no load: [ranges [dict get $groups open]]"
      }
      if {[llength [dict get $groups missing]] > 0} {
        note "$element outputs with loads and in no strategy: [ranges [dict get $groups missing]]"
        set ok 0
      }
    }
  }
  list [expr {$ok && $examined > 0}] "$examined elements, every loaded output clamped or named -no_isolation"
}

# Driver of each isolation signal
check isolation_signal {
  set ok 1
  set signals [lsort -unique [lmap {name strategy} $upf::isolations {
    expr {[dict get $strategy no_isolation] ? [continue] : [dict get $strategy signal]}
  }]]
  foreach signal $signals {
    set net [$block findNet [layout_name $signal]]
    if {$net eq "NULL"} {
      note "$signal is no net of the layout"
      set ok 0
      continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
      note "$signal has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports"
      set ok 0
      continue
    }
    set driver [[lindex $drivers 0] getInst]
    set domain [domain_of $driver]
    set power [lsort -unique [supply_nets $driver POWER]]
    if {$domain ne $scope_domain || $power ne [primary $scope_domain power]} {
      note "$signal is driven by [$driver getName] in $domain on $power, and must be in $scope_domain on [primary $scope_domain power]"
      set ok 0
      continue
    }
    set fanout [trace_forward $net]
    set buffers [lmap buffer [dict get $fanout buffers] {
      expr {[lsort -unique [supply_nets $buffer POWER]] eq [primary $scope_domain power] ? [continue] : [$buffer getName]}
    }]
    if {[llength $buffers] > 0} {
      note "$signal buffers off [primary $scope_domain power]: [join $buffers {, }]"
      set ok 0
    }
    note "$signal: driven by [$driver getName] ([[$driver getMaster] getName]) in $domain on $power, [llength [dict get $fanout loads]] loads through [llength [dict get $fanout buffers]] buffers"
  }
  list [expr {$ok && [llength $signals] > 0}] "[llength $signals] isolation signals"
}

# Ports with a supply attribute
check port_attributes {
  set ok 1
  foreach attribute $upf::port_attributes {
    set port [dict get $attribute port]
    set kind [dict get $attribute kind]
    set supply [primary [dict get $attribute domain] power]
    set bterm [$block findBTerm [layout_name $port]]
    if {$bterm eq "NULL"} {
      note "$port is no port of the layout"
      set ok 0
      continue
    }
    set direction [expr {$kind eq "driver_supply" ? "OUTPUT" : "INPUT"}]
    if {[$bterm getIoType] ne $direction} {
      note "$port is [$bterm getIoType], and a $kind applies to an $direction"
      set ok 0
      continue
    }

    # Collect the cells between the port and its logic
    if {$kind eq "driver_supply"} {
      set trace [trace_back [$bterm getNet]]
      set cells [dict get $trace buffers]
      if {[dict get $trace driver] ne ""} {
        lappend cells [[dict get $trace driver] getInst]
      }
      set ends "driven by [dict get $trace what]"
      if {[dict get $trace driver] ne ""} {
        append ends " ([[[[dict get $trace driver] getInst] getMaster] getName])"
      }
    } else {
      set trace [trace_forward [$bterm getNet]]
      set cells [concat [dict get $trace buffers] [lmap load [dict get $trace loads] {$load getInst}]]
      set ends "[llength [dict get $trace loads]] loads"
    }
    set off [lmap cell $cells {
      expr {[lsort -unique [supply_nets $cell POWER]] eq $supply ? [continue] : [$cell getName]}
    }]
    if {[llength $cells] == 0 || [llength $off] > 0} {
      note "$port: [llength $cells] cells, off $supply: [join $off {, }]"
      set ok 0
      continue
    }
    note "$port: [$bterm getIoType] port, $ends through [llength [dict get $trace buffers]] buffers, all on $supply"
  }
  list [expr {$ok && [llength $upf::port_attributes] > 0}] "[llength $upf::port_attributes] ports with a supply attribute"
}

# Names of the UPF in the final netlist
check netlist_names {
  set wanted [dict create]
  dict for {domain spec} $upf::domains {
    foreach element [dict get $spec elements] {
      dict set wanted [netlist_name $element] [layout_name $element]
    }
  }
  dict for {key entry} $clamped {
    dict set wanted [netlist_name [lindex $entry 1]] [layout_name [lindex $entry 1]]
  }
  set found [dict create]
  set channel [open $netlist_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\(} $line -> cell name] && [dict exists $wanted $name]} {
      dict set found $name $cell
    }
  }
  close $channel
  set ok 1
  dict for {name layout} $wanted {
    set inst [$block findInst $layout]
    set master [expr {$inst eq "NULL" ? "no cell" : [[$inst getMaster] getName]}]
    if {![dict exists $found $name] || [dict get $found $name] ne $master} {
      note "$name: [expr {[dict exists $found $name] ? [dict get $found $name] : "no instance"}] in the netlist, $master in the layout"
      set ok 0
    }
  }
  note "UPF u_clamp2/gen_bit\[0\]/u_and is \\u_clamp2.gen_bit\[0\].u_and in the netlist and u_clamp2.gen_bit\\\[0\\\].u_and in the layout"
  list [expr {$ok && [dict size $wanted] > 0}] "[dict size $found] of [dict size $wanted] domain elements and clamps found in $netlist_file with the layout's cells"
}

# Level shifting left out for equal rails
check level_shift {
  set ok 1
  set voltages [dict create]
  dict for {domain supplies} $upf::domain_supplies {
    set net [dict get $supplies power]
    foreach port [expr {[dict exists $upf::connections $net] ? [dict get $upf::connections $net] : {}}] {
      if {![dict exists $upf::port_states $port]} {
        note "$port has no port state"
        set ok 0
        continue
      }
      dict for {state value} [dict get $upf::port_states $port] {
        if {$value ne "off"} {
          dict lappend voltages $value "$port $state"
        }
      }
    }
  }
  dict for {value states} $voltages {
    note "$value V: [join $states {, }]"
  }
  if {[dict size $voltages] != 1 || [dict size $upf::level_shifters] == 0} {
    set ok 0
  }
  list $ok "[dict size $upf::level_shifters] -no_shift strategies, [dict size $voltages] on voltages among the domains' power ports"
}

finish
