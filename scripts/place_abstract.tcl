source flow/common/kit.tcl

# FINISHED LAYOUT
# The die and the pins of the top's final DEF, which the abstract must show.
set input [open $::env(ABSTRACT_DEF)]
set pins {}
set supplies {}
while {[gets $input line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_width die_height]} continue
  if {[regexp {^\s+- (\S+) \+ NET .*\+ USE (\w+)} $line -> name use]} {
    if {$use eq "SIGNAL"} { lappend pins $name } else { lappend supplies $name }
  }
  if {[string match "END PINS*" $line]} break
}
close $input
if {![info exists die_width] || ![llength $pins]} { error "no die or pins in $::env(ABSTRACT_DEF)" }

# ABSTRACT
# A damaged copy puts an obstruction over the first signal pin, on that pin's layer.
set lef $::env(ABSTRACT_LEF)
if {[info exists ::env(ABSTRACT_DAMAGE)]} {
  set input [open $lef]
  set text [read $input]
  close $input
  if {![regexp {PIN \S+\s+DIRECTION \w+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\w+) ;\s+RECT\s+([^;]+);} $text -> layer box]} {
    error "no signal pin in $lef to damage"
  }
  set lef $::env(ABSTRACT_DAMAGE)
  set output [open $lef w]
  puts -nonewline $output [string map [list "  OBS\n" "  OBS\n    LAYER $layer ;\n      RECT $box;\n"] $text]
  close $output
}
read_lef $tech_lef
read_lef $lef

set db [ord::get_db]
set master [$db findMaster ops_top]
if {$master eq "NULL"} { error "$lef has no macro ops_top" }
set faults {}
if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType], not BLOCK" }
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
  lappend faults "size [$master getWidth] x [$master getHeight], not the die's $die_width x $die_height"
}

# PINS
# Every signal pin of the layout, on the die's edge, and the supplies on M9 alone.
set shapes {}
set names {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend names $name
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      lappend shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$mterm getSigType] eq "SIGNAL" && [$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $die_width \
        && [$box yMax] < $die_height} {
        lappend faults "pin $name stands inside the die"
      }
    }
  }
  if {![llength $layers]} { lappend faults "pin $name has no shape" }
  if {$name in $supplies && [lsort -unique $layers] ne "M9"} { lappend faults "supply pin $name on [lsort -unique $layers]" }
}
foreach name [concat $pins $supplies] {
  if {$name ni $names} { lappend faults "pin $name of the layout is missing" }
}
if {[llength $names] != [llength $pins] + [llength $supplies]} {
  lappend faults "[llength $names] pins, the layout has [expr {[llength $pins] + [llength $supplies]}]"
}

# OBSTRUCTIONS
# Every routing layer up to M9 is obstructed, and no obstruction touches a pin on its layer.
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstructed $layer
  foreach shape $shapes {
    lassign $shape name pin_layer x0 y0 x1 y1
    if {$pin_layer eq $layer && [$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
      lappend faults "an obstruction on $layer covers pin $name"
    }
  }
}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] ni $obstructed} { lappend faults "no obstruction on [$layer getName]" }
  if {[$layer getName] eq "M9"} break
}

if {[llength $faults]} {
  puts "ABSTRACT FAIL: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
  exit 1
}

# PLACEMENT
# The block is placed in a die with a 9.6 um margin, a common multiple of the track pitches from
# M4 up, and every signal pin gets a net, so that the router must find an access point for each.
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip ops_top_wrapper]
set margin 9600
$block setDieArea [odb::Rect x 0 0 [expr {$die_width + 2 * $margin}] [expr {$die_height + 2 * $margin}]]
set inst [odb::dbInst_create $block $master view]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
foreach name $pins {
  [$inst findITerm $name] connect [odb::dbNet_create $block net_$name]
}

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0 -x_pitch 0.048 -y_offset 0 -y_pitch 0.048
make_tracks M5 -x_offset 0 -x_pitch 0.048 -y_offset 0 -y_pitch 0.048
make_tracks M6 -x_offset 0 -x_pitch 0.048 -y_offset 0 -y_pitch 0.064
make_tracks M7 -x_offset 0 -x_pitch 0.064 -y_offset 0 -y_pitch 0.064
make_tracks M8 -x_offset 0 -x_pitch 0.08 -y_offset 0 -y_pitch 0.08
make_tracks M9 -x_offset 0 -x_pitch 0.08 -y_offset 0 -y_pitch 0.08
set_routing_layers -signal M2-M9

if {[catch {pin_access} message]} {
  puts "ABSTRACT FAIL: the router finds no access to a pin: $message"
  exit 1
}
puts "ABSTRACT PASS: [llength $pins] signal pins reached, supplies [join $supplies { }] on M9, obstructions M1 to M9"
