# Edits of a metal-only change on a routed database, each checked before it is made
#
# A patch script calls these procedures alone. Each refuses a bad edit and stops the stage: a spare that is not in
# the spare map, is not in the database or is already in use, an instance, pin or net that does not exist, or a new
# net whose name is taken. The nets whose pins change are collected in ::eco_touched for the router, and the spares
# taken in ::eco_spares.

set ::eco_touched {}
set ::eco_spares {}
set ::eco_map {}

proc eco_fail {message} {
  error "eco: $message"
}

# Read the spare map, one instance a line: cluster, cluster x and y, instance, master, kind, x, y, orient
proc eco_read_map {path} {
  if {![file exists $path]} {
    eco_fail "no spare map $path"
  }
  set handle [open $path]
  set ::eco_map {}
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string match "#*" $line] || [string match "cluster,*" $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      close $handle
      eco_fail "cannot read spare map line '$line'"
    }
    dict set ::eco_map [lindex $fields 3] [list [lindex $fields 0] [lindex $fields 4] [lindex $fields 5]]
  }
  close $handle
  if {[dict size $::eco_map] == 0} {
    eco_fail "spare map $path lists no spare"
  }
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched [$net getName]] < 0} {
    lappend ::eco_touched [$net getName]
  }
}

# Take the spare of the given kind from a cluster of the map: every input still on the cluster's tie-low net, and
# its output free
proc eco_spare {cluster kind} {
  set name spare_${cluster}_$kind
  if {![dict exists $::eco_map $name]} {
    eco_fail "spare $name is not in the spare map"
  }
  if {[lsearch -exact $::eco_spares $name] >= 0} {
    eco_fail "spare $name is taken twice"
  }
  set inst [eco_inst $name]
  set low spare_${cluster}_lo
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $low} {
        eco_fail "spare $name is already in use: [[$iterm getMTerm] getName] is not on $low"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      eco_fail "spare $name is already in use: its output drives [[$iterm getNet] getName]"
    }
  }
  lappend ::eco_spares $name
  puts "eco: spare $name ([dict get $::eco_map $name]) taken"
  return $name
}

# A new net, for a spare's output
proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  eco_touch $net
  return $name
}

# Move a pin of an instance onto a net; the net it leaves and the net it joins are both rerouted
proc eco_connect {inst_name pin net_name} {
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "instance $inst_name has no pin $pin"
  }
  set net [eco_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    eco_fail "$inst_name/$pin is on $net_name already"
  }
  eco_touch $old
  eco_touch $net

  # Spares and their tie nets are dont_touch, which bars repair from them and also bars edits: lift it for the
  # edit alone
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "eco: $inst_name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}
