set view_path $::env(VIEW)

# READ BACK
# A view is read in a session of its own, as the top's tools read it, and any message fails it.
if {[file extension $view_path] eq ".lib"} {
  tee -variable messages [list read_liberty $view_path]
} else {
  set database $::env(RUN_DIR)/6_final.odb
  source [file join [file dirname [info script]] setup.tcl]
  tee -variable messages [list read_sdc $view_path]
}
set problems [regexp -all -inline -line {^.*(?:Warning|Error|STA-\d+).*$} $messages]
if {[llength $problems]} {
  foreach line $problems { puts stderr $line }
  error "[llength $problems] messages reading $view_path"
}
puts "views: [file tail $view_path] reads without a message"
