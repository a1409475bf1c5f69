set failures 0
set results [open $env(CHECK_RESULT) w]

# With CHECK_NOTE set, a figure is recorded for information and judges nothing.
proc result {passed key item text} {
  set note [expr {[info exists ::env(CHECK_NOTE)] && $::env(CHECK_NOTE) ne ""}]
  set status [expr {$note ? "note" : ($passed ? "pass" : "FAIL")}]
  set line [format "%s %s %s: %s" $status $key $item $text]
  puts $line
  puts $::results $line
  if {!$passed && !$note} {
    incr ::failures
  }
}

# A script that stops on an error has measured nothing, so the error is a failing item of its own.
proc run_check {key body} {
  if {[catch {uplevel #0 $body} message]} {
    result 0 $key run "cannot run: [lindex [split $message \n] 0]"
  }
  close $::results
  exit [expr {$::failures > 0 ? 1 : 0}]
}

proc source_case {} {
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
  }
}
