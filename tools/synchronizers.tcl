# Instance paths of the synchronizer modules, from the hierarchical elaboration,
# which the scan flow leaves out of the chains: tclsh synchronizers.tcl HIER.sv TOP OUT MODULES..

lassign $argv source top out
set wanted [lrange $argv 3 end]
set text [read [open $source]]

set children {}
foreach body [split [string map [list "\nendmodule" \x01] $text] \x01] {
  if {![regexp {(?:^|\n)module ([^\s(]+)} $body -> module]} continue
  dict set children $module {}
  foreach {line master name} [regexp -all -line -inline {^  ([A-Za-z_][A-Za-z0-9_$]*) +(?:#\(.*\) +)?(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) *\($} $body] {
    dict lappend children $module [list $master [string trim [string range $name [string equal [string index $name 0] \\] end]]]
  }
}

proc matches {master wanted} {
  foreach module $wanted {
    if {$master eq $module || [string match "${module}__*" $master] || [string match "${module}\$*" $master]} { return 1 }
  }
  return 0
}

proc instance_paths {module prefix} {
  global children wanted
  set found {}
  foreach child [dict get $children $module] {
    lassign $child master name
    if {![dict exists $children $master]} continue
    set path [expr {$prefix eq "" ? $name : "$prefix.$name"}]
    if {[matches $master $wanted]} { lappend found $path }
    lappend found {*}[instance_paths $master $path]
  }
  return $found
}

set file [open $out w]
puts $file [join [instance_paths $top ""] "\n"]
close $file
