# Metal-only ECO routing of the bank

set start [clock seconds]
proc eco_log {message} {
  puts "eco_route: [expr {[clock seconds] - $::start}] s, $message"
}

# Inputs
foreach name {ECO_DEF ECO_NETS ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_route: $name is not set"
  }
}
set work [file dirname [file normalize $::env(ECO_OUT)]]
file mkdir $work

# Read the patched DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
eco_log "read $::env(ECO_DEF), $cells cells and [llength [$block getNets]] nets"

# Find the changed nets
set channel [open $::env(ECO_NETS)]
set changed {}
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_route: changed net $name is not in $::env(ECO_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco_route: changed net $name is a supply or special net"
  }
  dict set changed [$net getName] $name
}
close $channel
if {![dict size $changed]} {
  error "eco_route: $::env(ECO_NETS) names no net"
}
eco_log "[dict size $changed] changed nets in $::env(ECO_NETS)"

# Take out any wire left on a changed net
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    eco_log "wire of changed net $name taken out"
    odb::dbWire_destroy $wire
  }
}

# Hold every other net as special wire, box for box and via for via. The router moves ordinary
# neighbours and clock trunks to make way, fixed wire and dont_touch included, but never special wire.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_clocks 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
  if {[$net getSigType] eq "CLOCK"} {
    incr held_clocks
  }
}
eco_log "$held nets held as special wire ($held_clocks clock nets), $boxes shapes"

# Route the changed nets on the signal layers alone
set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)

# Give the changed nets the widest spacing rule of the held nets, which they keep in the result. The
# router keeps special wire at the layer's spacing alone, which put new M5 wire 24 nm from clock
# trunks of the 48 nm rule.
set top_layer [[ord::get_db_tech] findLayer $top]
set spacing_rule NULL
set widest 0
foreach rule [$block getNonDefaultRules] {
  set layer_rule [$rule getLayerRule $top_layer]
  if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > $widest} {
    set spacing_rule $rule
    set widest [$layer_rule getSpacing]
  }
}
if {$spacing_rule ne "NULL"} {
  foreach name [dict keys $changed] {
    [$block findNet $name] setNonDefaultRule $spacing_rule
  }
  eco_log "changed nets take rule [$spacing_rule getName]"
}
set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLK_ROUTING_LAYER)-$top
set_global_routing_layer_adjustment $bottom-$top 0.25
global_route -critical_nets_percentage 0 -guide_file $work/eco_route.guide -verbose
eco_log "global route done"

# Cure antennas with metal bridges alone, because a diode or repeater would change the base layers
set drc_report $work/eco_route_drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -bridge_antennas \
  -output_drc $drc_report -verbose 1
eco_log "detailed route done"

# Check that no cell came in
if {[llength [$block getInsts]] != $cells} {
  error "eco_route: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}

# Count what is left on the changed nets, the only ones that are not special
set antennas [check_antennas -report_file $work/eco_route_antennas.rpt]
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {![file exists $drc_report]} {
  error "eco_route: the router wrote no $drc_report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
eco_log "$violations routing violations, $antennas antenna violations and [llength $unrouted] unrouted nets among the changed ones"

# Write the scratch result, in which the held nets are special
set routed $work/eco_route_scratch.def
write_def $routed
eco_log "scratch result in $routed"

# Read the NETS entries of a DEF, as a dict of the DEF names given to their text
proc def_entries {path names} {
  set channel [open $path]
  set entries {}
  set inside 0
  set entry ""
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s+- (\S+)} $line match found]} {
      set name $found
      set entry ""
    }
    append entry $line "\n"
    if {[string index [string trimright $line] end] eq ";"} {
      if {[dict exists $names $name]} {
        dict set entries $name $entry
      }
      set name ""
    }
  }
  close $channel
  return $entries
}

# Splice the changed nets' new wiring into the patched DEF, so that the held nets keep their text
set names [dict create]
dict for {key name} $changed {
  dict set names $name 1
}
set new [def_entries $routed $names]
if {[dict size $new] != [dict size $names]} {
  error "eco_route: $routed holds [dict size $new] of the [dict size $names] changed nets"
}
set in [open $::env(ECO_DEF)]
set out [open $::env(ECO_OUT) w]
set inside 0
set skip 0
set spliced 0
while {[gets $in line] >= 0} {
  if {!$inside} {
    set inside [regexp {^NETS \d+ ;} $line]
  } elseif {[string match "END NETS*" $line]} {
    set inside 0
  } elseif {[regexp {^\s+- (\S+)} $line match name] && [dict exists $new $name]} {
    puts -nonewline $out [dict get $new $name]
    incr spliced
    set skip 1
  }
  if {$skip} {
    if {[string index [string trimright $line] end] eq ";"} {
      set skip 0
    }
    continue
  }
  puts $out $line
}
close $in
close $out
if {$spliced != [dict size $new]} {
  error "eco_route: spliced $spliced of the [dict size $new] changed nets into $::env(ECO_OUT)"
}
eco_log "$spliced changed nets spliced into $::env(ECO_OUT)"

# Fail on what is left, once the results are written for a look
if {[llength $unrouted]} {
  error "eco_route: changed nets left unrouted: [lrange $unrouted 0 9]"
}
if {$violations || $antennas} {
  error "eco_route: $violations routing and $antennas antenna violations left, see $drc_report"
}
