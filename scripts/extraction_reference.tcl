# Extraction of one synthetic layout with the kit's rules
# Environment: REFERENCE_LEF, REFERENCE_DEF, REFERENCE_RULES, REFERENCE_SPEF, REFERENCE_OPTIONS

proc reference_fail {message} {
  puts "extraction_reference: FAIL $message"
  exit 1
}

foreach name {REFERENCE_LEF REFERENCE_DEF REFERENCE_RULES REFERENCE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    reference_fail "$name is not set"
  }
}
foreach name {REFERENCE_LEF REFERENCE_DEF REFERENCE_RULES} {
  if {![file exists $::env($name)]} {
    reference_fail "$name names $::env($name), which does not exist"
  }
}
set options {}
if {[info exists ::env(REFERENCE_OPTIONS)]} {
  set options $::env(REFERENCE_OPTIONS)
}

read_lef $::env(REFERENCE_LEF)
read_def $::env(REFERENCE_DEF)

extract_parasitics -ext_model_file $::env(REFERENCE_RULES) {*}$options
write_spef $::env(REFERENCE_SPEF)
puts "extraction_reference: wrote $::env(REFERENCE_SPEF)"
