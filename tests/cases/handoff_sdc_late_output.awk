# Stand-alone SDC with one output delay 0.1 ns too large

# Add 0.1 ns to the first -max output delay, which takes as much from the
# setup slack of every port in its group
/^set_output_delay -clock [^ ]+ -max / && !changed {
  written = sprintf("%.4f", $5 + 0.1)
  print "handoff_sdc_late_output: " $3 " -max output delay " $5 " ns written as " written " ns" > "/dev/stderr"
  $5 = written
  changed = 1
}

{
  print
}

END {
  if (!changed) {
    print "handoff_sdc_late_output: no -max output delay found" > "/dev/stderr"
    exit 1
  }
}
