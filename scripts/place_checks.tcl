# Constraints, macro placement and supply connections of a placed DEF, judged by check_place_log.py

foreach lef $::env(PLACE_CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(PLACE_CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACE_CHECK_DEF)

set block [ord::get_db_block]

# Constraints
puts "place_checks: reading constraints"
foreach sdc $::env(PLACE_CHECK_SDC) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      puts "place_checks: clock port [get_full_name $source]"
    }
  }
}
# Chain heads behind the scan-in gates and their hold delay cells. Outside shift test_mode holds
# the gates closed, so check_setup lists their scan inputs as unconstrained.
foreach inst [$block getInsts] {
  if {![string match u_scan_in_gate_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  for {set hop 0} {$net ne "NULL" && $hop < 20} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match sg13g2_dlygate* [[$load getMaster] getName]]} {
        set next [[$load findITerm X] getNet]
      } else {
        puts "place_checks: scan-in chain head [$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    set net $next
  }
}

puts "place_checks: check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Placement legality
puts "place_checks: check_placement"
if {[catch {check_placement -verbose} message]} {
  puts "place_checks: FAIL placement: $message"
}

# Macros fixed, inside the core, on the manufacturing grid and in an orientation their LEF allows.
# check_placement above covers overlaps and the die.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "place_checks: FAIL macro $name is [$inst getPlacementStatus], not FIXED"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "place_checks: FAIL macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "place_checks: FAIL macro $name is off the manufacturing grid"
  }
  set allowed {R0}
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {[$master getSymmetryR90]} {
    lappend allowed R90 R270 MXR90 MYR90
  }
  if {[lsearch $allowed [$inst getOrient]] < 0} {
    puts "place_checks: FAIL macro $name has orientation [$inst getOrient], its LEF allows $allowed"
  }
}
puts "place_checks: $macro_count macros checked"

# Supply pins of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set signal [[$iterm getMTerm] getSigType]
    if {$signal ne "POWER" && $signal ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "place_checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 0} {
  puts "place_checks: FAIL supply: $unconnected supply pins are not on a supply net"
}

# Supply nets reach every instance through the grid
foreach net [$block getNets] {
  set signal [$net getSigType]
  if {$signal ne "POWER" && $signal ne "GROUND"} {
    continue
  }
  puts "place_checks: check_power_grid [$net getName]"
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "place_checks: FAIL power grid [$net getName]: $message"
  }
}
puts "place_checks: done"
