# One flop clock pin of the partition on a branch net

set expected_failures {u_part0_branch_sinks u_part1_branch_sinks u_part2_branch_sinks u_part3_branch_sinks}

# Read the partition netlist one statement at a time
set in [open $part_netlist]
set statements [split [read $in] ";"]
close $in

# Collect the clock buffers and the flop clock nets
# A net that feeds a buffer, inverter or clock gate is a branch net, and any
# other net driven by a buffer is a leaf.
set instance_pattern {^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$}
set pin_pattern {\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)}
array set buffer_input {}
array set feeds_tree {}
set flops {}
set index 0
foreach statement $statements {
  if {[regexp $instance_pattern $statement -> type name body]} {
    set pins {}
    foreach {- pin net} [regexp -all -inline $pin_pattern $body] {
      dict set pins $pin $net
    }
    if {[regexp {^(BUF|INV|ICG)} $type]} {
      foreach pin {A CLK} {
        if {[dict exists $pins $pin]} {
          set feeds_tree([dict get $pins $pin]) 1
        }
      }
      if {[string match BUF* $type] && [dict exists $pins Y] && [dict exists $pins A]} {
        set buffer_input([dict get $pins Y]) [dict get $pins A]
      }
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $type] && [dict exists $pins CLK]} {
      lappend flops [list $index $name [dict get $pins CLK]]
    }
  }
  incr index
}

# Move the first flop on a leaf net to the net that feeds its buffer
set moved ""
foreach flop $flops {
  lassign $flop index name leaf
  if {[info exists buffer_input($leaf)] && ![info exists feeds_tree($leaf)]} {
    set branch $buffer_input($leaf)
    set statement [lindex $statements $index]
    regsub {\.CLK\s*\(\s*[^\s()]+\s*\)} $statement ".CLK($branch)" statement
    lset statements $index $statement
    set moved $name
    break
  }
}
if {$moved eq ""} {
  error "no flop on a leaf net driven by a buffer in $part_netlist"
}

# Write the copy and read it in place of the partition netlist
set branch_netlist $out_dir/crg_part_branch_sink.v
set out [open $branch_netlist w]
puts -nonewline $out [join $statements ";"]
close $out
puts "Moved the clock pin of $moved from $leaf to $branch in $branch_netlist"
set part_netlist $branch_netlist
