# Abstract LEF of the routed partition, for R0 and MY. The reserved M6 bands stay
# free of obstructions, so that the top can route its buses over the partition,
# and the supply pins are the M6 straps.
read_db $::env(PORT_DB)
source $::env(PORT_SCRIPTS)/port_bands.tcl
source $::env(PORT_SCRIPTS)/port_abstract_check.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set abstract_dbu $dbu

# The band blockages keep the partition's own router out; they are no metal.
set bands [port_m6_bands]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  foreach band $bands {
    lassign $band low high
    if {[$box yMin] == $low && [$box yMax] == $high} {
      odb::dbObstruction_destroy $obstruction
      break
    }
  }
}

# MERGED AND EXACT ABSTRACTS
# The merged abstract closes the gaps between nearby shapes, which keeps it
# small but buries every edge pin in an obstruction. The exact one gives each
# shape as drawn, and is used round the pins.
set merged_lef $::env(PORT_LEF_OUT).merged
set exact_lef $::env(PORT_LEF_OUT).exact
write_abstract_lef $merged_lef
write_abstract_lef -bloat_factor 0 $exact_lef
set merged [abstract_read_lef $merged_lef]
set exact [abstract_read_lef $exact_lef]

# PINS WITH THEIR OWN WIRE
# The partition's wire on a pin runs on along the pin's track. Written as an
# obstruction, it lies under the pin or ends at the pin's inner end, and the
# top's wire on the pin then breaks the end-of-line keep-out against it. Each
# pin therefore takes all metal of its own net on its layer that touches it.
proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {($ax1 < $bx2 && $ax2 > $bx1 && $ay1 <= $by2 && $ay2 >= $by1)
    || ($ax1 <= $bx2 && $ax2 >= $bx1 && $ay1 < $by2 && $ay2 > $by1)}
}

set pin_shapes {}
foreach layer_name $abstract_layers {
  set metal [abstract_metal $layer_name]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        set joined [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        set rest [dict get $metal [[$bterm getNet] getName]]
        set grown 1
        while {$grown} {
          set grown 0
          set left {}
          foreach rect $rest {
            set hit 0
            foreach part $joined {
              if {[touches $rect $part]} {
                set hit 1
                break
              }
            }
            if {$hit} {
              lappend joined $rect
              set grown 1
            } else {
              lappend left $rect
            }
          }
          set rest $left
        }
        if {[dict exists $pin_shapes $name $layer_name]} {
          set joined [concat [dict get $pin_shapes $name $layer_name] $joined]
        }
        dict set pin_shapes $name $layer_name $joined
      }
    }
  }
}

# OBSTRUCTIONS ON THE PIN LAYERS
# Exact shapes out to 0.2 um round each pin, more than twice the widest
# spacing rule of these layers (72 nm), and the merged shapes elsewhere. The
# pins' own metal is left to the pins.
set margin [expr {round(0.2 * $dbu)}]
set obstructions {}
foreach layer_name $abstract_layers {
  set own {}
  dict for {pin layers} $pin_shapes {
    if {[dict exists $layers $layer_name]} { lappend own {*}[dict get $layers $layer_name] }
  }
  set own_set [abstract_set $own]
  set exact_region [odb::bloatSet $own_set $margin]
  set merged_set [abstract_set [abstract_layer_rects [dict get $merged obs] $layer_name]]
  set exact_set [abstract_set [abstract_layer_rects [dict get $exact obs] $layer_name]]
  set shown [odb::orSet [odb::subtractSet $merged_set $exact_region] [odb::andSet $exact_set $exact_region]]
  dict set obstructions $layer_name [abstract_rects [odb::subtractSet $shown $own_set]]
}

# WRITE THE ABSTRACT
# The merged abstract, with the pins' shapes and the pin layers' obstructions
# replaced, and SYMMETRY X Y so that one abstract serves R0 and MY.
proc rect_line {rect} {
  return "        RECT  [join [lmap value $rect { abstract_um $value }]] ;"
}

set file [open $merged_lef]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set text {}
set section ""
set pin ""
set layer ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set section pin; set pin [lindex $words 1] }
    OBS {
      set section obs
      lappend text $line
      dict for {layer_name rects} $obstructions {
        lappend text "      LAYER $layer_name ;"
        foreach rect $rects { lappend text [rect_line $rect] }
      }
      continue
    }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "obs" && [dict exists $obstructions $layer]} continue
    }
    SYMMETRY { continue }
    SIZE {
      lappend text $line "  SYMMETRY X Y ;"
      continue
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" }
      if {$section eq "obs" && [llength $words] == 1} { set section "" }
    }
    RECT {
      if {$section eq "obs" && [dict exists $obstructions $layer]} continue
      if {$section eq "pin" && [dict exists $pin_shapes $pin $layer]} {
        foreach rect [abstract_rects [abstract_set [dict get $pin_shapes $pin $layer]]] {
          lappend text [rect_line $rect]
        }
        dict unset pin_shapes $pin $layer
        continue
      }
    }
  }
  lappend text $line
}
set file [open $::env(PORT_LEF_OUT) w]
puts $file [join $text "\n"]
close $file
file delete $merged_lef $exact_lef

# CHECKS ON THE WRITTEN ABSTRACT
set faults [abstract_faults $::env(PORT_LEF_OUT)]
foreach fault [lrange $faults 0 29] { puts "ABSTRACT FAULT: $fault" }
if {[llength $faults]} { error "[llength $faults] faults in the abstract" }
set counts [lmap layer_name $abstract_layers { llength [dict get $obstructions $layer_name] }]
puts "ABSTRACT: $::env(PORT_LEF_OUT), exact within [abstract_um $margin] um of the pins, $abstract_layers obstructions $counts, signal pins clear of obstructions, bands free of obstructions"
