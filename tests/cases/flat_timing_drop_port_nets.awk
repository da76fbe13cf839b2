# Partition SPEF without its port nets

# Hold each net until its end, and drop it if it reaches a port
/^\*D_NET/ {
  net = ""
  port = 0
  inside = 1
}

inside {
  net = net $0 "\n"
  if ($1 == "*P") {
    port = 1
  }
  if ($1 == "*END") {
    inside = 0
    if (port) {
      dropped++
    } else {
      printf "%s", net
    }
  }
  next
}

{
  print
}

END {
  if (dropped == 0) {
    print "flat_timing_drop_port_nets: no port nets found" > "/dev/stderr"
    exit 1
  }
  print "flat_timing_drop_port_nets: dropped " dropped " port nets" > "/dev/stderr"
}
