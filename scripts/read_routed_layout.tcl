# Routed layout at one corner with its extracted parasitics, for the measurement scripts

proc measure_fail {script message} {
  puts "$script: FAIL $message"
  exit 1
}

proc measure_env {script name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    measure_fail $script "$name is not set"
  }
  return $::env($name)
}

proc measure_files {script name} {
  foreach path [measure_env $script $name] {
    if {![file exists $path]} {
      measure_fail $script "$name names $path, which does not exist"
    }
  }
  return $::env($name)
}

set layout [measure_files $measure_script MEASURE_LAYOUT]
set corner [measure_env $measure_script MEASURE_CORNER]
set lefs [expr {[file extension $layout] eq ".odb" ? {} : [measure_files $measure_script MEASURE_LEFS]}]
set libs [measure_files $measure_script MEASURE_LIBS]
set sdc [measure_files $measure_script MEASURE_SDC]
set spef [measure_files $measure_script MEASURE_SPEF]
set work [measure_env $measure_script MEASURE_WORK]

# Driving cells name the slow library, so the library is dropped and each corner takes its own cell.
# One corner a session, since pin arrivals are the worst over every corner defined.
if {[catch {
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $layout
  }
  foreach lib $libs {
    read_liberty $lib
  }
  set sdc_file [open $sdc]
  set sdc_text [read $sdc_file]
  close $sdc_file
  file mkdir $work
  set corner_sdc [file join $work constraints_$corner.sdc]
  set sdc_file [open $corner_sdc w]
  puts -nonewline $sdc_file [regsub -all -- {-library \S+ } $sdc_text ""]
  close $sdc_file
  read_sdc $corner_sdc
  read_spef $spef
} message]} {
  measure_fail $measure_script "cannot read the layout: $message"
}

# Every driver that drives a net must have parasitics; an output left open has nothing to annotate
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  measure_fail $measure_script "no parasitic annotation report"
}
# Sign-off's extraction leaves out the port nets, which run from the bond pads to the pad cells
# only; with MEASURE_BARE_PORTS set, these are counted and passed over.
set bare_ports [expr {[info exists ::env(MEASURE_BARE_PORTS)] && $::env(MEASURE_BARE_PORTS) ne ""}]
set bare_count 0
set block [ord::get_db_block]
set unannotated {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set slash [string last "/" $name]
  if {$slash < 0} {
    set terminal [$block findBTerm $name]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set terminal [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  }
  if {$terminal eq "NULL"} {
    measure_fail $measure_script "annotation report names $name, which the layout does not have"
  }
  set net [$terminal getNet]
  if {$bare_ports && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
    incr bare_count
    continue
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  measure_fail $measure_script "[llength $unannotated] connected drivers without parasitics: [lrange $unannotated 0 9]"
}
if {$bare_count > 0} {
  puts "$measure_script: $bare_count port nets without parasitics, as sign-off's extraction leaves them"
}
puts "$measure_script: every other connected driver has parasitics, at the $corner corner"
