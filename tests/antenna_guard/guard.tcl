proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}
source $::env(PROJECT_DIR)/flow/antenna_guard.tcl
antenna_guard [lindex $argv 0]
