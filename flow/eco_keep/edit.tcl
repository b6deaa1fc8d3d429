# The keep bits' netlist edit on the spare top, in spare cells alone. doc/eco_keep.rst gives the
# design. Both steps of the ECO stage source this file: the first writes the edited netlist for
# the equivalence proof, the second makes the same edit again inside the router's incremental
# session and routes it.

# FIELDS
# Each pending field, its register name and the bit of data_q that keeps it.
set keep_fields {
  depth      {pending_depth      3  3}
  sufficient {pending_sufficient 6 14}
  margin     {pending_margin     3 19}
}

# CELLS OF A FIELD'S SELECT PAIR
set keep_spare_gate AOI21x1_ASAP7_75t_R
set keep_spare_inverter INVx1_ASAP7_75t_R

# The register whose name, without the escapes of its brackets, is the given one, with or
# without the suffix that synthesis adds after a dollar sign. The spine's ingress registers are
# indexed once.
proc keep_find_inst {register} {
  global keep_names
  if {![info exists keep_names]} {
    set keep_names [dict create]
    foreach inst [$::block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match u_ingress.* $name]} { dict lappend keep_names [lindex [split $name \$] 0] $inst }
    }
  }
  set found [expr {[dict exists $keep_names $register] ? [dict get $keep_names $register] : {}}]
  if {[llength $found] != 1} { error "keep: [llength $found] cells are named $register" }
  return [lindex $found 0]
}

proc keep_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "keep: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc keep_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "keep: net [$net getName] has no driver"
}

proc keep_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc keep_base {inst} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}
}

