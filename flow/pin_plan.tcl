# =============================================================================
# pin_plan.tcl
# Reader of the pin plan table
# =============================================================================

set ::pin_plan_file [file join [file dirname [file normalize [info script]]] pin_plan.csv]

# Returns one dict for each group of the plan, in the order of the file, and
# stops on a table that does not have the expected columns.
proc ::read_pin_plan {} {
  set path   $::pin_plan_file
  set fields {group edge layer first last pitch pins order fence}
  set file   [open $path]
  set lines  [split [string trim [read $file]] "\n"]
  close $file

  set plan   {}
  set header {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set values [split $line ,]
    if {$header eq ""} {
      set header $values
      if {$header ne $fields} {
        error "pin plan: $path: header '$header' is not '$fields'."
      }
      continue
    }
    if {[llength $values] != [llength $fields]} {
      error "pin plan: $path: line '$line' does not have [llength $fields] fields."
    }
    set row {}
    foreach field $fields value $values {
      dict set row $field $value
    }
    lappend plan $row
  }
  if {[llength $plan] == 0} {
    error "pin plan: $path holds no groups."
  }
  return $plan
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# A port register is a flop that meets the port through at most one gate,
# not counting buffers and inverters: at its data input for an input port, at
# its output for an output port.
proc ::port_registers {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set frontier [list [list $net 1]]
  for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach item $frontier {
      lassign $item net gates
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          if {!$input || [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
          continue
        }
        set left $gates
        if {![regexp {^(BUF|INV)} [$master getName]]} {
          if {$gates == 0} {
            continue
          }
          set left 0
        }
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [list [$other getNet] $left]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}
