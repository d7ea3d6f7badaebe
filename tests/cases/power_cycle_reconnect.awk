# Bad netlists for scripts/sim_power_cycle.sh: one pin of one instance tied to a constant or to another of its pins
# awk -v instance='g_control[2].u_control.clamp_open_reg' -v pin=D -v net=.QN -f tests/cases/power_cycle_reconnect.awk top.v

BEGIN {
  if (instance == "" || pin == "" || net == "") {
    print "power_cycle_reconnect: instance, pin and net must be given" > "/dev/stderr"
    failed = 2
    exit failed
  }
}

# write_verilog starts an instance with its master and escaped name on one line
!inside && (index($0, " \\" instance " ") || index($0, " " instance " (")) {
  inside = 1
  text = ""
}

inside {
  text = text $0 "\n"
  if ($0 !~ /\);[ \t]*$/) {
    next
  }
  inside = 0
  target = net
  if (substr(net, 1, 1) == ".") {
    if (!match(text, "\\" net "\\([^)]*\\)")) {
      print "power_cycle_reconnect: no pin " net " on " instance > "/dev/stderr"
      failed = 1
      exit failed
    }
    target = substr(text, RSTART + length(net) + 1, RLENGTH - length(net) - 2)
  }
  if (!match(text, "\\." pin "\\([^)]*\\)")) {
    print "power_cycle_reconnect: no pin ." pin " on " instance > "/dev/stderr"
    failed = 1
    exit failed
  }
  printf "%s", substr(text, 1, RSTART - 1) "." pin "(" target ")" substr(text, RSTART + RLENGTH)
  changed++
  next
}

{ print }

END {
  if (failed) {
    exit failed
  }
  if (changed != 1) {
    print "power_cycle_reconnect: " changed + 0 " instances named " instance > "/dev/stderr"
    exit 1
  }
}
