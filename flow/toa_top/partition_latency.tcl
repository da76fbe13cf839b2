# Routed partition's own clock insertion delay, as the top measures it
# The partition's latency report gives each clock's mean over its registers
# as the mean of early and late arrival, which is the delay without on-chip
# variation. The top's clock steps and the flat check measure late arrival,
# which the func SDC's late derate of cells and nets (1.05) makes 5% longer.
# Each clock returns its own tree: clk_link's is some 50 ps longer than
# clk_core's, so one shared figure leaves one of them late.
set partition_late_derate 1.05

proc partition_inner_latency {report clock} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line "^insertion_mean_ns $clock (\\S+)\$" $text -> value]} {
    error "partition_inner_latency: no insertion_mean_ns of $clock in $report"
  }
  return [expr {$value * $::partition_late_derate}]
}
