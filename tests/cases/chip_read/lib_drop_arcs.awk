# Drops the timing groups of one pin from a Liberty view: every group of the
# pin, or only those of one timing type (awk -v pin=NAME [-v type=TYPE])

$0 == "    pin(\"" pin "\") {" { in_pin = 1 }
in_pin && $0 == "    }" { in_pin = 0 }

in_pin && $0 == "      timing() {" {
  group = $0 "\n"
  buffering = 1
  next
}

buffering {
  group = group $0 "\n"
  if ($0 != "      }") {
    next
  }
  buffering = 0
  if (type == "" || index(group, "timing_type : " type ";")) {
    dropped++
    next
  }
  printf "%s", group
  next
}

{ print }

END {
  if (!dropped) {
    print "no timing group of " pin " dropped" > "/dev/stderr"
    exit 1
  }
}
