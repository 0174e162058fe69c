# Extracted parasitics as the sign-off timing reads them

# The platform's RC script sets every via to 2 ohms or less for its wire estimates, and the database keeps those values.
# The kit's extraction rules hold no via resistance, so extraction takes each cut's resistance from the database.
# The kit's technology LEF states 20 ohms a cut (Cont 22, TopVia1 4, TopVia2 2.2), which the sign-off extraction reads:
# set those on the cut layers before extracting, so that the flow's wires carry the same via resistance.
proc set_kit_cut_resistances {} {
  set channel [open $::env(TECH_LEF)]
  set text [regsub -all -line {#.*$} [read $channel] ""]
  close $channel
  set count 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set name [$layer getName]
    if {![regexp "\nLAYER\\s+$name\\s*\n(.*?)\nEND\\s+$name\\M" $text -> body]} {
      error "parasitics: cut layer $name is not in $::env(TECH_LEF)"
    }
    if {![regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
      error "parasitics: cut layer $name has no resistance in $::env(TECH_LEF)"
    }
    $layer setResistance $ohms
    incr count
  }
  if {$count == 0} {
    error "parasitics: the technology has no cut layer"
  }
  puts "parasitics: $count cut layers take the technology LEF's resistance"
}

# Extract with the kit's rules and the LEF's via resistances
proc extract_kit_parasitics {spef} {
  set_kit_cut_resistances
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Read one extraction at each corner, with the capacitance scaled as the sign-off timing scales it
# The kit has one set of extraction rules. The sign-off timing reads its capacitance at 1.12 times at the slow corner and 0.88 times at the fast (RCX_CAP_SCALES), so each corner reads a copy whose capacitance unit carries that factor.
proc read_corner_parasitics {spef corners} {
  foreach corner $corners {
    if {![dict exists $::env(RCX_CAP_SCALES) $corner]} {
      error "parasitics: RCX_CAP_SCALES has no factor for corner $corner"
    }
    set scale [dict get $::env(RCX_CAP_SCALES) $corner]
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
      error "parasitics: $spef has no capacitance unit of 1 PF"
    }
    # A copy of this session's own, since the views read one extraction in several sessions at once
    set scaled [file rootname $spef]_${corner}_[pid].spef
    set channel [open $scaled w]
    puts -nonewline $channel $text
    close $channel
    unset text
    puts "parasitics: corner $corner reads $scaled, capacitance times $scale"
    if {[llength $corners] == 1} {
      read_spef $scaled
    } else {
      read_spef -corner $corner $scaled
    }
    file delete $scaled
  }
}
