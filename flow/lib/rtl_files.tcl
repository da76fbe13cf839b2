#!/usr/bin/env tclsh
# RTL files under a module

# Arguments: RTL_DIR TOP [BOUNDARY...]
# The package comes first, then every file whose module the top reaches. A
# boundary module's own file is listed, but nothing below it.
lassign $argv rtl_dir top
set boundaries [lrange $argv 2 end]

# Index modules by file
set module_file [dict create]
set file_text [dict create]
foreach path [lsort [glob -directory $rtl_dir *.sv]] {
  set channel [open $path]
  set text [read $channel]
  close $channel
  dict set file_text $path $text
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
    dict set module_file $name $path
  }
}

# Walk instantiations from the top
set files {}
set queue [list $top]
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue module]
  if {[dict exists $seen $module]} {
    continue
  }
  dict set seen $module 1
  if {![dict exists $module_file $module]} {
    puts stderr "rtl_files: module $module has no file under $rtl_dir"
    exit 1
  }
  set path [dict get $module_file $module]
  lappend files $path
  if {$module in $boundaries} {
    continue
  }
  foreach pattern {{^\s*(\w+)\s+\w+\s*\(} {^\s*(\w+)\s*#\s*\(}} {
    foreach {match child} [regexp -all -inline -line $pattern [dict get $file_text $path]] {
      if {[dict exists $module_file $child] && $child ne $module} {
        lappend queue $child
      }
    }
  }
}

# Packages go first
set packages [lsort [glob -nocomplain -directory $rtl_dir *_pkg.sv]]
set others [lsort -unique [lmap path $files {expr {$path in $packages ? [continue] : $path}}]]
puts [join [concat $packages $others] " "]
