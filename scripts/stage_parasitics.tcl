# run by the layout tool with the flow's environment and STAGE_DB,
# STAGE_ESTIMATE (placement or global_routing), STAGE_DEF and STAGE_SPEF
foreach name {STAGE_DB STAGE_ESTIMATE STAGE_DEF STAGE_SPEF} {
  if {![info exists ::env($name)]} {
    puts "stage_parasitics: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(STAGE_DB)]} {
  puts "stage_parasitics: FAIL no database $::env(STAGE_DB)"
  exit 1
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir setup.tcl]
read_db $::env(STAGE_DB)

# the stage's own estimate, with the flow's wire values and nothing else,
# and global routes on the kit's rules as the stages time them
source [file join $flow_dir wire_rc.tcl]
if {$::env(STAGE_ESTIMATE) eq "global_routing"} {
  source [file join $flow_dir .. tools rule_estimates.tcl]
  estimate_from_rules $kit(rcx_rules)
}
estimate_parasitics -$::env(STAGE_ESTIMATE) -spef_file $::env(STAGE_SPEF)
write_def $::env(STAGE_DEF)
puts "stage_parasitics: REPORT [file tail $::env(STAGE_DB)] estimated from $::env(STAGE_ESTIMATE), written to [file tail $::env(STAGE_DEF)] and [file tail $::env(STAGE_SPEF)]"
