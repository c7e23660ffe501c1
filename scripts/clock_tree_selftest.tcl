# Faults planted in copies of the routed layout must each fail the clock tree measurement
lassign $argv def_file spef_file faults_file out
file mkdir $out

proc slurp {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc spill {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc measure {def_file spef_file log} {
  set ::env(CLOCK_CORNER) SS
  set ::env(CLOCK_DEF) $def_file
  set ::env(CLOCK_SPEF) $spef_file
  set ::env(CLOCK_SDC) constraints/txs_func.sdc
  set code [catch {exec openroad -exit -no_splash -threads 4 scripts/clock_tree.tcl > $log 2>@1}]
  list $code [slurp $log]
}

# A cell of the DEF gets another master.
proc change_master {text instance master} {
  set pattern "(\n *- [string map {[ \\[ ] \\] . \\.} $instance] )\\S+( \\+)"
  if {![regsub $pattern $text "\\1$master\\2" text]} {
    error "no component $instance"
  }
  return $text
}

# A net loses its parasitics in the SPEF. Its name map may give an instance the same name.
proc drop_parasitics {text net} {
  set keys [list $net]
  foreach {line index} [regexp -all -inline -line "^(\\*\\d+) [string map {[ \\[ ] \\]} $net]\$" $text] {
    lappend keys $index
  }
  foreach key $keys {
    set start [string first "*D_NET $key " $text]
    if {$start >= 0} {
      set end [string first "*END" $text $start]
      return [string replace $text $start [expr {$end + 3}] ""]
    }
  }
  error "no parasitics of $net"
}

set passed 1
lassign [measure $def_file $spef_file $out/original.log] code output
if {$code == 0 && [string match "*CLOCK TREE PASS*" $output]} {
  puts "PASS original layout: measurement passes"
} else {
  puts "FAIL original layout: measurement exits $code, see $out/original.log"
  set passed 0
}

set def_text [slurp $def_file]
set spef_text [slurp $spef_file]
set index 0
foreach line [split [slurp $faults_file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  lassign [lmap field [split $line |] { string trim $field }] name edit expected
  lassign $edit kind object value
  set damaged_def $def_file
  set damaged_spef $spef_file
  if {[catch {
    if {$kind eq "master"} {
      set damaged_def $out/fault_$index.def
      spill $damaged_def [change_master $def_text $object $value]
    } elseif {$kind eq "parasitics"} {
      set damaged_spef $out/fault_$index.spef
      spill $damaged_spef [drop_parasitics $spef_text $object]
    } else {
      error "unknown edit $kind"
    }
  } message]} {
    puts "FAIL fault '$name': $message"
    set passed 0
    incr index
    continue
  }

  lassign [measure $damaged_def $damaged_spef $out/fault_$index.log] code output
  if {$code == 1 && [string match "*CLOCK TREE FAIL: *$expected*" $output]} {
    puts "PASS fault '$name': measurement fails with '$expected'"
  } else {
    puts "FAIL fault '$name': measurement exits $code without '$expected', see $out/fault_$index.log"
    set passed 0
  }
  incr index
}
exit [expr {!$passed}]