# From a net back through buffers and inverters to a register's QN. Returns the register and
# the count of inverters passed.
proc keep_to_register {net} {
  set inversions 0
  while 1 {
    set driver [keep_driver $net]
    set inst [$driver getInst]
    set base [keep_base $inst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { return [list $inst $inversions] }
    if {[string match BUF* $base]} {
    } elseif {[string match INV* $base]} {
      incr inversions
    } else {
      error "keep: [$net getName] reaches [$inst getName] ($base), not a register"
    }
    set net [keep_pin_net $inst A]
  }
}

# TRACE
# The D gate of each pending bit, the shared selects H (hold) and Hn (load), the reset register's
# QN (1 in reset) and each keep bit's QN (1 when the bit is 0). The trace stops the stage where
# the netlist is not as the plan read it.
proc keep_trace {} {
  global keep_fields keep
  set keep [dict create]
  set gates {}
  dict for {field spec} $keep_fields {
    lassign $spec register width bit
    for {set i 0} {$i < $width} {incr i} {
      set flop [keep_find_inst "u_ingress.${register}\[$i\]"]
      set d [keep_pin_net $flop D]
      if {[llength [keep_loads $d]] != 1} { error "keep: D of [$flop getName] has more than one load" }
      set gate [[keep_driver $d] getInst]
      if {[lsearch -exact [lmap g $gates { lindex $g 1 }] $gate] >= 0} { error "keep: [$gate getName] feeds two bits" }
      lappend gates [list $field $gate $flop]
    }
    set data [keep_find_inst "u_ingress.data_q\[$bit\]"]
    dict set keep kn $field [keep_pin_net $data QN]
    dict set keep register $field $data
  }

  # The selects are the nets that every D gate reads.
  set common {}
  foreach g $gates {
    set nets [lsort -unique [lmap iterm [[lindex $g 1] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}
    }]]
    set common [expr {$common eq "" ? $nets : [lmap n $common { expr {$n in $nets ? $n : [continue]} }]}]
  }

  # H is made of take_q and type_q; Hn is its complement through inverters and buffers.
  set take [keep_pin_net [keep_find_inst u_ingress.take_q] QN]
  set type [keep_pin_net [keep_find_inst u_ingress.type_q] QN]
  set hold {}
  set load {}
  foreach name $common {
    set net [$::block findNet $name]
    set inputs [lmap iterm [[[keep_driver $net] getInst] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    if {$take in $inputs && $type in $inputs} { lappend hold $net } else { lappend load $net }
  }
  if {[llength $hold] != 1 || [llength $load] != 1} {
    error "keep: the D gates share [llength $common] nets ($common), not one hold and one load select"
  }
  set hold [lindex $hold 0]
  set load [lindex $load 0]
  set net $load
  set inversions 0
  while {$net ne $hold} {
    set inst [[keep_driver $net] getInst]
    set base [keep_base $inst]
    if {[string match INV* $base]} { incr inversions } elseif {![string match BUF* $base]} {
      error "keep: [$load getName] is not H through inverters and buffers"
    }
    set net [keep_pin_net $inst A]
  }
  if {$inversions % 2 != 1} { error "keep: [$load getName] is not the complement of [$hold getName]" }

  # The hold select's third input is the reset register's Q; its QN is 1 in reset.
  set cell [[keep_driver $hold] getInst]
  if {![string match OA21* [keep_base $cell]]} { error "keep: H comes from [keep_base $cell], not OA21" }
  lassign [keep_to_register [keep_pin_net $cell B]] reset inversions
  if {$inversions % 2 != 1} { error "keep: the reset input of [$cell getName] is not the register's Q" }
  dict set keep rq [keep_pin_net $reset QN]
  dict set keep reset [$reset getName]

  # Each D gate reads H and Hn on one pin each, and nothing else reads them but the chain
  # between them.
  foreach g $gates {
    lassign $g field gate flop
    set on_hold [lmap iterm [$gate getITerms] { expr {[$iterm getNet] eq $hold && [$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
    set on_load [lmap iterm [$gate getITerms] { expr {[$iterm getNet] eq $load && [$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
    if {[llength $on_hold] != 1 || [llength $on_load] != 1} {
      error "keep: [$gate getName] reads H on {$on_hold} and Hn on {$on_load}"
    }
    set entries [expr {[dict exists $keep pins $field] ? [dict get $keep pins $field] : {}}]
    dict set keep pins $field [lappend entries [list $gate [lindex $on_hold 0] [lindex $on_load 0]]]
  }
  set d_gates [lmap g $gates { lindex $g 1 }]
  foreach iterm [keep_loads $hold] {
    set inst [$iterm getInst]
    if {$inst ni $d_gates && ![regexp {^(INV|BUF)} [keep_base $inst]]} { error "keep: H also feeds [$inst getName]" }
  }
  foreach iterm [keep_loads $load] {
    if {[$iterm getInst] ni $d_gates} { error "keep: Hn also feeds [[$iterm getInst] getName]" }
  }
  dict set keep hold $hold
  dict set keep load $load
  dict set keep flops [lmap g $gates { lindex $g 2 }]
}

# SPARES
# A spare is free while every input is on one of its group's tie nets. Each field takes its AOI21
# and inverter from the free group nearest the register of its keep bit, so that the branch from
# that register's QN net, which keeps its wires, is short and stays on the lower layers. The new
# select nets, which are routed whole, carry the field to the pending flops.
proc keep_center {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc keep_is_free {inst group} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_g${group}_lo_* [[$iterm getNet] getName]]} { return 0 }
  }
  return 1
}

proc keep_pick_spares {} {
  global keep keep_fields keep_spare_gate keep_spare_inverter
  set groups {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
  }
  if {![dict size $groups]} { error "keep: the database has no spare groups" }
  set taken {}
  dict for {field spec} $keep_fields {
    lassign [keep_center [list [dict get $keep register $field]]] fx fy
    set best {}
    dict for {group insts} $groups {
      set pair {}
      foreach master [list $keep_spare_gate $keep_spare_inverter] {
        foreach inst [lsort [lmap i $insts { expr {[[$i getMaster] getName] eq $master ? [$i getName] : [continue]} }]] {
          if {$inst ni $taken && [keep_is_free [$::block findInst $inst] $group]} { lappend pair $inst; break }
        }
      }
      if {[llength $pair] != 2} continue
      lassign [keep_center $insts] gx gy
      set distance [expr {abs($gx - $fx) + abs($gy - $fy)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $group $distance $pair] }
    }
    if {$best eq ""} { error "keep: no spare group has a free $keep_spare_gate and $keep_spare_inverter for $field" }
    lassign $best group distance pair
    lappend taken {*}$pair
    dict set keep group $field $group
    dict set keep group_distance $field [ord::dbu_to_microns [expr {int($distance)}]]
    dict set keep spares $field [lmap name $pair { $::block findInst $name }]
  }
}

# EDIT
# For each field: H_f = AOI21(Hn, kn, rq) and Hn_f = INV(H_f), and the field's D gates read
# them in place of H and Hn. dont_touch comes off exactly the spares that are wired, and goes
# back on once they are. Returns the nets whose pins changed.
proc keep_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc keep_edit {} {
  global keep keep_fields
  set changed [list [dict get $keep hold] [dict get $keep load] [dict get $keep rq]]
  foreach field [dict keys $keep_fields] {
    lassign [dict get $keep spares $field] gate inverter
    set kn [dict get $keep kn $field]
    lappend changed $kn
    foreach inst [list $gate $inverter] {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend changed [$iterm getNet] }
      }
    }
    set hold [odb::dbNet_create $::block eco_keep_hold_$field]
    set load [odb::dbNet_create $::block eco_keep_load_$field]
    keep_connect $gate A1 [dict get $keep load]
    keep_connect $gate A2 $kn
    keep_connect $gate B [dict get $keep rq]
    keep_connect $gate Y $hold
    keep_connect $inverter A $hold
    keep_connect $inverter Y $load
    foreach entry [dict get $keep pins $field] {
      lassign $entry d_gate hold_pin load_pin
      keep_connect $d_gate $hold_pin $hold
      keep_connect $d_gate $load_pin $load
    }
    foreach inst [list $gate $inverter] { $inst setDoNotTouch 1 }
    lappend changed $hold $load
  }
  return [lsort -unique $changed]
}

# RECORD
proc keep_report {file_name changed} {
  global keep keep_fields
  set file [open $file_name w]
  puts $file "select H [[dict get $keep hold] getName], Hn [[dict get $keep load] getName]"
  puts $file "reset register [dict get $keep reset], QN [[dict get $keep rq] getName]"
  dict for {field spec} $keep_fields {
    lassign [dict get $keep spares $field] gate inverter
    puts $file "field $field: keep QN [[dict get $keep kn $field] getName] of [[dict get $keep register $field] getName]"
    puts $file "  spare group [dict get $keep group $field], [dict get $keep group_distance $field] um (Manhattan) from that register"
    puts $file "  [$gate getName] ([[$gate getMaster] getName]), [$inverter getName] ([[$inverter getMaster] getName])"
    foreach entry [dict get $keep pins $field] {
      lassign $entry d_gate hold_pin load_pin
      puts $file "  [$d_gate getName] ([keep_base $d_gate]): $hold_pin to H_f, $load_pin to Hn_f"
    }
  }
  puts $file "nets changed: [llength $changed]"
  foreach net $changed { puts $file "  [$net getName]" }
  close $file
}
