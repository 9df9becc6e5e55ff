# Report lines go to the terminal and to the file in REPORT_FILE, and a
# failure ends the session with exit 1.

set report_file [open $::env(REPORT_FILE) w]

proc say {line} {
  puts $line
  puts $::report_file $line
}

proc fail {message} {
  say "FAIL $message"
  close $::report_file
  exit 1
}
