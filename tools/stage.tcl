# Layout stage under the run checks

source $::env(STAGE_SCRIPT)

# End the run by the stage's checks
if {$::env(STAGE_CHECKS) ne ""} {
  check_run -last $::env(STAGE_CHECKS)
}
