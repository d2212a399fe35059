# Parasitics of the 36 discriminator nets with every coupling above 0.01 fF (DR-9). The flow's own
# extraction grounds couplings under 0.1 fF, which can hide a net's neighbours at wide spacing.
set measure_script extract_discriminator_nets

proc measure_fail {script message} {
  puts "$script: FAIL $message"
  exit 1
}

foreach name {MEASURE_LAYOUT MEASURE_LEFS MEASURE_RCX_RULES MEASURE_SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    measure_fail $measure_script "$name is not set"
  }
}

if {[catch {
  foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(MEASURE_LAYOUT)
  extract_parasitics -ext_model_file $::env(MEASURE_RCX_RULES) -coupling_threshold 0.01
} message]} {
  measure_fail $measure_script "cannot extract: $message"
}

set block [ord::get_db_block]
set nets {}
for {set disc 0} {$disc < 36} {incr disc} {
  set pad [$block findInst u_pad_disc_$disc]
  if {$pad eq "NULL"} {
    measure_fail $measure_script "no u_pad_disc_$disc"
  }
  lappend nets [[[$pad findITerm p2c] getNet] getName]
}
write_spef -nets $nets $::env(MEASURE_SPEF_OUT)
puts "$measure_script: wrote the parasitics of [llength $nets] nets to $::env(MEASURE_SPEF_OUT)"
